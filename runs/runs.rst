Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - four banks, capture flops free (two runs)
     - place
     - +0.657, +0.665
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - not recorded
   * - four banks, capture flops in exclusive channel regions
     - place
     - +0.895
     - 0
     - not timed
     - not routed
     - not routed
     - 561,887
   * - four banks, capture and write-data flops in exclusive channel regions
     - place
     - -0.133
     - -0.790
     - not timed
     - not routed
     - not routed
     - 562,192
   * - four banks, capture flops fixed beside their pins
     - place
     - +0.900
     - 0
     - not timed
     - not routed
     - not routed
     - 560,610
   * - three banks, capture flops fixed beside their pins
     - place
     - +1.000
     - 0
     - not timed
     - not routed
     - not routed
     - 541,809
   * - five banks, capture flops fixed beside their pins
     - place
     - +0.943
     - 0
     - not timed
     - not routed
     - not routed
     - 580,267
   * - five banks, chains stitched after global placement
     - place
     - +0.906
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
   * - five banks, clock trees and repair at slow and fast
     - clock
     - +0.598
     - 0
     - +0.023
     - not routed
     - not routed
     - 674,921 (first run)
   * - five banks, stock global-route reserves
     - global route (stopped after 50 iterations)
     - not timed
     - not timed
     - not timed
     - 3,402
     - not routed
     - not recorded
   * - five banks, first route, sign-off figures
     - detailed route, GDS
     - -3.713
     - -116.1
     - -0.297
     - 1,245 (allowed)
     - 2
     - 681,264
   * - five banks, wire model from the extraction rules, full sign-off run full2 (DRC and LVS clean)
     - detailed route, GDS
     - -1.508
     - -52.8
     - -0.222
     - 1,068 (allowed)
     - 0
     - 693,489
   * - five banks, key copy in each channel, one round of repair on extracted routes, sign-off run full3 (stopped during DRC)
     - repair, GDS
     - met
     - 0
     - -0.412
     - 336 (allowed)
     - 0 after detailed route
     - 715,957
   * - the same, second round of repair, sign-off run full4
     - repair, GDS
     - +0.326
     - 0
     - -0.044
     - 336 (allowed)
     - 0 after detailed route
     - 717,187
   * - the same, third round with driver upsizing and a cleanup reroute, sign-off run full5 (stopped after timing)
     - repair, GDS
     - met
     - 0
     - -0.043
     - 336 (allowed)
     - 0 after detailed route
     - 719,009
   * - the same, fourth round with the parasitics read before the constraints, sign-off run full6
     - repair, GDS
     - +0.330
     - 0
     - +0.002
     - 336 (allowed)
     - 0 (DRC deck clean)
     - 723,280
   * - late kit release ECO on the database of full6, three rounds, sign-off run eco2
     - ECO, GDS
     - +0.266
     - 0
     - +0.058
     - not reported
     - 0 (DRC deck clean)
     - 731,440
   * - clean clone of ab79df9, make signoff, run clean1 (stopped in the views, then resumed; the kit's Liberty at sign-off from here on)
     - repair, GDS, sign-off
     - +0.083
     - 0
     - +0.056
     - 343 (allowed)
     - 0 (DRC deck clean)
     - 722,519
   * - ECO on the database of clean1, sign-off failed ``frozen`` (one clock buffer upsized)
     - ECO, GDS, sign-off
     - +0.074
     - 0
     - +0.060
     - not reported
     - 0 (DRC deck clean)
     - 729,705
   * - clean clone of 82ba43e, make signoff, run clean3 (uninterrupted; the same frozen database as clean1)
     - repair, GDS, sign-off, release
     - +0.083
     - 0
     - +0.056
     - 343 (allowed)
     - 0 (DRC deck clean)
     - 722,519
   * - ECO in run clean3, sign-off failed ``electrical`` (one pin at 311.2 fF against 300)
     - ECO, GDS, sign-off
     - +0.086
     - 0
     - +0.060
     - not reported
     - 0 (DRC deck clean)
     - 729,510
   * - ECO rerun eco3 with commit 69c048e on clean3's frozen database, sign-off failed ``antenna`` (one net)
     - ECO, GDS, sign-off
     - +0.080
     - 0
     - +0.060
     - not reported
     - not finished (the sign-off was stopped for the next fix)
     - not recorded
   * - ECO rerun eco4 with commit dace6fc on clean3's frozen database, sign-off eco4_final
     - ECO, GDS, sign-off
     - +0.086
     - 0
     - +0.058
     - not reported
     - 0 (DRC deck clean)
     - 729,510
   * - clean clone of 111e3e8, make signoff, run clean5, frozen build (uninterrupted; the same database as clean3), and its ``--release``
     - repair, GDS, sign-off, release
     - +0.083
     - 0
     - +0.056
     - 343 (allowed)
     - 0 (DRC deck clean)
     - 722,519
   * - ECO in run clean5 (the same database as eco4), and its ``--release``
     - ECO, GDS, sign-off, release
     - +0.086
     - 0
     - +0.058
     - not reported
     - 0 (DRC deck clean)
     - 729,510
   * - clean clone of 5f00967 (release 1.1), make signoff, run clean6, frozen build (uninterrupted; the same database as clean5), and its ``--release``
     - repair, GDS, sign-off, release
     - +0.083
     - 0
     - +0.056
     - 343 (allowed)
     - 0 (DRC deck clean)
     - 722,519
   * - ECO in run clean6 (the same database as clean5's ECO), and its ``--release``
     - ECO, GDS, sign-off, release
     - +0.086
     - 0
     - +0.058
     - not reported
     - 0 (DRC deck clean)
     - 729,510
   * - release 1.2 clock trial e13 on clean5's placed database, repaired in a session of its own (record "Release 1.2 trials")
     - clock, global route
     - +0.106
     - not reported
     - +0.029 (1,938 hold cells)
     - 236
     - not routed
     - not recorded
   * - release 1.2 tie trial, 60 um, in the place stage from clean5's floorplan, taken to detailed route
     - detailed route
     - -1.496 (global route, before repair)
     - not reported
     - +0.029 (clock stage)
     - 340
     - 0 (router)
     - not recorded
   * - r12, first run of the release 1.2 flow from its placement, hold repaired at the clock stage (record "Release 1.2")
     - sign-off of the frozen build, failed ``electrical`` (one pin at 300.3 fF)
     - +0.210
     - 0
     - +0.060 (2,372 hold cells, 3.53%)
     - 237
     - 0 (DRC deck clean)
     - 612,935
   * - r12c, hold repaired on the routes alone with 30 ps, four threads (record "Release 1.2")
     - final database, not signed off
     - +0.210 (flow's extraction, second round)
     - 0
     - 1,751 hold cells (2.63%)
     - not recorded
     - 0 (router)
     - 604,181 (``cell_kinds.tcl``)
   * - clean7, ``make signoff`` of commit 23689b1 (record "Release 1.2")
     - sign-off of the frozen build, failed ``electrical`` (one SRAM input's slew at 0.6205 ns)
     - +0.211
     - 0
     - +0.027
     - 220
     - 0 (DRC deck clean)
     - 607,614
   * - clean8, ``make signoff`` of commit 115ea1e, release 1.2, and its ``--release``
     - GDS, sign-off, release
     - +0.208
     - 0
     - +0.030 (1,748 hold cells, 2.62%)
     - 220
     - 0 (DRC deck clean)
     - 607,741
   * - ECO in run clean8, and its ``--release``
     - ECO, GDS, sign-off, release
     - +0.278
     - 0
     - +0.060 (1,985 hold cells, 2.94%)
     - not recorded
     - 0 (DRC deck clean)
     - 616,299
   * - spares1, ``make signoff`` of commit d186bac, release 1.3, resumed after own-check fixes (record "Release 1.3")
     - GDS, sign-off
     - +0.291
     - 0
     - +0.032 (1,736 hold cells, 2.53%)
     - 285
     - 0 (DRC deck clean)
     - 625,157
   * - ECO in run spares1, rounds of commit d186bac
     - ECO, GDS, sign-off failed ``antenna`` (bank 4 A_DIN[61] at 239.8 against 200)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (DRC deck clean)
     - not recorded
   * - ECO in run spares1, third round and antenna stage again at commit e9c4ddc
     - ECO, GDS, sign-off
     - +0.222
     - 0
     - +0.060 (1,927 hold cells, 2.78%)
     - not recorded
     - 0 (DRC deck clean)
     - 633,253
   * - metal-only fix on that ECO build
     - GDS, sign-off
     - +0.222
     - 0
     - +0.060
     - not recorded
     - 0 (DRC deck clean)
     - 633,253
   * - release13, ``make signoff`` of commit f8baf3c from an empty ``build/``, release 1.3, and its ``--release`` (record "Release 1.3")
     - GDS, sign-off, release
     - +0.291
     - 0
     - +0.032 (1,736 hold cells, 2.53%)
     - 285
     - 0 (DRC deck clean)
     - 625,157
   * - ECO in run release13, and its ``--release``
     - ECO, GDS, sign-off, release
     - +0.222
     - 0
     - +0.060 (1,927 hold cells, 2.78%)
     - not recorded
     - 0 (DRC deck clean)
     - 633,253
   * - metal-only fix in run release13, and its ``--release``
     - GDS, sign-off, release
     - +0.222
     - 0
     - +0.060
     - not recorded
     - 0 (DRC deck clean)
     - 633,253
   * - repeat3, the ECO's third round twice on run spares1's ``repaired.odb`` at commit d12ee91, under the output names ``routed`` and ``final``
     - ECO round
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 router violations
     - not recorded
   * - ecorepeat, ``make eco`` of commit f8baf3c on run release13's frozen ``final.odb``
     - ECO, GDS
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 router violations, no antenna violation
     - not recorded
   * - guard-demo, repair.tcl's last round (``FLOW_TO=final``) on a copy of run release13's ``route.odb`` at commit f8baf3c
     - repair round, stopped on 2 nets over the antenna ratio as it must
     - not timed
     - not timed
     - not timed
     - not recorded
     - not recorded
     - not recorded
   * - release14a, ``make signoff`` of commit 68fde6d (release 1.4's mended RTL) from an empty ``build/``, stopped after the frozen sign-off failed ``slack`` (record "Release 1.4")
     - GDS, sign-off failed
     - -0.239
     - -0.239
     - -0.011 in shift and capture (``axi_rst_n`` into ``core_link_reset``)
     - 278
     - 0 router violations
     - not recorded
   * - release14, ``make signoff`` of commit fb5df62 from an empty ``build/``, resumed once at commit 239014c after the views check stopped, release 1.4, and its ``--release`` (record "Release 1.4")
     - GDS, sign-off, release
     - +0.185
     - 0
     - +0.034 (1,759 hold cells, 2.56%)
     - 278
     - 0 (DRC deck clean)
     - 624,995
   * - ECO in run release14, and its ``--release``
     - ECO, GDS, sign-off, release
     - +0.239
     - 0
     - +0.055 (1,973 hold cells, 2.84%)
     - not recorded
     - 0 (DRC deck clean)
     - 633,100
   * - metal-only fix in run release14, and its ``--release``
     - GDS, sign-off, release
     - +0.239
     - 0
     - +0.057
     - not recorded
     - 0 (DRC deck clean)
     - 633,100
   * - antenna1, ``make signoff`` of commits 3ba4b1e to 709d945 (release 1.5's diodes and antenna stage) from an empty ``build/``, stopped and resumed three times, its last part as two makes (record "Release 1.5")
     - GDS, sign-off
     - +0.093
     - 0
     - +0.031 (1,728 hold cells, 2.52%)
     - 264
     - 0 (DRC deck clean)
     - 641,586
   * - ECO in run antenna1
     - ECO, GDS, sign-off
     - +0.230
     - 0
     - +0.060 (1,941 hold cells, 2.79%)
     - not recorded
     - 0 (DRC deck clean)
     - 649,394
   * - metal-only fix in run antenna1
     - GDS, sign-off
     - +0.230
     - 0
     - +0.060
     - not recorded
     - 0 (DRC deck clean)
     - 649,394

Setup is at the slow corner in func. Up to placement the clocks are ideal and hold is not timed. From the clock tree on, hold is the worst over the slow and fast corners, and the last row is sign-off's, on extracted parasitics.
