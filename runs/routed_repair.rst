Repair on the extracted routes
==============================

Sign-off run full2 (Routing record "First full sign-off run") missed setup by 1.508 ns, hold by 0.222 ns, and the slew, capacitance, clock-slew and antenna limits. Commit 8bf2464 gave each bank channel its own copy of the compare key, which removed 68 of the 72 setup misses at their source. The rest needed repair on the parasitics of the routed wires, which the flow did not have, and antenna repair after detailed routing.

Cause and fix
-------------

The flow now ends with two rounds of repair on the extracted routes (flow/lib/extract.tcl and flow/lib/repair.tcl). extract.tcl extracts the routed database with the rules and per-cut via resistance that sign-off uses, and writes a SPEF with sign-off's capacitance scaling of 1.12 at slow and 0.88 at fast. repair.tcl reads the database and those SPEF files, runs repair_design, setup and hold repair at both corners, legalises with every unchanged cell locked, takes the wires off each net whose pins changed, reroutes, and adds antenna diodes in up to three rounds. Its own extraction of the full2 routing read -1.642 ns setup and -0.257 ns hold, against sign-off's -1.508 and -0.222.

Four attempts failed on the way, and each shaped the stage.

* Repair on the global routes stopped inside repair_design with GRT-0232, because the incremental global router refuses the overflow over the strips that the full router accepts. It was taken out.
* The first trial on the full2 routing stopped in the detailed router with DRT-1010, a non-orthogonal wire, on nets whose stored wires are orthogonal. The router misreads a stored wire where a turn is followed by a point with an extension. Those nets, 2,801 of 33,908 in full2, are now routed again. A trial that only took those wires off and routed again converged to 424 violations after two passes.
* With that fix, the next trial still left 322,676 violations after the first pass, with unchanged cells locked or not. The extraction had run in the same session, and it reorders the stored wires. Extraction now runs in a session of its own that writes no database, and the trial then routed with no violation and left no antenna net.
* The first run on the new RTL crashed in odb::dbWire_destroy on a net that repair had left without a wire. The stage now skips such nets.

Placement also changed. The capture flops held firm beside the SRAM pins are set free before legalisation, since repair had upsized one past the end of its row (DPL-0033). After the tree, registers that the tree builder had left on trunk nets move to a leaf, as the SRAM clock pins do. That removed the clock-slew misses at typical.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full2 (commit 6511255)
     - full3 (commit 5e1f6f9, one round)
     - full4 (commit cc03a45, two rounds)
   * - setup, func, slow (ns)
     - -1.508 (72 endpoints)
     - met in every mode and corner
     - +0.326
   * - hold, worst (ns)
     - -0.222 at fast (74 endpoints)
     - -0.412 at slow (1 endpoint), -0.190 at fast (5)
     - +0.021 at slow, -0.017 at typical (2), -0.044 at fast (4)
   * - slew over the limit at slow
     - 113 pins
     - 24 pins
     - 8 pins
   * - capacitance over the limit at slow
     - 33 pins
     - 8 pins
     - 7 pins
   * - clock-pin slew at typical
     - 306 ps, 3 pins over 150 ps
     - met
     - met
   * - antenna
     - 197 nets
     - 1 net (ratio 323 on bank_capture[253])
     - no net

Full3 ran one round of repair, built by running route.tcl, extract.tcl and repair.tcl of commit 5e1f6f9 by hand on the routed database of that commit's RTL. The hold miss that remains runs from chain.compare_key[5] to result.ram_0 A_ADDR[5], whose route changed in the repair's own rerouting, and the slew misses are mostly SRAM data pins (A_DIN) driven over about 430 um, since one write-data register feeds both halves of the word. The second round of repair was added for these.

