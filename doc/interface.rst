Brownsea-CLS interface
======================

Brownsea-CLS takes 40-bit keys from four framer links, looks each one up in a hashed flow table, and sends one 64-bit descriptor per key to the queue manager. Software changes the table over an AXI4-Lite port. This document gives everything that can be seen at the ports, fully enough to verify the block from it. The block has one parameter, ``NUM_BANKS``, which is 5 in this design.

Ports
-----

All inputs are sampled and all outputs change on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low.
   * - ``keyN_valid``
     - in
     - 1
     - clk
     - Key link N (N = 0 to 3) holds a key.
   * - ``keyN_ready``
     - out
     - 1
     - clk
     - Key link N can accept a key. Registered.
   * - ``keyN_data``
     - in
     - 40
     - clk
     - The key, in the key format below.
   * - ``desc_valid``
     - out
     - 1
     - clk
     - A descriptor is presented.
   * - ``desc_ready``
     - in
     - 1
     - clk
     - The queue manager accepts the descriptor.
   * - ``desc_data``
     - out
     - 64
     - clk
     - The descriptor, in the descriptor format below. Not reset.
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 60 MHz, made by dividing the source of ``clk`` by two.
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, active low.
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - Write address. Bits 1 and 0 are ignored.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - Byte strobes of the write data.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - Write response, OKAY (0) or SLVERR (2).
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - Write response handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - Read address. Bits 1 and 0 are ignored.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - Read response, OKAY (0) or SLVERR (2).
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - Read data handshake.
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable. Held low in functional use.
   * - ``scan_mode``
     - in
     - 1
     - test
     - Test mode. Held low in functional use.
   * - ``scan_in``
     - in
     - 8
     - test
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - test
     - Scan chain outputs. Driven low until the chains are stitched in the flow.

Each rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. In the test modes both clock ports carry the same 25 MHz test clock.

Key format
----------

A key is taken when ``keyN_valid`` and ``keyN_ready`` are both high at a rising edge of ``clk``. The lookup key is the low 20 bits, ``{id, port}``. A GEM port-ID is zero-extended to 16 bits, and a port running 1G-EPON puts its 16-bit LLID there instead.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - port
     - PON port, 0 to 15.
   * - 19:4
     - id
     - GEM port-ID (bits 15:12 zero) or LLID.
   * - 33:20
     - length
     - Fragment length in bytes.
   * - 39:34
     - flags
     - Framer flags. The block carries them to the descriptor unchanged.

Descriptor format
-----------------

One descriptor leaves for every key taken, on a valid/ready link. ``desc_data`` stays unchanged while ``desc_valid`` is high and ``desc_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - On a hit
     - On a miss
   * - 31:0
     - result
     - The flow's 32-bit result word.
     - The 20-bit lookup key in bits 19:0, zero above.
   * - 42:32
     - flow
     - The flow index of the matching entry.
     - Zero.
   * - 43
     - hit
     - One.
     - Zero.
   * - 57:44
     - length
     - The key's length field.
     - The key's length field.
   * - 63:58
     - flags
     - The key's flags field.
     - The key's flags field.

The block does not interpret the result word. Software uses it as queue number in bits 11:0, encryption key index in bits 19:12 and counter index in bits 31:20.

Order of descriptors
--------------------

Keys of one link leave in the order in which they were taken. Keys of different links leave in the order in which the arbiter granted them. The arbiter grants at most one key per cycle. It serves the non-empty link FIFOs round robin: after granting link N it starts its search at link N+1 (modulo 4).

The update engine takes at most one grant in eight, and in that cycle no key is granted. The arbiter grants a key only while the descriptor FIFO has a free entry for every lookup already in flight, so back-pressure on the descriptor link stops grants and never loses a lookup.

Throughput and latency
----------------------

With ``desc_ready`` held high and keys waiting on the links, one descriptor leaves per cycle (120 M/s). While the update engine executes commands, at least seven descriptors leave in every eight cycles (105 M/s).

Latency is counted in rising edges of ``clk``. A key taken at edge *a* whose descriptor is first seen with ``desc_valid`` high at edge *d* has a latency of *d* - *a* cycles. A key that finds its link FIFO empty, with the other links idle and ``desc_ready`` high, has a latency of exactly 11 cycles, or 12 when an engine slot takes the cycle of its grant. When other links are also busy, a key that finds its own FIFO empty waits for at most three other keys and one engine slot, so its latency is at most 15 cycles while ``desc_ready`` stays high.

