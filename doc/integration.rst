Brownsea-CLS integration notes
==============================

Brownsea-CLS is delivered as a hard block for flat placement in the line-card chip. Its outline is 2388.96 x 1592.64 um, and every coordinate below is in um from the south-west corner of that outline, in the block's own orientation. This document states what the chip must provide at the block's boundary and what it may assume about the block.

Two builds are handed over, both from run ``antenna1`` of release 1.5, at commit 709d945. The frozen build is the routed database that this run built and signed off. The ECO build is the late release ECO that the same run made on that frozen database. The chip is made with the late release, so chip integration takes the ECO build, and the frozen build's views and records are kept beside it for reference. Release 1.5 keeps release 1.4's RTL, outline, pins, macros, grid, clock plan and spare plan. Its flow puts an antenna diode beside each SRAM input and each gate that an SRAM drives, ties the SRAM inputs in groups of four, and buffers an SRAM input whose net still breaks the antenna rule after the repair rounds (run record "Release 1.5"). The run was stopped and resumed three times, as its record tells. Every figure in the sections on clocks, port timing, test, power, density and the late kit release was measured in run ``antenna1``, unless the text names another run.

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
     - The constraints of each mode, ``func``, ``shift`` and ``capture``. Each clock's port budgets count from one reference register, the one whose clock arrival stands nearest the mean arrival at all three corners, whereas sign-off counts each corner from its own mean. Read back by ``make views-check`` and ``make eco-views-check`` in run ``antenna1``, the views of both builds came within 4.0 ps of sign-off's setup and hold slack in every mode and corner.

The sign-off records of both builds are ``runs/signoff.csv``, the run table and the run records in ``runs/``, and the sign-off configurations in ``signoff/``. The abstract carries no antenna figures for its pins, so an antenna check that reads the abstract sees no gate area behind the block's inputs. The kit's antenna deck on the chip's merged GDS sees that gate area, but it takes a gate as protected once any diffusion joins its net, even through a metal above the layer that it judges. The block's own antenna check (``scripts/antenna_strict.sh``) counts each layer's metal unless a diffusion joins the gate at or below that layer, and it can be run on the chip's stream in the same way.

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

The tables below were measured by ``scripts/clock_report.tcl`` on the final databases of run ``antenna1``, by ``make eco-clock-report`` and ``make clock-report`` as parts of that run's ``make signoff``, and written out by ``scripts/clock_tables.py`` from those reports. Each corner was timed in a session of its own with the functional constraints and the flow's extraction of that corner, read before the constraints. The ECO build was timed with the late release's Liberty and extraction rules, and the frozen build with the kit's. The full lines are in ``build/clock_report/eco.slow.clock``, ``eco.fast.clock``, ``frozen.slow.clock`` and ``frozen.fast.clock``.

Insertion delay runs from the rising edge at the clock port to the rising edge at a sink's clock pin. It leaves out the source latency, so the 0 to 0.5 ns window of ``axi_clk`` comes on top of its figures. Early figures are from the minimum analysis and late ones from the maximum analysis, with the constraints' on-chip variation derates of 0.95 and 1.05 on cells and nets. The sinks are the clock pins of the flip-flops and the scan lockup latch, of the clock gates, and of the SRAMs. Every SRAM is clocked by ``clk``. A clock gate's clock pin stands one branch above the flip-flops that it clocks, so it arrives earlier than they do. Skew is the latest sink of a clock less its earliest, over all its sinks, clock gates included. The offset at the crossing registers is the capturing register's insertion delay less the launching register's, over every pair of registers that a path joins from one clock to the other (scan data and scan enable pins left out), with both figures early or both late. A positive offset means that the capturing clock arrives later.

The 6,295 register and SRAM clock pins found by the script are the 6,295 clock pins that sign-off counts in the functional mode.

