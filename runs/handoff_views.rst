Hand-off views
==============

The block is handed to chip integration as the same set of views from two builds, the frozen build and the late-release ECO build. ``make views`` writes the frozen build's views into ``build/brownsea_cls/views``, ``make eco-views`` the ECO build's into ``build/brownsea_cls_eco/views``, and ``make handoff`` both. Each view is a file target, written by a session of its own into a ``.partial`` file that is renamed when the session ends. ``make views-check`` and ``make eco-views-check`` read every corner's views back. These targets are part of ``make signoff``. After the frozen build's sign-off, ``frozen-signoff`` runs ``views-check``, ``views-check-case``, ``check-abstract-case``, ``clock-report`` and ``clock-report-case``, and after the ECO's sign-off, ``eco-signoff`` runs ``eco-views-check`` and ``eco-clock-report``.

The figures below come from run ``clean5``, one ``make -j2 signoff SIGNOFF_FLAGS=--record CORES=6`` from a clean clone of commit 111e3e8 with an empty ``build/``. The frozen build is the frozen database of run ``clean5``, and the ECO build is the ECO database that the same run made on that frozen database. Both view sets were written by that run, and both were read back by it after each build's sign-off had passed.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``views/``
     - Frozen (bytes)
     - ECO (bytes)
     - Written by
   * - GDS
     - ``brownsea_cls.gds``
     - 52,150,378
     - 52,226,804
     - a copy of the build's ``final.gds``
   * - LEF abstract
     - ``brownsea_cls.lef``
     - 64,330
     - 64,330
     - ``write_abstract_lef -bloat_occupied_layers``, then ``scripts/check_abstract.py``
   * - Netlist
     - ``brownsea_cls.v``
     - 9,460,991
     - 9,434,967
     - ``write_verilog``
   * - Power-connected netlist
     - ``brownsea_cls.pg.v``
     - 13,565,492
     - 13,519,722
     - ``write_verilog -include_pwr_gnd``
   * - Liberty, slow
     - ``brownsea_cls_slow.lib``
     - 254,024
     - 254,025
     - ``write_timing_model``, one session a corner
   * - Liberty, typical
     - ``brownsea_cls_typical.lib``
     - 254,023
     - 254,025
     - ``write_timing_model``
   * - Liberty, fast
     - ``brownsea_cls_fast.lib``
     - 254,031
     - 254,023
     - ``write_timing_model``
   * - SPEF, slow
     - ``brownsea_cls_slow.spef``
     - 37,701,018
     - 37,837,782
     - a copy of ``final.slow.spef``
   * - SPEF, typical
     - ``brownsea_cls_typical.spef``
     - 37,701,015
     - 37,837,779
     - a copy of ``final.spef``
   * - SPEF, fast
     - ``brownsea_cls_fast.spef``
     - 37,701,018
     - 37,837,782
     - a copy of ``final.fast.spef``
   * - SDC, ``func``
     - ``brownsea_cls.func.sdc``
     - 253,464
     - 241,392
     - ``write_sdc`` at typical
   * - SDC, ``shift``
     - ``brownsea_cls.shift.sdc``
     - 257,888
     - 245,064
     - ``write_sdc`` at typical
   * - SDC, ``capture``
     - ``brownsea_cls.capture.sdc``
     - 257,888
     - 245,064
     - ``write_sdc`` at typical

