Hand-off views
==============

The block is handed to chip integration as the same set of views from two builds, the frozen build and the late-release ECO build. ``make views`` writes the frozen build's views into ``build/brownsea_cls/views``, ``make eco-views`` the ECO build's into ``build/brownsea_cls_eco/views``, and ``make handoff`` both. Each view is a file target, written by a session of its own into a ``.partial`` file that is renamed when the session ends. ``make views-check`` and ``make eco-views-check`` read every corner's views back.

The figures below were measured on the frozen database that sign-off run ``full6`` judged and on the ECO database that run ``eco2`` judged, as found in ``build/brownsea_cls`` and ``build/brownsea_cls_eco`` (``build/`` being ``/var/cache/brownsea_cls/build``). Their ``final.odb``, ``final.def``, ``final.gds`` and, for the frozen build, ``final*.spef`` were copied into ``build/views-dev/brownsea_cls`` and ``build/views-dev/brownsea_cls_eco``, and make ran on the copies. The figures will change when the views are written from a clean build, and the commands at the end of this record write and read them again.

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
     - 52,096,740
     - 52,239,390
     - a copy of the build's ``final.gds``
   * - LEF abstract
     - ``brownsea_cls.lef``
     - 64,330
     - 64,330
     - ``write_abstract_lef -bloat_occupied_layers``, then ``scripts/check_abstract.py``
   * - Netlist
     - ``brownsea_cls.v``
     - 9,469,947
     - 9,449,514
     - ``write_verilog``
   * - Power-connected netlist
     - ``brownsea_cls.pg.v``
     - 13,578,000
     - 13,539,543
     - ``write_verilog -include_pwr_gnd``
   * - Liberty, slow
     - ``brownsea_cls_slow.lib``
     - 254,024
     - 254,024
     - ``write_timing_model``, one session a corner
   * - Liberty, typical
     - ``brownsea_cls_typical.lib``
     - 254,030
     - 254,033
     - ``write_timing_model``
   * - Liberty, fast
     - ``brownsea_cls_fast.lib``
     - 254,034
     - 254,032
     - ``write_timing_model``
   * - SPEF, slow
     - ``brownsea_cls_slow.spef``
     - 37,614,404
     - 37,798,204
     - a copy of ``final.slow.spef``
   * - SPEF, typical
     - ``brownsea_cls_typical.spef``
     - 37,614,401
     - 37,798,201
     - a copy of ``final.spef``
   * - SPEF, fast
     - ``brownsea_cls_fast.spef``
     - 37,614,404
     - 37,798,204
     - a copy of ``final.fast.spef``
   * - SDC, ``func``
     - ``brownsea_cls.func.sdc``
     - 253,932
     - 250,540
     - ``write_sdc`` at typical
   * - SDC, ``shift``
     - ``brownsea_cls.shift.sdc``
     - 258,394
     - 254,970
     - ``write_sdc`` at typical
   * - SDC, ``capture``
     - ``brownsea_cls.capture.sdc``
     - 258,394
     - 254,970
     - ``write_sdc`` at typical