.. list-table:: ECO build, run antenna1 (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.452 to 1.737
     - 1.634 to 1.965
     - 0.616 to 0.765
     - 0.700 to 0.880
     - ``egress.entries[0].word[4]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 0.806 to 1.177
     - 0.908 to 1.322
     - 0.354 to 0.540
     - 0.404 to 0.615
     - ``bank_channel[3].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 1.374 to 1.478
     - 1.545 to 1.658
     - 0.610 to 0.652
     - 0.695 to 0.738
     - ``chain.copy_b.memory/A_CLK``
   * - ``clk`` skew
     - 0.931
     - 1.057
     - 0.411
     - 0.475
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 1.481 to 1.636
     - 1.667 to 1.841
     - 0.624 to 0.685
     - 0.708 to 0.778
     - ``registers.entry[2].result[25]$_DFF_P_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 0.883 to 1.184
     - 0.989 to 1.329
     - 0.380 to 0.500
     - 0.430 to 0.565
     - ``registers.result_register.byte_lane[3].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.753
     - 0.852
     - 0.305
     - 0.349
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - -0.130 to 0.024
     - -0.151 to 0.025
     - -0.065 to -0.006
     - -0.079 to -0.009
     - ``egress.lookup_count[15]$_DFFE_PN0P_`` to ``s_axi_rdata[15]$_SDFF_PN0_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.173 to 0.118
     - -0.196 to 0.136
     - -0.064 to 0.053
     - -0.072 to 0.065
     - ``completion_ack_toggle$_DFFE_PN0P_`` to ``engine.step[0]$_DFFE_PN0P_``

.. list-table:: Frozen build, run antenna1 (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.412 to 1.683
     - 1.590 to 1.905
     - 0.601 to 0.745
     - 0.683 to 0.857
     - ``egress.entries[0].word[40]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 0.777 to 1.130
     - 0.875 to 1.270
     - 0.342 to 0.519
     - 0.391 to 0.591
     - ``bank_channel[3].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 1.320 to 1.417
     - 1.486 to 1.591
     - 0.587 to 0.626
     - 0.670 to 0.710
     - ``chain.copy_b.memory/A_CLK``
   * - ``clk`` skew
     - 0.906
     - 1.030
     - 0.403
     - 0.466
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 1.462 to 1.610
     - 1.646 to 1.813
     - 0.618 to 0.678
     - 0.701 to 0.768
     - ``registers.entry[2].result[25]$_DFF_P_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 0.874 to 1.168
     - 0.980 to 1.312
     - 0.377 to 0.494
     - 0.426 to 0.559
     - ``registers.result_register.byte_lane[3].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.735
     - 0.833
     - 0.301
     - 0.342
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - -0.106 to 0.036
     - -0.125 to 0.038
     - -0.055 to 0.000
     - -0.068 to -0.003
     - ``egress.lookup_count[15]$_DFFE_PN0P_`` to ``s_axi_rdata[15]$_SDFF_PN0_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.188 to 0.099
     - -0.212 to 0.116
     - -0.071 to 0.045
     - -0.079 to 0.055
     - ``completion_ack_toggle$_DFFE_PN0P_`` to ``engine.step[0]$_DFFE_PN0P_``

In the ECO build at slow, late, the ``clk`` skew of 1.057 ns runs from the earliest sink, the clock gate ``engine.command_gate.gate`` at 0.908 ns, to the latest, the flip-flop ``egress.entries[0].word[4]$_DFF_P_`` at 1.965 ns, while the flip-flops alone spread over 0.331 ns. In the frozen build the same gate at 0.875 ns and ``egress.entries[0].word[40]$_DFF_P_`` at 1.905 ns make its 1.030 ns.

At the crossing registers the two trees meet within 0.22 ns in both directions in both builds. At slow, late, the ``axi_clk`` register arrives from 0.151 ns before to 0.025 ns after the ``clk`` register that launches into it, and the ``clk`` register from 0.196 ns before to 0.136 ns after the ``axi_clk`` register that launches into it, in the ECO build. Release 1.0's ``axi_clk`` tree came 0.11 to 0.45 ns after the ``clk`` tree in every pair. The window at the ports adds up to 0.5 ns on the ``axi_clk`` side. Every path between the two clocks is timed across the window and meets its setup and hold. The typical corner was not measured by the script.

The clock stage pads the root of the ``axi_clk`` tree until its crossing registers' mean arrival at slow comes within 50 ps of that of the ``clk`` registers they trade data with, judged on a global route. It took five pads, and the two means stood at 1.665 and 1.714 ns. On the extracted routes of the first routed round they read 1.610 ns for ``axi_clk`` and 1.607 ns for ``clk``, the ``clk`` side 0.11 ns earlier than on the global route, and that round kept the five pads (``repair1.log`` of run ``antenna1``).

The SRAM clock pins arrive ahead of the flip-flops on purpose. The clock script lets each channel's two SRAMs lead the registers' balance point by about 0.2 ns at slow, which gives that time to the read path into the capture flops and takes it from the address setup, which has about 5 ns to spare. In the ECO build they arrive at 1.545 to 1.658 ns at slow, late, 0.06 to 0.18 ns ahead of the flip-flops' mean arrival of 1.720 ns measured by sign-off.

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

Delays count from the mean clock arrival at the block's registers in each mode and corner, not from the clock port. Referred to the clock port, every input and output delay therefore moves later by that arrival. For example, a key input with its 4.2 ns delay may arrive up to 5.872 ns after the edge at the ``clk`` port at the slow corner of the frozen build. Sign-off of run ``antenna1`` measured the mean arrivals below, and in the functional mode the figure of ``axi_clk`` includes half of the 0.5 ns window.

.. list-table:: Mean clock arrival at the registers in run ``antenna1`` (ns)
   :header-rows: 1

   * - Clock and mode
     - Frozen, slow
     - Frozen, typical
     - Frozen, fast
     - ECO, slow
     - ECO, typical
     - ECO, fast
   * - ``clk``, every mode
     - 1.672
     - 1.073
     - 0.734
     - 1.720
     - 1.104
     - 0.753
   * - ``axi_clk``, ``func``
     - 1.873
     - 1.267
     - 0.937
     - 1.896
     - 1.280
     - 0.945
   * - ``axi_clk``, ``shift`` and ``capture``
     - 1.623
     - 1.017
     - 0.687
     - 1.646
     - 1.030
     - 0.695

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

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 785 or 786 flip-flops each in both builds of run ``antenna1``. Chain 5 carries every ``axi_clk`` flip-flop at its end, behind one lockup latch that passes it from ``clk`` to ``axi_clk``. In the test modes both resets act directly, bypassing their synchronisers. The tester's input and output timing is 10 ns against the 40 ns test period, from the mean clock arrival as above. In run ``antenna1``, ``scripts/scan_shift.sh`` shifted through all eight chains of the hand-off netlist of each build and passed, 6,285 flip-flops in each. The 134 spare flip-flops are on no chain. The ECO build's netlist is the one that the chip takes, and its ECO swapped 3,029 cells, among them buffers on scan paths.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. They run north-south, 4.0 um wide, with the two nets alternating every 15.12 um, so that each net repeats every 30.24 um. The first strap is ``VSS`` at x 17.64 and the last is ``VSS`` at x 2376.36. Each strap runs from y 10.71 (``VSS``) or 11.12 (``VDD``) to y 1580.26 (eleven ``VDD`` straps to y 1580.67), except the 13 straps east of x 2188.96, which stop at y 1391.00 below the keep-out. The block draws no shape on TopMetal2, which belongs to the chip.

The chip's TopMetal2 straps are expected to run east-west across the block with the straps of each net at most 100 um apart, and to join every TopMetal1 strap of their net where they cross it. The TopMetal2 straps are the chip's own, so the kit's rule TM2.bR applies to them over the block too. It asks for 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um.

The static IR-drop limit of 3% per rail is shared between the block and the chip, since their drops add. The block's grid is sized for half of it, so the chip's own drop above the TopMetal1 pins may take the other 1.5%. Sign-off judges the block with ideal supplies at the points where TopMetal2 straps at a 100 um pitch (at y 50, 150 and so on up to 1550) cross the TopMetal1 straps, 1,236 points on ``VDD`` and 1,250 on ``VSS``, every strap of each net included. The 13 straps east of x 2188.96 end below the keep-out and take 14 points each, the others 16. scripts/power_sources.tcl writes the list from the placed database into the sign-off configuration (``make power-sources``), and ``make signoff`` writes it again from each build's final database and requires the same file. Release 1.0's list had been written on an earlier, narrower outline and held no point on the easternmost ``VSS`` strap at x 2376.36, which was then fed only through the grid below it.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Frozen build, run ``antenna1``
     - ECO build, run ``antenna1``
   * - ``VDD``
     - 1.21 mV, 0.101%
     - 1.24 mV, 0.103%
   * - ``VSS``
     - 1.11 mV, 0.093%
     - 1.16 mV, 0.097%

Sign-off computes the drop at the typical corner with the power of the workload run, which was 48.8 mW for the frozen build and 49.3 mW for the ECO build in run ``antenna1``, against 55.5 and 56.2 mW in release 1.0. Both builds stay well inside the block's 1.5% share. In both builds the worst ``VDD`` drop stands at the antenna diode ``antenna_block_1412`` near x 1013, y 1096, and the worst ``VSS`` drop at the branch root buffer ``clk_branch_123_root`` near x 1942, y 949.

Keep-out
--------

The chip's process monitor, its ring oscillators and sense wiring, stands in a 200 x 200 um area at the block's north-east corner, x 2188.96 to 2388.96 and y 1392.64 to 1592.64. The block has no cells there and no shapes on Metal1 to Metal5 or TopMetal1. Its database holds a placement blockage and routing obstructions on those six layers over the area, and its TopMetal1 straps stop 1.64 um short of it. The chip may place its monitor there and route the monitor's wiring over that area on any of those layers. The LEF abstract of both builds leaves the keep-out free on every layer. Its obstructions cover the rest of the outline on Metal1 to TopMetal1, no pin shape reaches into the keep-out, and an OVERLAP polygon gives the block's L-shaped boundary, the outline less the keep-out. The chip's placer and router take that boundary in place of the block's rectangle, so the monitor's cells are placed in the keep-out and its wiring routed there against the abstract as delivered. The run record "Hand-off views" gives a test that places a stand-in cell in the keep-out of each build's abstract and routes on each of Metal1 to TopMetal1 through it without a violation. Release 1.0's abstract covered the keep-out, and the same test fails on it.

Density fill and checks
-----------------------

The block carries filler cells in its rows but no metal or via fill. Its DRC ran 862 rules of the kit's deck without the density rules, on both builds in run ``antenna1``, and the SRAMs were taken as black boxes. Density fill over the block's area is therefore left to the chip, whose fill and density check run on the merged GDS. The block's LVS and antenna checks passed on both builds. On each build's stream, the project's antenna check (``make antenna-strict`` and ``make eco-antenna-strict``), which reads the SRAMs' own wires, found 8 gates in the frozen build and 6 in the ECO build at ratios of 200.0 to 204.0, within the 220 that may stand on that reading against the technology LEF's 200.

Late kit release
----------------

The kit's late release bans the delay cells and the drive-1 buffer and inverter, and raises the capacitance per unit length of Metal2 to Metal5 by 10%. It is applied as an ECO on the frozen routed database, with the frozen RTL, scripts and database left as they are (run record "Late kit release ECO"). In run ``antenna1``, ``make signoff`` made the ECO in three rounds and an antenna stage on the frozen database of the same run, and a second make signed it off under the release's views against the same limits. Setup was +0.230 ns and hold +0.060 ns, no banned instance was left, 1.66% of the frozen cells were moved or added by sign-off's count against the 5% allowed, and DRC, LVS and antenna were clean. ``scripts/check_eco.tcl`` counted 1.73% with the antenna diodes. For release 1.3 the run record "Release 1.3" shows that a second ECO from the same frozen database gives the same database and stream byte for byte, and run ``antenna1`` made no second ECO. The frozen check found no change to the ports, logic, clock tree, pins, pin order or outline. The macros, pins, outline and grid are those of the frozen build.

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