Full4 judged the database after the second round, which ran repair.tcl of commit efaf07b on the first round's database and its extraction. Its own extraction read -0.078 ns setup and -0.037 ns hold before sign-off read +0.326 and -0.044. The hold misses left are six endpoints at typical and fast, the worst from ``key0_data[5]`` into the link 0 key FIFO. The slew misses are five A_DIN pins of bank 1, two A_WEN pins and one AND-OR input, and the capacitance misses are capture and flow registers of bank 0 and one bit of the engine write bus, 1% to 7% over 300 fF. Repair on the extracted routes did not rebuffer or upsize these nets in either round, and the reason was not found. The write-data registers that feed both halves of each SRAM word over about 430 um are the structural cause of the A_DIN misses, and per-half registers would remove it at the cost of an RTL change after freeze.

.. code-block:: text

   FAIL  slack        57 of 67 items passed
           fail hold/func/fast_1p32V_m40C: -0.043584 ns (at least 0), key0_data[5] to link[0].ingress.entries[7].word[5]$_DFF_P_/D; 4 of 13923 endpoints miss, by 0.1297 ns in all
   _18141_/C                               2.507400    3.066852   -0.559451 (VIOLATED)
   bank_channel[1].bank.ram.memory/A_DIN[37]    0.595200    0.760484   -0.165284 (VIOLATED)
   bank_capture[299]$_DFF_P_/Q           300.000000  319.805115  -19.805094 (VIOLATED)

Full4 also passed DRC (862 rules in 37 minutes, density not checked) and LVS. Its verdict was SIGNOFF FAIL rather than OPEN only because the pending list it read still held the rows of full2 that full4 no longer fails; those rows were then removed.

Rounds three and four
---------------------

Two more causes were found after full4, and each was fixed in repair.tcl.

* repair_design left the eight slew and seven capacitance misses of full4 untouched in both rounds, because it times the nets that it changes without wire parasitics (EST-0027). Each round now reads the violators on the extracted wires first, upsizes their drivers (buffers and inverters to drive 8, other cells to the next drive) or puts a drive-8 buffer beside a driver that has no larger twin, and repairs hold to a 0.06 ns margin. A third round on full4's database upsized 11 drivers and buffered one, and left no slew or capacitance miss. Its last detailed route kept one Metal5 short, which a reroute of the two nets and of the nets with extended points cleared. Nets named in the previous round's routing report now lose their wires at the start of each round. Sign-off run full5 judged that database, and it failed only hold, on the same six endpoints as full4.
* The flow saw those endpoints as met because it read the constraints before the parasitics. The SDC measures the clock's mean arrival for the port budgets as it is read, so the input delays of the key ports came from an unloaded clock tree, and the flow's hold at fast read 85 ps better than sign-off's. With the parasitics read first, the flow's own figure for the worst of them went from +0.042 to -0.081 ns, and a fourth round inserted 22 hold buffers. ``signoff run --only timing`` on the result (run timing6) passed every slack, electrical and clock item, and full6 judged it. Full6 gave SIGNOFF PASS, with DRC (862 rules in 30 minutes) and LVS clean.

The database of full6 was built by hand, stage by stage: rounds one and two with repair.tcl of commit efaf07b, round three with that of commit 9b3d105 and the reroute that followed it, and round four with that of commit 20c81c5. ``make`` on commit 20c81c5 runs three rounds of the last script instead, so its database differs from full6's.

.. list-table::
   :header-rows: 1

   * - figure
     - full4
     - full5 (round three)
     - full6 (round four)
   * - setup, func, slow (ns)
     - +0.326
     - met
     - met
   * - hold, worst (ns)
     - -0.044 at fast (6 endpoints in all)
     - -0.043 at fast (6 endpoints in all)
     - met
   * - slew and capacitance pins over, slow
     - 8 and 7
     - none
     - none
   * - antenna, routing violations
     - none
     - none
     - none

Not run: ``make signoff`` from a clean checkout, and the release bars. Full3 was stopped during DRC once full4 had started, and full5 once its timing had been read, so neither DRC result is known.
