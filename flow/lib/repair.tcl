source flow/lib/load.tcl
source flow/lib/constraints.tcl

set from $::env(FLOW_FROM)
set to $::env(FLOW_TO)

read_db $build/$from.odb
source flow/lib/timing.tcl
set ::clock_tree_built 1
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers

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

# The clock stage padded each other clock's root on a global route. On the extracted routes of the
# first round, pads go or come until the clock is within clock_balance_ns of the main clock at the
# crossing registers, each pad worth the chain's delay shared out; the new nets take no parasitics
# until the next round's extraction.
if {$from eq "route"} {
  set clocks [lsort -command {apply {{a b} {expr {[get_property [get_clocks $a] period] < [get_property [get_clocks $b] period] ? -1 : 1}}}} \
    [lmap clock [all_clocks] {get_name $clock}]]
  set main_clock [lindex $clocks 0]
  foreach clock [lrange $clocks 1 end] {
    set_clock_latency -source 0.0 [get_clocks $clock]
    lassign [crossing_latency $main_clock $clock] main_latency
    lassign [crossing_latency $clock $main_clock] latency
    set pads [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match ${clock}_pad_* [$inst getName]] ? [$inst getName] : [continue]}}]]
    set chain [expr {[llength $pads] ? ([get_property [get_pins ${clock}_trunk_root/A] arrival_max_rise] \
      - [get_property [get_pins [lindex $pads 0]/A] arrival_max_rise]) / [llength $pads] : $pad_delay}]
    set change [expr {abs($main_latency - $latency) > $clock_balance_ns ? round(($main_latency - $latency) / $chain) : 0}]
    set change [expr {max($change, -[llength $pads])}]
    puts [format "repair: crossing registers at slow, %s %.3f ns, %s %.3f ns, %d pads of %.3f ns, %+d" \
      $main_clock $main_latency $clock $latency [llength $pads] $chain $change]
    # remove_buffers stops on the routed nets here (GRT-0703), so a pad goes by hand, its nets' wires first
    foreach name [expr {$change < 0 ? [lrange $pads end+[expr {$change + 1}] end] : {}}] {
      set pad [$block findInst $name]
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      foreach net [list $input $output] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      odb::dbInst_destroy $pad
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
    }
    set root_net [[[$block findInst ${clock}_trunk_root] findITerm A] getNet]
    for {set index 0} {$index < $change} {incr index} {
      lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] x y
      insert_buffer -net [$root_net getName] -buffer_cell $clock_pad_buffer -buffer_name ${clock}_pad_[expr {[llength $pads] + $index}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  read_flow_constraints
}

source flow/lib/electrical.tcl
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $routed_hold_margin

# diodes for the SRAM pins and gates that the repair left without one on their nets
source flow/lib/block_diodes.tcl
add_block_diodes Inf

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
check_block_diodes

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

# the earlier rounds leave a violation to the next, the last one has none to leave to
set antenna_left [check_antennas -report_file $build/$to.antenna.rpt]
if {$to eq "final" && $antenna_left} {
  error "repair: $antenna_left nets break the antenna rule after $antenna_rounds rounds of diodes; see $build/$to.antenna.rpt"
}

check_placement -verbose
report_design_area

write_db $build/$to.odb.partial
write_def $build/$to.def.partial
file rename -force $build/$to.odb.partial $build/$to.odb
file rename -force $build/$to.def.partial $build/$to.def
