Clean sign-off run
==================

Sign-off runs ``full6`` and ``eco2`` passed on databases that were built stage by stage while the repair and ECO scripts changed between rounds. This record covers the first ``make signoff`` from a clean checkout, run ``clean1`` on commit ab79df9, and the change to timing that came before it.

Hold correlation
----------------

On the final database of ``full6`` the flow read hold 28 ps short at fast, where sign-off read +0.013 ns, and setup +0.091 ns at slow, where sign-off read +0.330 ns. Two causes were found by timing that one database in separate sessions.

The first was the cell Liberty. Sign-off takes by default a copy of the standard-cell views that is an older revision (0.1.3) than the kit's in ``$PDK_ROOT`` (0.1.4), which the flow and the ECO read. Timed with the kit's views, sign-off's own run gave the flow's figures to the picosecond. The frozen configuration now names the kit's Liberty under each corner, so that sign-off and repair judge the same cells.

The second was the test modes. The functional constraints put no hold on the resets and the scan inputs, while the shift and capture modes time both from the clock's mean arrival. The flow repaired in the functional mode only, and full6's worst test-mode hold, +0.002 ns at fast, was the path from ``axi_rst_n`` into its synchroniser. The flow's constraints (``read_flow_constraints`` in flow/lib/constraints.tcl) now time those inputs as the test modes do. ``axi_rst_n`` starts 0.5 ns late, since in the test modes ``axi_clk`` comes without the port window that the functional constraints give its capture. The hold from ``rst_n`` into the ``axi_clk`` synchroniser keeps no check in the flow, since no offset at ``rst_n`` takes that window back. Sign-off's shift mode times it.

The gaps that are left come from the port budgets. The flow loads both corners in one session, and ``at_mean_arrival`` then picks one reference pin, whose arrival at slow lay 11 ps under the slow mean on full6's database (``registers.flow_register.byte_lane[0].lane_value[2]`` against sign-off's ``registers.taken[2]``). Hold on input ports is then read up to 11 ps pessimistic at slow and about 4 ps at fast, and input setup at slow up to 11 ps optimistic, where those paths have over 2 ns to spare.

.. list-table:: Worst slack on full6's final database (ns), each column in its own sessions
   :header-rows: 1

   * - Mode, corner, check
     - sign-off ``full6``, its default Liberty
     - sign-off with the kit's Liberty (``--only timing``)
     - flow, both corners in one session (flow/lib/mode_timing.tcl)
   * - func, slow, setup
     - +0.330
     - +0.091
     - +0.091
   * - func, fast, setup
     - +2.614
     - +2.559
     - +2.563
   * - func, slow, hold
     - +0.157
     - +0.097
     - +0.096
   * - func, fast, hold
     - +0.013
     - -0.025
     - -0.028
   * - shift, slow, hold
     - +0.112
     - +0.078
     - +0.067
   * - shift, fast, hold
     - +0.002
     - -0.025
     - -0.028
   * - capture, fast, hold
     - +0.002
     - -0.025
     - -0.028

The typical corner is not in the flow's sessions. Sign-off with the kit's Liberty read hold +0.021 ns there on full6's database.