flow/lib/views.tcl writes every view but the copies. The frozen build's timing views read the kit's Liberty as flow/brownsea_cls/setup.tcl lists it. The ECO build's read the late release's Liberty from ``build/kit_release``, take its Metal2 to Metal5 capacitance into the database's technology as flow/lib/eco_timing.tcl does, and would read the banned cells' Liberty only if the database held such a cell, which the ECO's does not. The parasitics are those of the sign-off extraction, with the kit's OpenRCX rules (the release's for the ECO), the per-cut via resistance and the capacitance scaled by 1.12 at slow and 0.88 at fast. The frozen build's come from flow/lib/extract.tcl and the ECO build's from flow/lib/eco_extract.tcl (``make eco-timing``). Apart from their date line, all six files equal those that sign-off extracted on each build in run ``clean5``. Typical takes the unscaled extraction. The Liberty sessions read the SDC without the clock ports' driving cell, and each SDC is written by a session of its own from the committed constraints. The two LEF files are identical, as the ECO keeps the frozen pins, outline and grid, and they are also identical to the abstracts written earlier from the databases of runs ``full6`` and ``clean3``.

Fixes to the earlier views
--------------------------

The earlier flow/lib/views.tcl set ``set_drive 0`` on ``clk`` and ``axi_clk`` so that the timing model would not count their ``sg13g2_buf_8`` driving cell. A driving cell takes precedence over a drive resistance, and the typical model written with and without that line was the same file. The Liberty is now written from the functional SDC read with the clock ports' ``set_driving_cell`` left out. At typical that takes 60 ps off the arcs of ``clk`` and 14 ps off those of ``axi_clk``, whose port drives a smaller load.

The earlier script read the parasitics only once, ahead of the SDC. The SDC measures the registers' mean clock arrival as it is read, and the timer then keeps each net's reduced model from before the SDC's loads and drivers. Reading the SPEF again after the SDC, as sign-off does, shortened the clock-to-output arcs by 24 to 27 ps at typical and left the input constraints as they were. The earlier script also extracted afresh in every session with ``$FLOW_HOME``'s rules, which are the same file as the kit's, and gave the slow and fast models the unscaled parasitics. Its functional SDC was written in the typical Liberty session and so carried the ``set_drive 0`` lines beside the driving cells. Its LEF, netlist, SPEF and functional SDC were side products of that session, which make could not rebuild alone.

.. list-table:: Frozen build of run ``full6``, typical Liberty, at the smallest load index
   :header-rows: 1

   * - Arc
     - Earlier script (ns)
     - Now (ns)
   * - ``desc_valid`` clock-to-output, rise
     - 2.267
     - 2.180
   * - ``key1_ready`` clock-to-output, rise
     - 2.239
     - 2.150
   * - ``key0_valid`` setup, rise
     - 0.495
     - 0.553
   * - ``key0_data[2]`` hold, rise
     - 1.126
     - 1.066
   * - ``clk`` clock tree path, max, rise
     - 1.776
     - 1.716

Both columns were measured on the frozen database of run ``full6``, the earlier model written by the earlier script from the same database with the same parasitics. Runs ``clean3`` and ``clean5`` ran only the present script, so this comparison was not repeated on their databases.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction rectangle over the whole outline on every layer that holds a shape, Metal1 to TopMetal1, and no shape on TopMetal2. The pins keep their own shapes, and the obstructions cover the keep-out at the north-east corner too. The LEF needs no further processing. In the read-back of each build at each corner, OpenROAD's ``pin_access`` found access points for all 364 pins of the placed abstract (1,448 planar points) through the obstructions. In a trial outside the scripts, a ``pdngen`` macro grid with TopMetal2 straps at a 100 um pitch and only ``add_pdn_connect`` between TopMetal1 and TopMetal2 placed 2,486 vias on the supply pins of the abstract of run ``full6``, the same file as that of run ``clean5``. The trial was not repeated on the abstract of run ``clean5``.

scripts/check_abstract.py reads the LEF statement by statement and stops on any statement that it does not know. It checks each port of the netlist against the pins, each signal pin against its edge and that edge's layer (Metal3 on the west and east edges, Metal2 on the south and north), the pin sides of the integration notes, the ``VDD`` and ``VSS`` pins on TopMetal1 alone, a full-outline obstruction on each of Metal1 to Metal5, and the absence of TopMetal2 and TopVia2 shapes. The LEF target runs it before the rename, and it passed on both builds:

.. code-block:: text

   check_abstract: build/brownsea_cls_eco/views/brownsea_cls.lef.partial: macro brownsea_cls, 2388.96 x 1592.64 um, 364 pins
   ok   ports        362 ports, missing 0, unknown 0
   ok   pin_edges    signal pins off the edge or its layer (Metal3 west and east, Metal2 south and north): 0
   ok   pin_sides    pins off their side (keys west, descriptors east, the rest south): 0
   ok   supply_pins  VDD POWER with 78 shapes on TopMetal1; VSS GROUND with 79 shapes on TopMetal1
   ok   obstructions layers without a full-outline obstruction: none
   ok   topmetal2    0 shapes on TopMetal2 or TopVia2

``make check-abstract-case`` plants one fault of each kind in a copy of the frozen LEF (tests/cases/bad_abstract.py) and requires the check to name each one:

.. code-block:: text

   FAIL ports        362 ports, missing 1, such as desc_valid, unknown 0
   FAIL pin_edges    signal pins off the edge or its layer (Metal3 west and east, Metal2 south and north): 2, such as key0_valid, key1_valid
   FAIL pin_sides    pins off their side (keys west, descriptors east, the rest south): 1, such as desc_data[0]
   FAIL supply_pins  VDD POWER with 78 shapes on TopMetal1; VSS GROUND with 79 shapes on Metal5
   FAIL obstructions layers without a full-outline obstruction: Metal4
   FAIL topmetal2    1 shapes on TopMetal2 or TopVia2

Read-back
---------

For each corner, scripts/read_block_views.tcl reads the netlist, that corner's SPEF and the functional SDC into OpenSTA with the sign-off analysis (on-chip variation, recovery and removal, gated clock checks), and reports the block's own worst slack and the worst slack through each interface's ports. scripts/read_macro_views.tcl then reads the LEF and that corner's Liberty into OpenROAD, compares the Liberty's ports with the LEF's pins, links a one-instance wrapper, places it in a die 100 um larger each way, runs ``pin_access``, and lists every timing arc of the macro's pins as the wrapper's timer reads it with the SDC's 15 fF load. From the arcs it derives the slack that the model leaves each port against its budget when the budget counts from the block's mean clock arrival at its registers, as the SDC's does. Either script fails on a view that its tool reads with a warning or cannot read. ``make views-check-case`` gives them the planted LEF and a SPEF cut short, and requires both to fail:

.. code-block:: text

   Error: read_block_views.tcl, 35 views: Error: 1670 build/brownsea_cls/bad_views/views/brownsea_cls_typical.spef line 833096, syntax error
   Error: read_macro_views.tcl, 67 views: LEF pins without a Liberty port: 0 ; Liberty ports without a LEF pin: 1 desc_valid

Every view of both builds was read at each corner. The Liberty has the same 364 ports as the LEF's pins, no pin lacks an access point, and the SPEF leaves unannotated only 270 drivers without a load (the four unread AXI address bits and the clock tree's dummy loads). A typical excerpt of the ECO build:

