# Drivers of the nets that break the slew or capacitance limit on the extracted wires are upsized, or
# buffered beside the driver where no larger cell exists. repair_design left such nets in both rounds
# of sign-off run full4, since it times the nets that it changes without wire parasitics (EST-0027).
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::redirectStringEnd]
set db [ord::get_db]
set drivers {}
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
