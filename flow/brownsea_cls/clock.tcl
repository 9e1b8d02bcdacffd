set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc microns {value} { return [ord::dbu_to_microns $value] }

# a clock buffer centred on a point, its input on a net; returns its output net, named apart from the
# buffer, since a parasitics file names a net's nodes the way it names an instance's pins
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set core [$block getCoreArea]
  set row_height 3.78
  set x [expr {max([microns [$core xMin]], min([microns [$core xMax]] - 20.0, $x - [microns [$cell getWidth]] / 2.0))}]
  set y [expr {max([microns [$core yMin]], min([microns [$core yMax]] - 4.0, $y - $row_height / 2.0))}]
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {[microns [$core yMin]] + round(($y - [microns [$core yMin]]) / $row_height) * $row_height}]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}
proc location {pin} {
  if {[string match *dbBTerm* $pin]} {
    lassign [$pin getFirstPinLocation] found x y
  } else {
    lassign [$pin getAvgXY] found x y
  }
  return [list [microns $x] [microns $y]]
}
proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# groups of at most size items {x y ...}, split at the median across the wider spread
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  # halves that are whole multiples of the size where possible, so that groups come out full
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {min([llength $items] - 1, max(1, ($groups / 2) * $size))}]
  if {$groups % 2 == 0} {
    set half [expr {[llength $items] / 2}]
  }
  return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

# clocks and their port nets, from the constraints
set clock_roots {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  dict set clock_roots [get_name $clock] [[$block findBTerm [get_full_name $port]] getNet]
}
set main_clock [lindex [dict keys $clock_roots] 0]
foreach clock [dict keys $clock_roots] {
  if {[get_property [get_clocks $clock] period] < [get_property [get_clocks $main_clock] period]} {
    set main_clock $clock
  }
}

# floorplan: the band below the SRAM row, and the channels between strips whose pin edges face each other
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set core_south [microns [$core yMin]]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend strips [list [microns [[$inst getBBox] xMin]] $inst]
  }
}
set strips [lsort -real -index 0 $strips]
set strip_south [microns [[[lindex $strips 0 1] getBBox] yMin]]
set strip_north [microns [[[lindex $strips 0 1] getBBox] yMax]]
set band_north [expr {$strip_south - 20.0}]
set channels {}
set gaps {}
foreach west [lrange $strips 0 end-1] east [lrange $strips 1 end] {
  set gap_west [microns [[[lindex $west 1] getBBox] xMax]]
  set gap_east [microns [[[lindex $east 1] getBBox] xMin]]
  if {$gap_east - $gap_west > $pair_gap + 1.0} {
    lappend channels [list $gap_west $gap_east [list [lindex $west 1] [lindex $east 1]]]
  } else {
    lappend gaps [list $gap_west $gap_east [list [lindex $west 1] [lindex $east 1]]]
  }
}
puts [format "clock: %d channels, band %.0f to %.0f um" [llength $channels] $core_south $band_north]

# an SRAM clock pin stands on its strip's edge, so a channel reaches a little over its strips
proc region_of {x y} {
  upvar #0 channels channels band_north band_north core_west core_west core_east core_east core_south core_south
  upvar #0 band_columns columns band_rows rows
  if {$y > $band_north} {
    set index 0
    foreach channel $channels {
      lassign $channel west east
      if {$x >= $west - 1.0 && $x <= $east + 1.0} {
        return channel_$index
      }
      incr index
    }
  }
  set column [expr {min($columns - 1, max(0, int(($x - $core_west) / ($core_east - $core_west) * $columns)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_south) / ($band_north - $core_south) * $rows)))}]
  return band_${column}_$row
}

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their capture
# flops, so their clock pins leave the net here and take a driver chain in their channel below.
set sram_pins {}
foreach item $strips {
  set pin [[lindex $item 1] findITerm A_CLK]
  dict lappend sram_pins [region_of {*}[location $pin]] $pin
  $pin disconnect
}

