set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set frozen $::env(ECO_FROZEN)
set parasitics $::env(ECO_PARASITICS)
set to $::env(ECO_TO)
set swap [expr {$::env(ECO_SWAP) ne "0"}]
source flow/$block_name/setup.tcl
source flow/lib/constraints.tcl

set started [clock seconds]
set step_started $started
proc step_done {name} {
  global step_started
  set now [clock seconds]
  puts [format "eco: step %-12s %5d s" $name [expr {$now - $step_started}]]
  set step_started $now
}

# every standard cell with its master and place
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# the frozen cells, against which moves and additions are counted in every round
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $frozen/final.odb
set frozen_cells [cell_places [[$frozen_db getChip] getBlock]]
odb::dbDatabase_destroy $frozen_db
set frozen_count [dict size $frozen_cells]

# the round's start, with the wires that the router can reuse
read_db $::env(ECO_FROM)
set block [ord::get_db_block]
set start_cells [cell_places $block]
step_done read

# every pin of every routed net as it stands, so that nets whose pins move or change lose their wires below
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
set before [net_pins]

set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
remove_fillers
global_route -start_incremental
step_done prime

# Each banned cell becomes its drive-2 twin at the same origin, before any Liberty is read, since the
# timer cannot compare a banned cell, which the release's Liberty lacks, with its twin. The delay cells
# have no drive-2 form, so they become drive-2 buffers and hold repair restores what they gave.
set twin {
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_dlygate4sd2_1 sg13g2_buf_2
  sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
set db [ord::get_db]
set swap_count {}
if {$swap} {
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twin $name]} {
      dict incr swap_count $name
      if {![$inst swapMaster [$db findMaster [dict get $twin $name]]]} {
        error "eco: [$inst getName] could not become [dict get $twin $name]"
      }
    }
  }
}
puts "eco: banned instances swapped for drive-2 twins: [expr {[dict size $swap_count] ? $swap_count : 0}]"
step_done swap

source flow/lib/eco_timing.tcl
read_parasitics $parasitics
report_stage "$to start, extracted with the release's rules"
step_done timing

# Repair with the banned cells out of reach. Additions are held to what the limit of 5% of the frozen
# cells leaves, less a reserve for cells that must move and for antenna diodes.
set_dont_use $repair_dont_use
set_dont_use $banned
set allowed [expr {int(0.05 * $frozen_count)}]
set reserve 500
proc buffer_percent {share} {
  global frozen_cells frozen_count allowed reserve
  set changed 0
  dict for {name place} [cell_places [ord::get_db_block]] {
    if {![dict exists $frozen_cells $name] || [lrange $place 1 end] ne [lrange [dict get $frozen_cells $name] 1 end]} {
      incr changed
    }
  }
  set percent [expr {max(0.0, $share * 100.0 * ($allowed - $reserve - $changed) / $frozen_count)}]
  puts [format "eco: %d cells moved or added so far, %d allowed in all, next repair held to %.2f%%" $changed $allowed $percent]
  return $percent
}
source flow/lib/electrical.tcl

# Drivers of nets within 15% of their capacitance limit take the next drive as well, since no round
# follows the last one's reroute: in run clean3 that reroute lifted a capture flop's net from under
# the limit to 311 fF against 300.
utl::redirectStringBegin
report_check_types -max_capacitance -max_count 5000 -digits 4
set near_limit [utl::redirectStringEnd]
set near_drivers {}
foreach {line name limit load flag} [regexp -all -inline -line {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+\S+( \(\S+\))?\s*$} $near_limit] {
  if {![string is double -strict $limit] || $load < 0.85 * $limit} {
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [lsearch -exact $near_drivers $inst] < 0} {
    lappend near_drivers $inst
  }
}
set upsized_near 0
foreach inst $near_drivers {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_(\d+)$} $master -> stem drive]} {
    continue
  }
  foreach size {2 4 8 16} {
    set larger [$db findMaster ${stem}_$size]
    if {$size > $drive && $larger ne "NULL" && [lsearch -exact $banned [$larger getName]] < 0} {
      $inst swapMaster $larger
      incr upsized_near
      break
    }
  }
}
puts "eco: [llength $near_drivers] drivers within 15% of their capacitance limit, $upsized_near upsized"

