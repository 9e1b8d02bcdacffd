Brownsea-CLS integration notes
==============================

Brownsea-CLS is delivered as a hard block for flat placement in the line-card chip. Its outline is 2388.96 x 1592.64 um, and every coordinate below is in um from the south-west corner of that outline, in the block's own orientation. This document states what the chip must provide at the block's boundary and what it may assume about the block.

Two builds are handed over, both from sign-off run ``clean3``, one ``make signoff`` from a clean clone of commit 82ba43e. The frozen build is the routed database that this run built and signed off. The ECO build is the late release ECO that the same run made on that frozen database. The chip is made with the late release, so chip integration takes the ECO build, and the frozen build's views and records are kept beside it for reference. The frozen build passed sign-off in run ``clean3``. The ECO build failed one check there, the capacitance limit on one pin, and its rerun with the fix failed the antenna check on one net (see Late kit release).

Sign-off of the frozen build now reads the kit's own Liberty (revision 0.1.4) for the standard cells, where the earlier run ``full6`` took an older copy (run record "Clean sign-off run").

Hand-off views
--------------

``make views`` writes the views of the frozen build, ``make eco-views`` those of the ECO build, and ``make handoff`` both. Each build gives the same set.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The full layout, standard cells and SRAMs included.
   * - LEF abstract
     - The outline, the signal pins, the TopMetal1 supply pins and the routing obstructions.
   * - Liberty
     - Timing models of the block at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, in the functional mode.
   * - Netlist
     - The routed netlist, and a power-connected netlist with the ``VDD`` and ``VSS`` connections of every cell and SRAM.
   * - SPEF
     - The extracted parasitics of the routed design, one file for each corner.
   * - SDC
     - The constraints of each mode, ``func``, ``shift`` and ``capture``.

The sign-off records of both builds are ``runs/signoff.csv``, the run table and the run records in ``runs/``, and the sign-off configurations in ``signoff/``. The abstract carries no antenna figures for its pins, so an antenna check that reads the abstract sees no gate area behind the block's inputs. The kit's antenna deck on the chip's merged GDS does see it.

Outline and pins
----------------

The signal pins stand on the west, east and south edges, and the north edge has none. Each pin is a rectangle at the die edge, 0.72 um deep and 0.20 um wide. The positions below were read from the LEF abstract written from the frozen database of run ``clean3``. The abstract of the ECO database of run ``clean3`` is the same file, and the ECO's sign-off found no change to the frozen build's pins or pin order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge
     - Pitch
   * - West
     - Metal3
     - 168
     - y 97.44 to 772.80
     - 2.52 um within a link
   * - East
     - Metal3
     - 66
     - y 848.40 to 1012.20
     - 2.52 um
   * - South
     - Metal2
     - 128
     - x 1002.72 to 1307.52
     - 2.40 um
   * - Over the whole block
     - TopMetal1
     - 78 ``VDD`` and 79 ``VSS`` straps
     - x 17.64 to 2376.36
     - 15.12 um, alternating nets

Within each group below the pins follow the order given, with bus bits in ascending order, from south to north on the west and east edges and from west to east on the south edge. Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Layer
     - Pins
     - Position
   * - ``key0_valid``, ``key0_ready``, ``key0_data[39:0]``
     - West
     - Metal3
     - 42
     - y 97.44 to 200.76
   * - ``key1_valid``, ``key1_ready``, ``key1_data[39:0]``
     - West
     - Metal3
     - 42
     - y 288.96 to 392.28
   * - ``key2_valid``, ``key2_ready``, ``key2_data[39:0]``
     - West
     - Metal3
     - 42
     - y 477.96 to 581.28
   * - ``key3_valid``, ``key3_ready``, ``key3_data[39:0]``
     - West
     - Metal3
     - 42
     - y 669.48 to 772.80
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - East
     - Metal3
     - 66
     - y 848.40 to 1012.20
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - South
     - Metal2
     - 18
     - x 1002.72 to 1043.52
   * - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - South
     - Metal2
     - 4
     - x 1045.92, 1048.32, 1050.72 and 1053.12
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awready``, ``s_axi_awvalid``
     - South
     - Metal2
     - 14
     - x 1055.52 to 1086.72
   * - ``s_axi_wdata[31:0]``, ``s_axi_wready``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``
     - South
     - Metal2
     - 38
     - x 1089.12 to 1177.92
   * - ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``
     - South
     - Metal2
     - 4
     - x 1180.32 to 1187.52
   * - ``s_axi_araddr[11:0]``, ``s_axi_arready``, ``s_axi_arvalid``
     - South
     - Metal2
     - 14
     - x 1189.92 to 1221.12
   * - ``s_axi_rdata[31:0]``, ``s_axi_rready``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``
     - South
     - Metal2
     - 36
     - x 1223.52 to 1307.52

