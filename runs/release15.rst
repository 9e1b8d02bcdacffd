Release 1.5
===========

Release 1.5 protects the SRAMs' inputs, and the gates that the SRAMs drive, from the antenna effect that sign-off's antenna check does not see. Both builds were laid out again from release 1.4's netlist with release 1.4's outline, pins, macros, grid, clock plan and spare plan, and all three configurations were signed off again against the same limits. The RTL, the testbench and the constraints are unchanged.

The figures of this record come from run ``antenna1`` unless a row names another run.

The fault
---------

Sign-off's antenna check runs ``check_antennas`` on the routed database, which knows an SRAM only from its abstract. The abstract gives each input pin the gate area and the area of its Metal2 stub alone, while on the stream the SRAM's own wires below the pin add to the ratio. A gate that an SRAM drives shares its net with the SRAM's wires, and the SRAM's output driver protects it only from the metal that joins it. The kit's antenna deck passes most such nets too, since it takes a gate as protected once any diffusion joins its net, even through a metal above the layer that it judges.

A stricter copy of the kit's deck counts each layer's metal unless a diffusion joins the gate at or below that layer, and it reads the SRAMs' wires and gates on the stream. Read by that deck, the streams of release 1.4's ECO build and metal-only fix were reported to break the rule on one SRAM address input, ``A_ADDR[0]`` of ``result.ram_0`` at 228 against 200 on Metal4. The release 1.4 streams were not read again here, since this machine held no build of them.

The mend
--------

The flow now protects each pin at a hardened block before global routing (flow/lib/block_diodes.tcl). Each SRAM input, and each gate on an SRAM output, gets an ``sg13g2_antennanp`` of its own, placed just outside the SRAM's edge nearest the pin or at the gate and legalised with every other cell locked, so that the clock tree and the repaired placement stand. Each routed repair round and each ECO round gives a diode to any such pin that its edits left without one on its net, and both check that every pin has one.

A diode on each tied SRAM input would have taken a shared tie of eight SRAM inputs to sixteen loads, over the Liberty's fanout of eight. The place stage now ties SRAM inputs in groups of at most four, each with its four diodes, and other loads in groups of eight as before (flow/lib/ties.tcl).

Sign-off sets antenna diodes aside when it counts fanout, while the kit's Liberty gives each pin a fanout load of one. In a trial on the placed database with the kit's own views, the diodes gave 74 fanout misses and ``repair_design`` then added 1,290 buffers. The flow's sessions and the ECO rounds now read run-time copies of the standard cells' Liberty in which the diode's pin has no fanout load (flow.mk, eco.mk). Sign-off reads the kit's and the late release's views as before.

The router does not always join a diode beside a pin below the long wire that it lays to that pin. In the first part of run ``antenna1`` the third repair round, then named ``final``, stopped on the write-data net to ``A_DIN[10]`` and ``A_DIN[42]`` of bank 1, 430 um apart on Metal2 along the strip's edge. Its Metal2 ratio stayed at 394 against 200 through three rounds of ``repair_antennas``, whose diodes the router joined on Metal3.

::

  Net: net8314
    Pin:   bank_channel\[1\].bank.ram.memory/A_DIN[42] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      Layer: Metal2
        Cumulative area ratio:  393.83
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

