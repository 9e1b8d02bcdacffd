Brownsea-CLS integration notes
==============================

Brownsea-CLS is delivered as a hard block for flat placement in the line-card chip. Its outline is 2388.96 x 1592.64 um, and every coordinate below is in um from the south-west corner of that outline, in the block's own orientation. This document states what the chip must provide at the block's boundary and what it may assume about the block.

Two builds are handed over, both from run ``release14``, the release run of release 1.4 at commit fb5df62. The frozen build is the routed database that this run built and signed off. The ECO build is the late release ECO that the same run made on that frozen database. The chip is made with the late release, so chip integration takes the ECO build, and the frozen build's views and records are kept beside it for reference. Release 1.4 changes the RTL in the reset synchronisers alone, where each side's link reset is now its own synchronised reset ANDed with a synchronised copy of the other reset. Both builds were laid out again with release 1.3's outline, pins, macros, grid, clock plan and spare plan. The flow differs from release 1.3's in the hold timing of ``axi_rst_n`` into its synchronisers, in the repair rounds' treatment of slow drivers on paths short of setup, and in the hand-off SDC (run record "Release 1.4"). The run was resumed once at commit 239014c, which writes the hand-off SDC with the three corners loaded, and the views of both builds, their checks and their sign-off come from the resumed part. Every figure in the sections on clocks, port timing, test, power, density and the late kit release was measured in run ``release14``, unless the text names another run.

Sign-off of the frozen build reads the kit's own Liberty (revision 0.1.4) for the standard cells (run record "Clean sign-off run").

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
     - The outline and the L-shaped boundary around the keep-out, the signal pins, the TopMetal1 supply pins and the routing obstructions, which leave the keep-out free.
   * - Liberty
     - Timing models of the block at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, in the functional mode.
   * - Netlist
     - The routed netlist, and a power-connected netlist with the ``VDD`` and ``VSS`` connections of every cell and SRAM.
   * - SPEF
     - The extracted parasitics of the routed design, one file for each corner.
   * - SDC
     - The constraints of each mode, ``func``, ``shift`` and ``capture``. Each clock's port budgets count from one reference register, the one whose clock arrival stands nearest the mean arrival at all three corners, whereas sign-off counts each corner from its own mean. Read back by ``make views-check`` and ``make eco-views-check`` in run ``release14``, the views of both builds came within 4.1 ps of sign-off's setup and hold slack in every mode and corner.

The sign-off records of both builds are ``runs/signoff.csv``, the run table and the run records in ``runs/``, and the sign-off configurations in ``signoff/``. The abstract carries no antenna figures for its pins, so an antenna check that reads the abstract sees no gate area behind the block's inputs. The kit's antenna deck on the chip's merged GDS does see it.

Outline and pins
----------------

The signal pins stand on the west, east and south edges, and the north edge has none. Each pin is a rectangle at the die edge, 0.72 um deep and 0.20 um wide. The positions below were read from the LEF abstract of run ``clean3``, which is byte for byte the abstract that run ``clean5`` wrote for each build, and the ECO's sign-off found no change to the frozen build's pins or pin order.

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

The tables below were measured by ``scripts/clock_report.tcl`` on the final databases of run ``release14``, by ``make eco-clock-report`` and ``make clock-report`` as parts of that run's ``make signoff``, and written out by ``scripts/clock_tables.py`` from those reports. Each corner was timed in a session of its own with the functional constraints and the flow's extraction of that corner, read before the constraints. The ECO build was timed with the late release's Liberty and extraction rules, and the frozen build with the kit's. The full lines are in ``build/clock_report/eco.slow.clock``, ``eco.fast.clock``, ``frozen.slow.clock`` and ``frozen.fast.clock``.

Insertion delay runs from the rising edge at the clock port to the rising edge at a sink's clock pin. It leaves out the source latency, so the 0 to 0.5 ns window of ``axi_clk`` comes on top of its figures. Early figures are from the minimum analysis and late ones from the maximum analysis, with the constraints' on-chip variation derates of 0.95 and 1.05 on cells and nets. The sinks are the clock pins of the flip-flops and the scan lockup latch, of the clock gates, and of the SRAMs. Every SRAM is clocked by ``clk``. A clock gate's clock pin stands one branch above the flip-flops that it clocks, so it arrives earlier than they do. Skew is the latest sink of a clock less its earliest, over all its sinks, clock gates included. The offset at the crossing registers is the capturing register's insertion delay less the launching register's, over every pair of registers that a path joins from one clock to the other (scan data and scan enable pins left out), with both figures early or both late. A positive offset means that the capturing clock arrives later.

