source flow/brownsea_cls/setup.tcl
set_thread_count 8

# openroad -db DATABASE has loaded the design already; otherwise take the flow's placed database
if {![ord::db_has_tech]} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_db build/$design/place.odb
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the settings for the bank count that the database was built with
set ::env(NUM_BANKS) [llength [lmap inst [$block getInsts] {
  expr {[string match {bank_channel*} [$inst getName]] && [[$inst getMaster] isBlock] ? 1 : [continue]}
}]]
source flow/brownsea_cls/setup.tcl
set failures 0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc verdict {item ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# outline: 3:2, wide east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
verdict outline [expr {abs($die_width / $die_height - $aspect_ratio) < 1e-6}] [format "die %.2f x %.2f um" $die_width $die_height]

# keep-out at the north-east corner
set keepout [list [expr {[$die xMax] - [ord::microns_to_dbu $keepout_size]}] [expr {[$die yMax] - [ord::microns_to_dbu $keepout_size]}] [$die xMax] [$die yMax]]
lassign $keepout keep_west keep_south keep_east keep_north

# utilization: cells and macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells_in_keepout 0
set flops 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[overlaps [box [$inst getBBox]] $keepout]} {
    incr cells_in_keepout
  }
  if {[string match sg13g2_*df* [$master getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
set keepout_in_core [expr {[um [expr {[$core xMax] - $keep_west}]] * [um [expr {[$core yMax] - $keep_south}]]}]
set usable [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]
set placed_utilization [expr {($cell_area + $macro_area) / $usable}]
# placement, the clock tree and repair add buffers and ties to the starting figure; fill is left out
verdict utilization [expr {$placed_utilization >= $utilization - 0.005 && $placed_utilization <= $utilization + 0.08}] \
  [format "%.1f%% placed, planned %.0f%% at the start" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]

verdict keepout_cells [expr {$cells_in_keepout == 0}] "$cells_in_keepout instances in the keep-out"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set shape [$blockage getBBox]
  if {![$blockage isSoft] && [$shape xMin] <= $keep_west && [$shape yMin] <= $keep_south && [$shape xMax] >= $keep_east && [$shape yMax] >= $keep_north} {
    set placement_blocked 1
  }
}
verdict keepout_placement $placement_blocked "hard placement blockage over the keep-out"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape xMin] <= $keep_west && [$shape yMin] <= $keep_south && [$shape xMax] >= $keep_east && [$shape yMax] >= $keep_north} {
    lappend blocked_layers [[$shape getTechLayer] getName]
  }
}
set missing [lmap layer [concat $signal_layers $supply_layer] {expr {$layer in $blocked_layers ? [continue] : $layer}}]
verdict keepout_routing [expr {[llength $missing] == 0}] "routing blockages missing on: [expr {[llength $missing] ? $missing : {none}}]"

# supply shapes and signal wires: nothing in the keep-out, nothing on TopMetal2, no Metal5 strap over a strip
set top_layer [$tech findLayer [lindex $signal_layers end]]
set in_keepout 0
set wires_in_keepout 0
set on_topmetal2 0
set strap_over_strip 0
set strap_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layers [lsort -unique [lmap layer [$via getBoxes] {[$layer getTechLayer] getName}]]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      if {"TopMetal2" in $layers || "TopVia2" in $layers} {
        incr on_topmetal2
      }
      if {[overlaps [box $shape] $keepout]} {
        incr in_keepout
      }
      if {![$shape isVia]} {
        dict incr strap_layers $layers
        if {$layers eq "Metal5"} {
          foreach inst $macros {
            if {[overlaps [box $shape] [box [$inst getBBox]]]} {
              incr strap_over_strip
            }
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {[set item [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$item in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set last ""
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
          incr on_topmetal2
        }
      } elseif {$item in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$last eq ""} {
          set last [list $x $y]
        }
        lassign $last x0 y0
        if {[overlaps [list [expr {min($x, $x0)}] [expr {min($y, $y0)}] [expr {max($x, $x0) + 1}] [expr {max($y, $y0) + 1}]] $keepout]} {
          incr wires_in_keepout
        }
        set last [list $x $y]
      }
    }
  }
}
verdict keepout_wires [expr {$wires_in_keepout == 0}] "$wires_in_keepout signal wire segments in the keep-out"
verdict keepout_grid [expr {$in_keepout == 0}] "$in_keepout supply shapes in the keep-out"
verdict topmetal2 [expr {$on_topmetal2 == 0}] "$on_topmetal2 supply shapes on TopMetal2 or signal wires above [lindex $signal_layers end]"
verdict grid_layers [expr {[dict exists $strap_layers Metal1] && [dict exists $strap_layers Metal5] && [dict exists $strap_layers $supply_layer]}] \
  "supply shapes by layer: $strap_layers"
