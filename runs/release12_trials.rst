Release 1.2 trials
==================

Release 1.2 is to replace the tree builder's stock ``clk`` tree with a distribution designed for the floorplan, and to share the tie cells. The trials below built such a distribution at the clock stage alone, and shared the ties after placement, each on the placed database of release 1.0 (run ``clean5``, which release 1.1 rebuilt byte for byte). They were judged on the placement's wire estimate and on a global route. None of them went through repair on extracted routes or sign-off, so no target of release 1.2 is measured by them. The flow's stages were unchanged while they ran. The structure recommended below and the tie step are now stages of the flow (run record "Release 1.2"), and the trial scripts and their make targets named here stand at commit 2773f52.

The clock trial's scripts are flow/trials/clock/structure.tcl (the distribution, which would replace flow/brownsea_cls/clock.tcl), settings.tcl (its settings), stage.tcl (a copy of flow/lib/clock.tcl that sources them and repairs as the clock stage does) measure.tcl (the figures below, one corner a session) and measure_groute.tcl (the same on a global route). ``make trial-clock`` runs the structure that the second round recommends ("Channel branches on the global route", below) on ``build/brownsea_cls/place.odb`` into ``build/trials/clock`` and measures it, and ``make trial-clock-case`` shows that the measure refuses a database where one flip-flop has lost its clock pin's net. Every object is found by query (the clock ports, the SRAM master, the clock gates, the registers), and no instance name is typed in.

Clock plan
----------

This section and the next describe trial e13, the first round's choice. The trunk is a tree of ``sg13g2_buf_16`` drivers placed at points computed from the floorplan. From the root at the ``clk`` pin (x 1046) it reaches a hub at the centre of the logic band (1195, 392), two half-centres (x 603 and 1787) and four column centres (x 307, 899, 1491 and 2083). The band is cut into four columns and two rows, with a trunk end at the centre of each cell that holds sinks (y 201 and 583), six in all. Each of the five channels gets a buffer at its mouth and a trunk end three quarters of the strips' height up (y 1382). The branches of channels 1 to 4 climb the 20 um gaps between back-to-back strips (x 745 and 1701) and cross one strip on Metal5. Channel 0 climbs its own channel. Every path from the pin to a trunk end passes five buffers. The trunk uses the flow's clock layers, Metal2 to Metal5, without a non-default rule.

Below each trunk end, taps drive at most eight loads each. A load is a clock gate, the SRAM clock chain of a channel, or a group buffer (``sg13g2_buf_4``) for up to 64 ungated registers. Gates with more than 64 registers hang on the trunk end directly, since their trees need a middle level. Each branch's registers are split into clusters of at most eight by median bisection, with a root buffer beside the branch driver. Buffers are chosen by their estimated load (``sg13g2_buf_4`` to 80 fF, ``sg13g2_buf_8`` to 160 fF, ``sg13g2_buf_16`` above), so that each stage takes about 0.2 ns at slow.

Branches that arrive early are padded with ``sg13g2_buf_4`` cells, about 0.14 ns each, towards the branch mean below which 90% of the ``clk`` registers lie (2.105 ns at slow). Trial e13 added 51 pads. ``axi_clk`` has its own root and hub and seven pads at its root, by the method of the flow's clock stage, and its crossing registers arrive at 1.923 ns against 1.960 ns for ``clk``.

48 of the 112 clock gates move to the centre of their registers. A gate moves only where its enable has 2.5 ns of setup slack with ideal clocks. The 64 gates of the ingress FIFO entries stay where the placer put them, since their registers spread over about 650 um and moving all gates broke the enable setup by up to 0.81 ns at slow (trial e1).

The two SRAM clock pins of each channel share a chain of two buffers from the channel's tap and lead the channel's registers by 0.14 to 0.30 ns at slow. The lead lengthens the SRAM's capture path, where the 6.4 to 6.6 ns clock-to-output leaves about 0.85 ns, and adds to the long input hold of ``A_DIN``, ``A_BM`` and ``A_ADDR``. The address setup, with about 5 ns to spare, pays for it. After repair no hold buffer drives an SRAM pin, where the released clock stage put 66 on ``A_ADDR``.

Clock figures
-------------

