Brownsea-CLS specification
==========================

Brownsea-CLS is the upstream flow classifier of a 16-port GPON OLT line card. It takes the keys that four framer quads extract from GEM fragments and 1G-EPON frames, finds each key's flow in a hashed table, and passes one descriptor per key to the queue manager. Software inserts and deletes flows over AXI4-Lite while lookups go on. The block is one flat level, ``brownsea_cls``, on IHP SG13G2 at 120 MHz, with nine ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs, one for each of its five hash banks and four for the overflow copies and the results.

The behaviour at the ports, the register map and the table placement rules are given in the Brownsea-CLS interface document. This document describes how the block meets them.

Design
------

Each of the four key links writes into its own 16-entry FIFO. An arbiter takes one key per cycle from the non-empty FIFOs in round-robin order, or gives the cycle to the update engine, and hashes the 20-bit lookup key into one bucket index per hash bank. The slot then passes the hash banks, the two overflow copies and the result SRAMs, each at its own pipeline stage. The descriptor is formed from the result and the key's length and flags and enters a 16-entry descriptor FIFO whose head drives ``desc_data``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``key_ingress`` (four)
     - 16 x 40-bit flip-flop FIFO, one clock gate per entry, registered ready.
   * - ``lookup_arbiter``
     - Round robin over non-empty FIFOs, one engine slot in eight at most, descriptor credit check, grant register.
   * - ``key_hash``
     - ``NUM_BANKS`` H3 hashes of the lookup key to 9-bit bucket indexes.
   * - ``hash_bank`` (``NUM_BANKS``)
     - Bank SRAM, address select, 64-bit capture at the pins, two-slot compare, write-data and mask registers.
   * - ``chain_walk``
     - Overflow copies A and B, their captures, node compares and link follow.
   * - ``result_stage``
     - Merge of the hits, the two result SRAMs, capture and half select, descriptor format.
   * - ``desc_egress``
     - 16 x 64-bit FIFO whose head is the output register, lookup and miss counters.
   * - ``update_engine``
     - Command execution, bank choice, chain free list, table initialisation, occupancy counters.
   * - ``axi_regs``
     - AXI4-Lite slave, register file, command queue, completion tracking, in the ``axi_clk`` domain.
   * - ``sram_512x64``, ``clock_gate``, ``reset_sync``
     - Wrappers for the SRAM macro, the ``sg13g2_slgcp_1`` clock gate and the reset synchroniser.

``NUM_BANKS`` may be 3, 4 or 5. It sets the table's capacity and the SRAM count (``NUM_BANKS`` + 4), not the throughput. Trial synthesis counted 21,497, 22,504 and 23,654 cells at three, four and five banks, against a planned 31,000. Five banks came nearest and are used, so the block has nine SRAMs, and its planned size is corrected to about 24,000 cells after synthesis. Nothing was added to reach a size. Tie cells make up about 7,000 of the count, since every flip-flop of the kit has a reset pin and one without a reset in the RTL takes a tie cell.

Pipeline
--------

Every slot that the arbiter grants is one of five kinds: idle, lookup, engine read, engine write and initialisation write. All kinds take the same path, and each SRAM is used at exactly one stage, by whatever slot is at that stage. No SRAM is ever asked for two accesses in one cycle, and no slot overtakes another.

Edges are counted from the rising edge that takes a key into its FIFO.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Path into it
   * - E1
     - FIFO entry
     - Port, after 4.2 ns of input delay, to 16 entries.
   * - E2
     - Grant register (slot kind, key, length and flags, bucket indexes)
     - FIFO head select, four-way select, H3 XOR trees.
   * - E3
     - Bank SRAM address and controls, inside the macro
     - About 1.2 mm from the south band to the channels.
   * - E4
     - Bank capture, 64 bits per bank
     - SRAM clock to output only.
   * - E5
     - Per-bank hit and flow, copy A address
     - 20-bit compares, the chain bank's link across two strips on Metal5.
   * - E6
     - Copy A capture
     - SRAM only.
   * - E7
     - Node 1 result, copy B address
     - Compare and link follow inside the overflow channel.
   * - E8
     - Copy B capture
     - SRAM only.
   * - E9
     - Merged flow, result SRAM address
     - Node 2 compare, merge, across two strips on Metal5.
   * - E10
     - Result capture, both SRAMs
     - SRAM only.
   * - E11
     - Descriptor FIFO head register (``desc_data``)
     - Half select, descriptor format, across one strip.

The SRAM's clock-to-output time is 6.4 to 6.6 ns at the slow corner, which leaves about 0.85 ns for the wire to the capture flops. Every SRAM output therefore goes straight to a flop beside its pins, and logic starts in the next stage. The bank results reach the merge through pipeline registers over four cycles. The key's length and flags travel alongside in clock-gated registers. Each bank channel loads its own copy of the key at E4, behind a clock gate of its own, because a single E4 key register shared by the five compares drove about 460 fF along the strip row and missed the period by 1.5 ns at the slow corner in sign-off run full2.

The arbiter grants a lookup only while the descriptor FIFO has a free entry for every lookup in flight (at most ten between E2 and E11). A full descriptor link therefore stops the key FIFOs, and never the SRAM stages.

Memories
--------