The 6,295 register and SRAM clock pins found by the script are the 6,295 clock pins that sign-off counts in the functional mode.

.. list-table:: ECO build, run release14 (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.441 to 1.736
     - 1.621 to 1.966
     - 0.611 to 0.771
     - 0.695 to 0.887
     - ``egress.entries[5].word[12]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 0.796 to 1.155
     - 0.896 to 1.297
     - 0.350 to 0.532
     - 0.400 to 0.606
     - ``bank_channel[3].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 1.338 to 1.448
     - 1.503 to 1.622
     - 0.591 to 0.637
     - 0.674 to 0.721
     - ``chain.copy_b.memory/A_CLK``
   * - ``clk`` skew
     - 0.941
     - 1.070
     - 0.421
     - 0.487
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 1.486 to 1.641
     - 1.673 to 1.847
     - 0.627 to 0.688
     - 0.711 to 0.781
     - ``registers.entry[2].result[25]$_DFF_P_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 0.888 to 1.196
     - 0.995 to 1.342
     - 0.382 to 0.506
     - 0.432 to 0.572
     - ``registers.key_register.byte_lane[2].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.753
     - 0.852
     - 0.306
     - 0.349
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - -0.113 to 0.027
     - -0.132 to 0.028
     - -0.059 to -0.002
     - -0.073 to -0.005
     - ``egress.lookup_count[16]$_DFFE_PN0P_`` to ``s_axi_rdata[16]$_SDFF_PN0_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.185 to 0.101
     - -0.209 to 0.117
     - -0.069 to 0.047
     - -0.077 to 0.059
     - ``completion_ack_toggle$_DFFE_PN0P_`` to ``engine.step[0]$_DFFE_PN0P_``

.. list-table:: Frozen build, run release14 (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.404 to 1.688
     - 1.581 to 1.913
     - 0.597 to 0.749
     - 0.680 to 0.863
     - ``egress.entries[5].word[12]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 0.771 to 1.111
     - 0.869 to 1.249
     - 0.340 to 0.513
     - 0.389 to 0.585
     - ``bank_channel[3].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 1.273 to 1.384
     - 1.431 to 1.552
     - 0.559 to 0.612
     - 0.638 to 0.694
     - ``chain.copy_b.memory/A_CLK``
   * - ``clk`` skew
     - 0.917
     - 1.044
     - 0.410
     - 0.474
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 1.465 to 1.614
     - 1.650 to 1.818
     - 0.620 to 0.679
     - 0.703 to 0.771
     - ``registers.entry[2].result[25]$_DFF_P_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 0.879 to 1.179
     - 0.985 to 1.324
     - 0.379 to 0.500
     - 0.428 to 0.565
     - ``registers.key_register.byte_lane[2].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.735
     - 0.833
     - 0.300
     - 0.343
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - -0.088 to 0.035
     - -0.105 to 0.038
     - -0.049 to 0.002
     - -0.062 to 0.000
     - ``egress.lookup_count[16]$_DFFE_PN0P_`` to ``s_axi_rdata[16]$_SDFF_PN0_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.197 to 0.091
     - -0.221 to 0.107
     - -0.074 to 0.042
     - -0.083 to 0.052
     - ``completion_ack_toggle$_DFFE_PN0P_`` to ``engine.step[0]$_DFFE_PN0P_``

In the ECO build at slow, late, the ``clk`` skew of 1.070 ns runs from the earliest sink, the clock gate ``engine.command_gate.gate`` at 0.896 ns, to the latest, the flip-flop ``egress.entries[5].word[12]$_DFF_P_`` at 1.966 ns, while the flip-flops alone spread over 0.345 ns. In the frozen build the same gate at 0.869 ns and the same flip-flop at 1.913 ns make its 1.044 ns.

At the crossing registers the two trees meet within 0.23 ns in both directions in both builds. At slow, late, the ``axi_clk`` register arrives from 0.132 ns before to 0.028 ns after the ``clk`` register that launches into it, and the ``clk`` register from 0.209 ns before to 0.117 ns after the ``axi_clk`` register that launches into it, in the ECO build. Release 1.0's ``axi_clk`` tree came 0.11 to 0.45 ns after the ``clk`` tree in every pair. The window at the ports adds up to 0.5 ns on the ``axi_clk`` side. Every path between the two clocks is timed across the window and meets its setup and hold. The typical corner was not measured by the script.

The clock stage pads the root of the ``axi_clk`` tree until its crossing registers' mean arrival at slow comes within 50 ps of that of the ``clk`` registers they trade data with, judged on a global route. It took five pads, and the two means stood at 1.665 and 1.714 ns. On the extracted routes of the first routed round they read 1.615 ns for ``axi_clk`` and 1.601 ns for ``clk``, the ``clk`` side 0.11 ns earlier than on the global route, and that round kept the five pads (``repair1.log`` of run ``release14``).

The SRAM clock pins arrive ahead of the flip-flops on purpose. The clock script lets each channel's two SRAMs lead the registers' balance point by about 0.2 ns at slow, which gives that time to the read path into the capture flops and takes it from the address setup, which has about 5 ns to spare. In the ECO build they arrive at 1.503 to 1.622 ns at slow, late, 0.10 to 0.21 ns ahead of the flip-flops' mean arrival of 1.718 ns measured by sign-off.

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

Delays count from the mean clock arrival at the block's registers in each mode and corner, not from the clock port. Referred to the clock port, every input and output delay therefore moves later by that arrival. For example, a key input with its 4.2 ns delay may arrive up to 5.870 ns after the edge at the ``clk`` port at the slow corner of the frozen build. Sign-off of run ``release14`` measured the mean arrivals below, and in the functional mode the figure of ``axi_clk`` includes half of the 0.5 ns window.

.. list-table:: Mean clock arrival at the registers in run ``release14`` (ns)
   :header-rows: 1

   * - Clock and mode
     - Frozen, slow
     - Frozen, typical
     - Frozen, fast
     - ECO, slow
     - ECO, typical
     - ECO, fast
   * - ``clk``, every mode
     - 1.670
     - 1.072
     - 0.732
     - 1.718
     - 1.102
     - 0.752
   * - ``axi_clk``, ``func``
     - 1.880
     - 1.271
     - 0.940
     - 1.904
     - 1.285
     - 0.948
   * - ``axi_clk``, ``shift`` and ``capture``
     - 1.630
     - 1.021
     - 0.690
     - 1.654
     - 1.035
     - 0.698

In the functional mode ``rst_n`` and ``axi_rst_n`` are asynchronous. The block bounds the paths from ``rst_n`` to 8.333 ns and those from ``axi_rst_n`` to 16.666 ns, one period of each reset's own clock, and checks no hold on them. ``scan_in`` and ``scan_out`` carry no functional timing, and ``scan_en`` and ``scan_mode`` are held constant in every mode (see Test). The constraints take the block's inputs as driven by ``sg13g2_buf_4`` cells and its clock ports by ``sg13g2_buf_8`` cells, and each output as loaded by 15 fF.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released at any time, in either order. The block synchronises each to both clocks, and no port accepts a transfer while the logic behind it is in reset. ``rst_n`` must stay low for at least 4 cycles of ``clk`` and ``axi_rst_n`` for at least 2 cycles of ``axi_clk``. After ``rst_n`` the block initialises its table for up to 1,100 cycles of ``clk``, and software reads ``STATUS.READY`` before it posts commands. The Brownsea-CLS interface document, section Resets, gives the effect of each reset at the ports.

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

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 785 or 786 flip-flops each in both builds of run ``release14``. Chain 5 carries every ``axi_clk`` flip-flop at its end, behind one lockup latch that passes it from ``clk`` to ``axi_clk``. In the test modes both resets act directly, bypassing their synchronisers. The tester's input and output timing is 10 ns against the 40 ns test period, from the mean clock arrival as above. In run ``release14``, ``scripts/scan_shift.sh`` shifted through all eight chains of the hand-off netlist of each build and passed, 6,285 flip-flops in each. The 134 spare flip-flops are on no chain. The ECO build's netlist is the one that the chip takes, and its ECO swapped 3,026 cells, among them buffers on scan paths.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. They run north-south, 4.0 um wide, with the two nets alternating every 15.12 um, so that each net repeats every 30.24 um. The first strap is ``VSS`` at x 17.64 and the last is ``VSS`` at x 2376.36. Each strap runs from y 10.71 (``VSS``) or 11.12 (``VDD``) to y 1580.26 (eleven ``VDD`` straps to y 1580.67), except the 13 straps east of x 2188.96, which stop at y 1391.00 below the keep-out. The block draws no shape on TopMetal2, which belongs to the chip.

The chip's TopMetal2 straps are expected to run east-west across the block with the straps of each net at most 100 um apart, and to join every TopMetal1 strap of their net where they cross it. The TopMetal2 straps are the chip's own, so the kit's rule TM2.bR applies to them over the block too. It asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um.

The static IR-drop limit of 3% per rail is shared between the block and the chip, since their drops add. The block's grid is sized for half of it, so the chip's own drop above the TopMetal1 pins may take the other 1.5%. Sign-off judges the block with ideal supplies at the points where TopMetal2 straps at a 100 um pitch (at y 50, 150 and so on up to 1550) cross the TopMetal1 straps, 1,236 points on ``VDD`` and 1,250 on ``VSS``, every strap of each net included. The 13 straps east of x 2188.96 end below the keep-out and take 14 points each, the others 16. scripts/power_sources.tcl writes the list from the placed database into the sign-off configuration (``make power-sources``), and ``make signoff`` writes it again from each build's final database and requires the same file. Release 1.0's list had been written on an earlier, narrower outline and held no point on the easternmost ``VSS`` strap at x 2376.36, which was then fed only through the grid below it.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Frozen build, run ``release14``
     - ECO build, run ``release14``
   * - ``VDD``
     - 1.17 mV, 0.098%
     - 1.23 mV, 0.103%
   * - ``VSS``
     - 1.04 mV, 0.087%
     - 1.09 mV, 0.091%

Sign-off computes the drop at the typical corner with the power of the workload run, which was 48.7 mW for the frozen build and 49.2 mW for the ECO build in run ``release14``, against 55.5 and 56.2 mW in release 1.0. Both builds stay well inside the block's 1.5% share. In both builds the worst ``VDD`` drop stands under a leaf buffer below a clock group buffer of channel 2, near x 1003, y 1096. The worst ``VSS`` drop stands under the trunk buffer of channel 3 near x 1462, y 1554 in the frozen build, and under the root buffer below a clock group buffer of channel 4 near x 1942, y 949 in the ECO build.

Keep-out
--------

The chip's process monitor, its ring oscillators and sense wiring, stands in a 200 x 200 um area at the block's north-east corner, x 2188.96 to 2388.96 and y 1392.64 to 1592.64. The block has no cells there and no shapes on Metal1 to Metal5 or TopMetal1. Its database holds a placement blockage and routing obstructions on those six layers over the area, and its TopMetal1 straps stop 1.64 um short of it. The chip may place its monitor there and route the monitor's wiring over that area on any of those layers. The LEF abstract of both builds leaves the keep-out free on every layer. Its obstructions cover the rest of the outline on Metal1 to TopMetal1, no pin shape reaches into the keep-out, and an OVERLAP polygon gives the block's L-shaped boundary, the outline less the keep-out. The chip's placer and router take that boundary in place of the block's rectangle, so the monitor's cells are placed in the keep-out and its wiring routed there against the abstract as delivered. The run record "Hand-off views" gives a test that places a stand-in cell in the keep-out of each build's abstract and routes on each of Metal1 to TopMetal1 through it without a violation. Release 1.0's abstract covered the keep-out, and the same test fails on it.

Density fill and checks
-----------------------

The block carries filler cells in its rows but no metal or via fill. Its DRC ran 862 rules of the kit's deck without the density rules, on both builds in run ``release14``, and the SRAMs were taken as black boxes. Density fill over the block's area is therefore left to the chip, whose fill and density check run on the merged GDS. The block's LVS and antenna checks passed on both builds.

Late kit release
----------------

The kit's late release bans the delay cells and the drive-1 buffer and inverter, and raises the capacitance per unit length of Metal2 to Metal5 by 10%. It is applied as an ECO on the frozen routed database, with the frozen RTL, scripts and database left as they are (run record "Late kit release ECO"). In run ``release14``, ``make signoff`` made the ECO in three rounds and an antenna stage on the frozen database of the same run and signed it off under the release's views against the same limits. Setup was +0.239 ns and hold +0.055 ns, no banned instance was left, 1.78% of the frozen cells were moved or added by sign-off's count against the 5% allowed, and DRC, LVS and antenna were clean. ``scripts/check_eco.tcl`` counted 2.00% with the antenna diodes. For release 1.3 the run record "Release 1.3" shows that a second ECO from the same frozen database gives the same database and stream byte for byte, and run ``release14`` made no second ECO. The frozen check found no change to the ports, logic, clock tree, pins, pin order or outline. The macros, pins, outline and grid are those of the frozen build.

The ECO script took its present form after two failed sign-offs of earlier runs, one pin over the capacitance limit in run ``clean3`` and one net over the antenna ratio in run ``eco3``. The run record "Clean sign-off run" gives both, their causes and the changes that followed.

Spare cells
-----------

Both builds carry the same 67 clusters of spare cells, placed and fixed in the place stage, and the late release ECO touches none of them (specification, section "Spare cells"). A cluster holds two scan flip-flops with reset, a two-input mux, an XNOR, an AND-OR-invert, an OR-AND-invert, a NAND, a NOR, two inverters of drive 2, a buffer of drive 2 and its own four tie-low cells. Every standard cell of the block lies within 200 um (Manhattan, centre to the cluster's centre) of a cluster. The spares draw only leakage, and their outputs are open.

``make views`` and ``make eco-views`` write the list of each build's spares, ``views/brownsea_cls.spares.tsv``, from its final database, and ``make signoff`` reads each list back against its database with ``scripts/check_spares.tcl``. The ECO build's list must equal the frozen build's.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - The instance name, ``spare_<cluster>_<kind>``.
   * - ``cell``
     - The standard cell.
   * - ``cluster``
     - ``band_<row>_<column>`` over the logic band, ``channel_<channel>_<level>`` in a channel between facing strips, ``east_<level>`` east of the SRAM row.
   * - ``kind``
     - The cell's role in its cluster, as the specification lists it.
   * - ``x_um``, ``y_um``
     - The lower-left corner of the cell in the block's coordinates.
   * - ``orientation``
     - The cell's orientation in its row.

A fix on the ECO build's final database takes the spares of the cluster nearest the logic that it changes, in these steps.

1. Clear the dont-touch mark of each spare that the fix takes, since the database refuses to reconnect a dont-touch cell's pins.
2. Disconnect its inputs from the cluster's tie nets, and connect its pins into the logic. A tie net keeps at most eight loads.
3. Start incremental global routing, destroy the wires of each net whose pins changed, end incremental global routing and run the detailed router. Cells, fill and their places stay, so only the metal and via layers change.
4. Sign off with the changed netlist's synthesis as the reference for equivalence, and with the base layers, ports, clock tree, pins, pin order and outline kept as the ECO build's.

``make metal-fix`` rehearses these steps on the ECO build. It puts the two spare inverters of the nearest cluster in series in ``registers.flow_register.data[5]``, which leaves the logic as it was, routes the four nets that it touched and writes its database and GDS into ``build/brownsea_cls_metal``. ``signoff/brownsea_cls_metal.toml`` signs it off against the ECO build with the base layers, logic, ports, clock tree, pins, pin order and outline frozen. flow/lib/metal_fix.tcl serves as a pattern for a real fix, which changes the logic and so is signed off against its own synthesis.

A spare flip-flop's clock pin is tied low. A fix that takes one wires its clock to a leaf net of its domain that has fewer than eight loads, or drives a new leaf from the cluster's buffer off a nearby leaf net, and times the skew that this adds. Its reset pin is tied low, which holds it in reset, and a fix connects it to the synchronised reset of its domain. Its scan pins are tied low, so a register that a fix takes from the spares is not scanned, and the test patterns do not cover it, unless the fix also wires it into a chain.
