set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set start $::env(METAL_FROM)
source flow/$block_name/setup.tcl
source flow/lib/constraints.tcl

# every instance with its master and place, fill and macros included
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# every routed net with its wire as stored, entry by entry
proc net_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    set count [$wire length]
    for {set i 0} {$i < $count} {incr i} {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set wires [$net getName] $data
  }
  return $wires
}

proc timing_net {net} {
  return [get_nets -of_objects [get_pins [[lindex [$net getITerms] 0] getName]]]
}

proc wire_length {net} {
  if {[$net getWire] eq "NULL"} {
    return 0.0
  }
  utl::redirectStringBegin
  report_wire_length -net [timing_net $net] -detailed_route
  set text [utl::redirectStringEnd]
  if {![regexp {detailed route wire length: ([0-9.]+) ?um} $text -> length]} {
    error "metal_fix: no wire length for [$net getName]: $text"
  }
  return $length
}

# worst slack in ns of the paths through any of the nets
proc worst_slack {nets kind corner} {
  set worst ""
  foreach path [find_timing_paths -through [lmap net $nets {timing_net $net}] -path_delay $kind -scenes $corner \
      -group_path_count 1] {
    set slack [expr {1e9 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "metal_fix: no $kind path at $corner through [lmap net $nets {$net getName}]"
  }
  return $worst
}

proc slacks {nets} {
  return [list [worst_slack $nets max slow] [worst_slack $nets max fast] [worst_slack $nets min slow] [worst_slack $nets min fast]]
}

read_db $start.odb
set block [ord::get_db_block]
set start_cells [cell_places $block]
set start_wires [net_wires $block]

# the net, named as the timer prints it or as the database holds it
set net_name $::env(METAL_FIX_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
}
if {$net eq "NULL"} {
  error "metal_fix: no net $net_name in $start.odb"
}

# a functional net: one cell drives it, and it reaches no clock, reset or scan-enable pin
set drivers {}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend drivers $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength $drivers] != 1 || [llength [$net getBTerms]] > 0
    || [llength $loads] == 0} {
  error "metal_fix: $net_name is not a signal net with one cell driving it and no port"
}
set driver [lindex $drivers 0]
if {[[[$driver getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
  error "metal_fix: $net_name is a tie net"
}
set load_pins [lmap iterm $loads {[$iterm getMTerm] getName}]
foreach iterm $loads pin $load_pins {
  if {$pin in {CLK GATE GATE_N RESET_B SET_B SCE}} {
    error "metal_fix: $net_name reaches the control pin [$iterm getName]"
  }
}
if {[llength [lsearch -all -inline -exact -not $load_pins SCD]] == 0} {
  error "metal_fix: $net_name reaches scan data pins alone"
}

# The free pair of spare inverters nearest the net: the least sum of distances to its pins, which is
# the wire that a star from the pair to every pin would take.
set pin_centres [lmap iterm [$net getITerms] {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}]
set nearest {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_inverter_0$} [$inst getName] -> cluster]} {
    continue
  }
  set pair [list $inst [$block findInst spare_${cluster}_inverter_1]]
  set free 1
  set x 0
  set y 0
  foreach spare $pair {
    if {$spare eq "NULL" || [[$spare getMaster] getName] ne "sg13g2_inv_2" || [[$spare findITerm Y] getNet] ne "NULL"} {
      set free 0
      break
    }
    set tie [[$spare findITerm A] getNet]
    set tie_driver [expr {$tie eq "NULL" ? "NULL" : [$tie getFirstOutput]}]
    if {$tie_driver eq "NULL" || [[[$tie_driver getInst] getMaster] getName] ne [lindex $tie_low 0]} {
      set free 0
      break
    }
    set box [$spare getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 4.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 4.0}]
  }
  if {!$free} {
    continue
  }
  set distance 0.0
  foreach centre $pin_centres {
    set distance [expr {$distance + abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
  }
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $cluster {*}$pair]
  }
}
if {$nearest eq ""} {
  error "metal_fix: no free pair of spare inverters"
}
lassign $nearest distance cluster first second
set tie_nets [lsort -unique [list [[$first findITerm A] getNet] [[$second findITerm A] getNet]]]
puts [format "metal_fix: net %s, driven by %s, %d loads" $net_name [$driver getName] [llength $loads]]
puts [format "metal_fix: cluster %s, %.1f um from the net's pins in all: %s and %s, inputs on %s" $cluster \
  [ord::dbu_to_microns [expr {round($distance)}]] [$first getName] [$second getName] [join [lmap tie $tie_nets {$tie getName}] ", "]]

# where the net stands before the fix, on the start's own extraction
source flow/lib/eco_timing.tcl
read_parasitics $start
set slack_before [slacks [list $net]]
set length_before {}
foreach item [list $net {*}$tie_nets] {
  dict set length_before [$item getName] [wire_length $item]
}

# the flow's routing layers and reserves
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental

# The spares are marked do-not-touch, which stops any change of their connections, so the mark is
# lifted, on them and on any marked net, for the rewiring alone.
set marked [lmap object [list $first $second $net {*}$tie_nets] {expr {[$object isDoNotTouch] ? $object : [continue]}}]
foreach object $marked {
  $object setDoNotTouch 0
}

