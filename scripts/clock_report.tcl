source flow/brownsea_cls/setup.tcl
source flow/lib/constraints.tcl

# One corner a session: with several corners loaded, the clock latencies mix.
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  error "clock_report: CLOCK_CORNER is $corner, not slow or fast"
}
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_SPEF)
foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}
read_db $database

# the kit's standard cells, or the late release's where CLOCK_RELEASE names its folder; the release's
# banned cells are read only while the database still holds one
set cells [lindex $liberty($corner) 0]
if {[info exists ::env(CLOCK_RELEASE)]} {
  set release $::env(CLOCK_RELEASE)
  set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
  set holds_banned 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      set holds_banned 1
      break
    }
  }
  read_liberty $release/[file tail $cells]
  if {$holds_banned} {
    read_liberty $release/[regsub {^sg13g2_stdcell_} [file tail $cells] sg13g2_stdcell_banned_]
  }
} else {
  read_liberty $cells
}
foreach file [lrange $liberty($corner) 1 end] {
  read_liberty $file
}

# parasitics before the constraints, since the SDC measures the clocks' mean arrival as it is read
set ::clock_tree_built 1
read_spef $parasitics
read_constraints constraints/func.sdc
sta::find_timing_cmd 1

# one line a figure: corner, clock or crossing, figure, value, pin
proc figure {name subject value {pin -}} {
  if {![string is double -strict $value] || [string match -nocase *nan* $value] || abs($value) > 1000.0} {
    error "clock_report: $subject $name is $value"
  }
  puts [format "clock_report %s %s %s %.3f %s" $::corner $subject $name $value $pin]
}
proc count {name subject value} {
  if {![string is integer -strict $value] || $value <= 0} {
    error "clock_report: $subject $name is $value"
  }
  puts [format "clock_report %s %s %s %d -" $::corner $subject $name $value]
}

# {clock ns}: the arrival of each clock's rising edge as a rise at the pin, early or late, counted
# from the clock's own edge; ideal clocks do not count
proc rise_arrivals {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {[dict exists $found $clock]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock]]
      }
      dict set found $clock $time
    }
    $paths finish
  }
  return $found
}

# every net of the clock trees carries extracted parasitics; the tree builder's dummy loads drive none
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set port [[ord::get_db_block] findBTerm $name]
  set net [expr {$port ne "NULL" ? [$port getNet] : [[sta::sta_to_db_pin $pin] getNet]}]
  if {$net eq "NULL" || ![llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
    continue
  }
  if {[dict size [rise_arrivals $pin max]] && [incr bare] <= 10} {
    puts "clock_report: clock driver $name has no parasitics"
  }
}
if {$bare} {
  error "clock_report: $bare clock drivers without parasitics from $parasitics"
}

# Insertion delay counts from the clock port. The port's own arrival is the SDC's source latency
# (axi_clk's 0 to 0.5 ns window at the ports), and is taken off every sink.
set clocks {clk axi_clk}
foreach clock $clocks {
  if {[sta::find_clock $clock] eq "NULL"} {
    error "clock_report: the constraints define no clock $clock"
  }
  foreach side {min max} label {early late} {
    set port_arrival($clock,$side) [dict get [rise_arrivals [sta::find_pin $clock] $side] $clock]
    figure source_latency_${label}_ns $clock $port_arrival($clock,$side)
  }
}

# Sinks are the clock pins of flip-flops and latches (register), of the clock gates (gate), each of
# which starts a branch of its own, and of the SRAMs (sram). Every SRAM is on clk, and every register
# and clock gate must be reached by one of the two clocks. The spare flip-flops' clock pins are tied low.
set groups {clk {register gate sram} axi_clk {register gate}}
set sinks {}
set registers [llength [lmap pin [all_registers -clock_pins] {
  expr {[string match spare_* [get_full_name [$pin instance]]] ? [continue] : $pin}
}]]
set reached_registers 0
foreach clock $clocks {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    error "clock_report: $clock reaches no register clock pin"
  }
  foreach pin $pins {
    set group [expr {[get_property [$pin instance] is_memory] ? "sram" : "register"}]
    dict set sinks $clock $group [get_full_name $pin] $pin
    incr reached_registers
  }
}
if {$reached_registers != $registers} {
  error "clock_report: $reached_registers of $registers register clock pins are reached by clk or axi_clk"
}
foreach gate [get_cells -filter is_clock_gate *] {
  set pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
  if {[llength $pin] != 1} {
    error "clock_report: clock gate [get_full_name $gate] has [llength $pin] clock pins"
  }
  set reached [dict keys [rise_arrivals $pin max]]
  if {[llength $reached] != 1 || [lindex $reached 0] ni $clocks} {
    error "clock_report: clock gate [get_full_name $gate] is reached by clocks {$reached}"
  }
  dict set sinks [lindex $reached 0] gate [get_full_name $pin] $pin
}

