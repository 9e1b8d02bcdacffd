Release 1.2
===========

Release 1.2 replaces the tree builder's ``clk`` tree with a distribution designed for the floorplan, shares the tie cells, and leaves hold repair to the extracted routes. The RTL, outline, pins, macros and power grid are those of release 1.0. The figures of this record come from run ``clean8``, one uninterrupted ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` from a clean clone of commit 115ea1e, unless a row names another run. Both configurations passed sign-off there, and ``signoff run --release`` then passed on the same databases (runs ``release12_frozen``, 30 checks, and ``release12_eco``, 31 checks, the record included). Release 1.0's figures come from run ``clean6`` (release 1.1), whose databases are byte for byte those of release 1.0. The trials that led here are in the run record "Release 1.2 trials".

Clock plan
----------

The ``clk`` distribution is written in flow/brownsea_cls/clock.tcl, with its settings in the "clock trunk" part of flow/brownsea_cls/setup.tcl. It finds the clocks, the SRAMs, the clock gates and the registers by query, and places every driver of the trunk at a point computed from the floorplan.

The trunk is a tree of ``sg13g2_buf_16`` drivers, whose places below are their lower-left corners in um. From the root beside the ``clk`` pin (x 1040, y 15) it reaches a hub at the centre of the logic band (1188, 389), two half-centres (x 596 and 1781) and four column centres (x 300, 892, 1485 and 2077). The band, from y 11 to 774 um, is cut into four columns and two rows, with a trunk end at the centre of each cell that holds sinks (y 200 and 582). Two cells hold none, so the band has six trunk ends. Each of the five channels between facing SRAM strips takes a mouth buffer at the top of the band and a trunk end at 0.97 of the strips' height (y 1554). The branch of channel 0 climbs the channel itself. Those of channels 1 and 2 climb the 20 um gap between strips centred at x 745, that of channel 3 the gap at x 1701, and that of channel 4 the 20 um between the row's east end and the keep-out (x 2179). Every path from the pin to a trunk end passes five buffers.

Clock nets that drive no register, the trunk and the buffers above the leaves, route on Metal4 and Metal5 alone (``clock_layers``), at about a quarter of Metal2's resistance. Every stage that routes sets that range. In the trials the global router took branches on Metal2 in the strip gaps 117 to 158 ps late, and took the channel branches round the strips' north end where Metal5 over the strips is full below it. The trunk ends at 0.97 of the strip height avoid that detour.

Below each trunk end, taps of ``sg13g2_buf_8`` or ``sg13g2_buf_16`` drive at most eight loads each. A load is a clock gate, the SRAM clock chain of a channel, or a group buffer (``sg13g2_buf_4``) for up to 64 ungated registers. A gate whose registers need a middle level hangs on the trunk end itself. Each branch's registers are split into leaves of at most eight by median bisection, below a root buffer beside the branch's driver. Each buffer below the trunk is the smallest whose limit covers its estimated load (``sg13g2_buf_4`` to 80 fF, ``sg13g2_buf_8`` to 160 fF), so that each stage takes about 0.2 ns at slow.

Branches that arrive early at slow are padded at their input with ``sg13g2_buf_4`` cells, each worth about 0.14 ns, towards the branch below which 90% of the ``clk`` registers lie. Each round of padding judges the branches on a global route with the flow's settings, since the placement estimate gives every clock wire Metal2's resistance. The ingress FIFO's branches come late from their spread and are not padded.

48 of the 112 clock gates move to the centre of their registers. A gate moves only where its enable has 2.5 ns of setup slack with ideal clocks. The 64 gates of the ingress FIFO entries stay where the placer put them, since each drives 40 registers spread over about 650 um, and moving them broke the enable setup by up to 0.81 ns at slow in the trials.

The two SRAM clock pins of each channel share a chain of two ``sg13g2_buf_8`` from the channel's tap. The chain is padded to lead the registers' balance point by 0.2 ns at slow. The lead takes time from the SRAM's address setup, which has about 5 ns to spare, and gives it to the read path into the capture flops, where the 6.4 to 6.6 ns clock-to-output leaves about 0.85 ns.

