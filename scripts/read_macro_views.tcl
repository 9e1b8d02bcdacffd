set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build/views
set check $build/views-check
source flow/$block_name/setup.tcl
file mkdir $check
proc file_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# the kit's technology, or the late release's for the ECO
if {[info exists ::env(ECO_KIT)]} {
  set tech_lef $::env(ECO_KIT)/sg13g2_tech.lef
  set cell_lef $::env(ECO_KIT)/sg13g2_stdcell.lef
}
read_lef $tech_lef
read_lef $cell_lef

# A view that the tools read with a warning fails, as one that they cannot read at all.
proc quietly {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "views: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "views: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}
quietly {
  read_lef $views/$design.lef
  read_liberty $views/${design}_$corner.lib
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "views: $views/$design.lef holds no block $design"
}

# the Liberty's ports, bit by bit, against the LEF's pins
set library_cell [get_lib_cells ${design}_$corner/$design]
set liberty_pins {}
set ports [$library_cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend liberty_pins [[$members next] name]
    }
    $members finish
  } else {
    lappend liberty_pins [$port name]
  }
}
$ports finish
set lef_pins [lmap mterm [$master getMTerms] {$mterm getName}]
if {[lsort $liberty_pins] ne [lsort $lef_pins]} {
  set missing [lmap pin $lef_pins {expr {$pin in $liberty_pins ? [continue] : $pin}}]
  set extra [lmap pin $liberty_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  error "views: LEF pins without a Liberty port: [llength $missing] [lrange $missing 0 4]; Liberty ports without a LEF pin: [llength $extra] [lrange $extra 0 4]"
}

# a one-instance wrapper with a port for each of the block's signal ports
set buses {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit {}
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set buses $name direction [string tolower [$mterm getIoType]]
  if {$bit ne ""} {
    dict lappend bits $name $bit
  }
}
set wrapper [open $check/wrapper_$corner.v w]
puts $wrapper "module wrapper ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  set range [expr {[dict exists $bits $name] ? "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] " : ""}]
  puts $wrapper "  [dict get $bus direction] $range$name;"
}
puts $wrapper "  $design block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
quietly {
  read_verilog $check/wrapper_$corner.v
  link_design wrapper
}

# the block in a die 100 um larger each way, and access points for each of its pins
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 200}] [expr {$height + 200}]] \
  -core_area [list 0 0 [expr {$width + 200}] [expr {$height + 200}]] -site CoreSite
make_tracks
place_macro -macro_name block -location {100 100}
set_routing_layers -signal Metal2-Metal5
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)
pin_access
set inaccessible {}
foreach mterm [$master getMTerms] {
  set points 0
  foreach mpin [$mterm getMPins] {
    foreach access [$mpin getPinAccess] {
      incr points [llength $access]
    }
  }
  if {$points == 0} {
    lappend inaccessible [$mterm getName]
  }
}

# pins by side and layer
set sides {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set side inside
      if {[$shape xMin] == 0} {
        set side west
      } elseif {[$shape xMax] == [$master getWidth]} {
        set side east
      } elseif {[$shape yMin] == 0} {
        set side south
      } elseif {[$shape yMax] == [$master getHeight]} {
        set side north
      }
      set kind [expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : "signal"}]
      dict set sides "$kind [[$shape getTechLayer] getName] $side" [$mterm getName] 1
    }
  }
}
puts [format "views: %s macro %s, %.2f x %.2f um, %d pins, %d Liberty ports, %d pins without access points%s" $corner $design \
  $width $height [llength $lef_pins] [llength $liberty_pins] [llength $inaccessible] \
  [expr {[llength $inaccessible] ? ": [lrange $inaccessible 0 4]" : ""}]]
foreach key [lsort [dict keys $sides]] {
  puts "views: $corner pins $key [dict size [dict get $sides $key]]"
}
if {[llength $inaccessible]} {
  error "views: [llength $inaccessible] pins of $design have no access point"
}

