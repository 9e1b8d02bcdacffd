source flow/lib/load.tcl
source flow/lib/constraints.tcl

read_db $build/clock.odb
source flow/lib/timing.tcl
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $repair_dont_use

# Diodes beside the SRAMs' pins and the gates that they drive. Only the diodes move when they are
# legalised, so the tree and the repaired placement stand.
source flow/lib/block_diodes.tcl
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
add_block_diodes $block_diode_reach
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_block_diodes

# global route on the signal layers, each with its reserve
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
# A few hundred gcells over the strips keep an overflow of one or two that more iterations do not clear;
# the detailed router takes them, and its violation count is the judge.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/groute.congestion.rpt -verbose

# With the overflow left above, antenna repair here had not finished rerouting its first 344 nets
# after nine minutes, so antennas are repaired after detailed routing. Repair on the global routes
# stopped on the same overflow (GRT-0232), so timing is repaired on the extracted routes instead.
check_placement -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout} -format full_clock_expanded

write_db $build/groute.odb.partial
file rename -force $build/groute.odb.partial $build/groute.odb
