source flow/lib/load.tcl
source flow/lib/constraints.tcl

set from $::env(FLOW_FROM)
set to $::env(FLOW_TO)

read_db $build/$from.odb
source flow/lib/timing.tcl
set ::clock_tree_built 1
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock Metal2-[lindex $signal_layers end]

# The routed wires as extracted at the slow and fast corners, ahead of the constraints: the port
# budgets count from the clock's mean arrival, which the SDC measures as it is read. Read before the
# parasitics, it left input hold 85 ps better than sign-off's at fast (sign-off run full5).
foreach corner {slow fast} {
  read_spef -corner $corner $build/$from.$corner.spef
}
read_flow_constraints

# every pin as it stands, so that nets whose pins move or change lose their wires below
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# repair slew, capacitance, setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [net_pins]
set sizes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set sizes [$inst getName] [[$inst getMaster] getName]
  }
}
set_dont_use $repair_dont_use

source flow/lib/electrical.tcl
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $routed_hold_margin

# Only new and resized cells move when the repair is legalised: cells pushed aside under routed
# wires left about 300,000 violations for the router in one trial.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes $name] && [dict get $sizes $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets go, and the router takes those nets again
set after [net_pins]
set changed 0
dict for {name key} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $after $name] || [dict get $after $name] ne $key} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "repair: $changed routed nets changed"

# The router reads a stored wire wrongly where a turn is followed by an extended point, and stops
# on a non-orthogonal segment that is not there (DRT-1010), so those nets are routed again too.
set extended 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
puts "repair: $extended nets with extended points to route again"

# nets that the last round's router left with a violation are routed again too
set left 0
if {[file exists $build/$from.drc.rpt]} {
  set report [open $build/$from.drc.rpt]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $report]]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr left
    }
  }
  close $report
}
puts "repair: $left nets with routing violations to route again"
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 1

# antenna diodes where the routed nets still break the ratio, then route again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $build/$to.antenna.rpt] == 0} {
    break
  }
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 10 -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/$to.antenna.rpt

check_placement -verbose
report_design_area

write_db $build/$to.odb.partial
write_def $build/$to.def.partial
file rename -force $build/$to.odb.partial $build/$to.odb
file rename -force $build/$to.def.partial $build/$to.def