flow/lib/views.tcl writes every view but the copies. The frozen build's timing views read the kit's Liberty as flow/brownsea_cls/setup.tcl lists it. The ECO build's read the late release's Liberty from ``build/kit_release``, take its Metal2 to Metal5 capacitance into the database's technology as flow/lib/eco_timing.tcl does, and would read the banned cells' Liberty only if the database held such a cell, which the ECO's does not. The parasitics are those of the sign-off extraction, with the kit's OpenRCX rules (the release's for the ECO), the per-cut via resistance and the capacitance scaled by 1.12 at slow and 0.88 at fast. The frozen build's come from flow/lib/extract.tcl and the ECO build's from flow/lib/eco_extract.tcl (``make eco-timing``). Apart from their date line, all six files equal those that sign-off extracted in runs ``full6`` and ``eco2``. Typical takes the unscaled extraction. The Liberty sessions read the SDC without the clock ports' driving cell, and each SDC is written by a session of its own from the committed constraints. The two LEF files are identical, as the ECO keeps the frozen pins, outline and grid.

Fixes to the earlier views
--------------------------

The earlier flow/lib/views.tcl set ``set_drive 0`` on ``clk`` and ``axi_clk`` so that the timing model would not count their ``sg13g2_buf_8`` driving cell. A driving cell takes precedence over a drive resistance, and the typical model written with and without that line was the same file. The Liberty is now written from the functional SDC read with the clock ports' ``set_driving_cell`` left out. At typical that takes 60 ps off the arcs of ``clk`` and 14 ps off those of ``axi_clk``, whose port drives a smaller load.

The earlier script read the parasitics only once, ahead of the SDC. The SDC measures the registers' mean clock arrival as it is read, and the timer then keeps each net's reduced model from before the SDC's loads and drivers. Reading the SPEF again after the SDC, as sign-off does, shortened the clock-to-output arcs by 24 to 27 ps at typical and left the input constraints as they were. The earlier script also extracted afresh in every session with ``$FLOW_HOME``'s rules, which are the same file as the kit's, and gave the slow and fast models the unscaled parasitics. Its functional SDC was written in the typical Liberty session and so carried the ``set_drive 0`` lines beside the driving cells. Its LEF, netlist, SPEF and functional SDC were side products of that session, which make could not rebuild alone.

.. list-table:: Frozen build, typical Liberty, at the smallest load index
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

The earlier typical model is the one in ``build/brownsea_cls/views``, written from the same database with the same parasitics.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction rectangle over the whole outline on every layer that holds a shape, Metal1 to TopMetal1, and no shape on TopMetal2. The pins keep their own shapes, and the obstructions cover the keep-out at the north-east corner too. The LEF needs no further processing. In the read-back, OpenROAD's ``pin_access`` found access points for all 364 pins of the placed abstract (1,448 planar points) through the obstructions. In a trial outside the scripts, a ``pdngen`` macro grid with TopMetal2 straps at a 100 um pitch and only ``add_pdn_connect`` between TopMetal1 and TopMetal2 placed 2,486 vias on the abstract's supply pins.

scripts/check_abstract.py reads the LEF statement by statement and stops on any statement that it does not know. It checks each port of the netlist against the pins, each signal pin against its edge and that edge's layer (Metal3 on the west and east edges, Metal2 on the south and north), the pin sides of the integration notes, the ``VDD`` and ``VSS`` pins on TopMetal1 alone, a full-outline obstruction on each of Metal1 to Metal5, and the absence of TopMetal2 and TopVia2 shapes. The LEF target runs it before the rename, and it passed on both builds:

.. code-block:: text

   check_abstract: build/views-dev/brownsea_cls_eco/views/brownsea_cls.lef.partial: macro brownsea_cls, 2388.96 x 1592.64 um, 364 pins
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

   Error: read_block_views.tcl, 35 views: Error: 1670 build/views-dev/brownsea_cls/bad_views/views/brownsea_cls_typical.spef line 833391, syntax error
   Error: read_macro_views.tcl, 67 views: LEF pins without a Liberty port: 0 ; Liberty ports without a LEF pin: 1 desc_valid

Every view of both builds was read at each corner. The Liberty has the same 364 ports as the LEF's pins, no pin lacks an access point, and the SPEF leaves unannotated only 270 drivers without a load (the four unread AXI address bits and the clock tree's dummy loads). A typical excerpt of the frozen build:

.. code-block:: text

   views: typical macro brownsea_cls, 2388.96 x 1592.64 um, 364 pins, 364 Liberty ports, 0 pins without access points
   views: typical pins signal Metal2 south 128
   views: typical pins signal Metal3 east 66
   views: typical pins signal Metal3 west 168
   views: typical model insertion clk min 1.114 max 1.716 ns, the registers' mean arrival 1.388 ns
   views: typical block setup 1.797 ns, hold 0.021 ns, setup TNS 0.000 ns
   views: typical block keys        input  hold    0.021 ns at key0_data[2]
   views: typical model keys        input  hold    0.253 ns at key0_data[2]     hold requirement 1.086 ns

