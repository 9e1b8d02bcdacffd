source flow/lib/load.tcl
source flow/lib/constraints.tcl

read_db $build/place.odb
source flow/lib/timing.tcl
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
# Clock nets above the leaves route on Metal4 and Metal5, so the estimate takes Metal4's wire for every
# clock net; the leaves, under 100 um, lose about 10 ps by it.
set_wire_rc -clock -resistance 6.31e-4 -capacitance [expr {1.12 * 1.66e-4}]

read_flow_constraints

# trees
source flow/$block_name/clock.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
puts "clock: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair at slow and fast. Hold waits for the extracted routes: on this estimate the clock stage's hold
# repair gave 1,889 buffers and the routes then asked for 464 more (run r12), where repair on the
# routes alone gave 2,020 (run r12b).
set_dont_use $repair_dont_use
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "clock: after repair"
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
report_checks -path_delay min -group_path_count 10 -format end -sort_by_slack
report_checks -path_delay max -digits 3 -fields {slew capacitance fanout} -format full_clock_expanded

write_db $build/clock.odb.partial
file rename -force $build/clock.odb.partial $build/clock.odb