All nine SRAMs are the same macro behind ``sram_512x64``, which ties the BIST inputs low and ``A_DLY`` high. Writes use the bit mask to change one 32-bit slot of a word.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Stage
     - Word
     - Address
   * - Hash bank b (b = 0 to ``NUM_BANKS``-1)
     - E3
     - Bucket of two slots (slot 0 in bits 31:0)
     - Bucket index b of the key
   * - Overflow copy A
     - E5
     - Chain node of two slots
     - Node 1 number
   * - Overflow copy B
     - E7
     - Chain node of two slots
     - Node 2 number, or the free-list head for an engine read
   * - Result 0 and result 1
     - E9
     - Two 32-bit result words (flow bit 0 selects the half)
     - Flow bits 9:1, with flow bit 10 selecting the SRAM

Slot format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slot
     - Bit 31
     - Bit 30
     - Bits 29:20
     - Bits 19:0
   * - Entry
     - 1
     - flow bit 10
     - flow bits 9:0
     - key
   * - Link
     - 0
     - 1
     - 0
     - node number in bits 8:0, zero above
   * - Empty
     - 0
     - 0
     - 0
     - 0

Links stand only in slot 1 of a chain-bank bucket and in slot 1 of a node 1. Every lookup follows the chain bank's link and no other, so a key that moved into a chain stays reachable whatever its other buckets hold. Node 1 is read from copy A and node 2 from copy B, which bounds a chain at two nodes. Both copies always hold the same words.

A free node holds the number of the next free node in bits 8:0 of slot 0. The free-list head and the free count are engine registers, and the count, not a terminator, marks the end of the list.

Update engine
-------------

The engine executes one command at a time, in posting order.

Insert and delete start with an engine read slot, and ``SET_RESULT`` has none. The read slot reads the key's bucket in every bank, node 1 from copy A when the chain bank's slot 1 is a link, and from copy B either node 2, when node 1's slot 1 is a link, or the free-list head. The read returns each bucket's used slots and hits, the chain bank's slot 1, and both node words. The engine then decides, by the placement rules of the interface document, and sends one to three engine write slots, one slot in eight at most.

A write slot writes at most one word in each SRAM, and each SRAM is written when the slot passes that SRAM's stage. A lookup ahead of a write slot sees the table entirely before it, and one behind sees it entirely after. A command that changes two words of the overflow copies uses two write slots, ordered so that every state between them is a complete table.

.. list-table::
   :header-rows: 1

   * - Change
     - Write slots, in order
   * - Insert into a bucket slot or into a free slot of a node
     - The slot, with the flow's result word.
   * - Insert that starts node 1 or node 2
     - The new node with both entries. Then the link to it, with the flow's result word.
   * - Delete from a bucket, or from a node that keeps an entry or a link
     - The cleared slot.
   * - Delete that empties node 1 (no link to node 2)
     - The bucket's link cleared. Then node 1 freed.
   * - Delete that empties node 2 while node 1 holds an entry
     - Node 1's link cleared. Then node 2 freed.
   * - Delete that empties node 2 while node 1 holds no entry
     - The bucket's link cleared. Then node 2 freed. Then node 1 freed.
   * - Set result
     - The result word.

The result word of an insert goes with the write slot that makes the key reachable. Written earlier, it would show a new result to another key of the same flow while the inserted key was still missing, which is a state between the two tables.

Freeing node M writes the number of the current head into its slot 0 and makes M the head. Allocating takes the head, whose successor came back with the read slot. A refused command writes nothing.

The completion of a command is sent once its last write slot has been granted, since every later lookup follows it through the pipeline.

SRAM write data
~~~~~~~~~~~~~~~

The SRAM inputs need a long hold time: about 1.0 ns on ``A_DIN`` and ``A_BM`` at the slow corner and 0.41 ns at the fast one. A register beside the pins gives about 0.3 ns. The write-data and mask registers of each SRAM are therefore loaded only at an edge that does not write that SRAM, and hold their value through every write edge. Their paths to ``A_DIN`` and ``A_BM`` carry a one-cycle hold multicycle, and an assertion in each channel checks the loading rule on every cycle of every testbench run.

The engine holds its write request from the cycle in which it asks for a slot until seven cycles after the grant. Each channel loads its data and mask registers one edge before its own SRAM's stage.

Table initialisation
~~~~~~~~~~~~~~~~~~~~

When a core reset ends, the engine sends 512 initialisation slots, one every two cycles, each writing word i of every SRAM. The hash banks and result SRAMs are written with zero, and both overflow copies with a free node that points to node i+1. Because the overflow word changes with every slot, the data registers are loaded in the cycles between the writes, and the loading rule holds throughout. The free-list head is then node 0 with 512 nodes free. The slots are spaced by two cycles for that reason, so initialisation takes about 1,024 cycles plus the pipeline depth, within the 1,100 cycles that the interface document allows.

Clocks and crossings
--------------------

``clk`` runs at 120 MHz and ``axi_clk`` at 60 MHz. The chip divides one source by two, so each rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. The divider makes ``axi_clk`` arrive up to 0.5 ns after ``clk`` at the ports. The constraints carry this window as source latency on ``axi_clk`` (0 ns early, 0.5 ns late), so setup and hold between the domains are timed across it.

The two clocks are related and timed together, and signals cross between them without synchronisers. Commands pass from ``axi_regs`` to the engine with a request toggle and an acknowledge toggle, and completions return the same way. The data is held until acknowledged, so each transfer is seen whatever the phase. The core-domain figures (counts and counters) are read directly by the register file.