.. list-table:: The Liberty's arcs against the block's own slack (ns); the key and descriptor ports time against ``clk``
   :header-rows: 1

   * - Build, corner
     - Block setup, hold
     - Key input setup arc; model, block slack
     - Key input hold arc; model, block slack
     - ``desc_valid`` clock-to-output; model, block setup slack
     - Descriptor output shortest clock-to-output; model, block hold slack
   * - Frozen, slow
     - +0.091, +0.095
     - 1.062; +0.624, +0.400 (``key0_valid``)
     - 1.674; +0.473, +0.095 (``key0_data[2]``)
     - 3.533; +3.446, +3.286
     - 2.983; +0.736, +0.765
   * - Frozen, typical
     - +1.797, +0.021
     - 0.553; +1.942, +1.797 (``key0_valid``)
     - 1.086; +0.253, +0.021 (``key0_data[2]``)
     - 2.207; +3.965, +3.882
     - 1.894; +0.455, +0.458
   * - Frozen, fast
     - +2.564, -0.029
     - 0.279 (``key0_valid``); +2.666, +2.564 (``key2_valid``)
     - 0.764; +0.125, -0.029 (``key0_data[2]``)
     - 1.471; +4.251, +4.205
     - 1.268; +0.279, +0.279
   * - ECO, slow
     - +0.265, +0.145
     - 1.157; +0.477, +0.265 (``key2_valid``)
     - 1.566; +0.633, +0.247 (``key0_data[31]``)
     - 3.657; +3.375, +3.207
     - 3.052; +0.752, +0.784
   * - ECO, typical
     - +1.722, +0.110
     - 0.599; +1.864, +1.722 (``key2_valid``)
     - 0.999; +0.370, +0.135 (``key0_data[31]``)
     - 2.280; +3.922, +3.832
     - 1.934; +0.464, +0.469
   * - ECO, fast
     - +2.539, +0.057
     - 0.278; +2.647, +2.539 (``key2_valid``)
     - 0.686 (``key3_data[4]``); +0.221, +0.059 (``key2_data[12]``)
     - 1.512; +4.228, +4.179
     - 1.304; +0.297, +0.295

The ECO's own slacks equal those of sign-off run ``eco2`` within 2 ps (+0.266 ns setup at slow, +0.058 ns hold at fast). The frozen build is timed here with the kit's Liberty, which its sign-off configuration now names, where run ``full6`` took an older copy and read +0.330 ns and +0.013 ns. With the kit's Liberty the frozen build misses hold at fast by 29 ps at ``key0_data[2]`` through the hand-off SDC. The committed SDC, measured at the fast corner itself as sign-off measures it, gives -0.0245 ns there, so the SDC written at typical costs about 5 ps at fast.

What differs
------------

Each view holds its own corner: the clock-to-output of ``desc_valid`` is 3.533 ns in the frozen slow model, 2.207 ns at typical and 1.471 ns at fast. Under the release's views the ECO's models are slower than the frozen ones, by 0.12 ns on that arc at slow.

The worst port of each interface is the same in the model as in the block, except the key input setup at fast in the frozen build and the key input hold at fast in the ECO. The model counts from the clock port, so its hold requirements at the inputs and its shortest clock-to-output carry the whole insertion delay, whose mean at the registers is 1.39 ns for ``clk`` at typical. Read against the block's mean clock arrival, the model agrees with the block's own analysis at the outputs within 45 ps on hold and leaves 0.04 to 0.17 ns more setup slack. At the inputs it leaves 0.10 to 0.24 ns more setup slack and 0.15 to 0.43 ns more hold slack than the block's own analysis, which counts each budget from its reference register's derated clock arrival. The cause of the hold difference was not isolated. The AXI ports differ further, by 0.31 to 1.11 ns: the block's own analysis takes the whole 0 to 0.5 ns window of ``axi_clk`` against each check, while the mean arrival holds half of it and the model none. Chip-level hold at the key and descriptor inputs should therefore be checked flat, or with the difference above kept as margin.

Not checked
-----------

The power-connected netlist was not compared with the GDS by LVS, and no chip-level route was run against the abstract. The shift and capture SDC were written but not read back. The Liberty models list ``VDD`` and ``VSS`` as signal inputs of zero capacitance, as ``write_timing_model`` writes them, and carry no ``pg_pin`` groups. The abstract's obstructions cover the keep-out, which the integration notes ask the chip to cut back before it routes the monitor wiring. Neither view set was written from a clean build: on ``build/brownsea_cls`` and ``build/brownsea_cls_eco`` as found, the stamps of every frozen stage differ from the present checkout, and the GDS, extraction, ECO and kit-release scripts are newer than their outputs. Make without the ``-o`` options below would rebuild both databases and their GDS, and write ``build/kit_release`` again, before writing the views.

Commands
--------

With four threads the first command took 2 min 23 s. The second took 2 min 47 s for ``eco-views`` with the ECO's extraction and 31 s for ``eco-views-check``, and 2 min 24 s for both once the extraction stood.

.. code-block:: text

   F=build/views-dev/brownsea_cls E=build/views-dev/brownsea_cls_eco
   make FLOW_BUILD=$F ECO_BUILD=$E ECO_FROZEN=build/brownsea_cls -o $F/final.odb -o $F/final.gds -o $F/final.slow.spef \
     views views-check check-abstract-case views-check-case
   make FLOW_BUILD=$F ECO_BUILD=$E ECO_FROZEN=build/brownsea_cls ECO_THREADS=4 -o $E/final.odb -o $E/final.gds \
     -o scripts/kit_release.py eco-views eco-views-check