``axi_clk`` has its own root at its pin and a hub at the centre of its registers and gates, with the same taps and leaves. Its root is padded until its crossing registers arrive within 50 ps of the ``clk`` registers that they trade data with, judged on a global route at the clock stage. The first repair round measures the two again on the extracted routes and adds or removes pads at the root. In run ``clean8`` the clock stage left the crossing registers at 1.736 ns (``clk``) and 1.772 ns (``axi_clk``) on its global route, the extracted routes read 1.626 and 1.737 ns, and the round took one of the six pads out.

Shared ties
-----------

flow/lib/ties.tcl runs in the place stage after ``repair_tie_fanout``. It cuts the loads of each tie kind into groups of at most eight, the Liberty's default fanout, each inside a box of 60 um, which is narrower than the channel between two facing SRAM pin edges. It tries halves across the longer side and columns of the box's width, shares out part-filled groups to neighbours that have room, and keeps the cut that needs fewer ties. Each group keeps the nearest of its loads' ties, moved to the centre of its box for detailed placement. A tie net that reaches a port keeps its own tie. The SRAMs' BIST and delay pins share ties like any other load.

The timer applies no fanout or capacitance limit to a tie pin, so scripts/check_ties.tcl reads the Liberty's defaults (8 loads, 300 fF) and holds every tie net to them, with the count held to the release's goal of 1,000. ``make ties-check`` and ``make eco-ties-check`` run it on each build's final database, and the cases ``ties-check-case`` and ``eco-ties-check-case`` overload two tie nets (12 and 150 loads) and set a tie on a flip-flop, and require the check to fail on the fanout, the capacitance and the placement. The check's last lines give the functional slack on the placement estimate, which on a final database is no measure of timing.

Hold repair
-----------

The clock stage no longer repairs hold. In run ``r12``, the first run of the new tree, the clock stage's hold repair on the placement estimate added 1,889 buffers and the first routed round 464 more. The estimate misjudges the trunk's Metal4 and Metal5 wires, so part of the clock stage's repair was not needed on the routes, and nothing takes it out again. With hold repaired on the extracted routes alone (run ``r12b``) the first round added 2,020.

The routed rounds repair hold with 30 ps of margin, against 60 ps in release 1.0. On release 1.0's views no worst slack read more than 7 ps above sign-off's in any mode or corner (run record "Hand-off views"). The ECO keeps 60 ps (``eco_hold_margin``), since it is timed with the late release's Liberty and capacitance. With both changes the first round added 1,714 buffers (run ``r12c``).

The clock stage's placement estimate now takes Metal4's wire resistance and capacitance for every clock net, where it took Metal2's. The leaves, which stay below 100 um, lose about 10 ps by it.

The routed rounds also take every driver within 10% of its capacitance limit (flow/lib/electrical.tcl), with each cell's limit read from the slow Liberty. Run ``r12`` ended with a flip-flop's net at 300.3 fF against 300 fF, which sign-off failed. ``repair_design -cap_margin 10`` had left it at 297 fF in the last round, and the final round's routes lengthened it.

.. list-table:: Hold cells by approach, frozen build, before the ECO
   :header-rows: 1

   * - Run
     - Clock stage
     - Routed rounds' margin
     - Hold cells after the first routed round
     - Hold cells at the final database
   * - ``r12`` (8 threads)
     - repair on the placement estimate
     - 60 ps
     - 2,353
     - 2,372 (3.53% of cell area)
   * - ``r12b`` (4 threads, stopped after the first round)
     - no hold repair
     - 60 ps
     - 2,020
     - not reached
   * - ``r12c`` (4 threads)
     - no hold repair
     - 30 ps
     - 1,714
     - 1,751 (2.63%)
   * - ``clean8`` (8 threads, release)
     - no hold repair
     - 30 ps
     - 1,714
     - 1,748 (2.62%)

Runs ``r12``, ``r12b`` and ``r12c`` ran in scratch clones with build folders of their own, from the placed database of the same scripts. ``r12`` ran the scripts of commit 44e73f3 before two fixes to the ``axi_clk`` pad change of the first routed round, which therefore changed nothing there. ``r12b`` and ``r12c`` ran at four threads with the hold changes made by hand and without the capacitance margin, so none of the three gives the figures of a commit's ``make``. Up to the detailed route, ``r12b``, ``r12c``, ``clean7`` and ``clean8`` read the same slacks on the extracted routes (-1.129 ns setup, -0.505 ns hold).