Resets
------

Each domain's reset passes through a ``reset_sync``, two flip-flops that assert and release on their own clock edge. The handshake outputs therefore change only on clock edges, and a port stops accepting in the same cycle as the logic behind it enters reset. Data outputs such as ``desc_data`` carry no reset. ``scan_mode`` bypasses the synchronisers.

.. list-table::
   :header-rows: 1

   * - Synchronised reset
     - Source
     - Clock
     - Clears
   * - core reset
     - ``rst_n``
     - ``clk``
     - Core pipeline, FIFOs, engine, core counters.
   * - AXI reset
     - ``axi_rst_n``
     - ``axi_clk``
     - Register file, command queue, completion tracking.
   * - core link reset
     - core reset and ``axi_rst_n``
     - ``clk``
     - Core-side ends of the command and completion toggles.
   * - AXI link reset
     - AXI reset and ``rst_n``
     - ``axi_clk``
     - AXI-side ends of the toggles.

Both ends of every toggle pair are cleared when either reset is asserted, each released on its own domain's clock, so a reset of one domain alone can neither replay a command nor start one from cleared registers. A link reset is the AND of its domain's synchronised reset and the other reset input passed through a ``reset_sync`` on the same clock. Each reset input therefore has exactly one synchroniser on each clock. Two synchronisers of one input could release a cycle apart, since their first stages may resolve a changing input at different edges, and a link reset released before or after its own domain's reset would look like a reset of the other domain. With one synchroniser, a domain's reset and its link reset release at the same edge after a reset of that domain alone.

A core reset cancels the command in flight and every queued command. The register file turns each of them into a ``CANCELLED`` completion and sets ``CORE_RESET``, and the table is initialised again.

An AXI reset alone does not stop the engine. It finishes every write slot of the command that it has taken and discards the completion, and ``READY`` stays low until it has. A command cut between its write slots would otherwise leave a node written but not linked, or unlinked but not freed, and the next allocation would hand out a node still in use.

The minimum lengths follow from the synchronisers. A ``rst_n`` pulse must be sampled low by at least one edge of ``axi_clk`` to clear the AXI side of the toggles. Four cycles of ``clk`` hold it across two ``axi_clk`` edges whatever its phase. An ``axi_rst_n`` pulse of two ``axi_clk`` cycles is sampled by at least three edges of ``clk``. The longest handshake that either reset clears is one register transfer, which a single edge of the synchronised reset clears.

Performance
-----------

With ``desc_ready`` high the block delivers one descriptor per cycle, 120 M/s. The engine takes at most one slot in eight, so at least 105 M/s remain while commands execute. Sixteen ports at 1.244 Gb/s with 24-byte fragments need 16 x 1.244 G / 192 bits = 103.7 M/s.

A key that finds its FIFO empty is written at E1, granted at E2 and leaves the pipeline at E11, so ``desc_valid`` is first sampled high eleven edges after the key was taken. A key whose grant cycle goes to an engine slot takes twelve. A key that arrives together with keys on the three other links, with an engine slot due, waits for at most four grants, so its latency is at most 15 cycles.

Clock gating and scan
---------------------

Clock gates use the ``clock_gate`` wrapper on ``sg13g2_slgcp_1``, with its test enable on ``scan_en``, on the FIFO entries, the pipeline's key-field registers, the descriptor FIFO entries, the engine's command registers and the register file.

Eight scan chains, balanced within 10%, are stitched by placement. A lockup latch stands wherever a chain passes from one clock to the other, and no chain ends on a synchroniser's first stage. The scan ports stand in the RTL with ``scan_out`` driven low, and are connected in the flow.

Implementation
--------------

This section gives the physical plan of the block: the floorplan, the power grid and the spare cells.

Floorplan
~~~~~~~~~

The outline is a 3:2 rectangle, wide east-west, at 52% starting utilization. Utilization is the standard-cell area at global placement plus the macro area, over the core area less the keep-out. The floorplan script computes the die from the synthesized netlist after scan replacement, with a core margin of 10.08 um, and rounds the height to a multiple of 0.96 um so that both sides stay on the site grid. At five banks the nine SRAMs take 1.351 mm2 and the standard cells about 0.47 mm2, RTL freeze is declared at commit 8bf2464, and the outline is fixed there at 2388.96 x 1592.64 um, a die area of 3.805 mm2, from 52.11% starting utilization. A later RTL change needs a reason from a report, a review or a failing test, written in its commit.

The SRAMs stand as vertical strips, 191.34 um wide and 784.48 um tall, in one row along the north edge of the core. Strips are paired by role, and each pair faces a shared channel with its pin edges. Back-to-back pairs stand 20 um apart. With an odd bank count the first bank stands alone at the west end with a channel of its own, so the order from west to east at five banks is bank 0, bank 1 and bank 2, bank 3 and bank 4, copy A and copy B, result 0 and result 1. The chain bank (bank 4) is the strip nearest copy A, so the link from its bucket to the copy A address crosses two strips. The row ends 20 um west of the keep-out, and the channels are as wide as that leaves, 100 um at most. At five banks the row needs nine strips (1,722 um), three gaps (60 um) and five channels, which leaves 75.4 um per channel at the frozen outline.