verdict metal5_over_strips [expr {$strap_over_strip == 0}] "$strap_over_strip Metal5 straps over the strips"
set supply_pins {}
foreach net $supply_nets {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        dict set supply_pins $net [[$shape getTechLayer] getName] 1
      }
    }
  }
}
verdict supply_pins [expr {[dict size $supply_pins] == [llength $supply_nets] && [lsort -unique [concat {*}[lmap {net layers} $supply_pins {dict keys $layers}]]] eq $supply_layer}] \
  "supply pins: [dict map {net layers} $supply_pins {dict keys $layers}]"

# routing layers and tracks
verdict routing_layers [expr {$signal_layers eq {Metal1 Metal2 Metal3 Metal4 Metal5} && $supply_layer eq "TopMetal1"}] \
  "signals on $signal_layers, supply on $supply_layer"
set bad_tracks {}
foreach layer $signal_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL" || [lindex [$grid getGridPatternX 0] 2] != [ord::microns_to_dbu 0.48] || [lindex [$grid getGridPatternY 0] 2] != [ord::microns_to_dbu 0.42]} {
    lappend bad_tracks $layer
  }
}
verdict tracks [expr {[llength $bad_tracks] == 0}] "layers off the 0.48 x 0.42 um track grid: [expr {[llength $bad_tracks] ? $bad_tracks : {none}}]"

# pins: keys west, descriptors east below the keep-out, the rest south with scan west of AXI
set wrong_side {}
set scan_east 0
set axi_west [$die xMax]
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
      if {[string match key* $name]} {
        set side [expr {[$shape xMin] == [$die xMin]}]
      } elseif {[string match desc_* $name]} {
        set side [expr {[$shape xMax] == [$die xMax] && [$shape yMax] <= $keep_south}]
      } else {
        set side [expr {[$shape yMin] == [$die yMin]}]
      }
      if {!$side} {
        lappend wrong_side $name
      }
      if {[string match scan_* $name]} {
        set scan_east [expr {max($scan_east, [$shape xMax])}]
      } elseif {[string match s_axi_* $name]} {
        set axi_west [expr {min($axi_west, [$shape xMin])}]
      }
    }
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] "pins off their side: [expr {[llength $wrong_side] ? [lrange $wrong_side 0 5] : {none}}]"
verdict scan_pins [expr {$scan_east < $axi_west}] [format "scan pins end at %.1f um, AXI starts at %.1f um" [um $scan_east] [um $axi_west]]
verdict pin_layers [expr {[llength [lmap layer [dict keys $pin_layers] {expr {$layer in {Metal2 Metal3 Metal4} ? [continue] : $layer}}]] == 0}] \
  "signal pins on [lsort [dict keys $pin_layers]]"

# strips: the row along the north edge, in the plan's order, standing upright with pins facing the channels
set expected {}
if {$num_banks % 2} {
  lappend expected [list {bank_channel[0].bank.ram.memory} R90]
}
for {set index [expr {$num_banks % 2}]} {$index < $num_banks} {incr index 2} {
  lappend expected [list "bank_channel\[$index\].bank.ram.memory" R90] [list "bank_channel\[[expr {$index + 1}]\].bank.ram.memory" MXR90]
}
foreach {name orient} {chain.copy_a.memory R90 chain.copy_b.memory MXR90 result.ram_0.memory R90 result.ram_1.memory MXR90} {
  lappend expected [list $name $orient]
}
set row [lsort -integer -index 2 [lmap inst $macros {list [string map {\\ {}} [$inst getName]] [$inst getOrient] [[$inst getBBox] xMin]}]]
set found [lmap strip $row {lrange $strip 0 1}]
verdict strip_order [expr {$found eq $expected}] "west to east: [join [lmap strip $found {join $strip { }}] {, }]"
set north_gap [expr {max(0, [um [$core yMax]] - [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] yMax]}]])}]
set row_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
verdict strip_row [expr {$north_gap < 3.78 && $row_east < $keep_west}] \
  [format "strips within %.2f um of the core's north edge, row ends %.1f um west of the keep-out" $north_gap [um [expr {$keep_west - $row_east}]]]
