set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
source flow/$block_name/setup.tcl

read_db $build/routed.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Each input pin that still breaks the antenna rule after the round's diodes gets a diode of its own
# beside it, and its net is routed again from a fresh global route. In run spares1 the round's repair
# judged two SRAM data nets clean on the global route and added nothing, while their routed wires
# broke the rule on Metal2 and Metal4; a diode joined below the broken layer counts there.
set created 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $build/final.antenna.rpt] == 0} {
    break
  }
  set report_file [open $build/final.antenna.rpt]
  set broken {}
  set net_name ""
  set pin_name ""
  foreach line [split [read $report_file] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match *VIOLATED* $line] && [list $net_name $pin_name] ni $broken} {
      lappend broken [list $net_name $pin_name]
    }
  }
  close $report_file
  puts "eco_antenna: round $round, [llength $broken] pins to protect: $broken"
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach item $broken {
    lassign $item net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "eco_antenna: no pin $pin_name on net $net_name, named in $build/final.antenna.rpt"
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] ANTENNA_eco_$created]
    incr created
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  global_connect
  detailed_placement
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/final.drc.rpt -droute_end_iter 64 -verbose 1
}
set left [check_antennas -report_file $build/final.antenna.rpt]
if {$left} {
  error "eco_antenna: $left nets break the antenna rule; see $build/final.antenna.rpt"
}
puts "eco_antenna: no net breaks the antenna rule, $created diodes added"
check_placement -verbose

write_db $build/final.odb.partial
write_def $build/final.def.partial
file rename -force $build/final.odb.partial $build/final.odb
file rename -force $build/final.def.partial $build/final.def