Lookup outcome
--------------

A lookup of key K returns a hit with flow F and result R when the table holds K with flow F and the result word of flow F is R. Otherwise it returns a miss. The table is the set of keys inserted and not deleted since the end of the last table initialisation. The result word of each flow is zero after initialisation and is set by the insert and set-result commands.

Register map
------------

Registers are 32 bits wide and sit at word addresses. A write executes at the rising edge of ``axi_clk`` after the later of its address and data handshakes, and ``s_axi_bvalid`` rises in the cycle after it executes. A read executes at the edge of its address handshake, and ``s_axi_rvalid`` rises in the cycle after. Every rule below that depends on the state of the block, such as whether a post is refused, takes that state at the edge at which the access executes. A read of a reserved bit returns zero. An address that is not in the table answers a read with zero and SLVERR, and a write with SLVERR and no effect. A write to a read-only register has no effect and answers SLVERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x42434C01
     - Block identifier.
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x08000905 at five banks
     - ``NUM_BANKS`` in bits 7:0, bucket index width 9 in bits 15:8, number of flows 2048 in bits 31:16.
   * - 0x010
     - ``CMD_KEY``
     - RW
     - 0
     - Key of the next command in bits 19:0.
   * - 0x014
     - ``CMD_FLOW``
     - RW
     - 0
     - Flow index of the next command in bits 10:0.
   * - 0x018
     - ``CMD_RESULT``
     - RW
     - 0
     - Result word of the next command.
   * - 0x01C
     - ``CMD_POST``
     - WO
     -
     - A write posts a command: opcode in bits 1:0, tag in bits 15:8. Reads return zero with OKAY.
   * - 0x020
     - ``STATUS``
     - RO, W1C
     - 0
     - Block status, below.
   * - 0x028
     - ``COMPLETION``
     - RO
     - 0
     - Oldest completion: valid in bit 31, tag in bits 15:8, status code in bits 3:0. A read that returns valid removes that completion.
   * - 0x030
     - ``FLOW_COUNT``
     - RO
     - 0
     - Keys in the table, bits 12:0.
   * - 0x034
     - ``FREE_NODES``
     - RO
     - 0
     - Free chain nodes, bits 9:0. Zero during the table initialisation and 512 after it. A read that executes at the edge at which ``READY`` rises already returns 512.
   * - 0x038
     - ``LOOKUP_COUNT``
     - RO
     - 0
     - Descriptors delivered, counting modulo 2\ :sup:`32`.
   * - 0x03C
     - ``MISS_COUNT``
     - RO
     - 0
     - Descriptors delivered with hit zero, counting modulo 2\ :sup:`32`.
   * - 0x040 + 4b
     - ``BANK_COUNT[b]``
     - RO
     - 0
     - Entries in hash bank b (b below ``NUM_BANKS``), bits 10:0.

``CMD_KEY``, ``CMD_FLOW`` and ``CMD_RESULT`` take each byte whose strobe is set. ``CMD_POST`` and ``STATUS`` act on a write whatever its strobes. The core-domain figures (``FLOW_COUNT``, ``FREE_NODES``, ``LOOKUP_COUNT``, ``MISS_COUNT`` and ``BANK_COUNT``) read zero while the core is in reset and are cleared by a core reset. ``LOOKUP_COUNT`` and ``MISS_COUNT`` count a descriptor at the ``clk`` edge after its handshake, so a read that executes at that edge does not include it yet.

STATUS register
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 0
     - ``READY``
     - The core is out of reset, the table initialisation has ended and no command discarded by an AXI reset is still executing. Posts are refused while it is low.
   * - 1
     - ``BUSY``
     - A command is queued or executing.
   * - 6:4
     - ``OUTSTANDING``
     - Commands posted whose completion has not yet been read, 0 to 4.
   * - 10:8
     - ``COMPLETIONS``
     - Completions waiting to be read, 0 to 4.
   * - 16
     - ``CORE_RESET``
     - Sticky. The AXI side sees a core reset at every rising edge of ``axi_clk`` after the second one that samples ``rst_n`` low, up to the third one that samples it high. At each of those edges that comes after the edge at which the AXI ready outputs rose, ``CORE_RESET`` is set, and a write with bit 16 set leaves it set. At any other edge such a write clears it. The flag is therefore also set when ``axi_rst_n`` ends before ``rst_n``.

