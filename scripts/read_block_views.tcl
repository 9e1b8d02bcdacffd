set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build/views
source flow/$block_name/setup.tcl

# the kit's Liberty, or the late release's for the ECO, whose netlist must link without the banned cells
set libraries $liberty($corner)
if {[info exists ::env(ECO_KIT)]} {
  set libraries [lreplace $libraries 0 0 $::env(ECO_KIT)/[file tail [lindex $libraries 0]]]
}

# A view that the timer reads with a warning fails, as one that it cannot read at all.
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "views: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} {
    error "views: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
quietly {
  foreach file $libraries {
    read_liberty $file
  }
  read_verilog $views/$design.v
  link_design $design
  read_sdc $views/$design.func.sdc
  read_spef $views/${design}_$corner.spef
}

# a net that reaches an input pin or an output port
proc has_load {net} {
  return [expr {[llength $net] && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]]}]
}

# every net with a driver and a load annotated; the unread address bits and the clock tree's dummy load cells drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "views: cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [expr {[llength [get_ports -quiet $name]] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {[has_load $net]} {
    lappend unannotated $name
  }
}
puts "views: $corner parasitics: $count drivers unannotated, [llength $unannotated] of them with a load"
if {[llength $unannotated]} {
  error "views: ${design}_$corner.spef leaves drivers with loads unannotated: [lrange $unannotated 0 4]"
}

# the analysis that sign-off runs
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the registers' mean clock arrival, from which the budgets count, for the reading of the Liberty's arcs
source /opt/signoff/sdc.tcl
file mkdir $build/views-check
set arrivals [open $build/views-check/arrivals_$corner.tcl w]
foreach clock {clk axi_clk} {
  set arrival [mean_clock_arrival $clock]
  puts $arrivals [list dict set mean_arrivals $clock $arrival]
  puts [format "views: %s block mean arrival %s %.3f ns" $corner $clock $arrival]
}
close $arrivals

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  error "views: $corner gave no slack"
}
puts [format "views: %s block setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $corner \
  [expr {1e9 * $setup}] [expr {1e9 * $hold}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]

# the worst slack through each interface's ports that has a load
foreach {group pattern} {keys key* descriptors desc_* axi s_axi_*} {
  foreach direction {input output} {
    set ports [lmap port [get_ports -filter "direction == $direction" $pattern] {
      expr {[has_load [get_nets -quiet [get_full_name $port]]] ? $port : [continue]}
    }]
    foreach side {max min} {
      set worst {}
      foreach port $ports {
        set slack [get_property $port slack_$side]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack [get_full_name $port]]
        }
      }
      if {$worst eq ""} {
        error "views: $corner has no $side slack at the $group ${direction}s"
      }
      puts [format "views: %s block %-11s %-6s %-5s %7.3f ns at %s" $corner $group $direction \
        [expr {$side eq "max" ? "setup" : "hold"}] {*}$worst]
    }
  }
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
