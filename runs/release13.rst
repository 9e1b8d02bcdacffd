Release 1.3
===========

Release 1.3 adds spare cells to both builds, so that a functional fix of a few gates and up to two registers can be wired in metal and vias alone on the ECO build, and rehearses such a fix on the ECO build's final database. The RTL, testbench, outline, pins, macros, grid and the clock distribution's plan are those of release 1.2. The specification gives the spare set, its reasons and the grid (section "Spare cells"), and the integration notes give the list of spares and how a fix uses them.

The figures of this record come from run ``release13``, the release run of commit f8baf3c, unless a row names another run. The release was developed in run ``spares1``, which was resumed after each fix to an own check or to the ECO (section "Development run spares1"). Run ``release13`` built the same databases byte for byte from an empty ``build/``.

The spares in sign-off
----------------------

Before the spares were built into the flow, a scratch probe added one cluster to release 1.2's frozen database (run ``clean8``), its cells placed over other cells and its nets unrouted, and ran sign-off's ``equiv``, ``structure``, ``crossings``, ``power``, ``constrained``, ``slack`` and ``electrical`` checks on it. One of its flip-flops had its clock tied low and the other hung on an ``axi_clk`` leaf. The first try failed to read the netlist, since a tie net bore its tie cell's name, which Verilog does not allow in one module, so the flow names the tie nets ``spare_<cluster>_low_<n>``. With that, every check passed with no entry. Equivalence did not compare the spare flip-flops, which reach no output, structure found no constant output, unread input or undriven net to list, and ``constrained`` counted 43,335 timed endpoints, as without the cluster, with the tied clock pin as with the leaf. The configurations therefore carry no entry for the spares. The ECO configuration's ``[frozen]`` needs no exception either, since both builds hold the same spares in the same places.

The project's own checks did count the spare flip-flops. ``scripts/check_floorplan.tcl`` counts stitched scan flip-flops by a connected scan input, ``scripts/scan_shift.sh`` counts every scan flip-flop of the netlist against the chains, and ``scripts/clock_report.tcl`` requires every register clock pin to be reached by a clock. Each now leaves the flip-flops named ``spare_`` out, and the floorplan check fails a spare flip-flop that is on a chain. ``scripts/check_ties.tcl`` counts the clusters' 268 ties apart from release 1.2's target of 1,000 ties, which was set for the design's own ties.

Spare plan and placement
------------------------

flow/lib/spare_plan.tcl plans the 67 clusters on the floorplan: 48 over the logic band, 3 in each of the five channels and 4 east of the SRAM row. Each cluster takes the three rows nearest its planned centre that are clear of the capture flip-flops, and the plan checks every row at its ends and every 2 um between against the nearest cluster's centre. The farthest point was 197.4 um, against 200 um less half the 2 um step. ``make spare-plan-case`` runs the plan with ten band columns in place of twelve and requires it to stop, which it does at a row 213.3 um from the nearest cluster.

The place stage blocks the clusters' boxes for global placement, so that the placer leaves them free, and flow/lib/spares.tcl puts the 1,005 cells in after the design's ties are shared. Created earlier, the spares' tie nets would have been taken by ``repair_tie_fanout`` and regrouped by the tie sharing, and the spare flip-flops would have been stitched into the chains. The spares are FIRM and dont-touch, and the place stage's loop that frees the capture flip-flops for legalisation leaves them fixed.

scripts/spare_list.tcl writes each build's list of spares among its views, and scripts/check_spares.tcl reads it back against the final database. On both builds of runs ``spares1`` and ``release13`` every item passed, and the ECO build's list equals the frozen build's byte for byte. ``make spares-check-case`` keeps 28 clusters of the frozen build's final database, moves, removes and unfixes a spare, wires an output and moves an input to a foreign tie, and the check fails on each of its seven items.

::

  PASS list 1005 listed, 1005 in the database; changed: none; not in the database: none; not listed: none
  PASS kinds 67 of 67 clusters hold each of the 15 kinds once; incomplete: none; names without cluster and kind: none
  PASS fixed 1005 spares; not FIRM or not dont-touch: none
  PASS inputs 1876 inputs on 268 nets, each driven by a tie of its own cluster with at most 8 loads of that cluster; faults: none
  PASS outputs 737 outputs of gates and flip-flops; on a net: none
  PASS reach 26103 cells, 0 beyond 200.0 um of the 67 whole clusters; farthest _20382_, 196.680 um from band_3_3
  PASS area spares 16411.2 um2 of 622087.0 um2 cell area, 2.64%, between 1.5% and 3.0%