# SRAM inputs whose net the previous round's antenna repair could not cure get a buffer beside the
# pin, so that the long run ends on a standard cell's gate, which a diode can protect. In run eco3
# the write-data net to bank 0's A_DIN[63] kept a Metal2 ratio of 433 against 200 through every round.
set antenna_report [file rootname $::env(ECO_FROM)].antenna.rpt
set antenna_pins {}
if {[file exists $antenna_report]} {
  set report_file [open $antenna_report]
  set pin ""
  foreach line [split [read $report_file] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
      set pin [expr {$master eq $sram_master ? $name : ""}]
    } elseif {$pin ne "" && [string match *VIOLATED* $line] && [lsearch -exact $antenna_pins $pin] < 0} {
      lappend antenna_pins $pin
    }
  }
  close $report_file
}
foreach pin $antenna_pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta::find_pin [$iterm getName]] -location [list $x $y] \
    -buffer_name ${to}_antenna_[lsearch -exact $antenna_pins $pin]
}
puts "eco: [llength $antenna_pins] SRAM pins buffered for the antenna rule: $antenna_pins"
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 -skip_gate_cloning -max_buffer_percent [buffer_percent 0.5]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent [buffer_percent 1.0]
step_done repair

# Sign-off holds clock pins to 150 ps at typical, and the release's capacitance lifts the leaves:
# the buffer that drives a pin near the limit takes the next drive in its place.
set clock_slew_limit 150
set clock_slew_target 135
set next_drive {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized {}
foreach entry [report_clock_slews $clock_slew_target] {
  set iterm [$block findITerm [lindex $entry 0]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $upsized || ![dict exists $next_drive $master]} {
    continue
  }
  if {[$inst swapMaster [$db findMaster [dict get $next_drive $master]]]} {
    lappend upsized [$inst getName]
  }
}
puts "eco: [llength $upsized] clock buffers upsized: $upsized"
report_clock_slews $clock_slew_target
step_done clock

# diodes for the SRAM pins and gates that the ECO left without one on their nets
source flow/lib/block_diodes.tcl
add_block_diodes Inf

# Only new and resized cells move when the repair is legalised: cells pushed aside under routed
# wires left about 300,000 violations for the router in one trial.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_block_diodes
step_done legalise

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
puts "eco: $changed routed nets changed"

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
puts "eco: $extended nets with extended points to route again"

# nets that the previous round's router left in a violation
set violated {}
set report [file rootname $::env(ECO_FROM)].drc.rpt
if {[file exists $report]} {
  set report_file [open $report]
  foreach name [regexp -all -inline {net:(\S+)} [read $report_file]] {
    if {[string match net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      lappend violated $name
    }
  }
  close $report_file
}
puts "eco: [llength $violated] nets in the previous route's violations to route again: $violated"

# No congestion report is named here: with one named, the later repair_antennas wrote its own report
# under a garbage name (\005) into the working folder, which is the repository's root.
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
step_done groute
detailed_route -output_drc $build/$to.drc.rpt -droute_end_iter 64 -verbose 1
step_done droute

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
  step_done antenna$round
}
check_antennas -report_file $build/$to.antenna.rpt
check_placement -verbose
report_design_area

write_db $build/$to.odb.partial
write_def $build/$to.def.partial
file rename -force $build/$to.odb.partial $build/$to.odb
file rename -force $build/$to.def.partial $build/$to.def
step_done write

# where the round leaves the frozen cells; antenna diodes count as added
set final_cells [cell_places $block]
set added 0
set moved 0
set resized 0
set removed 0
dict for {name place} $final_cells {
  if {![dict exists $frozen_cells $name]} {
    incr added
    continue
  }
  set before_place [dict get $frozen_cells $name]
  if {[lrange $place 1 end] ne [lrange $before_place 1 end]} {
    incr moved
  }
  if {[lindex $place 0] ne [lindex $before_place 0] && [lindex $before_place 0] ni $banned} {
    incr resized
  }
}
dict for {name place} $frozen_cells {
  if {![dict exists $final_cells $name]} {
    incr removed
  }
}
set left [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $banned ? $inst : [continue]}}]]
puts "eco: banned instances left $left"
puts [format "eco: of %d frozen cells %d moved, %d added, %d removed, %d resized beyond the swaps; moved and added %.2f%%" \
  $frozen_count $moved $added $removed $resized [expr {100.0 * ($moved + $added) / $frozen_count}]]
puts "eco: total [expr {[clock seconds] - $started}] s"
