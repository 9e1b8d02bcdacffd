Late kit release ECO
====================

The kit's late release bans the delay cells (sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1) and the drive-1 buffer and inverter, and raises the capacitance per unit length of Metal2 to Metal5 by 10%. It was taken as an ECO on the routed database that sign-off run full6 signed off, with the frozen RTL, scripts and database left as they are.

Applying the release
--------------------

scripts/kit_release.py writes the release's views from the installed kit into build/kit_release, outside the repository. They are the standard-cell Liberty at the three corners without the banned cells, a Liberty of the banned cells alone, by which the frozen database and its netlist can still be read, and the technology LEF and the OpenRCX rules with the Metal2 to Metal5 capacitances raised by 10%. In the rules it scales 196, 232, 231 and 206 coupling and fringe rows on Metal2 to Metal5 and leaves the resistance tables alone. signoff/brownsea_cls_eco.toml reads these views through its corners and its platform, includes the same limits file as the frozen build, and holds the ECO to the frozen database with a [frozen] table (ports, logic, clock tree, pins, pin order and outline) and a goal of at most 5% of cells moved or added.

The ECO stage
-------------

flow/eco.mk runs the ECO in three rounds, the same way as the frozen flow's repair on the extracted routes. Each round reads parasitics that flow/lib/eco_extract.tcl extracts with the release's rules in a session of its own. The first round of flow/lib/eco.tcl swaps every banned instance for its drive-2 twin in place, into the free site that placement left beside each drive-1 cell. It then upsizes or buffers the drivers of nets over the slew and capacitance limits and repairs setup and hold with the banned cells out of reach. It checks the clock pins against the 150 ps limit at typical and legalises with every unchanged cell locked. Only the nets whose pins changed, the nets whose stored wires the router misreads, and those left with a violation are routed again, followed by antenna repair and fill. The second round repairs what the first round's rerouting left. The third reads the shift mode's constraints, which time the resets' hold into their synchronizers and the scan inputs' hold. The functional constraints leave both out, and under the release's capacitance they fell 22 ps short at fast after two rounds (sign-off run eco1, stopped after timing).

Two earlier forms of the stage failed. The first routed every signal net afresh, because the router could not take up the frozen wires with the extraction run in the same session (210,384 violations after the first pass). It took 53 minutes and ended at -1.29 ns setup, 91 slew pins over at slow and 342 ps of clock-pin slew. The second kept the frozen wires but read the constraints before the parasitics. On the database of full4 it left two hold endpoints in the test modes and a few electrical pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (full6) with the release's rules, flow's own extraction
     - ECO after three rounds
   * - setup, func, slow (ns)
     - -0.256
     - +0.266 (sign-off run eco2)
   * - hold, worst (ns)
     - -0.021
     - +0.058 at fast (eco2)
   * - slew, capacitance and clock-pin slew
     - not measured
     - met (eco2), worst clock pin 106 ps at typical by the flow's measure
   * - banned instances
     - 3,277 (2,329 sg13g2_buf_1, 948 sg13g2_inv_1)
     - 0
   * - standard cells moved or added, beyond the swaps
     - none
     - 2.53%: 659 moved and 248 added of 35,824, with 14 resized (scripts/check_eco.tcl)

``signoff run signoff/brownsea_cls_eco.toml --record`` on commit bd2ba91 (run eco2) gave SIGNOFF PASS: 30 checks pass, and rebuilt, levels, faults and record do not apply. Its figures are in runs/signoff.csv under brownsea_cls_eco. Setup is +0.266 ns and hold +0.058 ns, and no slew, capacitance, clock-slew or antenna limit is broken. DRC (862 rules, density not checked) and LVS are clean, and power is 56.4 mW with 0.20% of IR drop. The [frozen] check passes on ports, logic, clock tree, pins, pin order and outline, with 170 cells added (antenna diodes aside), 659 moved and 3,291 resized, and the goal reads 2.31% against 5%. The project's own checks on the ECO's database also pass: scripts/check_eco.tcl (no banned instance, macros, pins, outline and grid as frozen, 2.53% with the diodes counted), which fails on each fault that tests/cases/bad_eco.tcl plants, the scan shift through all eight chains, the hold-buffer share (5.56%) and the floorplan check.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed, 1656 s
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS brownsea_cls_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Not run: the ECO from a clean checkout through ``make signoff``. The ECO's database came from ``make eco`` on the frozen build, with the first two rounds run before the third round was added and their outputs renamed to fit it.
