Brownsea-CLS design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show, each with its failing case. A second reading of the plan raised four more cases, which stand below the first ten, and the protocol models found the last two. The covering test or run is named for each. The Status column gives the outcome, and a run that has not passed is listed there as open.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 20 12

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A chain change needs two words in one overflow copy. Adding a second node to a full node 1, or deleting the last key of node 2, needs a new link and a node change in one copy, and one write slot gives each copy one access, so one write is lost.
     - high
     - A write slot writes at most one word per SRAM. Two-word changes use two write slots, the new node before its link, and the unlink before the free.
     - Pipeline model; bench run ``test=table`` (node 2 insert, node 2 and node 1 deletes with lookups in flight).
     - passed: pipeline model, and ``test=table`` in run full2
   * - The free-list successor was never read, so the first allocation overwrote the head's next pointer and a later allocation handed out a node in use.
     - high
     - When the key's chain has no second node, the engine read also reads the free-list head from copy B.
     - Pipeline model; bench run ``test=table`` (free list emptied and refilled).
     - passed: pipeline model, and ``test=fill`` in run full2
   * - A reset of one domain alone left the request and acknowledge toggles unequal, so the core replayed the last command or executed cleared command registers.
     - high
     - Both ends of every toggle pair are cleared by either reset, each released on its own domain's clock. A core reset cancels the command in flight and sets ``CORE_RESET``.
     - Message model; bench run ``test=resets`` (each reset alone at both toggle parities and in each cycle of a transfer).
     - passed: message model, and ``test=reset_sweep`` in run full2
   * - SRAM input hold of about 1.0 ns on write data and mask would need delay chains on about 1,024 pins, over half the hold-buffer budget, and the later ban on delay cells would break the ECO's 5% limit.
     - high
     - Write-data and mask registers are loaded only at edges that do not write their SRAM. Their paths carry a one-cycle hold multicycle, checked by an assertion in every run.
     - Loading-rule assertions in every bench run; hold reports at slow and fast; hold-buffer share script.
     - passed: the assertions pass in every bench run, and hold is met in every mode and corner in run full6
   * - At five banks the row of nine strips with 100 um channels and the keep-out did not fit a 52% outline, and an odd count split the copy and result pairs.
     - medium
     - Strips are paired by role with a lone first bank at the west end, channels narrow to about 80 um at five banks, and the chain bank stands nearest copy A.
     - Floorplan run at the chosen bank count; floorplan check in CI.
     - passed: floorplan check in CI at five banks
   * - The 11-cycle latency holds only for a key that does not wait. Four keys arriving together with an engine slot due give the last one 15 cycles.
     - medium
     - The latency limit applies to a key granted at the next edge (11 cycles, 12 behind an engine slot). The queueing bound is stated separately, and the pipeline keeps eleven stages.
     - Bench run ``test=workload`` (``FIGURE latency_cycles`` and the 15-cycle bound under contention).
     - passed: ``FIGURE latency_cycles`` 12 and the 15-cycle bound in run full2
   * - ``axi_clk`` lags ``clk`` at the ports by the divider's clock-to-output, which no constraint carried, so hold between the domains could pass in sign-off and fail in silicon.
     - medium
     - The integration notes give a window of 0 to 0.5 ns, and the constraints set it as source latency on ``axi_clk``.
     - Sign-off timing in the functional mode at slow and fast.
     - passed: setup and hold in ``func`` at every corner in run full6
   * - An asynchronous reset assertion dropped ``desc_valid`` or ``keyN_ready`` inside the partner's capture window, so a partner not in reset could take a corrupt descriptor or count a key that was never stored.
     - medium
     - Each domain's synchroniser asserts and releases on a clock edge, and data outputs carry no reset.
     - Bench run ``test=resets`` (a reset one cycle into a transfer on each link).
     - passed: ``test=resets`` in run full2
   * - At three banks, choosing the bank by total occupancy refused an insert in about 22% of random fills before 2,048 keys.
     - medium
     - Insert picks the emptier bucket, then the less occupied bank, then the lower bank number. The specification states capacity at each bank count.
     - Reference model fill runs at 3, 4 and 5 banks; bench run ``test=table``.
     - passed: reference model (1.5% of fills refused before 2,048 keys at three banks, none at five), and ``test=fill`` in run full2
   * - The IR-drop limit is shared between levels, and a block using the whole 3% from ideal feed points leaves nothing for the chip.
     - medium
     - The limit stays at 3%, the grid is sized for half of it, and the integration notes say so.
     - Sign-off ``ir`` with feed points at the chip's 100 um strap pitch.
     - passed: 0.16% drop in run full2
   * - An AXI reset alone cancelled an insert between its two write slots, leaving a node written but not linked, or a delete between unlink and free, and the free list then lost nodes or handed out one in use.
     - high
     - An AXI reset alone lets the engine finish every write slot of the command that it took and discards the completion. ``READY`` stays low and posts are refused until it ends. Only a core reset aborts a command, and it initialises the table.
     - Message model; bench run ``test=resets`` (AXI reset between the write slots of a chain insert, then a full table check).
     - passed: message model, and ``test=resets`` in run full2
   * - Initialisation wrote the overflow copies in 512 consecutive cycles with a different word each time, so the write-data register changed at every write edge, against the rule that justifies the hold multicycle.
     - high
     - Initialisation writes one word every two cycles and loads the data registers in between. It takes about 1,024 cycles, and the loading assertion stays active throughout.
     - Loading-rule assertions during every initialisation in every bench run.
     - passed: loading assertions in every run of full2
   * - Commands queued before a core reset could run on the cleared table, and the plan said both that commands wait during initialisation and that posts are refused.
     - medium
     - A core reset completes every queued and executing command as ``CANCELLED``. Posts are refused with SLVERR until initialisation ends.
     - Message model; bench run ``test=resets`` (queued commands across a core reset).
     - passed: message model, and ``test=resets`` in run full2
   * - Deleting the last key of node 2 after node 1's own entry had gone left node 1 empty and still linked, so the free list drained.
     - medium
     - When removing node 2 leaves node 1 without an entry, the bucket's link is cleared first, then node 2 and node 1 are freed in separate write slots.
     - Pipeline model; bench run ``test=table`` (that delete order, then ``FREE_NODES``).
     - passed: pipeline model, and ``test=table`` in run full2
   * - The core-side ends of the command and completion toggles are cleared one or two ``clk`` cycles before the AXI-side ends. After ``rst_n`` alone the AXI side read a completion that was never sent, and software read ``OK`` for a command that never ran.
     - high
     - The AXI side takes no acknowledge or completion, and offers no command, while the core-side ends are in reset. The minimum reset lengths make the two ends' resets overlap.
     - Message model (qualified toggles); bench runs ``test=reset_sweep`` at both toggle parities.
     - passed: message model, and ``test=reset_sweep`` in run full2
   * - An insert that starts a node wrote the flow's result word with its first write slot, so another key of the same flow saw the new result while the inserted key still missed.
     - medium
     - The result word goes with the write slot that makes the key reachable.
     - Pipeline model; bench run ``test=table``.
     - passed: pipeline model, and ``test=table`` in run full2