# insertion delay of each sink, early and late, with the port's arrival taken off
dict for {clock names} $groups {
  foreach group $names {
    if {![dict exists $sinks $clock $group]} {
      error "clock_report: $clock reaches no $group clock pin"
    }
    count ${group}_sinks $clock [dict size [dict get $sinks $clock $group]]
    dict for {name pin} [dict get $sinks $clock $group] {
      foreach side {min max} {
        set arrivals [rise_arrivals $pin $side]
        if {![dict exists $arrivals $clock]} {
          error "clock_report: no $side arrival of $clock at $name"
        }
        set insertion($clock,$side,$name) [expr {[dict get $arrivals $clock] - $port_arrival($clock,$side)}]
        lappend ranked($clock,$group,$side) [list $insertion($clock,$side,$name) $name]
      }
    }
  }
}
if {[dict exists $sinks axi_clk sram]} {
  error "clock_report: axi_clk reaches [dict size [dict get $sinks axi_clk sram]] SRAM clock pins"
}

# extremes of each group, and the skew over all sinks of a clock
dict for {clock names} $groups {
  foreach side {min max} label {early late} {
    set all {}
    foreach group $names {
      set order [lsort -real -index 0 $ranked($clock,$group,$side)]
      lappend all {*}$order
      figure ${group}_${label}_min_ns $clock {*}[lindex $order 0]
      figure ${group}_${label}_max_ns $clock {*}[lindex $order end]
    }
    set all [lsort -real -index 0 $all]
    figure skew_${label}_ns $clock [expr {[lindex $all end 0] - [lindex $all 0 0]}]
  }
}

# Crossing registers: each register of one clock that a register of the other clock reaches through
# logic, paired with every one that reaches it. The scan data and enable pins are left out, since the
# chains cross between the clocks only in the test modes.
proc register_names {clock} {
  return [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
}
proc clock_pin {cell} {
  return [get_full_name [get_pins -of_objects $cell -filter "direction == input && is_register_clock"]]
}
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set launchers [register_names $launch]
  set captures [register_names $capture]
  set reached [get_fanout -from [get_pins -of_objects [all_registers -clock $launch -cells] -filter "direction == output"] \
    -endpoints_only -only_cells -flat]
  set pairs {}
  foreach cell $reached {
    if {[get_full_name $cell] ni $captures} {
      continue
    }
    set data [get_pins -of_objects $cell -filter "direction == input && is_clock == 0 && lib_pin_name != SCD && lib_pin_name != SCE"]
    foreach start [get_fanin -to $data -startpoints_only -only_cells -flat] {
      if {[get_full_name $start] in $launchers} {
        lappend pairs [list [clock_pin $start] [clock_pin $cell]]
      }
    }
  }
  set pairs [lsort -unique $pairs]
  set subject ${launch}_to_$capture
  if {![llength $pairs]} {
    error "clock_report: no register of $launch reaches a register of $capture"
  }
  count crossing_pairs $subject [llength $pairs]
  count launch_registers $subject [llength [lsort -unique [lmap pair $pairs {lindex $pair 0}]]]
  count capture_registers $subject [llength [lsort -unique [lmap pair $pairs {lindex $pair 1}]]]

  # offset: the capturing clock's insertion delay minus the launching clock's, both early or both late
  foreach side {min max} label {early late} {
    set offsets {}
    foreach pair $pairs {
      lassign $pair from to
      lappend offsets [list [expr {$insertion($capture,$side,$to) - $insertion($launch,$side,$from)}] $from->$to]
    }
    set offsets [lsort -real -index 0 $offsets]
    figure offset_${label}_min_ns $subject {*}[lindex $offsets 0]
    figure offset_${label}_max_ns $subject {*}[lindex $offsets end]
  }
}
puts "clock_report: $corner done"