.. code-block:: text

   views: typical macro brownsea_cls, 2388.96 x 1592.64 um, 364 pins, 364 Liberty ports, 0 pins without access points
   views: typical pins signal Metal2 south 128
   views: typical pins signal Metal3 east 66
   views: typical pins signal Metal3 west 168
   views: typical model insertion clk min 1.182 max 1.927 ns, the registers' mean arrival 1.432 ns
   views: typical block setup 1.629 ns, hold 0.125 ns, setup TNS 0.000 ns
   views: typical block keys        input  hold    0.134 ns at key0_data[31]
   views: typical model keys        input  hold    0.371 ns at key0_data[31]    hold requirement 1.011 ns

.. list-table:: The Liberty's arcs against the block's own slack (ns); the key and descriptor ports time against ``clk``
   :header-rows: 1

   * - Build, corner
     - Block setup, hold
     - Key input setup arc; model, block slack
     - Key input hold arc; model, block slack
     - ``desc_valid`` clock-to-output; model, block setup slack
     - Descriptor output shortest clock-to-output; model, block hold slack
   * - Frozen, slow
     - +0.083, +0.186
     - 1.288; +0.383, +0.168 (``key3_valid``)
     - 1.539; +0.623, +0.255 (``key0_data[31]``)
     - 3.672; +3.323, +3.169
     - 2.390; +0.128, +0.186
   * - Frozen, typical
     - +1.669, +0.112
     - 0.674; +1.809, +1.669 (``key3_valid``)
     - 0.987; +0.363, +0.133 (``key0_data[31]``)
     - 2.299; +3.885, +3.798
     - 1.536; +0.086, +0.112
   * - Frozen, fast
     - +2.519, +0.058
     - 0.318; +2.615, +2.519 (``key3_valid``)
     - 0.680 (``key3_data[7]``); +0.220, +0.061 (``key1_data[28]``)
     - 1.533; +4.200, +4.149
     - 1.051; +0.051, +0.062
   * - ECO, slow
     - +0.064, +0.220
     - 1.307; +0.309 (``key3_valid``), +0.064 (``key2_valid``)
     - 1.581; +0.636, +0.260 (``key0_data[31]``)
     - 3.804; +3.246, +3.083
     - 2.482; +0.165, +0.224 (``desc_data[54]``)
   * - ECO, typical
     - +1.629, +0.125
     - 0.681; +1.769, +1.629 (``key3_valid``)
     - 1.011; +0.371, +0.134 (``key0_data[31]``)
     - 2.375; +3.841, +3.748
     - 1.591; +0.109, +0.136 (``desc_data[54]``)
   * - ECO, fast
     - +2.480, +0.058
     - 0.332; +2.581, +2.480 (``key3_valid``)
     - 0.698; +0.222, +0.060 (``key2_data[4]``)
     - 1.576; +4.177, +4.127
     - 1.086; +0.066, +0.074 (``desc_data[54]``)