Each SRAM's capture flops are placed beside its output pins, and its compare logic and write-data registers stay in its channel. The strips block Metal1 to Metal4, so the east-west crossings between channels run on Metal5 over the strips, and north-south traffic runs inside the channels.

Below the row a band of about 780 um carries the key FIFOs and the arbiter in the west, the engine and the register file in the centre, and the descriptor FIFO in the east, beneath the keep-out. The process monitor's keep-out is a 200 x 200 um square at the north-east corner of the die, with a placement blockage and routing obstructions on Metal1 to Metal5 and TopMetal1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``keyN_valid``, ``keyN_ready``, ``keyN_data``
     - Metal3
   * - East, south of the keep-out
     - ``desc_valid``, ``desc_ready``, ``desc_data``
     - Metal3
   * - South
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, the AXI4-Lite ports, and the scan ports west of them
     - Metal2

Power grid
~~~~~~~~~~

Standard cells take their supply from Metal1 rails. Metal5 straps run east-west in the south band and in the channels, and never over a strip, so that Metal5 there stays free for the signal crossings. TopMetal1 straps run north-south over the whole block except the keep-out, and over the strips they reach the SRAMs' Metal4 supply pins through stacked vias. The SRAM supply pins of each net lie in a band 38.8 um wide beside the pin edge, which sets the TopMetal1 pitch at 30.24 um. The TopMetal1 straps are the block's supply pins, and no shape is drawn on TopMetal2.

Static IR drop is judged against 3% of the supply on each rail, with feed points where the chip's TopMetal2 straps, taken at a 100 um pitch, cross the block's TopMetal1 straps. The grid is sized for half of that limit, so that the chip's own drop above the TopMetal1 pins has room.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a functional fix of a few gates and up to two registers can be wired in metal and vias alone on the ECO build, which the chip is made with. The spares stand in clusters. Each cluster holds the cells below, and its own tie cells hold every input of the cluster low. No cluster holds a cell that the late kit release bans, so that its ECO leaves the spares as they are.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Use in a fix
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 127.01
     - A register bit with reset, such as a bit of an AXI register, a stage added to a compare, or a delayed condition in the update engine. It is a scan flip-flop like every register of the block.
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
     - A select in the lookup pipeline, or the hold path of a register bit with a load enable.
   * - ``xnor``
     - ``sg13g2_xnor2_1``
     - 1
     - 14.52
     - One bit of a key or field compare, and an XOR with one of the inverters.
   * - ``and_or_invert``
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
     - A condition of the form not (a and b or c), such as a valid bit with a match, in the engine or the arbiter.
   * - ``or_and_invert``
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
     - The dual condition, not ((a or b) and c).
   * - ``nand``, ``nor``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 14.52
     - A gate of two inputs, and an AND or an OR with an inverter.
   * - ``inverter_0``, ``inverter_1``
     - ``sg13g2_inv_2``
     - 2
     - 14.52
     - A change of polarity, or a pair in series to rebuffer or delay a net.
   * - ``buffer``
     - ``sg13g2_buf_2``
     - 1
     - 9.07
     - A drive for a longer wire or a larger fanout that a fix adds.
   * - ``tie_0`` to ``tie_3``
     - ``sg13g2_tielo``
     - 4
     - 29.03
     - The cluster's 28 inputs, at most eight on each tie.

A cluster is 15 cells and 244.94 um2 in three rows, 23.52 um wide and 11.34 um tall. Its cells are named ``spare_<cluster>_<kind>``, and its tie nets ``spare_<cluster>_low_<n>``, so that scripts and sign-off options find them by the prefix ``spare_``.

The clusters stand on a grid planned from the floorplan, 67 in all. Over the logic band they form 4 rows and 12 columns, 195.93 um apart north-south and 197.40 um east-west. Each of the five channels between facing strips holds 3, at a sixth, a half and five sixths of the strip height, where the bank logic sits. East of the SRAM row, below the keep-out, 4 more stand one above the other. None stands in the keep-out or the gaps between back-to-back strips, which have no rows. Each cluster takes the three rows nearest its planned centre that are clear of the capture flip-flops. The plan places every point of every row within 197.4 um (Manhattan) of a cluster's centre and stops if any point lies beyond 200 um. The 67 clusters take 16,411 um2.

The place stage blocks the clusters' boxes for global placement and puts the cells in after the tie cells are shared. The spares are then FIRM and marked dont-touch, so that no later stage of the flow or the ECO moves, sizes, buffers or removes them. The clusters' ties are their own and not the design's shared ties, since the design's ties are shared again whenever the flow runs. A fix cuts a tie's wire and not a cell. Every output is left open.

A spare flip-flop's clock, reset, scan enable and scan input are tied low. With the clock tied, the spares add no load to a clock leaf, no clock power and nothing to the tree's balance, and a fix that takes one wires its clock to a leaf net with a free load or drives a new leaf from the cluster's buffer, whose delay the fix must then time. With the reset tied low, each spare flip-flop is held in reset and its output is 0 from power-up, so that gate simulation and equivalence see a constant. A fix connects the reset to its domain's synchronised reset. With the scan pins tied, the spares stay off the scan chains, and a register that a fix takes from the spares is not scanned unless the fix also wires it into a chain.

Release 1.2 goals
-----------------