set channels {}
for {set index 0} {$index < [llength $row] - 1} {incr index} {
  lassign [lindex $row $index] name orient west
  lassign [lindex $row [expr {$index + 1}]] next next_orient next_west
  if {$orient eq "R90" && $next_orient eq "MXR90"} {
    set pin_edge [[lindex $macros [lsearch -exact [lmap inst $macros {string map {\\ {}} [$inst getName]}] $name]] getBBox]
    lappend channels [format %.1f [um [expr {$next_west - [$pin_edge xMax]}]]]
  }
}
set wide [expr {[llength $channels] && [tcl::mathfunc::min {*}$channels] >= 0.7 * $channel_width && [tcl::mathfunc::max {*}$channels] <= 1.1 * $channel_width}]
verdict channels $wide "channel widths between facing strips: $channels um"

# capture flops in the channel that their SRAM's pins face
set far_captures 0
set captures 0
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "R90" ? [$box xMax] : [$box xMin]}]
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || $cell eq $inst} {
          continue
        }
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend nets [[$cell findITerm X] getNet]
        } elseif {[string match sg13g2_*df* $master]} {
          incr captures
          lassign [$cell getLocation] x y
          if {abs($x - $pin_edge) > [ord::microns_to_dbu $channel_width]} {
            incr far_captures
          }
        }
      }
    }
  }
}
verdict capture_flops [expr {$captures > 0 && $far_captures == 0}] "$far_captures of $captures capture flops outside the channel their SRAM faces"

# scan: every flip-flop a scan flop; the chains once they are stitched
verdict scan_flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flip-flops are scan flops"
verdict scan_ports [expr {[llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? 1 : [continue]}}]] == $scan_chains}] \
  "$scan_chains chains planned, scan_in has [llength [lmap bterm [$block getBTerms] {expr {[string match {scan_in*} [$bterm getName]] ? 1 : [continue]}}]] bits"

# the clock port behind a clock pin, through the tree's buffers and inverters and the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# what a scan net shifts into: scan flops by SCD, latches by D and ports, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# scan chains: each scan_in shifts through scan flops to its own scan_out, with a lockup latch
# clocked by the launching clock wherever the clock changes, and no chain ends on a first stage
set stitched 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr stitched
  }
}
set lengths {}
set broken {}
set visited {}
set lockups 0
set bad_lockups {}
set bad_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clock ""
  set latch_clock ""
  set last ""
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      lappend broken "chain $chain after $length flops: [llength $loads] successors ([lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}])"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on $item"
      }
      break
    }
    if {[dict exists $visited $item]} {
      lappend broken "chain $chain reaches [$item getName] twice"
      break
    }
    dict set visited $item 1
    if {$kind eq "latch"} {
      set latch_clock [clock_root [$item findITerm GATE_N]]
      if {$latch_clock ne $clock} {
        lappend bad_lockups "[$item getName] on $latch_clock after a $clock flop"
      }
      incr lockups
    } else {
      set flop_clock [clock_root [$item findITerm CLK]]
      if {$clock ne "" && $flop_clock ne $clock && $latch_clock eq ""} {
        lappend bad_lockups "$clock to $flop_clock at [$item getName] without a latch"
      }
      set clock $flop_clock
      set latch_clock ""
      set last $item
      incr length
    }
    set net [[$item findITerm Q] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [string match $scan_first_stages [$last getName]]} {
    lappend bad_ends [$last getName]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict chains [expr {[llength $broken] == 0 && $stitched == $scan_flops && [tcl::mathop::+ {*}$lengths] == $scan_flops}] \
  "lengths $lengths, [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops reached, $stitched stitched[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
set chained_spares [llength [lmap item [dict keys $visited] {expr {[string match spare_* [$item getName]] ? $item : [continue]}}]]
verdict spare_flops [expr {$chained_spares == 0}] "$spare_flops spare flip-flops, $chained_spares of them on a chain"
verdict chain_balance [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] \
  [format "chains from %d to %d flops, %.1f%% apart" $shortest $longest [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0}]]
verdict lockups [expr {[llength $bad_lockups] == 0}] \
  "$lockups lockup latches[expr {[llength $bad_lockups] ? ", [lindex $bad_lockups 0]" : ""}]"
verdict chain_ends [expr {[llength $bad_ends] == 0}] "chains ending on a synchroniser's first stage: [expr {[llength $bad_ends] ? $bad_ends : {none}}]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
