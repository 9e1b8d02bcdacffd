set release $::env(ECO_KIT)
set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
set tech [ord::get_db_tech]

# The release's Liberty at the three corners of sign-off, its standard cells from the flow's run-time
# copies, in which the antenna diode carries no fanout load (eco.mk). The banned cells' own views are
# read only while the database still holds such a cell, as the frozen one does.
set holds_banned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    set holds_banned 1
    break
  }
}
set eco_corners {slow typical fast}
define_corners {*}$eco_corners
foreach corner $eco_corners {
  set cells [file tail [lindex $liberty($corner) 0]]
  read_liberty -corner $corner build/flow_liberty/release/$cells
  if {$holds_banned} {
    read_liberty -corner $corner $release/[regsub {^sg13g2_stdcell_} $cells sg13g2_stdcell_banned_]
  }
  foreach file [lrange $liberty($corner) 1 end] {
    read_liberty -corner $corner $file
  }
}
source flow/lib/timing.tcl

# The release's 10% on Metal2 to Metal5 in the flow's wire estimates, read before the technology changes
# below. The estimator returns SI units (ohm/m, F/m); set_wire_rc takes kohm/um and pF/um.
set raised_layers {Metal2 Metal3 Metal4 Metal5}
set capacitance_rise 1.10
set scene [sta::find_scene slow]
set_wire_rc -signal -resistance [expr {1e-9 * [est::wire_signal_resistance $scene]}] \
  -capacitance [expr {1e6 * $capacitance_rise * [est::wire_signal_capacitance $scene]}]
set_wire_rc -clock -resistance [expr {1e-9 * [est::wire_clk_resistance $scene]}] \
  -capacitance [expr {1e6 * $capacitance_rise * [est::wire_clk_capacitance $scene]}]
foreach name $raised_layers {
  set layer [$tech findLayer $name]
  set_layer_rc -layer $name -resistance [expr {1e-9 * [est::layer_resistance $layer $scene]}] \
    -capacitance [expr {1e6 * $capacitance_rise * [est::layer_capacitance $layer $scene]}]
}

# the release's layer capacitance in the database's technology
set lef_file [open $release/sg13g2_tech.lef]
set lef [read $lef_file]
close $lef_file
foreach name $raised_layers {
  regexp "\nLAYER $name\n(.*?)\nEND $name\n" $lef -> body
  regexp {CPERSQDIST\s+(\S+)} $body -> area_capacitance
  regexp {EDGECAPACITANCE\s+(\S+)} $body -> edge_capacitance
  set layer [$tech findLayer $name]
  $layer setCapacitance $area_capacitance
  $layer setEdgeCapacitance $edge_capacitance
}

set ::clock_tree_built 1

# Typical takes the nominal extraction, as sign-off does. The parasitics come ahead of the
# constraints, since the SDC measures the clock's mean arrival for the port budgets as it is read.
# The last round takes the shift mode's constraints, which time the resets' hold into their
# synchronizers and the scan inputs' hold, both of which the functional constraints leave out.
proc read_parasitics {stage} {
  read_spef -corner slow $stage.slow.spef
  read_spef -corner typical $stage.spef
  read_spef -corner fast $stage.fast.spef
  if {[info exists ::env(ECO_MODE)]} {
    read_constraints constraints/$::env(ECO_MODE).sdc
  } else {
    read_flow_constraints
  }
}

# the clock pins of registers, macros and clock gates, with the worst slew at typical in ps, worst first;
# the tree's own buffers and inverters and the antenna diodes on clock nets are left out, as sign-off
# leaves them out (a diode at 296 ps on a clock leaf once made the ECO upsize a frozen clock buffer)
proc clock_pin_slews {} {
  set scenes [list [sta::find_scene typical]]
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match {sg13g2_[bi][un][fv]_*} $master] || $master eq $::antenna_cell} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set worst 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
          if {![string is double -strict $slew]} {
            continue
          }
          set worst [expr {max($worst, 1000.0 * $slew)}]
        }
      }
      lappend slews [list [$iterm getName] $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc report_clock_slews {limit} {
  set slews [clock_pin_slews]
  set over [lmap entry $slews {expr {[lindex $entry 1] > $limit ? $entry : [continue]}}]
  puts [format "eco: clock-pin slew at typical: %d pins, worst %.1f ps at %s, %d over %.0f ps" \
    [llength $slews] [lindex $slews 0 1] [lindex $slews 0 0] [llength $over] $limit]
  foreach entry [lrange $over 0 9] {
    puts [format "eco:   %-60s %.1f ps" {*}$entry]
  }
  return $over
}

proc report_stage {stage} {
  puts "eco: timing $stage"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner {slow typical fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
  report_clock_slews 150
}