Release 1.2 is to distribute ``clk`` by a trunk designed for the floorplan, share the tie cells, and let hold repair add only what the new tree needs. The RTL, the outline, the pins, the macros and the grid stay as released. The goals below are measured on the final databases of both builds, at slow and fast, by ``scripts/clock_report.tcl`` and the project's other own scripts, and the power figures by sign-off's per-instance power on the bench's workload. The bench is among the locked files, so the workload stays as released. Every target of the requirements stays met, and the late release ECO stays within 5% of cells moved or added.

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.2
     - Release 1.0
   * - Spread of the ``clk`` flip-flops' insertion delay at slow, late
     - at most 0.40 ns, the SRAM clock pins apart by the amount that the clock script states
     - 1.11 ns (ECO build)
   * - Clock buffers
     - at most 1,200
     - 2,264
   * - Clock buffers' power
     - at most 6.0 mW
     - 12.25 mW
   * - Hold cells
     - at most 2% of cell area
     - 5.30%
   * - Tie cells
     - at most 1,000
     - 7,185
   * - Total power
     - below release 1.0's
     - 55.5 mW (frozen), 56.2 mW (ECO)
   * - Setup at slow
     - not below release 1.0's
     - +0.083 ns
   * - Clock-pin slew
     - within its limit
     - 70 ps (frozen), 77 ps (ECO) at typical

The release 1.0 figures of the clock buffers, their power and the tie cells were counted on the frozen ``final.odb`` and sign-off's per-instance power. The first trials toward these goals are in the run record "Release 1.2 trials".

Verification
------------

The top-level bench drives only the block's ports and checks every descriptor, completion and register read against its own model of the table, written from the interface document. Its runs are listed in design.json and are run by ``signoff run signoff/brownsea_cls.toml --only bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - Sustained traffic on all four links, a phase without updates and a phase with commands. It prints the throughput and latency figures and gives the activity for power.
   * - ``test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after each reset, cancelled commands, ``CORE_RESET``, and ``READY`` while the engine drains after an AXI reset.
   * - ``test=reset_sweep`` (core, axi, both)
     - Resets of the minimum length from a random start, at every cycle of a command transfer and at both toggle parities.
   * - ``test=table``
     - Chain start, node 2, deletes that empty node 2 and node 1 in both orders, duplicate insert, missing delete, set result, and lookups of every affected key in flight.
   * - ``test=fill``
     - The free list emptied and refilled with ``NO_NODE`` refusals, and a table of over 4,096 keys.
   * - ``test=axi``
     - Write address and data in every order, same-edge accesses, back-pressure on B and R, refused posts, unmapped and read-only addresses, strobes and ``STATUS`` clearing.
   * - ``test=backpressure``
     - Long stalls of ``desc_ready`` with all links active.
   * - ``test=random``
     - Random traffic and commands at two seeds, one with ``axi_clk`` at zero skew.

A second bench, ``tb/reset_order_tb.sv``, is the only one that reaches inside the design, which the sign-off bench may not do. Each of its four cases releases one reset alone and holds the first stage of one synchroniser of that domain for one more edge, as a late resolution of a changing input leaves it. It then requires ``STATUS`` to read as the interface gives it, ``CORE_RESET`` clear after an AXI reset and set after a core reset, and an insert to complete and be looked up. ``make reset-order`` runs it, and ``make reset-order-case`` requires it to fail on the top as it stood before each link reset took the other domain's synchronised reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Reset released
     - First stage held one edge longer
   * - ``axi_link_late``
     - ``axi_rst_n``
     - ``axi_link_reset``
   * - ``axi_reset_late``
     - ``axi_rst_n``
     - ``axi_reset``
   * - ``core_link_late``
     - ``rst_n``
     - ``core_link_reset``
   * - ``core_reset_late``
     - ``rst_n``
     - ``core_reset``

A stage whose input did not change keeps its value through the hold, as it would in silicon. With the mended synchronisers that is so for ``axi_link_reset`` after an AXI reset alone and for ``core_link_reset`` after a core reset alone.

Assertions in the RTL check the SRAM write-data loading rule in every channel, the engine's hold of its write bus, and the queue counts of the register file, in every run. The project's own scripts check what sign-off does not measure: a four-state simulation of the synthesized netlist in Icarus with no unknown control output after reset, a scan shift through every chain of the final netlist, the hold-buffer share of cell area, and the floorplan, keep-out, pin and scan targets of the placed and routed database.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two control mutants of the sign-off draw survive the bench, and both are equivalent at the ports. Each was applied by hand to a copy of the RTL and the eleven runs were repeated with a signature of every output port at each ``clk`` edge. The signatures equal the unmutated design's in every run, while a probe showed the mutation active.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port can see it
   * - ``arbiter.engine_wait`` never reset
     - The counter is read only through ``engine_request``, which is low throughout a core reset. After the release the engine stays in its initialisation state, whose slots are granted without the counter, and the first initialisation grant loads the counter with 7 in both designs. From then on its next value depends only on itself.
   * - ``result.load_write`` with ``load_kind == SLOT_WRITE`` inverted
     - The mutant loads the result write-data register one edge earlier than the design, at the edge after the preceding slot. The engine holds its write bus unchanged from its grant until the slot ends, so the value loaded is the same, and the result SRAMs read ``A_DIN`` and ``A_BM`` only at a write edge. The mutant also reloads the register at the write edge itself, which breaks the SRAM's input hold in silicon. Only the loading-rule assertion sees that, and mutant runs leave assertions out.

Protocol models
---------------