Release run
-----------

Run ``release13`` was one ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` of commit f8baf3c in a clean clone beside the locked limits, with ``build/`` linked to an empty cache folder and an empty ``HOME``, and no step by hand. It started at 00:00 and ended at 02:11 (2 h 11 min), with make's exit status 0. The frozen build reached its final database at 00:48 and passed sign-off at 01:21, the ECO reached its final database at 01:32 and passed at 02:08, and the metal-only fix passed at 02:11. Every own check and every bad case of ``make signoff`` passed or failed as it must, on both builds. ``--record`` wrote ``runs/signoff.csv`` as committed, so the file did not change.

::

  SIGNOFF PASS brownsea_cls: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS brownsea_cls_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS brownsea_cls_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Then, in the same clone and on the same databases, ``signoff run --release`` ran on each configuration with ``-j 4``, the frozen and ECO configurations side by side from 02:12 and the metal-only fix from 02:24, each into a folder of its own (``build/signoff/release13_frozen``, ``release13_eco`` and ``release13_metal``). All three passed, and each ``record`` check found every figure of ``runs/signoff.csv`` as recorded.

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS brownsea_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS brownsea_cls_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS brownsea_cls_metal: 31 passed; not applicable: rebuilt, levels, faults

Every sign-off figure of the three configurations equals run ``spares1``'s, but for the bench's simulation time, and the metal-only fix's ``final.odb`` is also run ``spares1``'s byte for byte. The ECO's antenna stage put one diode beside bank 0's ``A_DIN[46]``, as in run ``spares1``, and the metal-only fix took the inverters of cluster ``band_1_6`` and routed the same four nets with the same lengths.

Repeating the builds
--------------------

Frozen build
~~~~~~~~~~~~

The frozen build of run ``release13`` is run ``spares1``'s byte for byte. ``synth.v``, ``floorplan.odb``, ``place.odb``, ``clock.odb``, ``groute.odb``, ``route.odb``, ``repair1.odb``, ``repair2.odb``, ``final.odb`` and ``final.def`` have the same checksums in both runs, and so do the ECO's ``round.odb``, ``repaired.odb``, ``routed.odb`` and ``final.odb``. Run ``spares1`` built its frozen build at commit d186bac, whose frozen flow differs from commit f8baf3c's only in the repair round's new stop on an antenna leftover, which did not act, and in the stream's time stamps. The two runs' ``final.gds`` therefore differ in their time stamps alone.

The frozen flow's antenna stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/lib/repair.tcl now stops in its last round, which writes ``final.odb``, when its antenna check still finds a net over the ratio after the rounds of diodes. The earlier rounds hand a violation on to the next, as before. In run ``release13`` the last round left none and the stop did not act. To see it act, the round was run once as the last one (``FLOW_TO=final``) on a copy of run ``release13``'s ``route.odb`` and its extraction, in a scratch folder at commit f8baf3c and eight threads, where the first round leaves two nets over the ratio. Its antenna checks found 253, 12, 2 and 2 nets, and it stopped without writing a database after 17 minutes.

::

  Error: repair.tcl, 188 repair: 2 nets break the antenna rule after 3 rounds of diodes; see .../guard-demo/final.antenna.rpt

The ECO's third round
~~~~~~~~~~~~~~~~~~~~~

In run ``spares1`` the ECO's third round ran on the same ``repaired.odb`` at eight threads at commits d186bac and f495196, both of which left net9221 over the ratio, and again at commit 6ae8143. The runs of commits f495196 and 6ae8143 left different databases, with 3, 1, 1 and 1 antenna violations in the first and 4, 2, 1 and 1 in the second, but they did not have the same input. Commit 6ae8143 renamed the round's output from ``final`` to ``routed``, and flow/lib/electrical.tcl names each buffer that it inserts for the slew and capacitance limits after the round's output. The two logs are the same line for line up to the legalisation of the round's four new and resized cells, whose total displacement is 17.6 um in both, and there the legalised wire length reads 2,142,801.3 um in the first and 2,142,808.3 um in the second. The detailed placer put the buffer ``*_electrical_1`` one row higher and 6.24 um further east under its second name, and the routes that followed differed from there on.

Two runs in scratch folders at commit d12ee91 showed it, each from a copy of run ``spares1``'s ``repaired.odb``, its extraction and its reports, at eight threads. Under the output name ``routed`` the round wrote ``routed.odb``, ``routed.def`` and ``routed.antenna.rpt`` byte for byte as run ``spares1`` had. Under the name ``final`` its log is that of commit f495196's run line for line, with a legalised wire length of 2,142,801.3 um, up to the point where that commit's own leftover loop began. The round therefore repeats itself. Its result depends on the names of the cells that it inserts, so a stage's output name is one of its inputs, and renaming a stage changes its layout. Each round and the antenna stage run in a session of their own at a pinned thread count and read everything from disk, and the repeats found no other cause.

A second ECO
~~~~~~~~~~~~

Run ``ecorepeat`` was one ``make eco`` of commit f8baf3c in a clone of its own, with an empty ``build/`` and ``HOME``, taking run ``release13``'s frozen ``final.odb`` as its frozen database (``ECO_FROZEN``). It ran from 01:33 to 02:21 at the pinned thread counts, eight for the rounds and six for the antenna stage, beside the release run's ECO sign-off. Its ``round.odb``, ``repaired.odb``, ``routed.odb``, ``final.odb``, ``final.def`` and ``final.gds`` have the checksums of run ``release13``'s, and its antenna stage put the same diode beside bank 0's ``A_DIN[46]``.

::

  5b89c7b072c06fe08e6a4fa1aa61a546d07dbff1bde817e279f8eab4dd35349f  release13 brownsea_cls_eco/final.odb
  5b89c7b072c06fe08e6a4fa1aa61a546d07dbff1bde817e279f8eab4dd35349f  ecorepeat brownsea_cls_eco/final.odb
  3bd5f7e7b51a2f4848ff5ef0514ff0445320893a881aa974a706e10289602574  release13 brownsea_cls_eco/final.gds
  3bd5f7e7b51a2f4848ff5ef0514ff0445320893a881aa974a706e10289602574  ecorepeat brownsea_cls_eco/final.gds

flow/lib/gds.py now writes its streams without KLayout's time stamps (commit 008ae8a), so that a stream can be compared by checksum. Two streams of run ``spares1``'s frozen ``final.def`` gave one checksum before the run, and it is the checksum of run ``release13``'s frozen ``final.gds``.

Development run spares1
-----------------------

The run started at 18:24 from commit d186bac. The frozen build reached its final database at 19:24 and passed sign-off (``SIGNOFF PASS brownsea_cls: 29 passed``) at 20:03. The own checks after it stopped at the scan shift, which found 6,285 flip-flops on the chains against 6,419 scan flip-flops in the netlist, the difference being the 134 spare flip-flops. Commit 9bfeb56 made the scan shift and the clock report leave the spares out, and the remaining checks were made in the clone at that commit. They stopped again at the views comparison's planted case, whose expected message held the 20.2 ps that release 1.2's views had read for a planted 20 ps. Here the views read 19.5 ps, and commit 50c6956 made the expected message take any figure. The rest of the frozen build's checks then passed, the floorplan check on the final database included.

The ECO's three rounds ran beside the frozen sign-off, and the ECO's sign-off, at commit 9bfeb56, failed ``antenna`` on one net.

::

  fail nets: 1 nets break an antenna rule: net9221 on Metal2 at bank_channel[4].bank.ram.memory/A_DIN[61] (ratio 239.81, at most 200.00)

The net runs from a repair buffer to two SRAM data inputs 430 um apart on the pin edge of bank 4. The third round's antenna repair had added a diode beside A_DIN[61] in each of its three rounds and found no violation on the global route each time. The detailed router joined the four diodes to the net through Metal3 jogs, so that the 232 um Metal2 run into the pin kept no diode below Metal3, and the check on the routed wires found the same ratio after each round. The ECO script wrote its database with the violation, as it had not checked what its last round left.

Routing the net again inside the third round's session, from a fresh global route through the jumper repair, gave the same ratio three times over at eight threads (commit f495196, whose round then stopped). The same steps in a session of their own at six threads on the round's database met the rule, so commit 6ae8143 put them in a stage of their own: the third round writes routed.odb, and flow/lib/eco_antenna.tcl takes what it leaves. The third round, run again on the same database at the same eight threads under its new output name, gave another database (section "The ECO's third round" gives why). Its antenna rounds found 4, 2, 1 and 1 violations where they had found 3, 1, 1 and 1, and it left net9150, from a repair buffer to A_DIN[17] and A_DIN[49] of bank 0, at a ratio of 283 on Metal4 with no diode. The jumper repair judged the net clean on its global route and changed nothing, and three routes left the same ratio.

Commit e9c4ddc makes the stage put a diode beside each pin over the ratio, legalise it and route its net again, and stop if any pin is left. On a copy of that routed.odb it added one diode and left no violation and no router violation, at six threads and at eight. The first and second rounds were not run again, since the eco.tcl of the later commits is that of commit d186bac and make was told to take their databases as they were.

At commit e9c4ddc the stage took the third round's routed.odb, put one diode beside bank 0's A_DIN[46] and left no violation, and the ECO's sign-off then passed.

::

  eco_antenna: round 1, 1 pins to protect: {net9147 {bank_channel\[0\].bank.ram.memory/A_DIN[46]}}
  eco_antenna: no net breaks the antenna rule, 1 diodes added
  SIGNOFF PASS brownsea_cls_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's own checks after its sign-off were then run by a make of those targets alone, since the make that ran them inside ``eco-signoff`` did not receive the option that had told make to take the first two rounds' databases as they were, and began the first round again. That make was stopped before it wrote a database, though it had rewritten the first round's reports. Commit a651abd made every own check a target of the top-level make.

The ECO swapped 3,128 banned cells and moved or added 1.68% of the frozen cells by sign-off's count (1.89% with the antenna diodes, scripts/check_eco.tcl). Its frozen check found no change to the ports, logic, clock tree, pins, pin order or outline, and the spare lists of the two builds are the same file.

Metal-only fix rehearsal
------------------------

flow/lib/metal_fix.tcl starts from the ECO build's final database and takes the net that ``METAL_FIX_NET`` names, by default ``registers.flow_register.data[5]``, bit 5 of the AXI write-data register. Its paths stay inside ``axi_clk`` with about 14.8 ns of setup slack at slow, and its four loads lie in the middle of the logic band. Like every register output of the block it also feeds the next flip-flop's scan input. The script takes the free pair of spare inverters whose cluster has the least sum of distances to the net's pins, lifts their dont-touch mark for the rewiring alone, disconnects their inputs from the tie net and puts them in series between the net's driver and its loads. It then routes again only the nets that it touched, and stops if any cell or fill cell changed its master, place, orientation or status, if any other net's wire changed, if the router left a violation, or if a touched net breaks the antenna rule. In its development it stopped on each of a moved flip-flop, a destroyed wire, a planted router violation, an added fill cell, a changed wire on an untouched net and a load left on the old net, and it refused a port, a tie net, a clock, a reset and a scan-only net as the net to take.

In runs ``spares1`` and ``release13`` it took the inverters of cluster ``band_1_6``, 1,315 um from the net's pins in all, and routed four nets again: the net, the two new nets between and after the inverters, and the tie net that the inverters left. The 155,202 cells and the wires of the 26,383 other nets stayed as they were.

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

Clock buffers
-------------

Release 1.3 has 1,125 clock buffers against release 1.2's 1,107, and their power rose from 6.28 to 6.47 mW in the frozen build and from 6.46 to 6.66 mW in the ECO build. The spare flip-flops' clocks are tied low, so the spares add no sink. scripts/clock_roles.tcl counts the clock buffers by the name that the clock script gives each role, and the balance pads by the branch below each chain of them (``make clock-roles``). It was run after the release run, on the clock stage's databases (``clock.odb``) of runs ``clean8`` and ``release13``, and on their final databases, which hold the same counts less one buffer of no named role that the repair removes in both.

.. list-table:: Clock buffers by role after the clock stage
   :header-rows: 1

   * - Role
     - Release 1.2 (``clean8``)
     - Release 1.3 (``release13``)
   * - Trunk
     - 26
     - 27
   * - Region taps
     - 24
     - 25
   * - Group buffers, leaf-tree roots and middles, SRAM chains, others
     - 205
     - 205
   * - Leaves
     - 806
     - 804
   * - Balance pads
     - 47
     - 65
   * - All
     - 1,108
     - 1,126

The 18 new buffers are balance pads. The region ``band_0_0`` at the band's south-west corner held no sink in release 1.2, so its trunk end was removed. In release 1.3 the placement, which the spare boxes changed, put four registers into it, which brought back its trunk end and one tap, and that tap took three pads. The ingress FIFOs' clock gates of links 0 and 1 took 15 pads where they had taken none. The clock stage leaves a gate where the placer put it when its enable has under 2.5 ns of slack, as theirs do with 1.48 to 2.41 ns, and these gates now stand 354 to 419 um (link 0) and 255 to 333 um (link 1) from their registers' centres, against 302 to 355 and 364 to 436 um in release 1.2. Their branches came below the balance target of 1.847 ns at slow, which is release 1.2's rule applied to the same share of the registers, and each took one pad. Links 2 and 3 took 4 pads fewer between them, and the other branches 7 more.

.. list-table:: Balance pads by what they drive
   :header-rows: 1

   * - Branch
     - Release 1.2
     - Release 1.3
   * - Ingress FIFO gates, links 0 and 1
     - 0
     - 15
   * - Ingress FIFO gates, links 2 and 3
     - 13
     - 9
   * - Region taps
     - 15
     - 13
   * - Group buffers
     - 2
     - 6
   * - SRAM chains
     - 2
     - 4
   * - Egress, register-file and other gates
     - 15
     - 18

The cause is the placement that the spare boxes changed, not the clock plan, whose rules and settings are release 1.2's. The plan stays as released, and the README lists the clock buffers' power as missed against release 1.2's figures.

Hold cells by path class
------------------------

scripts/hold_paths.tcl puts each hold cell of a final database in the class of the worst hold path through its input at the fast corner: the kind of the path's start and of its end, a port by its interface and a register by its clock and the pin that ends the path. It takes the functional mode first, and the shift mode for the cells that the functional mode leaves on no timed path. A cell on several paths counts once, in the class of its worst. scripts/hold_table.py prints the table, and ``make hold-paths`` and ``make eco-hold-paths`` ran both in run ``release13``. Share is of the cell area that scripts/check_hold_buffers.tcl counts, 622,087 um2 in the frozen build and 629,884 um2 in the ECO build.

Frozen build, 1,736 hold cells:

========================================= ====== ====== ========= ======
Path class                                Mode   Cells  Area um2  Share
========================================= ====== ====== ========= ======
AXI port to axi_clk register              func      743     6,739  1.08%
axi_clk register to AXI port              func      416     3,773  0.61%
clk register to axi_clk register          func      398     3,610  0.58%
key port to clk register                  func      162     1,469  0.24%
clk register to SRAM                      func       14       127  0.02%
clk register to clk register scan input   func        2        18  0.00%
scan port to clk register scan input      shift       1         9  0.00%
========================================= ====== ====== ========= ======

ECO build, 1,927 hold cells:

========================================= ====== ====== ========= ======
Path class                                Mode   Cells  Area um2  Share
========================================= ====== ====== ========= ======
AXI port to axi_clk register              func      756     6,857  1.09%
axi_clk register to AXI port              func      416     3,773  0.60%
clk register to axi_clk register          func      407     3,691  0.59%
key port to clk register                  func      268     2,431  0.39%
clk register to clk register scan input   func       58       526  0.08%
clk register to SRAM                      func       15       136  0.02%
scan port to clk register scan input      shift       3        27  0.00%
clk register to clk register              func        2        18  0.00%
reset port to - register reset            shift       2        18  0.00%
========================================= ====== ====== ========= ======

The paths from and to the AXI ports take 1,159 of the frozen build's hold cells, 1.69% of cell area, and 1,172 of the ECO build's, 1.69%. The ``clk`` to ``axi_clk`` crossings take 398 and 407 more. Without the AXI port paths the hold cells would be 0.84% of the frozen build's cell area, against the goal of 2%. The AXI port registers hold data against the 0 to 0.5 ns ``axi_clk`` window, which the constraints time as source latency. The ECO's third round repairs hold in the shift mode, and its cells on scan paths appear here in the class of the functional path through them, as 58 cells into ``clk`` scan inputs. The last row of the ECO build's table is the two cells on the paths from ``rst_n`` and ``axi_rst_n`` to ``core_link_up``'s reset pin in the shift mode, where the script found no clock for the endpoint in the path report and printed ``-``.

The README's earlier figure, about 750 of release 1.2's 1,748 hold cells on the AXI port paths, came from a scratch walk that was never committed, and is withdrawn. The tables above replace it.

Before and after
----------------

.. list-table:: Release 1.2 (run ``clean8``) and release 1.3 (run ``release13``)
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

The frozen build's cell area grew by 17,433 um2, 16,411 um2 of it the spares with their ties. Setup rose by 83 ps in the frozen build and fell by 56 ps in the ECO build, hold moved by 2 ps at most and power by 0.2 mW, and the two goals that release 1.2 missed, hold cells and the clock buffers' power, stay missed. The hold cells fell below release 1.2's figures, and the clock buffers' power rose above them (section "Clock buffers"). The ``clk`` spread stays within release 1.2's goal of 0.40 ns. The metal-only fix's database read setup +0.222 ns, hold +0.060 ns and 49.2 mW in its own sign-off, as the ECO build.

Checksums
---------

``make checksums`` in the clone of run ``release13`` printed the SHA-256 of each build's final database and stream and of its hand-off views. A SPEF is summed without its ``*DATE`` line, where the extractor writes the time of its run. Both builds give the same LEF abstract and spare list, and each build's ``views/brownsea_cls.gds`` is its ``final.gds``. Release 1.4 compares its rebuild of these builds against the list.

::

  21b7bc7e5aae31ea48c4eae5788e479ee19d50ae783dea684f58e2e48b1b4780  brownsea_cls/final.odb
  ad74ae4f4f848b176d859b2d643ec00f86bf1a9a60336cef089a45fcc22cc4c7  brownsea_cls/final.gds
  be58ba7e145d7fc7b9754ec6de2d7c3e123ac74bbebbdae63faa201fcab9f4ef  brownsea_cls/views/brownsea_cls.capture.sdc
  28c782d504e38df046081553df0b617d59a00d9ef4be85e477a2ca44276567ba  brownsea_cls/views/brownsea_cls.func.sdc
  ad74ae4f4f848b176d859b2d643ec00f86bf1a9a60336cef089a45fcc22cc4c7  brownsea_cls/views/brownsea_cls.gds
  5804831ce9c284b3342c72a6f5d541e76c0e53daf5bcadb98cf5ba30855051d8  brownsea_cls/views/brownsea_cls.lef
  a9512c671ee922d1f3ca66709e4520f350226216d7f9c25e43a649649a6f90b2  brownsea_cls/views/brownsea_cls.pg.v
  50f0b215273c7866631827b3a80346d1f49a59ff9467c50d4a706e35d2abe5f3  brownsea_cls/views/brownsea_cls.shift.sdc
  54ba2efa8ff0c0de81c2c1ac7ca8475cb6d377e39c305057a98b98101a31f4bf  brownsea_cls/views/brownsea_cls.spares.tsv
  8522f40c4e2071f44a1c2aa8bbd9ccfad3ca3b836ff6b98ad7593fdeae2cb2a7  brownsea_cls/views/brownsea_cls.v
  4918bdc9abfe04f66a1dabe648023393853debb0b497097883883ac847b16bb8  brownsea_cls/views/brownsea_cls_fast.lib
  a364bf49d1cc456f5448c804289f5f176028e8b56597bb0aff74e439064304d8  brownsea_cls/views/brownsea_cls_fast.spef (without *DATE)
  174cac8e61390354c3e38e598b306a0e242f8321d05c39be30c50af0a6e38469  brownsea_cls/views/brownsea_cls_slow.lib
  bf2aba29145fcd9a1d83c2d563697c02e0646aa2d29afc73a4fdb384f1495a8e  brownsea_cls/views/brownsea_cls_slow.spef (without *DATE)
  b9816cdf4a3d0a247d6f4359360b88928acfb17e41753ec72e73ffe358d33c35  brownsea_cls/views/brownsea_cls_typical.lib
  183107981cb63ca3a2c3a1af4a75db5523575599c601b96c59f64e06896cf1af  brownsea_cls/views/brownsea_cls_typical.spef (without *DATE)
  5b89c7b072c06fe08e6a4fa1aa61a546d07dbff1bde817e279f8eab4dd35349f  brownsea_cls_eco/final.odb
  3bd5f7e7b51a2f4848ff5ef0514ff0445320893a881aa974a706e10289602574  brownsea_cls_eco/final.gds
  ba39c14c4d74e33f629796ed40f46994471ca11f22651d01d683305043b46b9f  brownsea_cls_eco/views/brownsea_cls.capture.sdc
  0c2ca675e6180900e076c9c55e137687db197908c9e9f5a1a610e4a51831ffde  brownsea_cls_eco/views/brownsea_cls.func.sdc
  3bd5f7e7b51a2f4848ff5ef0514ff0445320893a881aa974a706e10289602574  brownsea_cls_eco/views/brownsea_cls.gds
  5804831ce9c284b3342c72a6f5d541e76c0e53daf5bcadb98cf5ba30855051d8  brownsea_cls_eco/views/brownsea_cls.lef
  eba7a127c035d0b60fab40221d037c523b0c400f283bf585dae1cb7537ef3dbb  brownsea_cls_eco/views/brownsea_cls.pg.v
  fd99364c10a3e52c8676192128a35c0ab50ddb32fd48daffe36b61c10b0cfb5f  brownsea_cls_eco/views/brownsea_cls.shift.sdc
  54ba2efa8ff0c0de81c2c1ac7ca8475cb6d377e39c305057a98b98101a31f4bf  brownsea_cls_eco/views/brownsea_cls.spares.tsv
  1401d5afb4620c19e667798b6dd983aec158ef1cff873a067291a17b15ed7521  brownsea_cls_eco/views/brownsea_cls.v
  3b08fd65a9d63db0980264db4455dea5c81154f56993e4e3435c4e25a4696c3c  brownsea_cls_eco/views/brownsea_cls_fast.lib
  75c210c2ae56b1e3fd9eef23e97d36b993e253c6308269333c3be63665d51391  brownsea_cls_eco/views/brownsea_cls_fast.spef (without *DATE)
  04bcd7109223801fa273d68962cc1505d697b1ef7c9eb76d9b33270cd3bf2027  brownsea_cls_eco/views/brownsea_cls_slow.lib
  f8edc0aa7e0cf01edf030604734946450792400f08cd8d8d31921cd460142854  brownsea_cls_eco/views/brownsea_cls_slow.spef (without *DATE)
  a3952dafa049302797ee7d19a420d695c59ea35f7851eb88d58dceef0de90122  brownsea_cls_eco/views/brownsea_cls_typical.lib
  7ed9e3f1940e73cf9e7ccb0feca7df5ec48845ad24f32e237fdf50c93e15de86  brownsea_cls_eco/views/brownsea_cls_typical.spef (without *DATE)
  0b6e2927d4397d7988c5f052839598317569c2b160c639657bb01a87c7955ac8  brownsea_cls_metal/final.odb
  f45513cd0d5d7fd3c3bb32f1ee774c68d2b0722d6875a41489deab778ba9cf18  brownsea_cls_metal/final.gds

Not run or open
---------------

- The ECO's antenna stage has acted on one database, run ``spares1``'s third round's, which run ``release13`` built again byte for byte.
- The clock buffers' power stays missed against release 1.2's figures, for the cause given in section "Clock buffers", and the clock plan was not changed.
- The hold-cell classes name the worst hold path through each cell. A cell that serves several classes counts in one, and no class was tried without its cells.
- The reach of the spares is measured from each cell's centre to the centre of its nearest cluster, 196.7 um at the farthest, which leaves 3.3 um.
- The rehearsal takes only the two inverters. No fix has used a spare flip-flop, so the wiring of its clock to a leaf and of its reset is described, not tried.
- ``lock`` was not applicable in the scratch clones where the rehearsal was developed, which stand outside the project's folder. In runs ``spares1`` and ``release13`` it ran in each configuration.