A new antenna stage follows the third round in both builds (flow/lib/antenna.tcl, in place of the ECO's own antenna stage). Each pin that still breaks the rule gets a diode beside it, and an SRAM input gets a buffer beside the pin instead, with a diode of its own on the pin's new net, so that the long wire ends on the buffer's gate, which the pin's first diode protects. The stage buffered that one pin and left no net over the ratio.

::

  antenna: round 1, 1 pins to protect: {net8314 {bank_channel\[1\].bank.ram.memory/A_DIN[42]}}
  antenna: no net breaks the antenna rule, 0 diodes and 1 SRAM pin buffers added

The project's antenna check on the streams, ``scripts/antenna_strict.sh``, runs the stricter copy of the kit's deck, made at run time, and ``scripts/antenna_report.py`` prints each marked gate with the first rule that it breaks and its ratio. A cumulative metal ratio up to 220 may stand on this reading, as sign-off's closing notes for this kit say, and any other marker fails the check. ``make antenna-strict-case`` runs it on one inverter with a Metal1 wire on its input, and sees ratios of 414.3 and 230.2 fail and 210.3 pass with its gate listed.

Run antenna1
------------

Run ``antenna1`` was made on a new machine in the working checkout, with ``build/`` linked to an empty cache folder and an empty ``HOME``. The stages up to the clock tree were made one at a time while the diode step was written, and the global route once it was in place. From 21:53 one ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` of commit 3ba4b1e took those stages as made, since their inputs' content was the commit's, and routed the frozen build. It was stopped at 23:27, when the third repair round could not clear the write-data net of bank 1 (section "The mend"). The same make resumed at commit a9a5dc8, which adds the antenna stage. It ran the third round again as ``repair3`` from the second round's database, which it kept, and the antenna stage, and it stopped at 00:03 when ``make ties-check`` failed on the tie count. It resumed at 00:05 with ``make -k``, so that the other targets went on past that failure. Commit 709d945 changed only the antenna check's report script while the run went on, and every antenna check of the run read the new script. At 01:36 a second make, ``make -k -j2 eco-signoff-run metal-signoff-run``, began the ECO build's sign-off and made and signed off the metal-only fix, so that the three sign-offs ran side by side, and at 01:41 the first make was ended, leaving its running frozen sign-off and ECO antenna check to run to their end. The own checks that the first make had not reached then ran as their own makes in the same build folder: ``make -k views-check views-check-signoff-case cell-kinds``, ``make metal-antenna-strict``, and, after the ECO's sign-off, ``make -k eco-views-check eco-cell-kinds``, which wrote the ECO build's three Liberty views again before it read them back. The hold-cell share and the floorplan check of the ECO build, which are the recipe of ``make eco-signoff``, and the floorplan check of the frozen build were run by hand with the same scripts.

::

  ties: 783 sg13g2_tiehi
  ties: 326 sg13g2_tielo
  ties: 1109 tie cells, 8048.7 um2, and 268 in the spare clusters
  FAIL tie_count 1109 tie cells, target 1000 at most

Antennas on the streams
-----------------------

Sign-off's ``antenna`` check passed on all three configurations. On the streams the project's check marked a few gates at ratios from 200.0 to 204.0, within the 220 that may stand, and none beyond. No SRAM input and no gate on an SRAM output reached the ratios of release 1.4's fault. The marks were traced to cells by their place on the final database. The SRAM mark stands inside ``result.ram_1``, 1 um from its ``A_BM[47]`` pin, and the others on the gates of a ``sg13g2_mux4_1`` select and a ``sg13g2_o21ai_1`` input, and of the two port buffers of ``key3_data[23]``, whose net carries only the block's own wire from the pin.

.. list-table:: Gates marked by the strict reading, run ``antenna1``
   :header-rows: 1

   * - Build
     - Gates
     - Ratios
     - Beyond 220
   * - Frozen
     - 8 (four pairs of transistors)
     - 200.0 to 204.0, on Metal2 and Metal3
     - 0
   * - ECO
     - 6
     - 200.0 to 204.0, on Metal2 and Metal4
     - 0
   * - Metal-only fix
     - 6, those of the ECO build
     - 200.0 to 204.0, on Metal2 and Metal4
     - 0

::

  antenna_report: gate at 1978.725,1387.215: Ant.b_Metal2 ratio 204.0, 6 rules broken, highest ratio 204.0, within the 220 that may stand
  antenna_report: 6 gates with 32 markers in /var/cache/brownsea_cls/build/antenna/eco/antenna.lyrdb, 0 beyond the 220 that may stand, by the strict deck's 32 rules

Results
-------

.. list-table:: Release 1.4 (run ``release14``) and release 1.5 (run ``antenna1``), frozen and ECO builds
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Sign-off
     - PASS, PASS, PASS
     - PASS (29 checks), PASS (30), PASS (30)
   * - Setup at slow
     - +0.185 ns, +0.239 ns
     - +0.093 ns, +0.230 ns
   * - Hold at fast
     - +0.034 ns, +0.055 ns
     - +0.031 ns, +0.060 ns
   * - Placed cells
     - 26,441, 26,723
     - 29,457, 29,697
   * - Antenna diodes
     - not recorded
     - 3,415, 3,435
   * - Tie cells
     - 942, 942
     - 1,109, 1,109
   * - Hold cells
     - 1,759 (2.56%), 1,973 (2.84%)
     - 1,728 (2.52%), 2.79% (1,941)
   * - Clock buffers' power
     - 6.52 mW, 6.72 mW
     - 6.54 mW, 6.73 mW
   * - Power
     - 48.7 mW, 49.2 mW
     - 48.8 mW, 49.3 mW
   * - Worst static IR drop
     - 1.17 mV, 1.23 mV (``VDD``)
     - 1.21 mV, 1.24 mV (``VDD``)
   * - Utilization on the final database
     - 53.7%, 53.9%
     - 54.1%, 54.4%
   * - ECO, cells moved or added by ``scripts/check_eco.tcl``
     - 2.00%
     - 1.73%

Setup at slow fell by 92 ps in the frozen build. Its worst path now runs from the port ``desc_ready`` to the enable of an egress clock gate, where release 1.4's ran from ``key1_valid``. The diodes were placed with every other cell locked, but the tie step, which runs after global placement, now groups the SRAM inputs apart, so the place stage's result, the repair rounds and the routes differ from release 1.4's. Where the two placements differ was not traced. The route's extraction read the worst setup at -1.712 ns, on the path from a capture flip-flop of the chain's copy B to ``result.ram_0``'s ``A_MEN``, against -1.042 ns in run ``release14a``, and the rounds met it as before.

Not run or open
---------------

Run ``antenna1`` is not one uninterrupted make, and its last part ran as two makes side by side. No layout stage ran twice on the same inputs, no clean repeat was made, and neither build has been shown to repeat byte for byte. ``signoff run --release`` was not run on release 1.5, for want of time. ``make ties-check`` fails on the tie count, which ``signoff/pending`` lists. The strict reading of the antenna rule was not run on the streams of release 1.4, so the fault's figures come from the report of it and not from this run. The marks from 200.0 to 204.0 were not mended. The repair rounds' script keeps a check for a round named ``final``, which no round is now.
