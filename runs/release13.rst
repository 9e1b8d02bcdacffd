Release 1.3
===========

Release 1.3 adds spare cells to both builds, so that a functional fix of a few gates and up to two registers can be wired in metal and vias alone on the ECO build, and rehearses such a fix on the ECO build's final database. The RTL, testbench, outline, pins, macros, grid and the clock distribution's plan are those of release 1.2. The specification gives the spare set, its reasons and the grid (section "Spare cells"), and the integration notes give the list of spares and how a fix uses them.

The figures of this record come from run ``spares1``, unless a row names another run. It began as one ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` from a clean clone of commit d186bac, with an empty ``build/`` and ``HOME``, and was resumed after each fix to an own check or to the ECO, each resumption a make of the remaining targets in the same clone at the later commit. The section "Run spares1" gives each step. No full run of the final commit from an empty ``build/`` was made.

The spares in sign-off
----------------------

Before the spares were built into the flow, a scratch probe added one cluster to release 1.2's frozen database (run ``clean8``), its cells placed over other cells and its nets unrouted, and ran sign-off's ``equiv``, ``structure``, ``crossings``, ``power``, ``constrained``, ``slack`` and ``electrical`` checks on it. One of its flip-flops had its clock tied low and the other hung on an ``axi_clk`` leaf. The first try failed to read the netlist, since a tie net bore its tie cell's name, which Verilog does not allow in one module, so the flow names the tie nets ``spare_<cluster>_low_<n>``. With that, every check passed with no entry. Equivalence did not compare the spare flip-flops, which reach no output, structure found no constant output, unread input or undriven net to list, and ``constrained`` counted 43,335 timed endpoints, as without the cluster, with the tied clock pin as with the leaf. The configurations therefore carry no entry for the spares. The ECO configuration's ``[frozen]`` needs no exception either, since both builds hold the same spares in the same places.

The project's own checks did count the spare flip-flops. ``scripts/check_floorplan.tcl`` counts stitched scan flip-flops by a connected scan input, ``scripts/scan_shift.sh`` counts every scan flip-flop of the netlist against the chains, and ``scripts/clock_report.tcl`` requires every register clock pin to be reached by a clock. Each now leaves the flip-flops named ``spare_`` out, and the floorplan check fails a spare flip-flop that is on a chain. ``scripts/check_ties.tcl`` counts the clusters' 268 ties apart from release 1.2's target of 1,000 ties, which was set for the design's own ties.

Spare plan and placement
------------------------

flow/lib/spare_plan.tcl plans the 67 clusters on the floorplan: 48 over the logic band, 3 in each of the five channels and 4 east of the SRAM row. Each cluster takes the three rows nearest its planned centre that are clear of the capture flip-flops, and the plan checks every row at its ends and every 2 um between against the nearest cluster's centre. The farthest point was 197.4 um, against 200 um less half the 2 um step. ``make spare-plan-case`` runs the plan with ten band columns in place of twelve and requires it to stop, which it does at a row 213.3 um from the nearest cluster.

The place stage blocks the clusters' boxes for global placement, so that the placer leaves them free, and flow/lib/spares.tcl puts the 1,005 cells in after the design's ties are shared. Created earlier, the spares' tie nets would have been taken by ``repair_tie_fanout`` and regrouped by the tie sharing, and the spare flip-flops would have been stitched into the chains. The spares are FIRM and dont-touch, and the place stage's loop that frees the capture flip-flops for legalisation leaves them fixed.

scripts/spare_list.tcl writes each build's list of spares among its views, and scripts/check_spares.tcl reads it back against the final database. On both builds of run ``spares1`` every item passed, and the ECO build's list equals the frozen build's byte for byte. ``make spares-check-case`` keeps 28 clusters of the frozen build's final database, moves, removes and unfixes a spare, wires an output and moves an input to a foreign tie, and the check fails on each of its seven items.

::

  PASS list 1005 listed, 1005 in the database; changed: none; not in the database: none; not listed: none
  PASS kinds 67 of 67 clusters hold each of the 15 kinds once; incomplete: none; names without cluster and kind: none
  PASS fixed 1005 spares; not FIRM or not dont-touch: none
  PASS inputs 1876 inputs on 268 nets, each driven by a tie of its own cluster with at most 8 loads of that cluster; faults: none
  PASS outputs 737 outputs of gates and flip-flops; on a net: none
  PASS reach 26103 cells, 0 beyond 200.0 um of the 67 whole clusters; farthest _20382_, 196.680 um from band_3_3
  PASS area spares 16411.2 um2 of 622087.0 um2 cell area, 2.64%, between 1.5% and 3.0%

Run spares1
-----------

The run started at 18:24 from commit d186bac. The frozen build reached its final database at 19:24 and passed sign-off (``SIGNOFF PASS brownsea_cls: 29 passed``) at 20:03. The own checks after it stopped at the scan shift, which found 6,285 flip-flops on the chains against 6,419 scan flip-flops in the netlist, the difference being the 134 spare flip-flops. Commit 9bfeb56 made the scan shift and the clock report leave the spares out, and the remaining checks were made in the clone at that commit. They stopped again at the views comparison's planted case, whose expected message held the 20.2 ps that release 1.2's views had read for a planted 20 ps. Here the views read 19.5 ps, and commit 50c6956 made the expected message take any figure. The rest of the frozen build's checks then passed, the floorplan check on the final database included.

The ECO's three rounds ran beside the frozen sign-off, and the ECO's sign-off, at commit 9bfeb56, failed ``antenna`` on one net.

::

  fail nets: 1 nets break an antenna rule: net9221 on Metal2 at bank_channel[4].bank.ram.memory/A_DIN[61] (ratio 239.81, at most 200.00)

The net runs from a repair buffer to two SRAM data inputs 430 um apart on the pin edge of bank 4. The third round's antenna repair had added a diode beside A_DIN[61] in each of its three rounds and found no violation on the global route each time. The detailed router joined the four diodes to the net through Metal3 jogs, so that the 232 um Metal2 run into the pin kept no diode below Metal3, and the check on the routed wires found the same ratio after each round. The ECO script wrote its database with the violation, as it had not checked what its last round left.

Routing the net again inside the third round's session, from a fresh global route through the jumper repair, gave the same ratio three times over at eight threads (commit f495196, whose round then stopped). The same steps in a session of their own at six threads on the round's database met the rule, so commit 6ae8143 put them in a stage of their own: the third round writes routed.odb, and flow/lib/eco_antenna.tcl takes what it leaves. The third round, run again on the same database at the same eight threads, did not repeat itself. Its antenna rounds found 4, 2, 1 and 1 violations where they had found 3, 1, 1 and 1, and it left net9150, from a repair buffer to A_DIN[17] and A_DIN[49] of bank 0, at a ratio of 283 on Metal4 with no diode. The jumper repair judged the net clean on its global route and changed nothing, and three routes left the same ratio.

Commit e9c4ddc makes the stage put a diode beside each pin over the ratio, legalise it and route its net again, and stop if any pin is left. On a copy of that routed.odb it added one diode and left no violation and no router violation, at six threads and at eight. The first and second rounds were not run again, since the eco.tcl of the later commits is that of commit d186bac and make was told to take their databases as they were.

At commit e9c4ddc the stage took the third round's routed.odb, put one diode beside bank 0's A_DIN[46] and left no violation, and the ECO's sign-off then passed.

::

  eco_antenna: round 1, 1 pins to protect: {net9147 {bank_channel\[0\].bank.ram.memory/A_DIN[46]}}
  eco_antenna: no net breaks the antenna rule, 1 diodes added
  SIGNOFF PASS brownsea_cls_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own checks after its sign-off were then run by a make of those targets alone, since the make that runs them inside ``eco-signoff`` does not receive the option that had told make to take the first two rounds' databases as they were, and began the first round again. That make was stopped before it wrote a file.

The ECO swapped 3,128 banned cells and moved or added 1.68% of the frozen cells by sign-off's count (1.89% with the antenna diodes, scripts/check_eco.tcl). Its frozen check found no change to the ports, logic, clock tree, pins, pin order or outline, and the spare lists of the two builds are the same file.

Metal-only fix rehearsal
------------------------

flow/lib/metal_fix.tcl starts from the ECO build's final database and takes the net that ``METAL_FIX_NET`` names, by default ``registers.flow_register.data[5]``, bit 5 of the AXI write-data register. Its paths stay inside ``axi_clk`` with about 14.8 ns of setup slack at slow, and its four loads lie in the middle of the logic band. Like every register output of the block it also feeds the next flip-flop's scan input. The script takes the free pair of spare inverters whose cluster has the least sum of distances to the net's pins, lifts their dont-touch mark for the rewiring alone, disconnects their inputs from the tie net and puts them in series between the net's driver and its loads. It then routes again only the nets that it touched, and stops if any cell or fill cell changed its master, place, orientation or status, if any other net's wire changed, if the router left a violation, or if a touched net breaks the antenna rule. In its development it stopped on each of a moved flip-flop, a destroyed wire, a planted router violation, an added fill cell, a changed wire on an untouched net and a load left on the old net, and it refused a port, a tie net, a clock, a reset and a scan-only net as the net to take.

In run ``spares1`` it took the inverters of cluster ``band_1_6``, 1,315 um from the net's pins in all, and routed four nets again: the net, the two new nets between and after the inverters, and the tie net that the inverters left. The 155,202 cells and the wires of the 26,383 other nets stayed as they were.

::

  metal_fix: wire registers.flow_register.data\[5\] 574.3 um before, 409.5 um after
  metal_fix: wire spare_band_1_6_inverted 0.0 um before, 1.7 um after
  metal_fix: wire spare_band_1_6_restored 0.0 um before, 597.9 um after
  metal_fix: wire spare_band_1_6_low_3 10.5 um before, 10.7 um after
  metal_fix: wire of the routed nets 584.8 um before, 1019.7 um after, 435.0 um added

.. list-table:: Slack through the net, ns, on the late release's extraction
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup at slow
     - 14.826
     - 14.560
   * - Setup at fast
     - 15.844
     - 15.752
   * - Hold at slow
     - 1.054
     - 1.254
   * - Hold at fast
     - 0.331
     - 0.400

The third configuration, ``brownsea_cls_metal``, passed every check on the fix's database, DRC and LVS included. Its frozen check found no change to the base layers, the logic, the ports, the clock tree, the pins, the pin order or the outline, with 4 nets routed again and no cell added, moved, removed or resized.

::

  SIGNOFF PASS brownsea_cls_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after
----------------

.. list-table:: Release 1.2 (run ``clean8``) and release 1.3 (run ``spares1``)
   :header-rows: 1

   * - Figure
     - 1.2 frozen
     - 1.3 frozen
     - 1.2 ECO
     - 1.3 ECO
   * - Setup at slow (ns)
     - +0.208
     - +0.291
     - +0.278
     - +0.222
   * - Hold at fast (ns)
     - +0.030
     - +0.032
     - +0.060
     - +0.060
   * - Power on the bench workload (mW)
     - 48.5
     - 48.7
     - 49.0
     - 49.2
   * - Placed cells
     - 25,626
     - 26,667
     - 25,935
     - 26,925
   * - Cell area, ``cell_kinds.tcl`` (um2)
     - 604,654
     - 622,087
     - 612,892
     - 629,884
   * - Spares
     - none
     - 1,005 cells, 16,411 um2, 2.64%
     - none
     - 1,005 cells, 16,411 um2, 2.61%
   * - Hold cells
     - 1,748 (2.62%)
     - 1,736 (2.53%)
     - 1,985 (2.94%)
     - 1,927 (2.78%)
   * - Clock buffers
     - 1,107
     - 1,125
     - 1,107
     - 1,125
   * - Clock buffers' power (mW)
     - 6.28
     - 6.47
     - 6.46
     - 6.66
   * - Tie cells, design and spare clusters
     - 945
     - 949 and 268
     - 945
     - 949 and 268
   * - ``clk`` flip-flop spread at slow, late (ns)
     - 0.312
     - 0.341
     - 0.303
     - 0.343
   * - Clock-pin slew at typical (ps)
     - 83
     - 70
     - 75
     - 72
   * - Worst static IR drop
     - 1.43 mV, 0.119%
     - 1.09 mV, 0.091%
     - 1.43 mV, 0.119%
     - 1.12 mV, 0.094%
   * - Routed wire (mm)
     - 2,444
     - 2,477
     - not recorded
     - 2,484
   * - Global-route overflow
     - 220
     - 285
     -
     -
   * - Cells moved or added by the ECO, sign-off's count
     -
     -
     - 1.88%
     - 1.68%

The frozen build's cell area grew by 17,433 um2, 16,411 um2 of it the spares with their ties. Setup rose by 83 ps in the frozen build and fell by 56 ps in the ECO build, hold moved by 2 ps at most and power by 0.2 mW, and the two goals that release 1.2 missed, hold cells and the clock buffers' power, stay missed. The ``clk`` spread stays within release 1.2's goal of 0.40 ns. The metal-only fix's database read setup +0.222 ns, hold +0.060 ns and 49.2 mW in its own sign-off, as the ECO build.

Not run or open
---------------

- No run of the final commit from an empty ``build/`` was made. The frozen build is that of commit d186bac, whose flow inputs the later commits leave as they were, and the ECO's first two rounds are those of the same run.
- The frozen flow's antenna loop (flow/lib/repair.tcl) still writes its database without stopping on a violation that its last round leaves, as the ECO's did. Sign-off's ``antenna`` check found none on the frozen build.
- The ECO's third round did not repeat itself at a fixed thread count, and why is not known. The antenna stage was tried on one database only before the run took it.
- The reach of the spares is measured from each cell's centre to the centre of its nearest cluster, 196.7 um at the farthest, which leaves 3.3 um.
- The rehearsal takes only the two inverters. No fix has used a spare flip-flop, so the wiring of its clock to a leaf and of its reset is described, not tried.
- ``lock`` was not applicable in the scratch clones where the rehearsal was developed, which stand outside the project's folder. In run ``spares1`` it ran in each configuration.