# Clock gates move beside the registers that they clock, unless the enable has too little slack for
# the longer wire and the earlier clock: an ingress FIFO entry's 40 registers span 650 um of the band, and
# its gate, moved 300 um to their centre, missed its enable by 0.8 ns at slow, from 1.6 to 2.5 ns of slack
# with ideal clocks.
estimate_parasitics -placement
set gates {}
foreach cell [get_cells -filter is_clock_gate *] {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]]
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set sinks [lmap pin [[$output getNet] getITerms] {expr {[$pin isInputSignal] ? [location $pin] : [continue]}}]
  set enable_slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == GATE"] slack_max]
  lassign [centroid $sinks] x y
  lassign [location $clock_pin] gate_x gate_y
  if {$enable_slack >= $gate_move_slack} {
    set master [$inst getMaster]
    $inst setLocation [um [expr {round(($x - [microns [$master getWidth]] / 2.0) / 0.48) * 0.48}]] [um [expr {$y - 1.89}]]
  }
  puts [format "clock: gate %s, enable slack %.3f ns, %s %.0f um from its registers' centre" [$inst getName] $enable_slack \
    [expr {$enable_slack >= $gate_move_slack ? "moved" : "left"}] [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
  dict set gates [$clock_pin getNet] [$inst getName] [list $clock_pin [$output getNet]]
}

# trunk of the main clock: root at the port, hub at the band's centre, one half-centre for each half of
# the band, a column centre for each column and a region centre for each cell of the grid; each channel
# takes a buffer at its mouth and one at the height of the SRAM clock pins from its half-centre
set width [expr {$core_east - $core_west}]
set height [expr {$band_north - $core_south}]
set root_net [dict get $clock_roots $main_clock]
lassign [location [lindex [$root_net getBTerms] 0]] port_x port_y
set loads($main_clock) [lmap pin [$root_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
foreach pin $loads($main_clock) {
  $pin disconnect
}
set trunk [clock_buffer ${main_clock}_trunk_root $trunk_buffer $port_x [expr {$core_south + 2.0}] $root_net]
set hub [clock_buffer ${main_clock}_trunk_hub $trunk_buffer [expr {$core_west + $width / 2.0}] [expr {$core_south + $height / 2.0}] $trunk]
set region_nets {}
for {set half 0} {$half < 2} {incr half} {
  set half_x [expr {$core_west + (2 * $half + 1) * $width / 4.0}]
  set half_net($half) [clock_buffer ${main_clock}_trunk_half_$half $trunk_buffer $half_x [expr {$core_south + $height / 2.0}] $hub]
}
for {set column 0} {$column < $band_columns} {incr column} {
  set x [expr {$core_west + (2 * $column + 1) * $width / (2.0 * $band_columns)}]
  set half [expr {$column * 2 / $band_columns}]
  set column_net [clock_buffer ${main_clock}_trunk_column_$column $trunk_buffer $x [expr {$core_south + $height / 2.0}] $half_net($half)]
  for {set row 0} {$row < $band_rows} {incr row} {
    set y [expr {$core_south + (2 * $row + 1) * $height / (2.0 * $band_rows)}]
    dict set region_nets band_${column}_$row [clock_buffer ${main_clock}_trunk_band_${column}_$row $trunk_buffer $x $y $column_net]
  }
}
# The SRAM buses take the vertical tracks in the lower half of a channel between two banks, where the
# global router sent the trunk 1.7 mm round by the next channel. Where a strip of the channel faces a
# gap between back-to-back strips, the branch climbs that gap instead and crosses the strip on Metal5.
# The last channel's gap also carries its neighbour's branch, and the global router took it up past the
# row's east end, in the 20 um before the keep-out, so it climbs there.
set row_east [microns [[[lindex $strips end 1] getBBox] xMax]]
set index 0
foreach channel $channels {
  lassign $channel west east pair
  set x [expr {($west + $east) / 2.0}]
  set half [expr {$x < $core_west + $width / 2.0 ? 0 : 1}]
  set mouth_x $x
  if {$channel_feed eq "gap"} {
    set best {}
    foreach gap $gaps {
      lassign $gap gap_west gap_east sides
      if {[lindex $sides 1] eq [lindex $pair 0] || [lindex $sides 0] eq [lindex $pair 1]} {
        set gap_x [expr {($gap_west + $gap_east) / 2.0}]
        set half_x [expr {$core_west + (2 * $half + 1) * $width / 4.0}]
        if {$best eq "" || abs($gap_x - $half_x) < abs($best - $half_x)} {
          set best $gap_x
        }
      }
    }
    if {[lindex $pair 1] eq [lindex $strips end 1] && $core_east - $row_east >= $pair_gap} {
      set best [expr {$row_east + $pair_gap / 2.0}]
    }
    if {$best ne ""} {
      set mouth_x $best
    }
  }
  set mouth [clock_buffer ${main_clock}_trunk_mouth_$index $trunk_buffer $mouth_x [expr {$band_north - 6.0}] $half_net($half)]
  set channel_y [expr {$strip_south + $channel_height * ($strip_north - $strip_south)}]
  dict set region_nets channel_$index [clock_buffer ${main_clock}_trunk_channel_$index $trunk_buffer $x $channel_y $mouth]
  puts [format "clock: channel %d at %.0f um, its branch climbs at %.0f um" $index $x $mouth_x]
  incr index
}

# The smallest buffer of the list whose load estimate, pins and a wire of 0.7 times the star from its
# place to each load, stays within its share; a leaf of eight registers spread over 130 um took 100 fF.
proc sized {cells x y loads} {
  set wire 0.0
  set pins 0.0
  foreach load $loads {
    lassign $load load_x load_y capacitance
    set wire [expr {$wire + abs($load_x - $x) + abs($load_y - $y)}]
    set pins [expr {$pins + $capacitance}]
  }
  set capacitance [expr {0.7 * $wire * 0.162 + $pins}]
  foreach {cell limit} $cells {
    if {$capacitance <= $limit} {
      break
    }
  }
  return $cell
}
# the largest input pin capacitance of a cell in fF; the timer gives pF
proc input_capacitance {master} {
  set capacitance 0.0
  foreach port [get_lib_pins -of_objects [get_lib_cells */$master] -filter "direction == input"] {
    set capacitance [expr {max($capacitance, 1e3 * [get_property $port capacitance])}]
  }
  return $capacitance
}

# Leaves of at most eight registers each, under a root buffer beside the branch's driver, and a middle
# level where one root cannot drive them all; returns the number of stages below the driver.
set branch_count 0
proc build_leaves {clock driver_net sinks} {
  upvar #0 leaf_cells cells leaf_cluster_size size branch_count branch
  set name ${clock}_branch_$branch
  incr branch
  set items {}
  foreach pin $sinks {
    lappend items [concat [location $pin] $pin]
    $pin disconnect
  }
  set leaves {}
  foreach cluster [bisect $items $size] {
    lassign [centroid $cluster] x y
    set cell [sized $cells $x $y [lmap item $cluster {list {*}[lrange $item 0 1] [input_capacitance [[[[lindex $item 2] getInst] getMaster] getName]]}]]
    lappend leaves [list $x $y $cell $cluster]
  }
  lassign [location [$driver_net getFirstOutput]] x y
  if {[llength $leaves] <= $size} {
    set groups [list $leaves]
  } else {
    set groups [bisect $leaves $size]
  }
  set middles [lmap group $groups {
    lassign [centroid $group] group_x group_y
    list $group_x $group_y [sized $cells $group_x $group_y [lmap leaf $group {list {*}[lrange $leaf 0 1] [input_capacitance [lindex $leaf 2]]}]] $group
  }]
  if {[llength $middles] == 1} {
    set root [clock_buffer ${name}_root [sized $cells $x $y [lmap leaf $leaves {list {*}[lrange $leaf 0 1] [input_capacitance [lindex $leaf 2]]}]] $x $y $driver_net]
    set parents [list $root]
  } else {
    set root [clock_buffer ${name}_root [sized $cells $x $y [lmap middle $middles {list {*}[lrange $middle 0 1] [input_capacitance [lindex $middle 2]]}]] $x $y $driver_net]
    set index 0
    set parents [lmap middle $middles {
      clock_buffer ${name}_middle_[incr index] [lindex $middle 2] {*}[lrange $middle 0 1] $root
    }]
  }
  set index 0
  foreach group $groups parent $parents {
    foreach leaf $group {
      lassign $leaf leaf_x leaf_y cell cluster
      set net [clock_buffer ${name}_leaf_[incr index] $cell $leaf_x $leaf_y $parent]
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
    }
  }
  return [expr {[llength $middles] == 1 ? 2 : 3}]
}

# Below a region's trunk end: registers without a gate in groups under a buffer each, then taps of at
# most eight loads among the group buffers, the clock gates and the SRAM driver chain. A gate whose
# registers need a middle level in its tree skips the tap and hangs on the trunk end itself.
set branches {}
proc build_region {clock region input pins gate_list srams} {
  upvar #0 group_buffer group_buffer group_size group_size tap_cells tap_cells tap_loads tap_loads
  upvar #0 sram_buffer sram_buffer sram_stages sram_stages branches branches
  set loads {}
  set direct {}
  set registers [lmap pin $pins {concat [location $pin] $pin}]
  set index 0
  foreach group [expr {[llength $registers] ? [bisect $registers $group_size] : {}}] {
    set net [clock_buffer ${clock}_group_${region}_$index $group_buffer {*}[centroid $group] $input]
    set buffer [[$net getFirstOutput] getInst]
    set sinks [lmap item $group {lindex $item 2}]
    foreach pin $sinks {
      $pin disconnect
      $pin connect $net
    }
    build_leaves $clock $net $sinks
    lappend loads [concat [location [$buffer findITerm A]] [$buffer findITerm A]]
    lappend branches [list [$buffer findITerm A] $clock $region register $sinks]
    incr index
  }
  foreach gate $gate_list {
    lassign $gate clock_pin output
    set sinks [lmap pin [$output getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set depth [build_leaves $clock $output $sinks]
    if {$depth > 2} {
      lappend direct $clock_pin
    } else {
      lappend loads [concat [location $clock_pin] $clock_pin]
    }
    lappend branches [list $clock_pin $clock $region register $sinks]
  }
  if {[llength $srams]} {
    lassign [centroid [lmap pin $srams {location $pin}]] x y
    set net $input
    for {set stage 0} {$stage < $sram_stages} {incr stage} {
      set net [clock_buffer ${clock}_sram_${region}_$stage $sram_buffer $x $y $net]
      if {$stage == 0} {
        set first [[[$net getFirstOutput] getInst] findITerm A]
      }
    }
    foreach pin $srams {
      $pin connect $net
    }
    lappend loads [concat [location $first] $first]
    lappend branches [list $first $clock $region sram $srams]
  }
  set taps [bisect $loads $tap_loads]
  if {[llength $taps] + [llength $direct] > 8} {
    error "clock: region $region needs [llength $taps] taps and [llength $direct] direct gates, more than its trunk end can drive"
  }
  foreach pin $direct {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $input
  }
  set index 0
  foreach tap $taps {
    lassign [centroid $tap] x y
    set cell [sized $tap_cells $x $y [lmap item $tap {list {*}[lrange $item 0 1] [input_capacitance [[[[lindex $item 2] getInst] getMaster] getName]]}]]
    set net [clock_buffer ${clock}_tap_${region}_$index $cell $x $y $input]
    foreach item $tap {
      set pin [lindex $item 2]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
    }
    incr index
  }
  return [llength $taps]
}

# main clock regions: the registers of each region wait on its trunk end until their group takes them
set region_pins {}
set region_gates {}
foreach pin $loads($main_clock) {
  set inst [$pin getInst]
  if {[dict exists $gates $root_net [$inst getName]]} {
    dict lappend region_gates [region_of {*}[location $pin]] [dict get $gates $root_net [$inst getName]]
  } else {
    dict lappend region_pins [region_of {*}[location $pin]] $pin
  }
}
dict for {region net} $region_nets {
  set pins [expr {[dict exists $region_pins $region] ? [dict get $region_pins $region] : {}}]
  foreach pin $pins {
    $pin connect $net
  }
  set gate_list [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : {}}]
  set srams [expr {[dict exists $sram_pins $region] ? [dict get $sram_pins $region] : {}}]
  if {![llength $pins] && ![llength $gate_list] && ![llength $srams]} {
    puts "clock: $main_clock region $region is empty, and its trunk end goes"
    set driver [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    continue
  }
  set taps [build_region $main_clock $region $net $pins $gate_list $srams]
  puts [format "clock: %s region %s, %d registers, %d gates, %d SRAMs, %d taps" $main_clock $region [llength $pins] [llength $gate_list] [llength $srams] $taps]
}

# other clocks: a root at the port, a hub at the centre of their registers and gates, and one region
dict for {clock net} $clock_roots {
  if {$clock eq $main_clock} {
    continue
  }
  lassign [location [lindex [$net getBTerms] 0]] port_x port_y
  set pins {}
  set gate_list {}
  foreach pin [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] {
    $pin disconnect
    if {[dict exists $gates $net [[$pin getInst] getName]]} {
      lappend gate_list [dict get $gates $net [[$pin getInst] getName]]
    } else {
      lappend pins $pin
    }
  }
  set root [clock_buffer ${clock}_trunk_root $trunk_buffer $port_x [expr {$core_south + 2.0}] $net]
  set root [clock_buffer ${clock}_trunk_hub $trunk_buffer {*}[centroid [lmap pin [concat $pins [lmap gate $gate_list {lindex $gate 0}]] {location $pin}]] $root]
  foreach pin $pins {
    $pin connect $root
  }
  set taps [build_region $clock all $root $pins $gate_list {}]
  puts [format "clock: %s, %d registers, %d gates, %d taps" $clock [llength $pins] [llength $gate_list] $taps]
}

# The leaf trees differ in depth and span, and a gate stands one stage ahead of its tree where a group
# buffer does, so each branch is measured at slow and an early one lengthened at its input. A tap whose
# branches all need it takes the buffer once, at its own input.
proc slow_arrival {pin} {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] eq "slow"} {
      return $time
    }
  }
  error "clock: no arrival at slow at $name"
}
proc pad {pin count} {
  upvar #0 pad_buffer pad_buffer pad_count pad_count
  lassign [location $pin] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [clock_buffer clock_pad_$pad_count $pad_buffer $x $y [$pin getNet]]
    $pin disconnect
    $pin connect $net
    incr pad_count
  }
}
# The placement estimate gives every clock wire Metal2's resistance, where the global router puts the
# trunk on Metal4 and Metal5 at a quarter of it and takes some channel branches round the strips' north
# end, so each round judges the branches on a global route with the flow's settings.
proc branch_parasitics {} {
  upvar #0 route_adjustment route_adjustment
  foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
  }
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
}
set pad_count 0
set_propagated_clock [all_clocks]
set targets {}
for {set round 0} {$round < $pad_rounds} {incr round} {
  # the timer brings its arrivals up to date only when asked for a slack
  branch_parasitics
  sta::worst_slack_cmd max
  set means {}
  set weights {}
  foreach branch $branches {
    lassign $branch pin clock region kind sinks
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [slow_arrival $sink]}]
    }
    set mean [expr {1e9 * $sum / [llength $sinks]}]
    lappend means $mean
    if {$kind eq "register"} {
      dict lappend weights $clock [list $mean [llength $sinks]]
    }
  }
  # Each clock's target is the branch below which the given share of its registers lie as the tree first
  # stands, and stays so. The ingress FIFOs' branches, 44% of the registers, come late from their spread.
  if {$round == 0} {
    dict for {clock items} $weights {
      set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
      set counted 0
      foreach item [lsort -real -index 0 $items] {
        incr counted [lindex $item 1]
        if {$counted >= $balance_share * $total} {
          dict set targets $clock [lindex $item 0]
          break
        }
      }
      puts [format "clock: %s balanced at slow to %.3f ns" $clock [dict get $targets $clock]]
    }
  }
  # a tap whose branches all come late moves up to its trunk end's own input, where that has room
  if {$round == 0} {
    set late {}
    foreach branch $branches mean $means {
      lassign $branch pin clock region kind sinks
      set tap [[[$pin getNet] getFirstOutput] getInst]
      set early [expr {$kind eq "register" && $mean - [dict get $targets $clock] > 0.6 * $pad_delay ? 0 : 1}]
      dict lappend late $tap $early
    }
    set moved 0
    dict for {tap flags} $late {
      set input [$tap findITerm A]
      set tap_load_count [llength [lmap pin [[[$tap findITerm X] getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
      if {$input eq "NULL" || [tcl::mathfunc::max {*}$flags] || $tap_load_count != [llength $flags]} {
        continue
      }
      set end [[[$input getNet] getFirstOutput] getInst]
      set upper [[$end findITerm A] getNet]
      if {[llength [lmap pin [$upper getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] < 8} {
        $input disconnect
        $input connect $upper
        incr moved
      }
    }
    puts "clock: balance round 0, $moved taps moved up a level"
    if {$moved} {
      continue
    }
  }
  set needs {}
  set padded 0
  foreach branch $branches mean $means {
    lassign $branch pin clock region kind sinks
    set target [dict get $targets $clock]
    if {$kind eq "sram"} {
      set target [expr {$target - $sram_lead}]
    }
    set count [expr {max(0, int(floor(($target - $mean) / $pad_delay + 0.4)))}]
    dict lappend needs [[[$pin getNet] getFirstOutput] getInst] [list $pin $count]
  }
  dict for {tap items} $needs {
    set shared [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    set tap_load_count [llength [lmap pin [[[$tap findITerm X] getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]]
    if {$tap_load_count != [llength $items]} {
      set shared 0
    }
    if {$shared > 0} {
      pad [$tap findITerm A] $shared
      incr padded $shared
    }
    foreach item $items {
      lassign $item pin count
      if {$count > $shared} {
        pad $pin [expr {$count - $shared}]
        incr padded [expr {$count - $shared}]
      }
    }
  }
  puts [format "clock: balance round %d, branches at slow from %.3f to %.3f ns, %d buffers added" $round \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $padded]
  if {!$padded} {
    break
  }
}

# Each other clock is lengthened at its root until it reaches the main clock's latency at the crossing
# registers, on a global route: on the placement estimate axi_clk came 0.17 ns after clk on the global
# route. The repair on the extracted routes brings it to within the same margin there.
branch_parasitics
dict for {clock net} $clock_roots {
  if {$clock eq $main_clock} {
    continue
  }
  set_clock_latency -source 0.0 [get_clocks $clock]
  lassign [crossing_latency $main_clock $clock] main_latency main_count
  lassign [crossing_latency $clock $main_clock] latency count
  puts [format "clock: crossing registers at slow, %s %.3f ns (%d), %s %.3f ns (%d)" $main_clock $main_latency $main_count $clock $latency $count]
  # each round adds the pads that the shortfall asks for at about pad_delay each, rounded down; the
  # resizer inserts only on placement parasitics (EST-0104)
  set padding 0
  while {$main_latency - $latency > $clock_balance_ns} {
    estimate_parasitics -placement
    set count [expr {max(1, int(($main_latency - $latency) / $pad_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
      insert_buffer -net [$net getName] -buffer_cell $clock_pad_buffer -buffer_name ${clock}_pad_$padding \
        -location [list [microns $x] [microns $y]]
      incr padding
    }
    branch_parasitics
    lassign [crossing_latency $clock $main_clock] latency count
    if {$padding > 20} {
      error "clock: $clock still [format %.3f [expr {$main_latency - $latency}]] ns short after 20 buffers"
    }
  }
  puts [format "clock: %d buffers ahead of the %s tree, crossing registers now at %.3f ns against %.3f ns" $padding $clock $latency $main_latency]
}
estimate_parasitics -placement