Figures are at the clock stage on the placement's wire estimate. Insertion delay is that of the ``clk`` flip-flops, late, without the lockup latch. Clock power is ``report_power``'s clock group at typical with default activities, comparable only between the rows of this table and not with sign-off's power on the bench's workload. The released row's setup and hold are after repair, since the released ``clock.odb`` is repaired.

.. list-table:: Clock stage, placement estimate
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers (buf_16, buf_8, buf_4)
     - Insertion at slow, late (ns)
     - Spread at fast (ns)
     - Worst clock-pin slew at typical (ns)
     - Setup at slow, hold at slow and fast, before repair (ns)
     - Clock power (mW)
   * - released
     - the tree builder, ``clock.odb`` of run ``clean5``
     - 2,264 (786, 1,469, 9)
     - 2.374 to 3.115 (0.741)
     - 0.540
     - 0.301
     - -0.004, +0.044, +0.029 (after repair)
     - 14.80
   * - e1
     - tree-builder leaves, all gates moved
     - 1,695
     - 1.650 to 2.205 (0.555)
     - 0.299
     - 0.088
     - -0.806, -0.408, -0.426
     - 11.10
   * - e3
     - own leaves, all ``sg13g2_buf_4``, ingress gates left in place
     - 1,094
     - 1.920 to 2.350 (0.429)
     - 0.304
     - 0.256
     - -0.300, -0.512, -0.562
     - 7.55
   * - e7
     - buffers chosen by load
     - 1,123
     - 1.947 to 2.260 (0.313)
     - 0.263
     - 0.089
     - -0.184, -0.453, -0.525
     - 9.69
   * - e9
     - ``sg13g2_buf_4`` to 80 fF, ``sg13g2_buf_8`` to 150 fF
     - 1,119
     - 1.991 to 2.257 (0.266)
     - 0.233
     - 0.084
     - -0.243, -0.522, -0.550
     - 7.95
   * - e10
     - e13's trunk with the tree builder's leaves
     - 1,735
     - 1.998 to 2.272 (0.274)
     - 0.315
     - 0.160
     - -0.847, -0.481, -0.530
     - 10.90
   * - e12
     - channel branches in the strip gaps, trunk ends at half height
     - 1,103
     - 1.931 to 2.205 (0.274)
     - 0.239
     - 0.084
     - -0.243, -0.507, -0.544
     - 7.88
   * - e13
     - trunk ends at three quarters of the strip height (chosen in the first round)
     - 1,113 (117, 629, 367)
     - 1.933 to 2.245 (0.312)
     - 0.246
     - 0.084
     - -0.243, -0.507, -0.544
     - 7.99

Trials e4 to e6 read the Liberty's capacitance in the wrong unit and chose ``sg13g2_buf_16`` nearly everywhere, and trial e2 raised its own balance target each round and was stopped. Both are left out. Trial e11 repeated e9 and e14 repeated e13, with identical figures. The tree builder's leaves (e10) took 622 buffers more than the project's clusters for the same trunk and broke the 150 ps clock-pin slew limit at typical, since they halve a region until each leaf holds at most eight registers and so gave a 40-register gate eight leaves.

.. list-table:: After the clock stage's repair, and on a global route with the flow's settings
   :header-rows: 1

   * - Trial
     - Setup at slow after repair (ns)
     - Hold cells (share of cell area)
     - Global-route overflow
     - Insertion spread at slow on the global route's parasitics (ns)
   * - released
     - -0.004
     - 3,017 (3.87%)
     - 343
     - 1.730 (2.186 to 3.915)
   * - e9
     - +0.104
     - 1,712 (2.40%)
     - 207
     - 1.136
   * - e12
     - +0.095
     - 1,493 (2.10%)
     - 223
     - 0.711
   * - e13
     - +0.106
     - 1,938 (2.70%)
     - 236
     - 0.611 (1.811 to 2.421)

The repairs of this table ran in a session of their own on each trial's saved database. ``make trial-clock`` repairs in the clock stage's own session, as the flow does, and on the same e13 database (byte for byte) gave +0.104 ns setup at slow and 1,725 hold cells (2.41%) against the 1,938 above, which shows how loosely the hold count follows the tree. After repair the fast hold read +0.029 to +0.030 ns in e9 and e13. The 1,227 clock nets of e13 after repair drive at most eight loads each, and ``report_check_types`` found no slew, capacitance or fanout miss at slow or typical. The released figures of this table come from the same measuring scripts on the released ``clock.odb``, before routing, and differ from sign-off's figures on the final database (1.11 ns spread, 4,203 hold cells, 5.30%).

