source flow/lib/load.tcl
source flow/lib/constraints.tcl

read_db $::env(FLOW_DB)
source flow/lib/timing.tcl
set_routing_layers -signal Metal2-[lindex $signal_layers end] -clock $clock_layers
read_constraints constraints/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# The tie cells' outputs carry no limits of their own, so the library's defaults hold. The timer
# applies neither to a tie pin, so they are read here from the cell Liberty of each corner.
set fanout_limit Inf
set capacitance_limit Inf
foreach corner {slow fast} {
  set file [open [lindex $liberty($corner) 0]]
  set text [read $file]
  close $file
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]
      || ![regexp {default_max_fanout\s*:\s*([\d.]+)} $text -> fanout]
      || ![regexp {default_max_capacitance\s*:\s*([\d.]+)} $text -> capacitance]} {
    error "ties: no default fanout or capacitance limit in pF read from [lindex $liberty($corner) 0]"
  }
  set fanout_limit [expr {min($fanout_limit, $fanout)}]
  set capacitance_limit [expr {min($capacitance_limit, $capacitance * 1e-12)}]
}
puts [format "ties: limits %g loads and %.0f fF from the Liberty" $fanout_limit [expr {$capacitance_limit * 1e15}]]

# Release 1.2's target, set for the design's ties; the spare clusters' own ties are counted apart
# and held to the same limits on their nets.
set tie_limit 1000
set spare_ties 0

proc verdict {name passed text} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name $text"
  if {!$passed} {
    lappend ::failures $name
  }
}

# tie nets by their drivers' pins
set counts {}
set area 0.0
set tie_pins {}
set widest {0 {}}
set heaviest {0 {}}
set farthest {0 {}}
set reaches {}
set wire 0.0
set longest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [lindex [lmap tie [list $tie_high $tie_low] {expr {[$master getName] eq [lindex $tie 0] ? [lindex $tie 1] : [continue]}}] 0]
  if {$pin eq ""} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_ties
  } else {
    dict incr counts [$master getName]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set output [$inst findITerm $pin]
  set net [$output getNet]
  if {$net eq "NULL"} {
    verdict dangling 0 "[$inst getName] drives no net"
    continue
  }
  lappend tie_pins "[$inst getName]/$pin"
  set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
  set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$fanout > [lindex $widest 0]} {
    set widest [list $fanout [$net getName]]
  }
  if {$fanout > $fanout_limit} {
    verdict fanout 0 "[$net getName] drives $fanout pins, more than $fanout_limit"
  }
  set capacitance 0.0
  foreach scene [sta::scenes] {
    set capacitance [expr {max($capacitance, [[get_nets [$net getName]] capacitance $scene max])}]
  }
  if {$capacitance > [lindex $heaviest 0]} {
    set heaviest [list $capacitance [$net getName]]
  }
  if {$capacitance > $capacitance_limit} {
    verdict capacitance 0 [format "%s loads its tie with %.1f fF, more than %.0f fF" [$net getName] \
      [expr {$capacitance * 1e15}] [expr {$capacitance_limit * 1e15}]]
  }
  lassign [$output getAvgXY] found tx ty
  set xs [list $tx]
  set ys [list $ty]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    lappend xs $x
    lappend ys $y
    set reach [ord::dbu_to_microns [expr {abs($x - $tx) + abs($y - $ty)}]]
    lappend reaches $reach
    if {$reach > [lindex $farthest 0]} {
      set farthest [list $reach "[$inst getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set wire [expr {$wire + $length}]
  set longest [expr {max($longest, $length)}]
}
if {![dict size $counts] || ![llength $reaches]} {
  error "ties: no tie nets found"
}
dict for {name count} $counts {
  puts "ties: $count $name"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "ties: %d tie cells, %.1f um2, and %d in the spare clusters" $total $area $spare_ties]
verdict tie_count [expr {$total <= $tie_limit}] "$total tie cells, target $tie_limit at most"
puts "ties: largest fanout [lindex $widest 0] on [lindex $widest 1]"
puts [format "ties: largest load %.1f fF on %s" [expr {[lindex $heaviest 0] * 1e15}] [lindex $heaviest 1]]
puts [format "ties: farthest load %.1f um, %s; mean %.1f um over %d loads" [lindex $farthest 0] [lindex $farthest 1] \
  [expr {[tcl::mathop::+ {*}$reaches] / [llength $reaches]}] [llength $reaches]]
puts [format "ties: half-perimeter of the tie nets %.1f mm in all, %.1f um at most" [expr {$wire / 1000}] $longest]

# the timer's own limits on the tie pins; other pins counted for comparison
utl::redirectStringBegin
report_check_types -max_fanout -max_capacitance -violators -no_line_splits
set text [utl::redirectStringEnd]
set rows [regexp -all -inline -line {^\S+/\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $text]
set tie_rows [lmap row $rows {expr {[lindex $row 0] in $tie_pins ? $row : [continue]}}]
puts "ties: the timer finds [llength $tie_rows] fanout or capacitance violations on tie pins, [expr {[llength $rows] - [llength $tie_rows]}] on other pins"
foreach row $tie_rows {
  verdict timer_limit 0 $row
}
if {[llength $rows] == 0 && [string match *VIOLATED* $text]} {
  error "ties: report_check_types lines not read"
}

# legal placement
utl::redirectStringBegin
set misplaced [catch {check_placement -verbose} message]
set text [utl::redirectStringEnd]
set findings [regexp -all -inline -line {^\[WARNING DPL-\d+\] .*$} $text]
verdict placement [expr {!$misplaced}] [expr {$misplaced ? "$message: [join $findings {; }]" : "check_placement clean"}]

# timing in func, as the placement stage reads it
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
foreach scene {slow fast} {
  puts [format "ties: %s setup %.3f ns, hold %.3f ns" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

if {[llength $failures]} {
  error "ties: FAIL [join [lsort -unique $failures] {, }]"
}
puts "ties: PASS"