# the inverter pair in series between the driver and every load
set inverted [odb::dbNet_create $block spare_${cluster}_inverted]
set restored [odb::dbNet_create $block spare_${cluster}_restored]
if {$inverted eq "NULL" || $restored eq "NULL"} {
  error "metal_fix: the nets of cluster $cluster exist already"
}
$inverted setSigType SIGNAL
$restored setSigType SIGNAL
[$first findITerm A] disconnect
[$second findITerm A] disconnect
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $restored
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $restored
foreach object $marked {
  $object setDoNotTouch 1
}

# wires of the touched nets go, and the router takes those nets alone
set touched [list $net $inverted $restored {*}$tie_nets]
foreach item $touched {
  if {[$item getWire] ne "NULL"} {
    odb::dbWire_destroy [$item getWire]
  }
}
puts "metal_fix: nets routed again: [join [lmap item $touched {$item getName}] {, }]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/final.drc.rpt -droute_end_iter 64 -verbose 1

# A diode would add a cell, and the repair's jumpers would reroute every net that breaks the rule,
# so the touched nets must meet it as routed. Other nets keep their wires, and with them whatever
# the start held.
check_antennas -report_file $build/final.antenna.rpt
set antenna_violations 0
foreach item $touched {
  incr antenna_violations [check_antennas -net [$item getName]]
}

# the fix must have changed the touched nets' wires alone
set failures {}
set cells [cell_places $block]
set changed_cells {}
dict for {name place} $start_cells {
  if {![dict exists $cells $name] || [dict get $cells $name] ne $place} {
    lappend changed_cells $name
  }
}
set added_cells [lmap name [dict keys $cells] {expr {[dict exists $start_cells $name] ? [continue] : $name}}]
if {[llength $changed_cells] || [llength $added_cells]} {
  lappend failures "[llength $changed_cells] cells moved, changed or removed and [llength $added_cells] added, such as\
    [lrange [concat $changed_cells $added_cells] 0 4]"
}
set wires [net_wires $block]
set touched_names [lmap item $touched {$item getName}]
set lost {}
set rewired {}
set kept 0
dict for {name data} $start_wires {
  if {$name in $touched_names} {
    continue
  }
  incr kept
  if {![dict exists $wires $name]} {
    lappend lost $name
  } elseif {[dict get $wires $name] ne $data} {
    lappend rewired $name
  }
}
if {[llength $lost]} {
  lappend failures "[llength $lost] untouched nets lost their wires, such as [lrange $lost 0 4]"
}
if {[llength $rewired]} {
  lappend failures "[llength $rewired] untouched nets were routed again, such as [lrange $rewired 0 4]"
}
foreach item $touched {
  if {[$item getITermCount] > 1 && [$item getWire] eq "NULL"} {
    lappend failures "[$item getName] has no wire"
  }
}
set report_file [open $build/final.drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $report_file]]
close $report_file
if {$router_violations} {
  lappend failures "the router left $router_violations violations"
}
if {$antenna_violations} {
  lappend failures "$antenna_violations touched nets break the antenna rule"
}
set expected [list \
  $net [lsort [list [$driver getName] [[$first findITerm A] getName]]] \
  $inverted [lsort [list [[$first findITerm Y] getName] [[$second findITerm A] getName]]] \
  $restored [lsort [list [[$second findITerm Y] getName] {*}[lmap iterm $loads {$iterm getName}]]]]
foreach {item pins} $expected {
  if {[lsort [lmap iterm [$item getITerms] {$iterm getName}]] ne $pins} {
    lappend failures "[$item getName] does not connect exactly [join $pins {, }]"
  }
}
foreach failure $failures {
  puts "metal_fix: FAIL $failure"
}
if {[llength $failures]} {
  error "metal_fix: the fix changed more than its own nets, or left them broken"
}
puts [format "metal_fix: %d cells unchanged, fill included; %d wires of other nets unchanged; router violations %d, antenna violations on the routed nets %d" \
  [dict size $cells] $kept $router_violations $antenna_violations]

# wire of the routed nets, before the extraction reorders it
set total_before 0.0
set total_after 0.0
foreach item $touched {
  set name [$item getName]
  set before [expr {[dict exists $length_before $name] ? [dict get $length_before $name] : 0.0}]
  set after [wire_length $item]
  set total_before [expr {$total_before + $before}]
  set total_after [expr {$total_after + $after}]
  puts [format "metal_fix: wire %s %.1f um before, %.1f um after" $name $before $after]
}
puts [format "metal_fix: wire of the routed nets %.1f um before, %.1f um after, %.1f um added" \
  $total_before $total_after [expr {$total_after - $total_before}]]

write_db $build/final.odb.partial
write_def $build/final.def.partial
file rename -force $build/final.odb.partial $build/final.odb
file rename -force $build/final.def.partial $build/final.def

# The release's extraction, as the ECO's build takes it, once the database is written, since
# extraction reorders the stored wires and drops the router's patches.
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $release/IHP_rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale($corner) PF/" $build/final.spef > $build/final.$corner.spef
}
read_spef -corner slow $build/final.slow.spef
read_spef -corner typical $build/final.spef
read_spef -corner fast $build/final.fast.spef
set slack_after [slacks [list $net $inverted $restored]]
foreach label {"setup at slow" "setup at fast" "hold at slow" "hold at fast"} before $slack_before after $slack_after {
  puts [format "metal_fix: worst %s through the net %.3f ns before, %.3f ns after" $label $before $after]
}