What limits the clock tree
--------------------------

The channels. Channels 1 to 3 have no vertical tracks left in their lower half, which the two banks' buses take. With its branch in the channel itself (e9), the global router detoured each channel branch about 1.7 mm through the neighbouring channel, which the placement estimate does not see. The gap feed of e12 and e13 shortened the detours (about 1.4 mm of route guides against 2.1 to 2.7 mm), but channels 1 and 3 still arrive 0.25 to 0.4 ns late on the global route's parasitics. That is why e13 spreads 0.611 ns there against 0.312 ns on the estimate, above the 0.40 ns target.

The ingress FIFOs. Their 2,560 registers are 44% of the ``clk`` flip-flops. Each entry's gate drives 40 registers spread over about 650 um, since the placer places the bits by position and not by entry. Their leaves carry about 100 fF and form the late tail of the insertion delay, and their gates cannot move without breaking the enable setup.

The hold cells. In e13 most hold buffers serve the port budgets, not the skew: about 814 stand ahead of the input ports' buffer trees (about 300 on the AXI inputs, which carry the 0.5 ns ``axi_clk`` window), 305 on the register file's data pins, 152 on the ingress data pins and 136 at the outputs. The buffers for skew at the scan inputs fell from 869 in the released clock stage to between 38 and 82. The total moves between 1,493 and 1,938 with small shifts of the mean arrival, so the tree alone is unlikely to bring the hold cells under 2% of cell area.

Setup on the global route, before any repair on routes, is worst on the bank hit into ``result.flow[9]``, which crosses the strips: -1.9 to -2.4 ns in e12 and e13, against -0.63 ns for the released tree and -0.95 ns in e9. Its data nets show slews of 1.5 ns and more. Whether the trunk's Metal5 crossings of the strips take part was not established.

Channel branches on the global route
------------------------------------

A second round of trials, at global route and not beyond, traced the channel branches' lateness and removed it. With only the trunk nets routed, each branch from a channel mouth goes straight (936 to 994 um of guides). With every net routed, the branches of channels 1 to 4 climb their gap to the strips' north end, cross in the one gcell row above the strips and come back down (1,382 to 1,944 um against about 850 um in a straight line), since over the strips every lower gcell row has a gcell with no free Metal5 track. The layer weighs more than the length. The placement estimate gives every clock wire about Metal2's resistance (2.49 ohm/um), and Metal4 and Metal5 have 0.63 and 0.68 ohm/um, so the branches that the router put on Metal2 in their gap came in late against the estimate (channel 3 by 158 ps, channel 1 by 117 ps) and those on Metal4 and Metal5 early (channels 2 and 4, 29 and 71 ps).

The recommended structure now has four changes against e13. The clock nets that drive no register, the trunk and the buffers down to the leaves, route on Metal4 and Metal5 alone. The channel trunk ends stand at the strips' north end (0.97 of their height), where the router took the branches anyway. Channel 4's branch climbs the 20 um column past the row's east end, west of the keep-out, instead of sharing the gap with channel 3. The padding is chosen on a global route with the flow's settings instead of on the placement estimate. The router takes one layer range for all such clock nets, so the flow's global route, routing, repair and ECO scripts would have to set the same range, and none of them does yet. ``make trial-clock-groute`` measures the trial on a global route with that range.