# the clock ports' insertion delay as the model gives it, beside the block's own mean arrival at its registers
source $check/arrivals_$corner.tcl
set liberty_text [file_text $views/${design}_$corner.lib]
foreach clock {clk axi_clk} {
  set bounds {}
  set pin_start [string first "pin(\"$clock\")" $liberty_text]
  foreach bound {min max} {
    set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)}]
    if {$pin_start < 0 || ![regexp -start $pin_start $pattern $liberty_text -> value]} {
      error "views: no $bound clock tree path for $clock in ${design}_$corner.lib"
    }
    lappend bounds $value
  }
  puts [format "views: %s model insertion %s min %.3f max %.3f ns, the registers' mean arrival %.3f ns" $corner $clock \
    {*}$bounds [dict get $mean_arrivals $clock]]
}

# the functional SDC's periods, uncertainties and port budgets, which count from the mean clock arrival
set sdc [file_text $views/$design.func.sdc]
set periods {}
foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } $sdc] {
  dict set periods $clock $period
}
set uncertainties {}
foreach {-> side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $sdc] {
  dict set uncertainties $clock $side $value
}
set budgets {}
set pattern {^set_(?:in|out)put_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{(\S+)\}\]$}
foreach {-> value clock side port} [regexp -all -inline -line $pattern $sdc] {
  dict set budgets $port $side $value
}
regexp -line {^set_load -pin_load (\S+) } $sdc -> load
if {[dict size $periods] != 2 || [dict size $uncertainties] != 2 || [dict size $budgets] == 0 || ![info exists load]} {
  error "views: cannot read the clocks, budgets and load of $design.func.sdc"
}
set_load $load [all_outputs]

# Every timing arc of the block's pins, and the slack that each leaves its port against the budget, which
# counts from the registers' mean clock arrival. The model counts from the clock port, so its hold
# requirements and its shortest clock-to-output hold the whole insertion delay.
set arcs [open $check/arcs_$corner.txt w]
set slacks {}
foreach pin [get_pins block/*] {
  set name [get_property $pin lib_pin_name]
  set group [lindex [lmap {group pattern} {keys key* descriptors desc_* axi s_axi_*} {expr {[string match $pattern $name] ? $group : [continue]}}] 0]
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire"} {
        continue
      }
      set clock [get_property [$edge from_pin] lib_pin_name]
      set values [lmap arc [$edge timing_arcs] {expr {1e9 * [lindex [$edge arc_delays $arc] 0]}}]
      puts $arcs [format "%-20s %-12s %-8s %s" $name $role $clock [join [lmap value $values {format %.4f $value}] " "]]
      if {$group eq "" || ![dict exists $budgets $name]} {
        continue
      }
      set high [tcl::mathfunc::max {*}$values]
      set low [tcl::mathfunc::min {*}$values]
      set period [dict get $periods $clock]
      set arrival [dict get $mean_arrivals $clock]
      set setup_margin [expr {$period - [dict get $uncertainties $clock setup] - [dict get $budgets $name max]}]
      set hold_margin [expr {[dict get $budgets $name min] - [dict get $uncertainties $clock hold]}]
      if {$role eq "setup"} {
        set checks [list "$group input setup" $high [expr {$setup_margin - $arrival - $high}]]
      } elseif {$role eq "hold"} {
        set checks [list "$group input hold" $high [expr {$hold_margin + $arrival - $high}]]
      } elseif {$role eq "Reg Clk to Q"} {
        set checks [list "$group output setup" $high [expr {$setup_margin + $arrival - $high}] \
          "$group output hold" $low [expr {$hold_margin - $arrival + $low}]]
      } else {
        continue
      }
      foreach {check value slack} $checks {
        if {![dict exists $slacks $check] || $slack < [lindex [dict get $slacks $check] 0]} {
          dict set slacks $check [list $slack $name $value]
        }
      }
    }
    $edges finish
  }
}
close $arcs
foreach check [lsort [dict keys $slacks]] {
  lassign [dict get $slacks $check] slack name value
  lassign $check group direction side
  set arc [expr {$direction eq "input" ? "$side requirement" : "clock-to-output"}]
  puts [format "views: %s model %-11s %-6s %-5s %7.3f ns at %-16s %s %.3f ns" $corner $group $direction $side $slack $name $arc $value]
}
