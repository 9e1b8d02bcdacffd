Release 1.4
===========

Release 1.4 mends the reset synchronisers, whose outputs the register file combined although two of them took the same reset input. After an AXI reset alone, ``STATUS.CORE_RESET`` could read 1 with the table intact. The mend changes the RTL, so both builds were laid out again from the new netlist with the flow, the constraints, the floorplan and the clock plan of release 1.3, and all three configurations were signed off again against the same limits. No ECO or metal change was written for the mend, and the spares are as release 1.3 planned them.

The figures of this record come from run ``release14``, the release run of commit fb5df62, unless a row names another run. The first layout of the mended RTL, run ``release14a`` of commit 68fde6d, failed the frozen build's sign-off on one setup path and one hold path, and commit 80012d1 mended the flow for both (section "Run release14a").

The fault
---------

Each side had two ``reset_sync`` instances on its own clock that took the same reset input. On the AXI side, ``axi_reset`` took ``axi_rst_n`` and ``axi_link_reset`` took ``rst_n && axi_rst_n``, and the register file took ``axi_up && !link_up`` as the sign of a core reset. It sets ``CORE_RESET`` and marks queued commands ``CANCELLED``. The two first stages sample one asynchronous input, and when it changes near an edge they may resolve it at different edges, whatever the paths to them. If ``axi_reset`` released one edge before ``axi_link_reset``, ``axi_up`` was 1 for one ``axi_clk`` cycle while ``link_up`` was still 0, and the flag was set although the core had never been in reset. Software reads that flag as a table initialised and every command cancelled. RTL simulation gives both first stages the same value at every edge, so no run of the sign-off bench could show it. On the core side ``core_reset`` and ``core_link_reset`` both took ``rst_n``, and the engine's toggle ends could leave reset one ``clk`` edge before or after the engine. The engine stays in its initialisation state for many cycles after a core reset, so nothing there could be seen at the ports, but the pair had the same fault.

The mend
--------

Each reset input now has exactly one synchroniser on each clock. ``core_link_reset`` synchronises ``axi_rst_n`` on ``clk`` and ``axi_link_reset`` synchronises ``rst_n`` on ``axi_clk``, and each side's link reset is the AND of its own synchronised reset and that copy of the other reset (commit 68fde6d). After a reset of one side alone, that side's reset and its link reset are one signal, and they release at the same edge. In zero-delay simulation every link reset changes at the same edge as before, since a two-stage synchroniser of an AND is the AND of two such synchronisers on one clock. The interface's edges for ``CORE_RESET`` are therefore those of the RTL before the mend. The design keeps eight synchroniser flip-flops. The old two-input gate before the link synchronisers gave way to two AND gates after them.

The sign-off bench may not reach inside the design, so a bench of its own, ``tb/reset_order_tb.sv``, holds the first stage of one synchroniser at its value for one more edge, as a late resolution leaves it, in four cases (commit 60338da). ``make reset-order`` runs it and ``make reset-order-case`` runs it on the top of commit 48ff0e2, kept as ``tests/cases/split_link_reset.sv``, where it must fail. Both are in ``make ci``.

::

  reset_order: axi_link_late pass
  reset_order: axi_reset_late pass
  reset_order: core_link_late pass
  reset_order: core_reset_late pass

On the old top the AXI case failed as the fault predicts, and the other three passed.

::

  axi_link_reset.first held at 0 over the edge at which axi_reset.first took 1
  RESET ORDER FAIL: STATUS read 0x00010001 eight axi_clk cycles after the release, expected 0x00000001
  reset_order: axi_link_late fail

The command transfer model's synchronisers follow the RTL (commit 7608b63). The model takes every input at the first edge after it changes, so it cannot show a late resolution, and its state counts rose by about 1.5% since the link synchronisers now hold the other reset alone.

.. list-table:: Model runs, ``make model``
   :header-rows: 1

   * - Run
     - States before
     - States after
   * - Command transfer
     - 64,447
     - 65,410
   * - Command transfer, qualified toggles
     - 67,197
     - 68,196
   * - Command transfer, larger
     - 1,086,183
     - 1,095,939
   * - Command transfer, four-cycle initialisation
     - 86,799
     - 87,762

Every run ended without error, and ``make model-counterexamples`` found its three counterexamples as before. The sign-off bench passed its 15 items, and coverage and mutants passed with the same two equivalent survivors as release 1.3.

Run release14a
--------------

