set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set from $::env(ANTENNA_FROM)
set prefix $::env(ANTENNA_PREFIX)
source flow/$block_name/setup.tcl
source flow/lib/block_diodes.tcl

read_db $build/$from.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Each input pin that still breaks the antenna rule gets a diode of its own beside it, and its net is
# routed again from a fresh global route. A diode joined below the broken layer counts there.
#
# An SRAM input gets a buffer beside it instead, so that the long run ends on the buffer's gate, which the
# pin's diode beside it protects, and the pin's new net gets a diode of its own. In run antenna1 the
# write-data net to two pins of bank 1, 430 um apart on Metal2 along the strip's edge, kept a Metal2 ratio
# of 394 against 200 through three rounds of diodes, which the router joined on Metal3 alone.
set diodes 0
set buffers 0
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
  puts "antenna: round $round, [llength $broken] pins to protect: $broken"
  remove_fillers
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  set nets {}
  foreach item $broken {
    lassign $item net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna: no pin $pin_name on net $net_name, named in $build/final.antenna.rpt"
    }
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${prefix}_antenna_buffer_$buffers]
      set output [odb::dbNet_create $block ${prefix}_antenna_net_$buffers]
      incr buffers
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
    } else {
      set diode [odb::dbInst_create $block [$db findMaster $antenna_cell] ${prefix}_antenna_$diodes]
      incr diodes
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  add_block_diodes Inf

  # only the new cells move when they are legalised
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_block_diodes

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
  error "antenna: $left nets break the antenna rule; see $build/final.antenna.rpt"
}
puts "antenna: no net breaks the antenna rule, $diodes diodes and $buffers SRAM pin buffers added"
check_placement -verbose

write_db $build/final.odb.partial
write_def $build/final.def.partial
file rename -force $build/final.odb.partial $build/final.odb
file rename -force $build/final.def.partial $build/final.def