Commands
--------

A command is written into ``CMD_KEY``, ``CMD_FLOW`` and ``CMD_RESULT`` and posted by a write to ``CMD_POST``, which copies those registers, the opcode and the tag into the command queue. Commands execute one at a time, in the order in which they were posted. Each posted command produces exactly one completion, with its tag and a status code, in the order of posting.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Uses
     - Effect
   * - 1
     - ``INSERT``
     - key, flow, result
     - Adds key K with flow F, and sets the result word of flow F.
   * - 2
     - ``DELETE``
     - key
     - Removes key K. The result word of its flow is left as it is.
   * - 3
     - ``SET_RESULT``
     - flow, result
     - Sets the result word of flow F. Always succeeds.

A post is refused, with SLVERR and no effect, when the opcode is 0, when ``OUTSTANDING`` is 4, or when ``READY`` is low. An accepted post answers OKAY.

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - ``OK``
     - The command was executed.
   * - 1
     - ``DUPLICATE``
     - Insert of a key that the table already holds. Nothing changed, the result word included.
   * - 2
     - ``NOT_FOUND``
     - Delete of a key that the table does not hold. Nothing changed.
   * - 3
     - ``CHAIN_FULL``
     - Insert refused: none of the key's buckets has a free slot and its chain already has two full nodes.
   * - 4
     - ``NO_NODE``
     - Insert refused: it needed a new chain node and none was free.
   * - 5
     - ``CANCELLED``
     - A core reset took effect before the command finished. Whether any of its writes took effect does not matter, since the core reset clears the table.

The block does not check that a flow index belongs to one key only. Two keys inserted with the same flow share its result word.

Table placement
~~~~~~~~~~~~~~~

Each key has one bucket in each hash bank. Bucket index b of key K is formed bit by bit: index bit i is the parity of ``K & HASH_ROWS[b][i]``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Rows for index bits 0 to 8 (hexadecimal)
   * - 0
     - e4317 64cd9 ee9b6 ff2b9 feee0 e3f58 bfc52 16fd9 423cd
   * - 1
     - c370a 2ba9d 4e950 2b498 a378b 144f4 5965d 95e99 413ea
   * - 2
     - 96ee9 c2bee c3a41 f657c b460f 3246e 9bb93 33c5a 46447
   * - 3
     - e3e48 032ea 976b2 2f31d c97a4 73cd1 3e10a f16e3 93acf
   * - 4
     - f3db2 e76fc e99d5 49552 fc973 b216d de668 d85b8 ee525

A bucket has two slots. Bank ``NUM_BANKS``-1 is the chain bank, whose slot 1 can hold a link to chain node 1, a node of two slots in the overflow table. Slot 1 of node 1 can hold a link to node 2. The overflow table has 512 nodes.

An insert of K that is not refused goes to the first place in this order:

1. A free slot in one of the key's buckets. Among the buckets with a free slot, the bucket with the fewest used slots is taken, then the bank with the lowest ``BANK_COUNT``, then the lowest bank number. In that bucket, slot 0 is taken if it is free, else slot 1.
2. When the chain bank's slot 1 holds an entry E, a new node 1 takes E in slot 0 and K in slot 1, and slot 1 of the bucket becomes a link to it.
3. When node 1 has a free slot, K goes there, slot 0 first.
4. When slot 1 of node 1 holds an entry E, a new node 2 takes E in slot 0 and K in slot 1, and slot 1 of node 1 becomes a link to it.
5. When node 2 has a free slot, K goes there, slot 0 first. Otherwise the insert is refused with ``CHAIN_FULL``.

A slot is free when it holds neither an entry nor a link. A new node is taken from the head of the free list, and an insert that needs one when ``FREE_NODES`` is zero is refused with ``NO_NODE``.

A delete of K clears its slot. When that leaves a node with no entry and no link, the node is unlinked and returned to the free list. When the unlinked node was node 2 and node 1 then holds no entry either, node 1 is unlinked from the bucket and returned as well. Entries are never moved on a delete.