Run ``release14a`` was one ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` of commit 68fde6d in a clean clone with an empty ``build/`` and ``HOME``, from 09:10. The frozen build reached its final database at 09:59, 49 minutes in. Its sign-off passed every check that had finished when the run was stopped at 10:26 but ``slack``, which failed three items, and the ECO's rounds had begun.

::

  FAIL  slack        60 of 63 items passed, 175 s
        fail setup/func/slow_1p08V_125C: -0.23885 ns (at least 0), chain.capture[98]$_DFF_P_/Q to result.ram_0.memory/A_MEN; 1 of 13930 endpoints miss, by 0.2389 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.011479 ns (at least 0), axi_rst_n to core_link_reset.first$_DFF_P_/D; 1 of 13935 endpoints miss, by 0.01148 ns in all
        fail hold/capture/fast_1p32V_m40C: -0.011479 ns (at least 0), axi_rst_n to core_link_reset.first$_DFF_P_/D; 1 of 13935 endpoints miss, by 0.01148 ns in all

The hold miss came from the mend. ``axi_rst_n`` now reaches the first stage of ``core_link_reset`` on ``clk`` straight from its input buffer, where a gate stood before. The flow times the resets' hold in the functional mode, with the tester's zero input delay from the mean clock arrival. Its ``axi_clk`` carries the 0.5 ns port window that the test modes do not have, which delays the ``axi_clk`` capture alone, and so the flow started ``axi_rst_n``'s hold 0.5 ns late to match. For the ``clk`` stage that offset was 0.5 ns too kind, and the stage missed by 11 ps in sign-off's shift and capture modes. The flow now starts the hold at the mean arrival, which times the ``clk`` stage as sign-off does and the ``axi_clk`` stage 0.5 ns harder (flow/lib/constraints.tcl).

The setup miss ran from a capture flip-flop of the chain's copy B through the hit logic to the enable of the result SRAM ``result.ram_0``, 0.24 ns short with four drivers over 1.1 ns of slew, the last an ``o21ai_1`` on a 270 um wire. Each routed round left it short on the next round's extraction, by 1.042, 0.325 and 0.140 ns before the rounds' repair, and the flow's final extraction read the same 0.24 ns as sign-off. In every round ``repair_timing`` reported that it could not buffer these drivers (RSZ-0075), and it times the nets that it changes without wire parasitics, so it judged its last moves at 0.04 ns short where the routes gave 0.24 ns. The placement of release 1.3 had left the same path with room. The repair rounds now take every driver with over 1.0 ns of slew on a path within the 50 ps setup margin into flow/lib/electrical.tcl's list, which upsizes a driver or buffers it beside itself with ``sg13g2_buf_8``. On the final database of run ``release14a`` that rule picks the four drivers of the failing path and no other.

Release run
-----------

Run ``release14`` was one ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` of commit fb5df62 in a clean clone beside the locked limits, with ``build/`` linked to an empty cache folder and an empty ``HOME``, from 10:28. Placement, the clock stage, the global route and the route gave the same databases as run ``release14a`` byte for byte, since commit 80012d1 changes nothing that those stages use but the hold timing of ``axi_rst_n``, which none of them repairs. The repair rounds then differed. The new rule in flow/lib/electrical.tcl took the four drivers of the failing path in the first round and none in the later ones, and no round began with a setup violation after the first.

::

  electrical: 4 drivers over 1.0 ns of slew on paths within 0.05 ns of setup
  electrical: 0 drivers over 1.0 ns of slew on paths within 0.05 ns of setup
  electrical: 0 drivers over 1.0 ns of slew on paths within 0.05 ns of setup

The frozen build reached its final database at 11:22 and passed sign-off, with setup +0.185 ns at slow and the hold of ``axi_rst_n`` into ``core_link_reset`` met in every mode. ``make views-check`` then stopped.

::

  views: slow func against sign-off slow_1p08V_125C setup 0.2016 ns, signed off 0.1851 ns, +16.5 ps; hold 0.1668 ns, signed off 0.1765 ns, -9.7 ps
  Error: read_block_views.tcl, 172 views: slow func reads setup 16.5 ps more optimistic than sign-off, beyond the 10.0 ps allowed

The worst setup path of both analyses starts at the port ``key1_valid``, whose budget counts from the mean clock arrival. Sign-off times each corner in a session of its own and takes as reference the register nearest that corner's mean. The hand-off SDC was written in a session with the typical corner alone, so its reference register was the one nearest the typical mean, which at slow stood 17 ps later than the slow mean's. Release 1.3's reference had happened to fall within the 10 ps that the check allows, and release 1.0's had fallen 22 ps the other way. Commit 239014c writes the SDC with the three corners loaded, so that the reference is the register nearest the mean at every corner at once. On a copy of the frozen build's final database and views, the new SDC read every mode and corner within 4.1 ps of sign-off before the run was resumed.