Sign-off of run clean7
----------------------

Run ``clean7`` was the first clean ``make signoff`` of the new flow, from commit 23689b1. Sign-off of its frozen build failed ``electrical`` on one pin at slow, in all three modes:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 262 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst bank_channel[2].bank.ram.memory/A_DIN[36] 0.6205 ns (at most 0.5952)

The SRAM inputs carry a slew limit of 0.5952 ns at slow in the macro's Liberty. On the database of the second routed round the pin read 0.580 ns, inside the limit, so neither ``repair_design -slew_margin 10`` nor flow/lib/electrical.tcl, which took only pins over a limit, touched its driver, and the last round's routes then lengthened the net. flow/lib/electrical.tcl now also takes the driver of every SRAM input within 10% of the least ``max_transition`` of the macro's slow Liberty. On run ``clean7``'s second-round database it finds that pin and one more, and upsizes both drivers. Run ``r12`` had failed the same way on capacitance, at a flip-flop's output with 300.3 fF against 300 fF after ``repair_design`` had left it at 297 fF, which led to the capacitance margin of commit 23689b1. Run ``clean8`` from commit 115ea1e is the release run. It took 2 h 1 min, against 2 h 19 min for run ``clean6``.

Results
-------

The release 1.0 column is run ``clean6``, whose databases are release 1.0's byte for byte, on the same measures. Insertion delay and offsets are ``scripts/clock_report.tcl``'s on each final database, cells ``scripts/cell_kinds.tcl``'s with sign-off's power of each instance on the bench's workload, and the rest sign-off's.

.. list-table:: Release 1.2 goals, frozen and ECO builds
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.0
     - Release 1.2
   * - ``clk`` flip-flops' insertion delay at slow, late
     - spread at most 0.40 ns
     - 2.036 to 3.101 ns (1.065), 2.108 to 3.217 ns (1.109)
     - 1.621 to 1.933 ns (0.312), 1.680 to 1.983 ns (0.303)
   * - SRAM clock pins at slow, late
     - the script's lead of about 0.2 ns
     - 2.319 to 2.818 ns, 2.393 to 2.883 ns
     - 1.395 to 1.599 ns, 1.455 to 1.648 ns
   * - Offset at the crossing registers at slow, late, ``clk`` to ``axi_clk`` and back
     - closed on the routed database
     - +0.158 to +0.260 and -0.466 to -0.176 ns, +0.130 to +0.233 and -0.446 to -0.159 ns
     - -0.097 to +0.091 and -0.094 to +0.101 ns, -0.110 to +0.093 and -0.079 to +0.118 ns
   * - Clock buffers
     - at most 1,200
     - 2,530, 2,530
     - 1,107, 1,107
   * - Clock buffers' power
     - at most 6.0 mW
     - 12.79 mW, 13.15 mW
     - 6.28 mW, 6.46 mW (missed)
   * - Hold cells
     - at most 2% of cell area
     - 4,203 (5.30%), 4,267 (5.33%)
     - 1,748 (2.62%), 1,985 (2.94%) (missed)
   * - Tie cells
     - at most 1,000
     - 7,185, 7,185
     - 945, 945
   * - Total power on the bench's workload
     - below release 1.0's
     - 55.5 mW, 56.2 mW
     - 48.5 mW, 49.0 mW
   * - Setup at slow, ``func``
     - not below +0.083 ns
     - +0.083 ns, +0.086 ns
     - +0.208 ns, +0.278 ns
   * - Hold at fast, ``func``
     - at least 0
     - +0.056 ns, +0.058 ns
     - +0.030 ns, +0.060 ns
   * - Clock-pin slew at typical
     - at most 150 ps
     - 70 ps, 77 ps
     - 83 ps, 75 ps
   * - Static drop, ``VSS``
     - 3% per rail
     - 1.98 mV, 2.03 mV
     - 1.43 mV, 1.43 mV
   * - Cells moved or added by the late release ECO
     - at most 5%
     - 2.05%
     - 1.88% (2.12% with the antenna diodes)
   * - Placed cells
     - 
     - 35,692, 35,805
     - 25,626, 25,935

