source flow/lib/load.tcl
source flow/lib/constraints.tcl
set stage $::env(FLOW_STAGE)

read_db $build/$stage.odb
source flow/lib/timing.tcl
set ::clock_tree_built 1

# Extraction reorders the stored wires, after which the router misreads them, so it runs in a session
# of its own that writes no database.
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$stage.spef

# sign-off's scaling of capacitance at the slow and fast corners
foreach corner {slow fast} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale($corner) PF/" $build/$stage.spef > $build/$stage.$corner.spef
  read_spef -corner $corner $build/$stage.$corner.spef
}
read_flow_constraints

puts "extract: $stage"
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
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