The ordering between software, the command queue, the update engine and the lookup pipeline is checked with two Murphi models before the engine's RTL was written. The command transfer model covers the messages between software, ``axi_regs`` and ``update_engine`` with both resets. The table pipeline model covers the lookup and update pipeline cycle by cycle with all of its tables. Both run with ``make model``, which is not part of CI. The generated C is compiled with ``-O2 -mcx16`` and runs on four threads. ``make model-counterexamples`` reproduces every counterexample below, and ``make model-capacity`` reproduces the capacity figures.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
   * - Command transfer
     - Queue of two, three command identities, one link reset for both toggle ends
     - 65,410
     - 520,960
     - under 1 s
   * - Command transfer, qualified toggles
     - As above, four synchronizers, each end ignoring the other while it is in reset
     - 68,196
     - 550,609
     - 1 s
   * - Command transfer, larger
     - Queue of three, four identities, engine phases of up to three cycles
     - 1,095,939
     - 9,365,567
     - 15 s
   * - Table pipeline
     - Two banks, two buckets per bank, two chain nodes, seven keys, result word with the last write slot
     - 1,891,171
     - 3,144,854
     - 16 s
   * - Table pipeline without symmetry reduction (not in ``make model``)
     - As above
     - 109,372,436
     - 177,397,406
     - 834 s on three threads

Every run above ends with no error. ``make model`` takes about two minutes including compilation.

Command transfer model
~~~~~~~~~~~~~~~~~~~~~~

One step of the model is one rising edge of ``clk``, and every second step is also an ``axi_clk`` edge. Software makes at most one register write and one register read in each ``axi_clk`` cycle. A post is a single write, and the orderings of AW and W are left to the testbench. ``axi_regs`` holds a tracking queue of two entries, offers the oldest queued command with a toggle and holds its data until the acknowledge. ``update_engine`` takes a command, runs a read phase and a write phase of one or two cycles each, and returns a completion with a toggle. The table initialisation lasts one cycle. These lengths are shorter than those of the RTL, so that a reset can fall at every position relative to each phase boundary. No result depends on them. The larger run confirms this for the phases, and a run with a four-cycle initialisation (87,762 states) for the initialisation. Each reset input stays low for at least four ``clk`` cycles, may change at any ``clk`` edge, and may overlap the other in any way. Each ``reset_sync`` is two flip-flops on its own clock, as the wrapper is, and each link synchronizer takes the other domain's reset input, as in the RTL. Every synchronizer takes its input's new value at the first edge after the change, so the model does not cover a first stage that resolves late. ``scan_mode`` is not modelled.

The model checks the following properties:

* A message that its receiver does not expect is an error. This covers an acknowledge with no command offered, a completion with no command taken, and a completion acknowledge with no completion sent.
* Every completion that software reads belongs to its oldest posted command. A status other than ``CANCELLED`` is read only for a command that the engine has executed exactly once. ``CANCELLED`` is read only for a command that was open while a core reset took effect.
* No command is taken twice or executed twice. No command is taken after an AXI reset discarded it, and the engine never takes command registers that the AXI reset cleared.
* After an AXI reset alone, a command that the engine has taken is executed to its end and its completion never reaches software.
* No post is accepted before ``CORE_RESET`` has reported the last core reset.
* While no reset is active, the oldest open command completes within 10 ``clk`` cycles of the model's timing, so no command is lost. Rumur's deadlock detection is also on.

Finding: toggle ends cleared at different edges
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the four synchronizers of the plan, the core end of the toggle pairs is cleared one ``clk`` edge after ``rst_n & axi_rst_n`` is first sampled low, and the AXI end only after the second ``axi_clk`` edge. The AXI side therefore runs for one ``axi_clk`` edge with its own toggles intact and the core's toggles at zero. When its own toggle of a pair is one, it reads an acknowledge or a completion that was never sent. The severity is high, because after ``rst_n`` alone the stray completion completes the oldest open command, which software then reads with a stale status instead of ``CANCELLED``. After ``axi_rst_n`` alone, the AXI side is cleared right after the stray message, so nothing reaches software.

The shortest counterexample is 15 edges long. Edges are counted from the ``axi_clk`` edge at which the post of command C0 is accepted.

.. list-table:: Stray acknowledge after ``rst_n`` alone
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - The post of C0 is accepted.
   * - 2
     - ``axi_regs`` offers C0, and the command toggle becomes one.
   * - 3
     - The engine takes C0, and the acknowledge toggle becomes one. This edge first samples ``rst_n`` low.
   * - 4
     - ``axi_regs`` sees the acknowledge. The core reset takes effect after this edge and clears the acknowledge toggle.
   * - 6
     - The AXI end is still out of reset and sees the command toggle at one and the acknowledge at zero with no command offered.

The counterexample in which software reads a wrong status is 21 edges long. It appears once the stray messages are handled as plain logic would handle them.

.. list-table:: Stray completion after ``rst_n`` alone
   :header-rows: 1

   * - Edge
     - Event
   * - 0 to 6
     - C0 is posted, offered, taken and executed.
   * - 7
     - The engine sends the completion of C0. This edge first samples ``rst_n`` low.
   * - 8
     - ``axi_regs`` takes the completion of C0, and its completion acknowledge becomes one. The post of C1 is accepted, because ``READY`` was still high before this edge. The core reset takes effect after this edge and clears the completion toggle.
   * - 10
     - The AXI end is still out of reset and sees the completion toggle at zero against its acknowledge at one. It completes C1, which was never offered. Software reads the completion of C0.
   * - 12
     - Software reads the completion of C1 with the status ``OK``.