The frozen build's hold at fast is its routed repair's 30 ps margin, on the path from ``engine.free_nodes[0]`` into ``s_axi_rdata[0]``, which crosses from ``clk`` to ``axi_clk``. The ECO, which repairs with 60 ps, ends at +0.060 ns.

Cells by kind
-------------

``scripts/cell_kinds.tcl`` sorts every instance of a final database. Clock buffers are the buffers and inverters that the clock ports reach through buffers, inverters and clock gates. Hold cells are the repair's ``hold*`` buffers and any delay cell. Flip-flops include the scan lockup latch. Logic is everything else, the port and repair buffers included. Cell area leaves out fill, antenna diodes and the SRAMs, as the hold-buffer check counts it, and the shares are of that area. Power is sign-off's per-instance power on the bench's workload, summed by kind.

.. list-table:: Cells by kind, release 1.0 (run clean6) and release 1.2 (run clean8)
   :header-rows: 1

   * - Kind
     - 1.0 frozen
     - 1.0 ECO
     - 1.2 frozen
     - 1.2 ECO
   * - logic
     - 14,859, 153,674 um2 (21.35%), 2.39 mW
     - 14,869, 159,627 um2 (21.97%), 2.60 mW
     - 14,861, 153,858 um2 (25.45%), 2.46 mW
     - 14,874, 159,927 um2 (26.09%), 2.67 mW
   * - flip flops
     - 6,286, 399,219 um2 (55.47%), 13.24 mW
     - 6,286, 399,248 um2 (54.96%), 13.29 mW
     - 6,286, 399,242 um2 (66.03%), 13.19 mW
     - 6,286, 399,260 um2 (65.14%), 13.24 mW
   * - clock buffers
     - 2,530, 73,082 um2 (10.15%), 12.79 mW
     - 2,530, 73,298 um2 (10.09%), 13.15 mW
     - 1,107, 25,384 um2 (4.20%), 6.28 mW
     - 1,107, 25,384 um2 (4.14%), 6.46 mW
   * - clock gates
     - 112, 3,455 um2 (0.48%), 0.26 mW
     - 112, 3,455 um2 (0.48%), 0.26 mW
     - 112, 3,455 um2 (0.57%), 0.24 mW
     - 112, 3,455 um2 (0.56%), 0.24 mW
   * - hold cells
     - 4,203, 38,130 um2 (5.30%), 0.62 mW
     - 4,267, 38,710 um2 (5.33%), 0.65 mW
     - 1,748, 15,858 um2 (2.62%), 0.13 mW
     - 1,985, 18,008 um2 (2.94%), 0.16 mW
   * - ties
     - 7,185, 52,146 um2 (7.25%), 0.00 mW
     - 7,185, 52,146 um2 (7.18%), 0.00 mW
     - 945, 6,858 um2 (1.13%), 0.00 mW
     - 945, 6,858 um2 (1.12%), 0.00 mW
   * - antenna diodes
     - 517, 2,814 um2, 0.00 mW
     - 556, 3,026 um2, 0.00 mW
     - 567, 3,086 um2, 0.00 mW
     - 626, 3,407 um2, 0.00 mW
   * - sram
     - 9, 1,350,922 um2, 26.22 mW
     - 9, 1,350,922 um2, 26.22 mW
     - 9, 1,350,922 um2, 26.22 mW
     - 9, 1,350,922 um2, 26.22 mW
   * - fill
     - 126,382, 1,509,310 um2, 0.00 mW
     - 125,418, 1,502,320 um2, 0.00 mW
     - 130,419, 1,624,089 um2, 0.00 mW
     - 129,348, 1,615,531 um2, 0.00 mW
   * - cell area
     - 719,705 um2
     - 726,484 um2
     - 604,654 um2
     - 612,892 um2

Clock figures
-------------