Make finished the ECO's third round and stopped at 12:01 with status 2. The clone was brought to commit 239014c and the same make resumed at 12:01. It rebuilt the views of both builds, ran the frozen build's sign-off again on the same database, and finished the ECO's antenna stage, its sign-off, the metal-only fix and every own check. It ended at 12:56 with status 0.

::

  SIGNOFF PASS brownsea_cls: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS brownsea_cls_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS brownsea_cls_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  make exit 0 12:56:13

Then, in the same clone and on the same databases, ``signoff run --release`` ran on each of the three configurations with ``-j 4``, side by side from 12:56, each into a folder of its own (``build/signoff/release14_frozen``, ``release14_eco`` and ``release14_metal``). All three passed by 13:10, and each ``record`` check found every figure of ``runs/signoff.csv`` as the resumed make had recorded it.

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS brownsea_cls: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS brownsea_cls_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS brownsea_cls_metal: 31 passed; not applicable: rebuilt, levels, faults

``make checksums`` in the same clone gave these for the final databases and streams, against which a rebuild of release 1.4 can be compared.

::

  de93c205a268a0d639cf424fa3ed507195b19b61e3fb75f2c21b6c27520f3c46  build/brownsea_cls/final.odb
  faa0ab3d8eb60efb1cf573b4210c4a90081ca980c97e25c12f32604996fd6555  build/brownsea_cls/final.gds
  f1f32cd7a1fcae402a6d72a53c234dce52f781f6127968b9a7be5cfb75c55132  build/brownsea_cls_eco/final.odb
  5f6d424f4d4f7b9daf9870833d2db9f158f1cb5fe2c7952e4b9a3f409bf5f752  build/brownsea_cls_eco/final.gds
  a9a41649dc9abae53c3627a4ae08d74790267357de904b48b7c024487c3d457b  build/brownsea_cls_metal/final.odb
  4b80de4082dccd902aac2370f6b82783e5d755e4b07335f6e65767e2ba07ac0d  build/brownsea_cls_metal/final.gds

Results
-------

.. list-table:: Release 1.3 (run ``release13``) and release 1.4 (run ``release14``), frozen and ECO builds
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at slow
     - +0.291 ns, +0.222 ns
     - +0.185 ns, +0.239 ns
   * - Hold at fast
     - +0.032 ns, +0.060 ns
     - +0.034 ns, +0.055 ns
   * - Synthesized cells
     - 23,912
     - 23,721
   * - Placed cells
     - 26,667, 26,925
     - 26,441, 26,723
   * - Hold cells
     - 1,736 (2.53%), 1,927 (2.78%)
     - 1,759 (2.56%), 1,973 (2.84%)
   * - Clock buffers and their power
     - 1,125, 6.47 mW and 6.66 mW
     - 1,132, 6.52 mW and 6.72 mW
   * - Power
     - 48.7 mW, 49.2 mW
     - 48.7 mW, 49.2 mW
   * - Worst static IR drop
     - 1.09 mV, 1.12 mV (``VSS``)
     - 1.17 mV, 1.23 mV (``VDD``)
   * - Clock-pin slew at typical
     - 70 ps, 72 ps
     - 75 ps, 77 ps
   * - ECO, cells moved or added
     - 1.68% (1.89% with the diodes)
     - 1.78% (2.00% with the diodes)
   * - Metal-only fix, wire added on 4 nets
     - 435 um
     - 383 um

The synthesized netlist lost 191 cells against release 1.3's. In the RTL the mend replaced one gate by two, so the rest comes from synthesis taking the changed reset structure differently; the netlists were not compared cell by cell. Sign-off's equivalence check passed on both builds. The clock buffers, the hold cells and the clock-pin slew are a little above release 1.3's, as a new placement gives. ``scripts/clock_roles.tcl`` counts 73 balance pads on the clock stage's database against release 1.3's 65, 803 leaves against 804, and the trunk and taps as before.

Not run or open
---------------

Run ``release14`` is not one uninterrupted make. The resumed part ran no layout stage, and no clean repeat of release 1.4 was made, so neither build has been shown to repeat byte for byte. The hold cells and the clock buffers' power stay missed, as in release 1.3. The new rule for slow drivers acted on one path of one layout. The reset-order bench was run on the RTL alone, at one release point and with ``axi_clk`` on ``clk``.
