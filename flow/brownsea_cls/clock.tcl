set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their capture
# flops, so their clock pins leave the net now and join the register tree's nearest leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm A_CLK]
    dict set sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
  }
}

# both trees, with the gated branches balanced by level; the kit's fanout limit of 8 binds the leaves and every branch
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -balance_levels -apply_ndr none -repair_clock_nets

# each SRAM on the nearest leaf below its own clock net that still has room under the fanout limit
proc tree_origin {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc tree_net_loads {net} {
  set buffers 0
  set flops {}
  set sinks 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    incr sinks
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $load
    }
  }
  return [list $sinks $buffers $flops]
}
set leaves {}
set strays {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [tree_net_loads $net] sinks buffers flops
  if {$buffers == 0 && [llength $flops] > 0 && $sinks < $clock_cluster_size} {
    lappend leaves [list $net [tree_origin $net] {*}[[$driver getInst] getLocation] [expr {$clock_cluster_size - $sinks}]]
  }
  # A register that the tree builder left among the buffers of a trunk net sees that net's long wire,
  # 306 ps of slew at typical in one run, so it moves to a leaf like the SRAMs.
  if {$buffers > 0} {
    foreach load $flops {
      lappend strays $load [tree_origin $net]
    }
  }
}
foreach load [dict keys $strays] {
  $load disconnect
}
proc nearest_leaf {pin origin} {
  upvar leaves leaves
  lassign [$pin getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_origin lx ly room
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$leaf_origin eq $origin && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of $origin has room for [[$pin getInst] getName]"
  }
  lassign $best net distance
  $pin connect $net
  set leaves [lmap leaf $leaves {
    if {[lindex $leaf 0] eq $net} {
      lset leaf 4 [expr {[lindex $leaf 4] - 1}]
    }
    expr {[lindex $leaf 4] > 0 ? $leaf : [continue]}
  }]
  return [list $net $distance]
}
dict for {inst origin} $sram_clocks {
  lassign [nearest_leaf [$inst findITerm A_CLK] $origin] net distance
  puts [format "clock: %s on %s, %.0f um from its driver" [$inst getName] [$net getName] [ord::dbu_to_microns $distance]]
}
dict for {load origin} $strays {
  lassign [nearest_leaf $load $origin] net distance
  puts [format "clock: %s moved from a trunk to %s, %.0f um from its driver" [[$load getInst] getName] [$net getName] [ord::dbu_to_microns $distance]]
}
estimate_parasitics -placement

# mean latency at slow of the registers that trade data with the other clock, without the divider's window
proc crossing_latency {clock other} {
  set far [all_registers -clock $other]
  set near [concat [get_fanin -to [get_pins -of_objects $far -filter "direction == input"] -startpoints_only -only_cells -flat] \
    [get_fanout -from [get_pins -of_objects $far -filter "direction == output"] -endpoints_only -only_cells -flat]]
  set names [lsort -unique [lmap cell $near {get_full_name $cell}]]
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {[get_full_name [$pin instance]] in $names} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [list [expr {$count ? $sum / $count * 1e9 : 0.0}] $count]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0.0 [get_clocks axi_clk]
lassign [crossing_latency clk axi_clk] clk_latency clk_count
lassign [crossing_latency axi_clk clk] axi_latency axi_count
puts [format "clock: crossing registers at slow, clk %.3f ns (%d), axi_clk %.3f ns (%d)" $clk_latency $clk_count $axi_latency $axi_count]

# the axi_clk tree is lengthened at its root until it reaches the clk tree's latency at the crossing registers
set root_net [[$block findBTerm axi_clk] getNet]
set padding 0
while {$clk_latency - $axi_latency > $clock_balance_ns} {
  lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] x y
  insert_buffer -net [$root_net getName] -buffer_cell $clock_pad_buffer -buffer_name axi_clk_pad_$padding \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr padding
  estimate_parasitics -placement
  lassign [crossing_latency axi_clk clk] axi_latency axi_count
  if {$padding > 20} {
    error "clock: axi_clk still [format %.3f [expr {$clk_latency - $axi_latency}]] ns short after 20 buffers"
  }
}
puts [format "clock: %d buffers ahead of the axi_clk tree, crossing registers now at %.3f ns against %.3f ns" $padding $axi_latency $clk_latency]