.. list-table:: Global route after the clock stage's repair, slow corner unless stated
   :header-rows: 1

   * - Trial
     - Placement
     - Clock buffers (pads)
     - Insertion spread at slow, late (ns)
     - Overflow
     - Setup at slow, hold at fast, before repair on routes (ns)
     - Channel 1 to 4 branch guides (um)
   * - e13
     - released
     - 1,113 (51)
     - 0.639 (1.811 to 2.449)
     - 213
     - -1.361, -0.053
     - 1,440, 1,433, 1,519, 1,109
   * - e13
     - ties shared
     - 1,113 (51)
     - 0.442 (1.832 to 2.274)
     - 238
     - -1.685, -0.161
     - 1,382, 1,519, 1,462, 1,944
   * - Metal4 and Metal5 only
     - ties shared
     - 1,113
     - 0.382
     - 242
     - -2.119, -0.113
     - 1,454, 1,476, 1,354, 1,944
   * - padding on a global route, Metal4 and Metal5
     - ties shared
     - 1,114 (52)
     - 0.352 (1.768 to 2.120)
     - 238
     - -1.046, -0.121
     - 1,454, 1,418, 1,490, 2,016
   * - the four changes (recommended)
     - ties shared
     - 1,110 (48)
     - 0.233 (1.746 to 1.979)
     - 243
     - -2.174, -0.122
     - 1,231, 1,238, 1,289, 1,224
   * - the four changes (recommended)
     - released
     - 1,117 (55)
     - 0.238 (1.751 to 1.989)
     - 231
     - -1.376, -0.114
     - 1,231, 1,238, 1,332, 1,224

``make trial-clock`` and ``make trial-clock-groute`` on a copy of the released placed database gave the last row's clock database byte for byte and the same global-route figures (spread 0.238 ns, 1.751 to 1.989, setup -1.376 ns at slow, hold -0.114 ns at fast). On the placement estimate the same database spreads 0.436 ns, since its pads were chosen on the global route. The e13 rows here come from the second round's copy of the scripts and measuring session, which gave e13's clock database byte for byte, and differ from the first round's 0.611 ns by the global route's own variation. The recommended structure's branches run 1.20 to 1.30 times their straight-line length, as channel 0's does, which never detoured. It costs hold cells (1,959 against 1,725 for e13 on the shared ties, after the clock stage's repair, whose hold then read -0.001 ns against +0.029 ns) and a few points of overflow, and the stage takes about five minutes against three. Padding on a global route with all four clock layers made the spread worse (0.647 ns), since which branch lands on Metal2 changes between the stage's route and the measuring one. With the clock trial on the tie-shared placement the two trials combine, with the same clock-stage figures as on the released placement.