The tables are ``scripts/clock_tables.py``'s, from ``make clock-report`` and ``make eco-clock-report`` in run ``clean8``. The integration notes give the definitions.

.. list-table:: ECO build, run clean8 (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.490 to 1.756
     - 1.680 to 1.983
     - 0.636 to 0.779
     - 0.725 to 0.896
     - ``engine.returned_node2[3]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 0.928 to 1.106
     - 1.044 to 1.245
     - 0.403 to 0.508
     - 0.459 to 0.581
     - ``bank_channel[4].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 1.297 to 1.471
     - 1.455 to 1.648
     - 0.577 to 0.653
     - 0.655 to 0.739
     - ``chain.copy_a.memory/A_CLK``
   * - ``clk`` skew
     - 0.827
     - 0.938
     - 0.376
     - 0.437
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 1.494 to 1.630
     - 1.680 to 1.830
     - 0.632 to 0.686
     - 0.717 to 0.777
     - ``registers.key_register.byte_lane[2].lane_value[19]$_DFF_PN0_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 0.904 to 1.222
     - 1.012 to 1.372
     - 0.390 to 0.515
     - 0.441 to 0.583
     - ``registers.key_register.byte_lane[2].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.726
     - 0.817
     - 0.296
     - 0.336
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - -0.090 to 0.082
     - -0.110 to 0.093
     - -0.051 to 0.018
     - -0.065 to 0.020
     - ``egress.miss_count[20]$_DFFE_PN0P_`` to ``s_axi_rdata[20]$_SDFF_PN0_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.071 to 0.101
     - -0.079 to 0.118
     - -0.028 to 0.052
     - -0.030 to 0.065
     - ``registers.taken[0]$_DFF_PN0_`` to ``arbiter.engine_key[2]$_DFF_P_``

.. list-table:: Frozen build, run clean8 (ns)
   :header-rows: 1

   * - Figure
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
     - Latest sink or widest pair, slow, late
   * - ``clk`` insertion, 5,814 flip-flops and latches
     - 1.441 to 1.711
     - 1.621 to 1.933
     - 0.621 to 0.758
     - 0.707 to 0.874
     - ``engine.returned_node2[3]$_DFF_P_/CLK``
   * - ``clk`` insertion, 96 clock gates
     - 0.902 to 1.075
     - 1.015 to 1.213
     - 0.392 to 0.487
     - 0.447 to 0.558
     - ``bank_channel[4].bank.key_gate.gate/CLK``
   * - ``clk`` insertion, 9 SRAMs
     - 1.244 to 1.427
     - 1.395 to 1.599
     - 0.553 to 0.629
     - 0.629 to 0.713
     - ``chain.copy_a.memory/A_CLK``
   * - ``clk`` skew
     - 0.809
     - 0.918
     - 0.366
     - 0.426
     -
   * - ``axi_clk`` insertion, 472 flip-flops
     - 1.475 to 1.600
     - 1.659 to 1.798
     - 0.623 to 0.675
     - 0.706 to 0.767
     - ``registers.entry[1].result[0]$_DFF_P_/CLK``
   * - ``axi_clk`` insertion, 16 clock gates
     - 0.893 to 1.196
     - 1.000 to 1.343
     - 0.386 to 0.506
     - 0.436 to 0.573
     - ``registers.key_register.byte_lane[2].gate.gate/CLK``
   * - ``axi_clk`` skew
     - 0.707
     - 0.798
     - 0.289
     - 0.331
     -
   * - Offset, ``clk`` to ``axi_clk``, 277 pairs of 159 and 57 registers
     - -0.079 to 0.079
     - -0.097 to 0.091
     - -0.046 to 0.019
     - -0.059 to 0.021
     - ``egress.miss_count[20]$_DFFE_PN0P_`` to ``s_axi_rdata[20]$_SDFF_PN0_``
   * - Offset, ``axi_clk`` to ``clk``, 614 pairs of 266 and 76 registers
     - -0.084 to 0.086
     - -0.094 to 0.101
     - -0.034 to 0.047
     - -0.036 to 0.060
     - ``registers.taken[0]$_DFF_PN0_`` to ``arbiter.engine_key[2]$_DFF_P_``

Worst paths
-----------

The table is ``scripts/worst_paths.py``'s, from sign-off's ``report.json`` of both configurations in run ``clean8``: the worst setup and hold of each mode and corner, registers and output ports apart.

.. list-table:: Sign-off's worst paths, run clean8
   :header-rows: 1

   * - Configuration
     - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path
   * - brownsea_cls
     - func
     - slow
     - setup
     - +0.208
     - ``link[1].ingress.read_pointer[0]$_DFFE_PN0P_/Q to arbiter.grant_fields[9]$_SDFF_PP0_/D``
   * - brownsea_cls
     - func
     - slow
     - output setup
     - +2.561
     - ``key3_ready$_DFF_PN0_/Q to key3_ready``
   * - brownsea_cls
     - func
     - slow
     - hold
     - +0.133
     - ``chain.return_node1_word[39]$_DFFE_PP_/Q to engine.node2[7]$_DFF_P_/SCD``
   * - brownsea_cls
     - func
     - slow
     - output hold
     - +0.432
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - func
     - typ
     - setup
     - +1.845
     - ``key3_valid to link[3].ingress.head_valid$_DFF_PN0_/D``
   * - brownsea_cls
     - func
     - typ
     - output setup
     - +3.117
     - ``key3_ready$_DFF_PN0_/Q to key3_ready``
   * - brownsea_cls
     - func
     - typ
     - hold
     - +0.074
     - ``chain.return_node1_word[39]$_DFFE_PP_/Q to engine.node2[7]$_DFF_P_/SCD``
   * - brownsea_cls
     - func
     - typ
     - output hold
     - +0.241
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - func
     - fast
     - setup
     - +2.565
     - ``key3_valid to link[3].ingress.head_valid$_DFF_PN0_/D``
   * - brownsea_cls
     - func
     - fast
     - output setup
     - +3.423
     - ``key3_ready$_DFF_PN0_/Q to key3_ready``
   * - brownsea_cls
     - func
     - fast
     - hold
     - +0.030
     - ``engine.free_nodes[0]$_DFFE_PN0P_/Q to s_axi_rdata[0]$_DFF_P_/D``
   * - brownsea_cls
     - func
     - fast
     - output hold
     - +0.074
     - ``s_axi_rresp[1]$_DFFE_PN0P_/Q to s_axi_rresp[1]``
   * - brownsea_cls
     - shift
     - slow
     - setup
     - +18.386
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls
     - shift
     - slow
     - output setup
     - +27.006
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls
     - shift
     - slow
     - hold
     - +0.133
     - ``chain.return_node1_word[39]$_DFFE_PP_/Q to engine.node2[7]$_DFF_P_/SCD``
   * - brownsea_cls
     - shift
     - slow
     - output hold
     - +0.432
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - shift
     - typ
     - setup
     - +18.917
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls
     - shift
     - typ
     - output setup
     - +28.074
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls
     - shift
     - typ
     - hold
     - +0.074
     - ``chain.return_node1_word[39]$_DFFE_PP_/Q to engine.node2[7]$_DFF_P_/SCD``
   * - brownsea_cls
     - shift
     - typ
     - output hold
     - +0.241
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - shift
     - fast
     - setup
     - +19.222
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls
     - shift
     - fast
     - output setup
     - +28.672
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls
     - shift
     - fast
     - hold
     - +0.031
     - ``key0_data[15] to link[0].ingress.entries[2].word[15]$_DFF_P_/D``
   * - brownsea_cls
     - shift
     - fast
     - output hold
     - +0.136
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - capture
     - slow
     - setup
     - +18.386
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls
     - capture
     - slow
     - output setup
     - +27.006
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls
     - capture
     - slow
     - hold
     - +0.133
     - ``chain.return_node1_word[39]$_DFFE_PP_/Q to engine.node2[7]$_DFF_P_/SCD``
   * - brownsea_cls
     - capture
     - slow
     - output hold
     - +0.432
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - capture
     - typ
     - setup
     - +18.917
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls
     - capture
     - typ
     - output setup
     - +28.074
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls
     - capture
     - typ
     - hold
     - +0.074
     - ``chain.return_node1_word[39]$_DFFE_PP_/Q to engine.node2[7]$_DFF_P_/SCD``
   * - brownsea_cls
     - capture
     - typ
     - output hold
     - +0.241
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls
     - capture
     - fast
     - setup
     - +19.222
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls
     - capture
     - fast
     - output setup
     - +28.672
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls
     - capture
     - fast
     - hold
     - +0.031
     - ``key0_data[15] to link[0].ingress.entries[2].word[15]$_DFF_P_/D``
   * - brownsea_cls
     - capture
     - fast
     - output hold
     - +0.136
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - func
     - slow
     - setup
     - +0.278
     - ``desc_ready to egress.entries[4].gate.gate/GATE``
   * - brownsea_cls_eco
     - func
     - slow
     - output setup
     - +2.518
     - ``key1_ready$_DFF_PN0_/Q to key1_ready``
   * - brownsea_cls_eco
     - func
     - slow
     - hold
     - +0.222
     - ``chain.return_chain_slot1[7]$_DFFE_PP_/Q to engine.node1[7]$_DFF_P_/D``
   * - brownsea_cls_eco
     - func
     - slow
     - output hold
     - +0.436
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - func
     - typ
     - setup
     - +1.784
     - ``key0_valid to link[0].ingress.head_valid$_DFF_PN0_/D``
   * - brownsea_cls_eco
     - func
     - typ
     - output setup
     - +3.085
     - ``key1_ready$_DFF_PN0_/Q to key1_ready``
   * - brownsea_cls_eco
     - func
     - typ
     - hold
     - +0.119
     - ``chain.return_chain_slot1[7]$_DFFE_PP_/Q to engine.node1[7]$_DFF_P_/D``
   * - brownsea_cls_eco
     - func
     - typ
     - output hold
     - +0.245
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - func
     - fast
     - setup
     - +2.537
     - ``key3_valid to link[3].ingress.head_valid$_DFF_PN0_/D``
   * - brownsea_cls_eco
     - func
     - fast
     - output setup
     - +3.395
     - ``key1_ready$_DFF_PN0_/Q to key1_ready``
   * - brownsea_cls_eco
     - func
     - fast
     - hold
     - +0.060
     - ``link[2].ingress.entries[13].word[9]$_DFF_P_/Q to link[2].ingress.entries[12].word[9]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - func
     - fast
     - output hold
     - +0.087
     - ``s_axi_rresp[1]$_DFFE_PN0P_/Q to s_axi_rresp[1]``
   * - brownsea_cls_eco
     - shift
     - slow
     - setup
     - +18.335
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - shift
     - slow
     - output setup
     - +26.982
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls_eco
     - shift
     - slow
     - hold
     - +0.222
     - ``chain.return_chain_slot1[7]$_DFFE_PP_/Q to engine.node1[7]$_DFF_P_/D``
   * - brownsea_cls_eco
     - shift
     - slow
     - output hold
     - +0.436
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - shift
     - typ
     - setup
     - +18.885
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - shift
     - typ
     - output setup
     - +28.061
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls_eco
     - shift
     - typ
     - hold
     - +0.119
     - ``chain.return_chain_slot1[7]$_DFFE_PP_/Q to engine.node1[7]$_DFF_P_/D``
   * - brownsea_cls_eco
     - shift
     - typ
     - output hold
     - +0.245
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - shift
     - fast
     - setup
     - +19.203
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - shift
     - fast
     - output setup
     - +28.665
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls_eco
     - shift
     - fast
     - hold
     - +0.060
     - ``link[2].ingress.entries[13].word[9]$_DFF_P_/Q to link[2].ingress.entries[12].word[9]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - shift
     - fast
     - output hold
     - +0.136
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - capture
     - slow
     - setup
     - +18.335
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - capture
     - slow
     - output setup
     - +26.982
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls_eco
     - capture
     - slow
     - hold
     - +0.222
     - ``chain.return_chain_slot1[7]$_DFFE_PP_/Q to engine.node1[7]$_DFF_P_/D``
   * - brownsea_cls_eco
     - capture
     - slow
     - output hold
     - +0.436
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - capture
     - typ
     - setup
     - +18.885
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - capture
     - typ
     - output setup
     - +28.061
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls_eco
     - capture
     - typ
     - hold
     - +0.119
     - ``chain.return_chain_slot1[7]$_DFFE_PP_/Q to engine.node1[7]$_DFF_P_/D``
   * - brownsea_cls_eco
     - capture
     - typ
     - output hold
     - +0.245
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``
   * - brownsea_cls_eco
     - capture
     - fast
     - setup
     - +19.203
     - ``scan_lockup_5/Q to registers.write_address[4]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - capture
     - fast
     - output setup
     - +28.665
     - ``s_axi_bvalid$_DFFE_PN0P_/Q to s_axi_awready``
   * - brownsea_cls_eco
     - capture
     - fast
     - hold
     - +0.060
     - ``link[2].ingress.entries[13].word[9]$_DFF_P_/Q to link[2].ingress.entries[12].word[9]$_DFF_P_/SCD``
   * - brownsea_cls_eco
     - capture
     - fast
     - output hold
     - +0.136
     - ``desc_data[14]$_DFF_P_/Q to desc_data[14]``

What limits the missed goals
----------------------------

Hold cells. The frozen build ends with 1,748 hold cells, 2.62% of cell area, against the goal of 2% and release 1.0's 4,203 (5.30%). Three approaches were measured (table "Hold cells by approach" above): hold repair at the clock stage on the placement estimate (3.53%), on the extracted routes alone (2,020 after the first routed round), and on the routes with 30 ps of margin (2.62%). Sorted by the ends of their chains on the frozen database, about 750 of the hold cells stand on paths from and to the AXI ports, where the functional constraints time the 0 to 0.5 ns window of ``axi_clk`` at the port as source latency, so that each input and output path there needs about 0.55 ns of delay at fast. They alone are about 1.1% of cell area. About 120 more stand behind the other inputs, about 510 ahead of flip-flop data pins (among them the ``clk`` to ``axi_clk`` paths into the ``s_axi_rdata`` registers, which meet the same window) and about 370 ahead of logic inputs. Only 2 serve the scan data pins. Release 1.0's 4,203 sort the same way into 767 on the AXI paths, 1,193 at scan data pins, 720 ahead of flip-flop data pins, 1,105 ahead of logic inputs, 336 behind the other inputs and 82 elsewhere, so the new tree took out nearly all of the skew-driven ones and none of the window's. The window is the specification's, so the goal is not reached without useful skew at the port registers, which was not tried.

Clock buffers' power. The 1,107 clock buffers take 6.28 mW on the bench's workload in the frozen build against the goal of 6.0 mW and release 1.0's 12.79 mW on the same measure. By role, from sign-off's per-instance power: the 806 leaves 3.43 mW, the 143 branch roots 0.90 mW, the 26 trunk drivers 0.87 mW, the 24 taps 0.51 mW, the 52 balance pads 0.27 mW, the 31 group buffers 0.18 mW and the SRAM chains 0.11 mW. The leaves' switching power, 1.97 mW, is that of the leaf nets, whose load is mostly the 6,295 register and SRAM clock pins. The trials (run record "Release 1.2 trials") varied the leaf builder and the buffer sizes and were judged by ``report_power`` with default activities at the clock stage, where the chosen structure read 7.99 mW for the clock group against 7.55 to 10.90 mW for the others. A root stands beside each branch's driver as a stage of its own, and merging the roots of the ungated groups into the group buffers, or smaller trunk drivers on the short trunk nets, was not tried.

Not measured
------------

The clock trunk was not given a non-default rule or shielding. The typical corner's insertion delay was not measured by the clock report. The hold-cell breakdown above comes from a scratch walk over the hold chains of the frozen database, not from a committed script, and its categories are approximate where a chain's ends are logic gates. The power figures use the bench's workload from a run without cell delays, so glitch power is left out, as sign-off notes. Runs ``r12``, ``r12b`` and ``r12c`` were not signed off in full: ``r12`` failed ``electrical`` and was stopped during its ECO, and ``r12b`` was stopped after its first routed round.