The LEF abstract gives every pin's exact shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Test modes
     - Source
   * - ``clk``
     - 120 MHz (8.333 ns)
     - 25 MHz test clock
     - Chip clock source.
   * - ``axi_clk``
     - 60 MHz (16.666 ns)
     - The same 25 MHz test clock
     - The source of ``clk`` divided by two.

Each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``. At the block's clock ports the chip must deliver ``axi_clk`` between 0 and 0.5 ns after ``clk``, and never ahead of it. The functional constraints carry this window as source latency on ``axi_clk`` (0 ns early, 0.5 ns late), and every path between the two domains is timed across it. The two clocks are treated as related, and there is no synchroniser between them.

In the test modes both clock ports carry the test clock, and the constraints take it at both ports at the same instant, without the window. A skew between the two ports in those modes was not timed, so the chip drives both from the one test clock with matched delays.

Clock tree figures
~~~~~~~~~~~~~~~~~~

The table below was measured by ``scripts/clock_report.tcl`` on the frozen database of run ``clean3``, with ``make clock-report`` as part of that run's ``make signoff``. Each corner was timed in a session of its own with the functional constraints and the flow's extraction of that corner, read before the constraints. The frozen build was timed with the kit's Liberty and extraction rules. ``make eco-clock-report``, which times the ECO build with the late release's, was not run in ``clean3``, because ``make signoff`` runs it after the ECO's sign-off and that sign-off failed. Run ``eco3``, the ECO's three rounds and sign-off rerun with commit 69c048e on the frozen database of run ``clean3``, failed its sign-off too and ended before ``make eco-clock-report`` (see Late kit release). The ECO database of run ``eco4`` (commit dace6fc, on the same frozen database, see Late kit release) was measured with ``make eco-clock-report``. At slow its ``clk`` flip-flops see 1.858 to 2.874 ns early and 2.108 to 3.217 ns late, its ``axi_clk`` flip-flops 2.170 to 2.308 ns early and 2.454 to 2.602 ns late, and its SRAMs 2.130 to 2.572 ns early. The skew is 1.771 ns early and 1.972 ns late on ``clk`` and 0.717 and 0.820 ns on ``axi_clk``. At the crossing registers the offset is 0.105 to 0.233 ns from ``clk`` to ``axi_clk`` and -0.446 to -0.126 ns from ``axi_clk`` to ``clk`` at slow, and 0.037 to 0.097 ns and -0.176 to -0.051 ns at fast. The full lines are in ``build/clock_report/eco.slow.clock`` and ``eco.fast.clock`` of that run.

Insertion delay runs from the rising edge at the clock port to the rising edge at a sink's clock pin. It leaves out the source latency, so the 0 to 0.5 ns window of ``axi_clk`` comes on top of its figures. Early figures are from the minimum analysis and late ones from the maximum analysis, with the constraints' on-chip variation derates of 0.95 and 1.05 on cells and nets. The sinks are the clock pins of the flip-flops and the scan lockup latch, of the clock gates, and of the SRAMs. Every SRAM is clocked by ``clk``. A clock gate's clock pin stands one branch above the flip-flops that it clocks, so it arrives earlier than they do. Skew is the latest sink of a clock less its earliest, over all its sinks, clock gates included. The offset at the crossing registers is the capturing register's insertion delay less the launching register's, over every pair of registers that a path joins from one clock to the other (scan data and scan enable pins left out), with both figures early or both late. A positive offset means that the capturing clock arrives later.

