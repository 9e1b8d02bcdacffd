source flow/lib/load.tcl
source flow/lib/constraints.tcl

read_db $build/floorplan.odb
source flow/lib/timing.tcl
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
read_constraints constraints/func.sdc
check_constrained

# macros: fixed, inside the core and apart
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "place: macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# spare clusters kept free
source flow/lib/spare_plan.tcl

# global placement
set_placement_padding -masters $drive_one_cells -right 1
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# scan chains by location
source flow/lib/scan.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# ties shared by position, a few hundred where repair left one a load
source flow/lib/ties.tcl

# spare cells, fixed in their boxes
source flow/lib/spares.tcl

# legal placement; the capture flops held firm beside the SRAM pins may have been upsized by repair,
# and past a row's end, so they are legalised with the rest, while the spares stay
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# supplies: every cell and macro pin on the grid
global_connect
foreach net $supply_nets {
  check_power_grid -net $net
}

# timing at the slow corner, before the clock tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout} -format full_clock_expanded

write_db $build/place.odb.partial
file rename -force $build/place.odb.partial $build/place.odb
