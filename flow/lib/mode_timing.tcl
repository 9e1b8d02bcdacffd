source flow/lib/load.tcl
source flow/lib/constraints.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)

read_db $build/$stage.odb
source flow/lib/timing.tcl
set ::clock_tree_built 1

# the flow's own view of a mode: both corners in one session, parasitics ahead of the constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/$stage.$corner.spef
}
if {$mode eq "flow"} {
  read_flow_constraints
} else {
  read_constraints constraints/$mode.sdc
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 4]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 4]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "timing: $stage $mode $corner gave no slack"
  }
  puts "timing: $stage $mode $corner setup $setup hold $hold"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
