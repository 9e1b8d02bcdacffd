source flow/lib/load.tcl
source flow/lib/constraints.tcl

read_db $build/groute.odb
source flow/lib/timing.tcl
set ::clock_tree_built 1
read_flow_constraints

# detailed route on the global route's guides
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route.antenna.rpt
global_connect

report_design_area
write_db $build/route.odb.partial
file rename -force $build/route.odb.partial $build/route.odb