Two fixes were checked, and both pass. The first clears and releases both ends of every toggle pair with the AXI link reset, which both resets reach through synchronizers clocked by ``axi_clk``. Every ``axi_clk`` edge is also a ``clk`` edge, so both ends change at the same edge, and the core-side flip-flops take this reset as an asynchronous reset timed between the related clocks. This needs three ``reset_sync`` instances instead of four. The core side still tells an AXI reset alone by the link reset being low while ``core_reset_n`` is high. The second keeps four synchronizers, and each side ignores the other side's toggles while the other side's link reset is asserted. The design takes the second, which keeps the four synchronizers of the plan. The AXI side takes no acknowledge and no completion, and offers no command, while the core-side ends are in reset. The core side needs no such rule, because its ends are always cleared first and released first, and the AXI-side toggles read zero while they are in reset. The minimum reset lengths make the two ends' resets overlap, so neither end can be released before the other has been cleared.

Observations
^^^^^^^^^^^^

The term of ``READY`` for a command that is still draining is not needed for order. A model in which posts are accepted during the drain also passes, because the drained completion is discarded where it is made and new commands wait in the queue. The term is kept, since it tells software when the table has stopped changing. The term for the AXI end's own link reset is redundant, because the core's synchronizer and initialisation always outlast the AXI synchronizer. The engine's wait for the previous completion acknowledge never holds the engine, because ``axi_regs`` acknowledges within one ``axi_clk`` cycle and a command takes longer.

Table pipeline model
~~~~~~~~~~~~~~~~~~~~

One step of the model is one rising edge of ``clk``. The model holds two hash banks (bank 1 is the chain bank) of two buckets each, copies A and B of two chain nodes, and two result words. It holds the engine registers (free-list head, ``FREE_NODES``, ``BANK_COUNT``, ``FLOW_COUNT``), the ``engine_write`` bus, the request and grant of the one-in-eight arbiter, the channel write-data registers, and the read return. Every SRAM is accessed at one edge of a slot's path. The banks are accessed at E3, copy A at E5, copy B at E7 and the result words at E9. The write-data registers load from the live bus one edge earlier. The one-in-eight spacing is kept exactly rather than abstracted, because the write-data registers depend on the bus staying stable between grants. The table initialisation sends two slots, one every other cycle, which together cover every word.

There are seven keys. Five interchangeable keys and key F share bucket 0 of both banks, and key O uses bucket 1 of bank 0 and bucket 0 of bank 1. F and O share flow 0 with different result words, and the five share flow 1. This is the smallest set in which one bucket pair grows a chain of two full nodes and an insert is then refused with ``CHAIN_FULL``. The five interchangeable keys are a scalarset, and the run without symmetry reduction confirms that the reduction hides nothing. Software may insert or delete any key, or set the result word of flow 0. A core reset may fall at any edge of a command's write phase.

The model checks the following properties:

* Every write slot, at its grant, leaves a table whose lookup of every key equals the abstract table either before or after its command. Once a slot has shown the table after the command, no later slot may show the table before it. The abstract table is updated at the first slot that makes the change visible. That is the linking slot of an insert and the unlinking slot of a delete that frees a node.
* A tracked lookup looks up every key at once, stage by stage through the real SRAM accesses, and must return exactly the abstract table as it stood at its grant. This also implies that later lookups see at least as many commands as earlier ones. It is injected at any edge at which it can meet a write slot.
* No chain node is reachable from two links, reachable and free at once, or lost. Links stand only in slot 1 of the chain bank and of a first node, and a chain never exceeds two nodes. A key stands in at most one reachable place.
* Every channel writes exactly the data of its own slot. The read slot finds the free-list head still on the bus when copy B is read.
* Each status equals the interface's rules applied to the table at the command's first grant.
* At rest, the lookup of every key equals the abstract table, copy A equals copy B, and ``FREE_NODES``, ``BANK_COUNT`` and ``FLOW_COUNT`` count the table.
* ``READY`` rises only after every initialisation slot has passed the result SRAMs.
* An active engine gets a grant or its read return within eight edges. Rumur's deadlock detection is also on.

Covers confirm that the run reaches an insert that starts a chain and one that adds node 2, each between its write slots. The same holds for a delete that empties node 2 while node 1 keeps an entry, and for a delete that empties node 1. A delete that empties node 2 and then node 1 is reached after its second slot. The run also reaches a refused ``CHAIN_FULL`` insert, a lookup in flight with a write slot, and an initialisation that starts over a chain of two nodes after a reset between write slots.

Finding: result word written before the key
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan writes an insert's result word with its first write slot. When the insert needs a new node, that slot writes the node while no link points to it, so the key is still absent. Any key that shares the flow index already reads the new result word. A lookup between the two slots then sees a table that is neither before nor after the command. Of two lookups on one link, the earlier can see the new result word and the later can still miss the key. The severity is medium, because only software that shares a flow index between keys sees it, and the interface allows that.