Setup on the global route before repair is no judge of the clock. It swings between -1.0 and -2.8 ns across trials with the same logic, on the unbuffered strip crossings (``result.flow[9]`` through a ``sg13g2_a22oi_1`` and ``sg13g2_nand3_1`` driving 250 fF, and the result SRAMs' ``A_ADDR``). With the clock nets on Metal4 and Metal5 the trunk takes about 5,300 more Metal5 gcell tracks over the strips and lengthens these crossings (one net from 175 to 253 fF), so the trunk competes with them. Only repair on routes gives the setup figure. Neither detailed routing nor the ``axi_clk`` balance on the global route was checked. On the global route the mean ``axi_clk`` register arrives 0.17 ns after the ``clk`` one in the recommended structure (0.10 ns in e13), and the crossing registers were not measured apart. Each spread is from one session at slow, and the global route differs between sessions on the same database (overflow 238 and 250 in the slow and fast sessions).

Shared tie cells
----------------

The released database holds 7,185 tie cells, one for each tied pin: 142 on each SRAM's BIST and delay pins and one on the reset of every flip-flop without one. flow/trials/ties/ties.tcl shares them. It finds every tie net from the tie cells' outputs, pools the loads of each kind by pin position, and cuts the pool into groups of at most eight loads that fit a box of 60 um. It cuts two ways, by halving the pool, which keeps groups compact where flip-flops crowd, and by columns as wide as the box, which needs the fewest ties along an SRAM's pin edge, and keeps the cut that needs fewer ties. Part-filled groups are shared out among neighbours with room. Each group keeps one tie at its box's centre, and ties on nets that reach a port are left alone. flow/trials/ties/share.tcl runs the step on the placed database and legalises, and ``make trial-ties`` runs it and the trial check, flow/trials/ties/check.tcl.

The tie cells' outputs carry no limit of their own in the Liberty, so its defaults hold, eight loads and 300 fF at every corner. The timer applies neither to a tie pin, and ``report_check_types`` listed nothing for a planted tie net of 150 loads and 1.2 pF, so sign-off's electrical check, which reads that report, would not see an overloaded tie. The trial check therefore reads both limits from the Liberty and checks every tie net itself, together with the count against the target of 1,000 and ``check_placement``. ``make trial-ties-case`` overloads two tie nets and sets a tie over a flip-flop, and the check must name each fault.

The box is 60 um wide, as wide as a clock leaf's cluster and narrower than the 75 um channel between two facing SRAM pin edges, so that no tie net crosses a channel. A 40 um box is the smallest in which the densest register areas (about 68 flip-flops without reset in 100 x 100 um) fill a group of eight, and it leaves 1,043 ties. A 100 um box saves 29 ties more than 60 um, but 74 of its tie nets reach two SRAMs and its farthest load stands 110 um from its tie.

.. list-table:: Tie cells on the released placed database
   :header-rows: 1

   * - Figure
     - Released
     - 40 um
     - 60 um
     - 100 um
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 5,905, 1,280
     - 879, 164
     - 780, 164
     - 751, 164
   * - Tie cells
     - 7,185
     - 1,043
     - 944
     - 915
   * - Cell area saved (um2)
     -
     - 44,576
     - 45,295
     - 45,505
   * - Largest fanout, load (fF)
     - 1, 18.7
     - 8, 68.9
     - 8, 76.2
     - 8, 89.9
   * - Farthest, mean load distance (um)
     - 25.1, 6.6
     - 43.6, 17.8
     - 61.2, 20.3
     - 109.7, 28.4
   * - Tie nets reaching two SRAMs
     - 0
     - 0
     - 0
     - 74

``check_placement`` passed on each. Worst setup and hold in ``func`` at slow and fast, with ideal clocks, stayed at the released figures except 3 ps of setup at 40 um, which came from legalisation moving neighbouring cells. The fewest ties possible are 903 (739 high, 162 low at 18 for each SRAM, and the two port ties). Along each SRAM's pin edge the tied pins stand 5.6 um apart at the median, and each SRAM's 142 tied-low pins share 18 ties. The step runs after scan stitching, so the lockup latch's reset shares a tie with a neighbouring flip-flop.

The step at 60 um was also run inside the place stage from the released floorplan, in place of ``repair_tie_fanout`` (945 ties), and that database was taken through the clock, global route and detailed route stages at two threads beside a reference run of the released scripts, which gave the released place and clock databases byte for byte and the released routes. Against the release, the clock stage read -0.005 ns setup and +0.029 ns hold (-0.005 and +0.027), global routing 18.46% usage and an overflow of 340 (18.32% and 343), and detailed routing no violation, with 24 mm more wire (2,621.8 mm against 2,597.8) and 5,274 fewer vias. Setup on the global routes read -1.496 ns against -1.376 ns on the same path from ``desc_ready`` to ``desc_data[0]``, before the repair on extracted routes that the flow runs and that was not run here. The ``A_DIN`` pins, 0.86 um from the tied ``A_BIST_DIN`` pins, had 146 antenna misses after detailed routing against 122 in the release, before the repair rounds' diodes, and the cause was not found.

The floorplan check read 51.7% starting utilization on the shared database against its floor of 51.5% (52.9% on the released one), since the ties leave the cell area that the frozen outline was sized for. Release 1.2 keeps the outline, so that margin is 0.2 points.

Next
----

The clock layer range is to be set in the flow's global route, routing, repair and ECO stages, and the recommended structure then taken through routing, repair on extracted routes and sign-off with the shared ties, with ``axi_clk`` balanced on the routes. The ingress FIFO's gates could be cloned by bit column, or the FIFO placed by entry. Useful skew at the input registers (ingress FIFO, register file) could save most of the input hold buffers. A non-default rule or the upper layers for the trunk are untried. The tie check belongs among the own checks of ``make signoff`` once the step is in the flow.

Not measured
------------

No trial was repaired on extracted routes, extracted for sign-off or signed off, and the two trials were not combined. The bench's workload power, the typical corner's insertion delay and the test modes were not measured. On the clock trials' databases ``report_power`` reads the sequential group at about 64 mW against 29.3 mW on the released ``clock.odb`` with the same activities at the register clock pins, and the cause was not found, so only the clock group is compared. In e13 the padding rounds stopped at their limit while still adding one buffer.