The placement rules decide ``BANK_COUNT``, ``FREE_NODES`` and which inserts are refused, so they are visible at the ports.

Commands and lookups
--------------------

A command takes effect between two lookups. Every lookup sees the table either entirely before or entirely after each command, and never a state in between, whatever the command moves or frees.

Each command takes effect after it was posted and before its completion can be read. A key taken after the completion of a command was read sees that command's effect. A key whose descriptor was delivered before the command was posted does not. For a key taken between those two points either outcome is correct, and every later key of the same link sees at least as many of the commands as an earlier one.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup of K while a command on K executes
     - The lookup sees the table before or after the command, as stated above.
   * - Back-to-back commands on one bucket or key
     - They execute in posting order, each on the table that the previous one left. Insert K then delete K leaves K absent.
   * - AW before W, W before AW, or both in one cycle
     - The slave holds whichever arrives first and executes the write once it holds both. ``s_axi_awready`` is high while no write address is held and no write response is pending, and ``s_axi_wready`` likewise for write data.
   * - A read and a write executing at the same edge
     - The read returns the register's value from before the write.
   * - A post when ``OUTSTANDING`` is 4
     - Refused with SLVERR. The queue and the completions are unchanged.
   * - A read of ``COMPLETION`` with none waiting
     - Returns zero (valid clear) and removes nothing.
   * - A post and a completion read executing at the same edge
     - Both take effect. ``OUTSTANDING`` first loses the read completion and then counts the post, so a post is accepted when ``OUTSTANDING`` was 4 and a completion is removed in that cycle.
   * - A write of ``STATUS`` bit 16 at an edge at which the AXI side sees a core reset
     - ``CORE_RESET`` stays set.
   * - Two keys and an engine slot wanting the same cycle
     - The engine slot goes first when it is due. Otherwise the round-robin order decides.

Resets
------

Each reset is taken on a rising edge of its own clock. It takes effect at the second rising edge of its clock that samples it low, and ends at the second rising edge that samples it high. The handshake outputs fall at the edge at which the reset takes effect. Every handshake output therefore changes only on a clock edge. The AXI ready outputs rise at the first rising edge of ``axi_clk`` after the edge at which the AXI reset ends, so the first transfer can complete at the edge after that. Table initialisation gives the edge at which the ``keyN_ready`` outputs rise after a core reset. While ``scan_mode`` is high the resets act directly.

The command and completion transfers have one end in each domain, and each end is cleared by either reset, on its own domain's clock. An end is released at the same edge as its own domain's logic after a reset of that domain alone, so ``CORE_RESET`` is never set by an AXI reset alone. The core-side ends are cleared one or two ``clk`` cycles before the AXI-side ends, and released in the same way. The engine takes a command only while its own end is out of reset, and the AXI side accepts a completion only while the core is ready, so the skew between the two ends neither loses nor repeats a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 cycles of ``clk``
     - Clears the key FIFOs, the pipeline, the descriptor FIFO, the update engine, the core counters and both ends of the command and completion transfers. Keys taken and not yet delivered are lost. The command executing and every queued command complete with ``CANCELLED``, in posting order, and ``CORE_RESET`` is set. The AXI port keeps answering throughout.
   * - ``axi_rst_n``
     - 2 cycles of ``axi_clk``
     - Clears the register file, the command queue, the completions and both ends of the command and completion transfers. A command that the engine has already started is executed to its end and its completion is discarded, and ``READY`` stays low until it ends. Lookups go on unaffected.

Both resets may be asserted together, in either order, and at any phase of a transfer between the clocks. The minimum lengths cover each reset's synchroniser, so a pulse of that length always takes effect.

While the core is in reset, every ``keyN_ready`` and ``desc_valid`` is low. A descriptor presented when a core reset takes effect is withdrawn without a handshake. While the AXI side is in reset, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low.

Table initialisation
~~~~~~~~~~~~~~~~~~~~

When a core reset ends, the engine clears every SRAM and builds the free list of all 512 nodes. This takes at most 1,100 cycles of ``clk``. Until it ends, every ``keyN_ready`` and ``READY`` stay low, and posts are refused. ``keyN_ready`` and ``READY`` rise at the same edge of ``clk``, in the first cycle after it ends, and a key taken then is looked up in the empty table. ``FREE_NODES`` then reads 512 and every other core figure reads zero.