The 6,295 register and SRAM clock pins found by the script are the 6,295 clock pins that sign-off counts in the functional mode.

.. list-table:: Frozen build, the frozen database of run ``clean3`` (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.792 to 2.768
     - 2.036 to 3.101
     - 0.775 to 1.246
     - 0.892 to 1.407
     - ``result.capture[83]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 1.049 to 1.889
     - 1.185 to 2.121
     - 0.472 to 0.794
     - 0.540 to 0.900
     - ``bank_channel[2].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 2.064 to 2.513
     - 2.319 to 2.818
     - 0.868 to 1.093
     - 0.984 to 1.238
     - ``result.ram_0.memory/A_CLK``
   * - ``clk`` skew
     - 1.720
     - 1.915
     - 0.774
     - 0.867
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 2.145 to 2.289
     - 2.423 to 2.582
     - 0.897 to 0.964
     - 1.019 to 1.096
     - ``registers.flow_register.byte_lane[1].lane_value[8]$_DFF_PN0_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 1.571 to 1.858
     - 1.761 to 2.083
     - 0.656 to 0.781
     - 0.739 to 0.881
     - ``registers.flow_register.byte_lane[1].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.718
     - 0.821
     - 0.309
     - 0.357
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - 0.129 to 0.239
     - 0.158 to 0.260
     - 0.046 to 0.102
     - 0.056 to 0.108
     - ``engine.state[6]$_DFF_PN0_`` to ``s_axi_bresp[1]$_DFFE_PN0P_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.419 to -0.142
     - -0.466 to -0.176
     - -0.167 to -0.057
     - -0.185 to -0.072
     - ``registers.entry[2].result[2]$_DFF_P_`` to ``engine.engine_write[2]$_DFF_P_``

At the crossing registers the ``axi_clk`` tree arrives later than the ``clk`` tree in every pair, by 0.129 to 0.466 ns at slow and 0.046 to 0.185 ns at fast in the frozen build. The window at the ports adds up to 0.5 ns to that. The typical corner was not measured by the script.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``keyN_valid``, ``keyN_data``
     - ``func``
     - ``clk``
     - 0 and 4.2 ns
     -
   * - ``keyN_ready``
     - ``func``
     - ``clk``
     -
     - 0 and 4.2 ns
   * - ``desc_ready``
     - ``func``
     - ``clk``
     - 0 and 3.3 ns
     -
   * - ``desc_valid``, ``desc_data``
     - ``func``
     - ``clk``
     -
     - 0 and 3.3 ns
   * - ``s_axi_*`` inputs
     - ``func``
     - ``axi_clk``
     - 0 and 7.5 ns
     -
   * - ``s_axi_*`` outputs
     - ``func``
     - ``axi_clk``
     -
     - 0 and 7.5 ns
   * - Every port except the clocks, ``s_axi_*`` and ``axi_rst_n``
     - ``shift``, ``capture``
     - ``clk``
     - 0 and 10 ns
     - 0 and 10 ns
   * - ``s_axi_*``, ``axi_rst_n``
     - ``shift``, ``capture``
     - ``axi_clk``
     - 0 and 10 ns
     - 0 and 10 ns

Delays count from the mean clock arrival at the block's registers in each mode and corner, not from the clock port. Referred to the clock port, every input and output delay therefore moves later by that arrival. For example, a key input with its 4.2 ns delay may arrive up to 6.412 ns after the edge at the ``clk`` port at the slow corner of the frozen build. Sign-off of run ``clean3`` measured the mean arrivals below, and in the functional mode the figure of ``axi_clk`` includes half of the 0.5 ns window.

.. list-table:: Mean clock arrival at the registers in run ``clean3`` (ns)
   :header-rows: 1

   * - Clock and mode
     - Frozen, slow
     - Frozen, typical
     - Frozen, fast
     - ECO, slow
     - ECO, typical
     - ECO, fast
   * - ``clk``, every mode
     - 2.212
     - 1.400
     - 0.950
     - 2.268
     - 1.433
     - 0.970
   * - ``axi_clk``, ``func``
     - 2.616
     - 1.731
     - 1.246
     - 2.644
     - 1.746
     - 1.255
   * - ``axi_clk``, ``shift`` and ``capture``
     - 2.366
     - 1.481
     - 0.996
     - 2.394
     - 1.496
     - 1.005

In the functional mode ``rst_n`` and ``axi_rst_n`` are asynchronous. The block bounds the paths from ``rst_n`` to 8.333 ns and those from ``axi_rst_n`` to 16.666 ns, one period of each reset's own clock, and checks no hold on them. ``scan_in`` and ``scan_out`` carry no functional timing, and ``scan_en`` and ``scan_mode`` are held constant in every mode (see Test). The constraints take the block's inputs as driven by ``sg13g2_buf_4`` cells and its clock ports by ``sg13g2_buf_8`` cells, and each output as loaded by 15 fF.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at any time, in either order. The block synchronises each to its own clock, and no port accepts a transfer while the logic behind it is in reset. ``rst_n`` must stay low for at least 4 cycles of ``clk`` and ``axi_rst_n`` for at least 2 cycles of ``axi_clk``. After ``rst_n`` the block initialises its table for up to 1,100 cycles of ``clk``, and software reads ``STATUS.READY`` before it posts commands. The Brownsea-CLS interface document, section Resets, gives the effect of each reset at the ports.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional (``func``)
     - 0
     - 0
     - ``clk`` and ``axi_clk`` as above.
   * - Shift (``shift``)
     - 1
     - 1
     - Both clock ports carry the 25 MHz test clock.
   * - Capture (``capture``)
     - 1
     - 0
     - Both clock ports carry the 25 MHz test clock.

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 785 or 786 flip-flops each in the frozen build of run ``clean3``. Chain 5 carries every ``axi_clk`` flip-flop at its end, behind one lockup latch that passes it from ``clk`` to ``axi_clk``. In the test modes both resets act directly, bypassing their synchronisers. The tester's input and output timing is 10 ns against the 40 ns test period, from the mean clock arrival as above. In run ``clean3``, ``scripts/scan_shift.sh`` shifted through all eight chains of the frozen build's hand-off netlist and passed. The ECO build's chains were not simulated in that run, since ``make signoff`` shifts only the frozen build's chains.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. They run north-south, 4.0 um wide, with the two nets alternating every 15.12 um, so that each net repeats every 30.24 um. The first strap is ``VSS`` at x 17.64 and the last is ``VSS`` at x 2376.36. Each strap runs from y 10.71 (``VSS``) or 11.12 (``VDD``) to y 1580.26 (eleven ``VDD`` straps to y 1580.67), except the 13 straps east of x 2188.96, which stop at y 1391.00 below the keep-out. The block draws no shape on TopMetal2, which belongs to the chip.

The chip's TopMetal2 straps are expected to run east-west across the block with the straps of each net at most 100 um apart, and to join every TopMetal1 strap of their net where they cross it. The TopMetal2 straps are the chip's own, so the kit's rule TM2.bR applies to them over the block too. It asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um.

The static IR-drop limit of 3% per rail is shared between the block and the chip, since their drops add. The block's grid is sized for half of it, so the chip's own drop above the TopMetal1 pins may take the other 1.5%. Sign-off judged the block with ideal supplies at the points where TopMetal2 straps at a 100 um pitch (at y 50, 150 and so on up to 1550) cross the TopMetal1 straps, 1,236 points on each net. The committed list of points holds none on the easternmost ``VSS`` strap at x 2376.36, which both databases hold, so in both sign-off runs of ``clean3`` that strap was fed only through the grid below it.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Frozen build, run ``clean3``
     - ECO build, run ``clean3``
   * - ``VDD``
     - 1.94 mV, 0.161%
     - 1.98 mV, 0.165%
   * - ``VSS``
     - 1.98 mV, 0.165%
     - 2.05 mV, 0.171%

Sign-off computes the drop at the typical corner with the power of the workload run, which was 55.5 mW for the frozen build and 56.2 mW for the ECO build in run ``clean3``. Both builds stay well inside the block's 1.5% share.

Keep-out
--------

The chip's process monitor, its ring oscillators and sense wiring, stands in a 200 x 200 um area at the block's north-east corner, x 2188.96 to 2388.96 and y 1392.64 to 1592.64. The block has no cells there and no shapes on Metal1 to Metal5 or TopMetal1. Its database holds a placement blockage and routing obstructions on those six layers over the area, and its TopMetal1 straps stop 1.64 um short of it. The chip may route its monitor wiring over that area on any of those layers. The LEF abstract written from the frozen database of run ``clean3`` covers the whole outline with obstructions on Metal1 to TopMetal1, the keep-out included, so a router that takes the abstract as it is keeps out of the area. The obstructions must be cut back there before the monitor wiring is routed against the abstract.

Density fill and checks
-----------------------

The block carries filler cells in its rows but no metal or via fill. Its DRC ran 862 rules of the kit's deck without the density rules, on both builds in run ``clean3``, and the SRAMs were taken as black boxes. Density fill over the block's area is therefore left to the chip, whose fill and density check run on the merged GDS. The block's LVS and antenna checks passed on both builds.

Late kit release
----------------

The kit's late release bans the delay cells and the drive-1 buffer and inverter, and raises the capacitance per unit length of Metal2 to Metal5 by 10%. It is applied as an ECO on the frozen routed database, with the frozen RTL, scripts and database left as they are (run record "Late kit release ECO"). In run ``clean3``, ``make signoff`` made the ECO on the frozen database of the same run and signed it off under the release's views against the same limits. Setup was +0.086 ns and hold +0.060 ns, no banned instance was left, 2.03% of the standard cells were moved or added against the 5% allowed, and DRC, LVS and antenna were clean. The frozen check found no change to the ports, logic, clock tree, pins, pin order or outline. The macros, pins, outline and grid are those of the frozen build.

The ECO's sign-off gave SIGNOFF FAIL on a single check. The electrical check found one pin over the 300 fF capacitance limit at the slow corner in every mode:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst chain.capture[109]$_DFF_P_/Q 311.2 fF (at most 300)

The same pin loads 280 fF at typical and 248.8 fF at fast, within the limit. The run record "Clean sign-off run" gives the cause and the change to the ECO script that follows it. ``make signoff`` stops the ECO's part at that failure, so run ``clean3`` did not read back the ECO's views, measure its clock tree, or run its hold-buffer and floorplan checks.

Commit 69c048e makes each ECO round upsize the drivers of nets within 15% of their capacitance limit before it repairs and routes. Run ``eco3`` is the ECO's three rounds and sign-off rerun with commit 69c048e on the frozen database of run ``clean3``, by ``make -o build/brownsea_cls/final.odb eco-signoff`` on a copy of that build. Its sign-off passed the electrical check and failed the antenna check on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 126 s
           fail nets: 1 nets break an antenna rule: net9186 on Metal2 at bank_channel[0].bank.ram.memory/A_DIN[63] (ratio 432.79, at most 200.00)

The ECO's own antenna report of its final database names the same net and ratio. Make ended with a termination signal (``Error 143``) while sign-off's DRC was still running, so run ``eco3`` gave no sign-off verdict and wrote no sign-off report. Its views were written but not read back, and its clock tree, hold buffers and floorplan were not checked. Commit dace6fc makes each ECO round buffer an SRAM input that the previous round's antenna report still names. Run ``eco4`` repeated the ECO with it on the same frozen database, and its sign-off, repeated as ``eco4_final`` once the stale pending row was removed, gave SIGNOFF PASS with setup +0.086 ns, hold +0.058 ns, 2.05% of the frozen cells moved or added, 56.2 mW and an IR drop of 0.169%. Its views were read back at the three corners, and its clock tree, hold buffers (5.33%) and floorplan were checked, all passing. The chip takes the ECO database of run ``eco4``.
