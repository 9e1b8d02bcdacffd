source flow/brownsea_cls/setup.tcl
source flow/lib/constraints.tcl

# One mode and the fast corner a session. Each hold cell is put in the class of the worst hold path
# through its input: the kind of its start and of its end. Cells that the mode leaves on no timed path
# are written to HOLD_LEFT for the next mode's session.
set database $::env(HOLD_DB)
set parasitics $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set cells_file $::env(HOLD_CELLS)
foreach file [list $database $parasitics constraints/$mode.sdc] {
  if {![file readable $file]} {
    error "hold_paths: cannot read $file"
  }
}
read_db $database
set block [ord::get_db_block]

# the kit's standard cells, or the late release's where HOLD_RELEASE names its folder
set cells [lindex $liberty(fast) 0]
if {[info exists ::env(HOLD_RELEASE)]} {
  read_liberty $::env(HOLD_RELEASE)/[file tail $cells]
} else {
  read_liberty $cells
}
foreach file [lrange $liberty(fast) 1 end] {
  read_liberty $file
}
set ::clock_tree_built 1
read_spef $parasitics
read_constraints constraints/$mode.sdc

# the cells to place: every hold cell in the first mode, as check_hold_buffers.tcl counts them
if {$cells_file eq "all"} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
} else {
  set file [open $cells_file]
  set names [split [string trim [read $file]] \n]
  close $file
}
if {$cells_file eq "all" && ![llength $names]} {
  error "hold_paths: $database holds no hold cell"
}

# cell area as check_hold_buffers.tcl counts it, without fill, decap, diodes and macros
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# a start or end point by kind: a port by its interface, a register by its clock and pin
proc port_kind {name} {
  set base [regsub {\[\d+\]$} $name {}]
  switch -regexp -- $base {
    {^s_axi_} { return "AXI port" }
    {^key\d_} { return "key port" }
    {^desc_} { return "descriptor port" }
    {^(rst_n|axi_rst_n)$} { return "reset port" }
    {^scan_} { return "scan port" }
  }
  error "hold_paths: port $name has no kind"
}
proc point_kind {point clock} {
  set slash [string last / $point]
  set name [expr {$slash < 0 ? $point : [string range $point 0 [expr {$slash - 1}]]}]
  # the timer prints bus bits plain, the database holds them escaped
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return [port_kind $point]
  }
  if {[[$inst getMaster] isBlock]} {
    return "SRAM"
  }
  switch -- [string range $point [expr {$slash + 1}] end] {
    RESET_B { return "$clock register reset" }
    SCD - SCE { return "$clock register scan input" }
  }
  return "$clock register"
}

set left {}
set classes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "hold_paths: no cell $name in $database"
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getName]
    }
  }
  utl::redirectStringBegin
  report_checks -path_delay min -through [get_pins $input] -format short
  set text [utl::redirectStringEnd]
  if {[regexp {No paths found} $text]} {
    lappend left $name
    continue
  }
  utl::redirectStringBegin
  report_checks -path_delay min -through [get_pins $input] -format end
  set end_text [utl::redirectStringEnd]
  if {![regexp {Startpoint: (\S+)\s*\(([^)]*)\)} $text -> start start_text]
      || ![regexp {Endpoint: \S+\s*\(([^)]*)\)} $text -> end_paren]
      || ![regexp -line {^(\S+)\s+(?:\(\S+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $end_text -> end slack]} {
    error "hold_paths: cannot read the path through $input: $text $end_text"
  }
  set start_clock [expr {[regexp {clocked by (\S+)} $start_text -> clock] ? $clock : "-"}]
  set end_clock [expr {[regexp {clocked by (\S+)} $end_paren -> clock] ? $clock : "-"}]
  set class "[point_kind $start $start_clock] to [point_kind $end $end_clock]"
  dict incr classes $class
  set area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  puts [format "hold_paths %s %s %.2f %s %s %s {%s}" $mode $name $area $start $end $slack $class]
}

set file [open $::env(HOLD_LEFT) w]
puts -nonewline $file [join $left \n]
close $file
dict for {class count} $classes {
  puts "hold_paths: $mode $count cells, $class"
}
puts [format "hold_paths: cell area %.1f" $cell_area]
puts "hold_paths: $mode [expr {[llength $names] - [llength $left]}] of [llength $names] cells on a timed path, [llength $left] left"
