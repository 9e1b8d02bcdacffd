# Wire parasitics per unit length as the OpenROAD flow's IHP platform correlates them with its extraction
# rules, plus the 12% that sign-off adds at the slow corner. The technology LEF's layer values gave about
# half the extracted capacitance, so repair left nets of a millimetre on drive-1 cells.
set_wire_rc -signal -resistance 2.07e-3 -capacitance [expr {1.12 * 1.73e-4}]
set_wire_rc -clock -resistance 2.49e-3 -capacitance [expr {1.12 * 1.45e-4}]

# the same correlation by layer for estimates from the global routes, with vias at the 20 ohm a cut that sign-off takes
set_layer_rc -layer Metal1 -resistance 8.55e-3 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.54e-3 -capacitance [expr {1.12 * 1.69e-4}]
set_layer_rc -layer Metal3 -resistance 1.54e-3 -capacitance [expr {1.12 * 1.83e-4}]
set_layer_rc -layer Metal4 -resistance 6.31e-4 -capacitance [expr {1.12 * 1.66e-4}]
set_layer_rc -layer Metal5 -resistance 6.84e-4 -capacitance [expr {1.12 * 8.57e-5}]
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0e-2
}
set_dont_use $dont_use