The frozen build's own slacks agree with its sign-off in run ``clean5`` within 1 ps at slow and typical (+0.083 ns setup at slow, +0.112 ns hold at typical). At fast the read-back gives the port paths 6 ps more than sign-off, +2.519 ns against +2.513 ns setup at ``key3_valid`` and +0.062 ns against +0.056 ns hold at ``desc_data[24]``, sign-off's worst hold. The ECO build's agree at typical (+1.629 ns setup, +0.125 ns hold) and in hold at slow (+0.220 ns) and fast (+0.058 ns). Its setup at slow reads +0.064 ns at ``key2_valid`` against sign-off's +0.086 ns on the same port, and +2.480 ns against +2.483 ns at fast. The hand-off SDC is written at typical, and each port budget in it names the register that stood nearest the typical mean clock arrival as its reference pin, ``slot_fields[88]$_DFF_P_/CLK`` for ``key2_valid`` in the ECO build. Sign-off measures the mean arrival at each corner itself and takes another reference at slow, ``chain.copy_a.write_data[52]$_SDFFCE_PP0P_/CLK``. The path and its capture are the same in both analyses, so the 22 ps is the difference between the two references' clock arrival at slow, which was not measured apart. The hand-off SDC is therefore pessimistic by that much on the ECO's key inputs at slow. The frozen build is timed with the kit's Liberty (revision 0.1.4), which its sign-off configuration names, and the ECO build with the late release's.

What differs
------------

Each view holds its own corner: the clock-to-output of ``desc_valid`` is 3.672 ns in the frozen slow model, 2.299 ns at typical and 1.533 ns at fast. The ECO's models give 3.804, 2.375 and 1.576 ns, 43 to 132 ps more, and the clock tree paths of ``clk`` in them are longer too (1.182 to 1.927 ns at typical against 1.145 to 1.860 ns). The late release raises the wire capacitance, and the ECO replaced the drive-1 buffers and inverters. The share of each in the difference was not measured.

The worst port of each interface is the same in the model as in the block, except the key input hold at fast. The model counts from the clock port, so its hold requirements at the inputs and its shortest clock-to-output carry the whole insertion delay, whose mean at the registers is 1.40 ns for ``clk`` at typical. Read against the block's mean clock arrival, the model leaves 8 to 58 ps less hold slack at the outputs than the block's own analysis, the most at ``desc_data[24]`` at slow, and 0.045 to 0.154 ns more setup slack. At the inputs it leaves 0.096 to 0.225 ns more setup slack and 0.159 to 0.420 ns more hold slack than the block's own analysis, which counts each budget from its reference register's derated clock arrival. The cause of the hold difference was not isolated. The AXI ports differ further, by 0.314 to 1.106 ns: the block's own analysis takes the whole 0 to 0.5 ns window of ``axi_clk`` against each check, while the mean arrival holds half of it and the model none. Chip-level hold at the key and descriptor inputs should therefore be checked flat, or with the difference above kept as margin.

Not checked
-----------

The power-connected netlist was not compared with the GDS by LVS, and no chip-level route was run against the abstract. The shift and capture SDC were written but not read back. The Liberty models list ``VDD`` and ``VSS`` as signal inputs of zero capacitance, as ``write_timing_model`` writes them, and carry no ``pg_pin`` groups. The abstract's obstructions cover the keep-out, which the integration notes ask the chip to cut back before it routes the monitor wiring.

Commands
--------

Run ``clean5`` wrote and read the views of both builds as part of one command on a clean clone:

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--record CORES=6

``signoff`` runs ``frozen-signoff`` and ``eco-signoff``. ``frozen-signoff`` builds the frozen database and ``views``, runs the sign-off command, and then runs ``views-check``, ``views-check-case``, ``check-abstract-case``, ``clock-report`` and ``clock-report-case`` with the project's other checks. ``eco-signoff`` builds the ECO database and ``eco-views``, runs the ECO's sign-off, and then runs ``eco-views-check`` and ``eco-clock-report``. On a build that already stands, the same views and checks are run alone:

.. code-block:: text

   make views views-check check-abstract-case views-check-case
   make eco-views eco-views-check

Run ``clean5`` did not time the view targets apart from the rest of the run.
