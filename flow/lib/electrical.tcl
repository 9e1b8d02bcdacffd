# Drivers of the nets that break the slew or capacitance limit on the extracted wires are upsized, or
# buffered beside the driver where no larger cell exists. repair_design left such nets in both rounds
# of sign-off run full4, since it times the nets that it changes without wire parasitics (EST-0027).
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::redirectStringEnd]
set db [ord::get_db]

# Drivers within the capacitance margin count too: repair_design left a flip-flop's net at 297 fF against
# its 300 fF limit, which the next round's routes took to 300.3 fF (run r12). Each cell's limit is the
# least max_capacitance of its pins in the slow Liberty, or the library's default.
set file [open [lindex $liberty(slow) 0]]
set text [read $file]
close $file
if {![regexp {default_max_capacitance\s*:\s*([\d.]+)} $text -> default_limit]} {
  error "electrical: no default_max_capacitance in [lindex $liberty(slow) 0]"
}
set cell_limits {}
set cell_starts {}
foreach chunk [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?\w+"?\s*\)} $text] {
  lassign $chunk start end
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} [string range $text $start $end] -> cell
  lappend cell_starts [list $start $cell]
}
foreach this $cell_starts next [concat [lrange $cell_starts 1 end] [list [list [string length $text] {}]]] {
  set body [string range $text [lindex $this 0] [lindex $next 0]]
  set limits [lmap {match value} [regexp -all -inline {max_capacitance\s*:\s*([\d.]+)} $body] {set value}]
  dict set cell_limits [lindex $this 1] [expr {[llength $limits] ? [tcl::mathfunc::min {*}$limits] : $default_limit}]
}
set near {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set cell [[[$driver getInst] getMaster] getName]
  set limit [expr {[dict exists $cell_limits $cell] ? [dict get $cell_limits $cell] : $default_limit}]
  set capacitance 0.0
  foreach scene [sta::scenes] {
    set capacitance [expr {max($capacitance, 1e12 * [[get_nets [$net getName]] capacitance $scene max])}]
  }
  if {$capacitance > $limit * (1.0 - $routed_cap_margin / 100.0)} {
    lappend near $driver
  }
}
puts "electrical: [llength $near] drivers within ${routed_cap_margin}% of their capacitance limit"

# The same for the SRAM inputs' slew, whose slow Liberty limit of 0.5952 ns binds, against the least
# max_transition of that Liberty: sign-off run clean7 failed one A_DIN pin at 0.6205 ns after the last
# round's routes.
set file [open [lindex $liberty(slow) 1]]
set text [read $file]
close $file
set limits [lmap {match value} [regexp -all -inline {max_transition\s*:\s*"?([\d.]+)"?} $text] {set value}]
if {![llength $limits]} {
  error "electrical: no max_transition in [lindex $liberty(slow) 1]"
}
set macro_slew_limit [tcl::mathfunc::min {*}$limits]
set slow_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $macro_slew_limit * (1.0 - $routed_slew_margin / 100.0)} {
      lappend near [$net getFirstOutput]
      incr slow_pins
    }
  }
}
puts "electrical: $slow_pins SRAM pins within ${routed_slew_margin}% of their slew limit of $macro_slew_limit ns"

# Slow drivers on the paths short of the setup margin count too. repair_timing times the nets that it
# changes without wire parasitics and found no buffering for them (RSZ-0075), so that each round of run
# release14 left result.ram_0's A_MEN short, at last by 0.24 ns through an o21ai_1 on a 270 um wire.
set slow_drivers 0
foreach path_end [find_timing_paths -path_delay max -slack_max $routed_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $routed_setup_slew} {
      continue
    }
    set driver [sta::sta_to_db_pin $pin]
    if {$driver ne "NULL" && [lsearch -exact $near $driver] < 0} {
      lappend near $driver
      incr slow_drivers
    }
  }
}
puts "electrical: $slow_drivers drivers over $routed_setup_slew ns of slew on paths within $routed_setup_margin ns of setup"
set drivers $near

foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)\s*$} $violators] {
  set slash [string last / $name]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $drivers $driver] < 0} {
    lappend drivers $driver
  }
}
set upsized 0
set buffered 0
foreach driver $drivers {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set larger NULL
  if {[regexp {^(sg13g2_(buf|inv))_\d+$} $master -> stem]} {
    set larger [$db findMaster ${stem}_8]
  } elseif {[regexp {^(.*)_(\d+)$} $master -> stem drive]} {
    foreach size {2 4 8} {
      if {$size > $drive && [set larger [$db findMaster ${stem}_$size]] ne "NULL"} {
        break
      }
    }
  }
  if {$larger ne "NULL" && [$larger getName] ne $master} {
    $inst swapMaster $larger
    incr upsized
  } else {
    lassign [$inst getLocation] x y
    insert_buffer -net [[$driver getNet] getName] -buffer_cell $electrical_buffer \
      -buffer_name ${to}_electrical_$buffered -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffered
  }
}
puts "electrical: [llength $drivers] drivers of nets over the limits, $upsized upsized, $buffered buffered"
