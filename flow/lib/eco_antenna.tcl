set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
source flow/$block_name/setup.tcl

read_db $build/routed.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Nets that still break the antenna rule after the round's diodes are routed again from a fresh global
# route, which the jumper repair checks before the detailed router takes them. In run spares1 an SRAM
# input kept a 232 um Metal2 run to its pin through three rounds of diodes, which the router had joined
# above Metal2; routed so in a session of its own, the net met the rule with no new cell.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $build/final.antenna.rpt] == 0} {
    break
  }
  set report_file [open $build/final.antenna.rpt]
  set broken {}
  set current ""
  foreach line [split [read $report_file] \n] {
    if {[regexp {^Net: (\S+)} $line -> current]} {
      continue
    }
    if {[string match *VIOLATED* $line] && $current ni $broken} {
      lappend broken $current
    }
  }
  close $report_file
  puts "eco_antenna: round $round, [llength $broken] nets to route again: $broken"
  global_route -start_incremental
  foreach name $broken {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco_antenna: no routed net $name, named in $build/final.antenna.rpt"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  repair_antennas $antenna_cell -jumper_only -iterations 1 -ratio_margin 10 -allow_congestion
  detailed_route -output_drc $build/final.drc.rpt -droute_end_iter 64 -verbose 1
}
set left [check_antennas -report_file $build/final.antenna.rpt]
if {$left} {
  error "eco_antenna: $left nets break the antenna rule; see $build/final.antenna.rpt"
}
puts "eco_antenna: no net breaks the antenna rule"
check_placement -verbose

write_db $build/final.odb.partial
write_def $build/final.def.partial
file rename -force $build/final.odb.partial $build/final.odb
file rename -force $build/final.def.partial $build/final.def