The counterexample uses five inserts after the initialisation. Interchangeable key A goes to bank 0 slot 0. Key O goes to bank 1 slot 0, because bank 1 has the lower ``BANK_COUNT``. Interchangeable key B goes to bank 0 slot 1, and interchangeable key C to bank 1 slot 1. Key F then finds no free slot, so its insert moves C into a new node 1 with F. At the grant of the first write slot, the slot that writes node 1 also writes result word 1 to flow 0. O holds flow 0 with result word 2, so its lookups return 1 while F is not yet in the table.

The fix is to write the result word with the last write slot, which makes the key reachable. That slot still writes at most one word in each SRAM, and the model passes with it. The engine writes it so.

Figures and options
^^^^^^^^^^^^^^^^^^^

The ``engine_write`` bus must not change before the edge six cycles after a grant, the edge at which the result channel loads its write data. A model that changes it one edge earlier corrupts the result write. The plan's seven cycles leave one cycle of margin.

Three commands that change a chain bank word and an overflow word can each use one write slot fewer. The insert that starts a chain can write node 1 and the bucket's link in one slot. The delete that empties node 1 can unlink it and free it in one slot. The delete that empties node 2 and node 1 can unlink node 1 and free node 2 in one slot, and then free node 1. Each pair touches different SRAMs, and the pipeline order makes the slot atomic. A variant of the model with these orders also passes, with 1,859,077 states. The plan's longer orders are also correct.

Decisions
^^^^^^^^^

The following choices were made where the plan leaves the detail open:

* The engine uses the read return at the edge after the read slot reaches E9 and requests its first write slot at that edge. It requests every later slot seven edges after the previous grant, so write slots are granted exactly eight cycles apart.
* Copy B reads the free-list head from ``engine_write.overflow_node`` at E7, while the engine still holds the bus.
* The free-list head and ``FREE_NODES`` change at the grant of the slot that allocates or frees a node. ``BANK_COUNT`` and ``FLOW_COUNT`` change at the grant of the last slot.
* A lookup is judged when it reads the result SRAM at E9, because E10 and E11 access no table.
* An insert or a delete is taken only when its read slot can be granted at the next edge. Taking it earlier only adds idle cycles before the read request, which nothing observes.

The model leaves the following out:

* ``NO_NODE`` is not reached, because only one chain can form. It writes nothing, and the reference model covers its condition.
* Bucket 1 of the chain bank holds no key and is written only by the initialisation.
* Lookups at rest are checked by the invariant on the whole table rather than by the tracked lookup, and only one lookup is tracked at a time.
* Core resets at rest and during the read phase are left out, because they lead to the same initialisation as a reset between write slots.
* Back-pressure from the descriptor link, the key FIFOs and arbitration between links are left out, because untracked lookups change no state.
* Each key keeps one flow index. ``SET_RESULT`` acts on flow 0 only.

Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a testbench case:

#. Core reset at each toggle parity. Release both resets and wait for ``READY``. Post and complete N commands, with N from 0 to 3, so that both toggles of each pair take both values. Post command C (an ``INSERT``) and assert ``rst_n`` for 4 ``clk`` cycles. Run once for each start cycle from 4 cycles before the post of C to 20 cycles after it. Include start cycles that fall on a ``clk`` edge that is also an ``axi_clk`` edge and on one that is not. C must complete with ``CANCELLED`` whenever the core reset takes effect less than 10 ``clk`` cycles after C was accepted. ``CORE_RESET`` must be set, and after ``READY`` rises a lookup of C's key must miss and ``FLOW_COUNT`` must read zero. ``axi_regs`` should also carry assertions that a completion arrives only while its oldest open command has been taken, and an acknowledge only while a command is offered.
#. Result word of a shared flow. ``python3 model/reference.py --chain-keys --banks 4 --seed 2`` prints an order of 2,408 keys in which insert 2404 creates node 1 and insert 2407 creates node 2 of one chain. Insert key i with flow index i modulo 2048 and result word i, in that order. For the insert of key K at number n (2404, then 2407), present on link 0 in every cycle the keys S and K alternately from the post until the completion is read, where S is key number n − 2048 and shares K's flow index, with ``desc_ready`` high. Once a descriptor of S carries result word n, every later descriptor of K must hit with flow index n − 2048 and result word n. With the result word on the first write slot, S carries the new result word for about eight cycles while K still misses.
#. Bus stability. An assertion in the top level checks in every bench run that ``engine_write`` does not change from the grant of a write slot until six cycles after it.

Table capacity
~~~~~~~~~~~~~~

The reference model applies the placement rules of the interface, with its hash rows, and measures the capacity. Each fill inserts random distinct keys into an empty table until the first refused insert, and counts the keys placed. Flow indexes are reused modulo 2048, which the interface allows. Software that gives every key its own flow index can hold at most 2,048 keys, whatever the table holds. The figures come from 1,000 fills at each bank count with ``python3 model/reference.py --capacity --seeds 1000``, which takes under two minutes on four processes.

.. list-table:: Keys placed before the first refused insert
   :header-rows: 1

   * - Banks
     - Mean
     - 5th percentile
     - Minimum
     - Maximum
     - Fills refused before 2,048 keys
   * - 3
     - 2,490.6
     - 2,180
     - 1,719
     - 2,850
     - 1.5%
   * - 4
     - 3,521.4
     - 3,201
     - 2,695
     - 3,949
     - 0%
   * - 5
     - 4,544.9
     - 4,198
     - 3,797
     - 4,999
     - 0%

Every first refusal was ``CHAIN_FULL``.
