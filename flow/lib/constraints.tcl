# Read a mode's constraints, and stop on any warning from the timer, such as a name that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "constraints: $file gave [llength $warnings] timer warnings, the first: [lindex $warnings 0]"
  }
}

# Stop on an endpoint or input that no clock or delay constrains. Until the chains are stitched, the scan
# data and enable pins of the scan flops are open, and only they may stand unconstrained.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set text [utl::redirectStringEnd]
  set open_scan_pins [regexp -all -line {^  \S+/SC[DE]$} $text]
  set text [regsub -all -line {^  \S+/SC[DE]\n} $text ""]
  set text [regsub -all -line {^Warning: There are \d+ unconstrained endpoints.\n(?=(Warning|$))} $text ""]
  puts "constraints: $open_scan_pins scan pins wait for stitching"
  if {[string trim $text] ne ""} {
    puts -nonewline $text
    error "constraints: check_setup found unconstrained logic"
  }
}

# After placement the flow leaves scan_en free, so that the shift paths into the scan data pins get hold
# repair with the functional ones. Its own paths are held by case analysis in every mode at sign-off.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]

  # The functional constraints leave out the hold of the resets into their synchronisers and of the
  # scan inputs, which the test modes time from the clock's mean arrival with no budget. The flow times
  # them the same way, so that its hold repair covers what sign-off measures in the shift mode.
  set test_inputs [get_ports {rst_n axi_rst_n scan_in*}]
  unset_path_exceptions -hold -from [get_ports {rst_n axi_rst_n}]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_input_delay $test_inputs
  set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports {rst_n scan_in*}]
  # axi_rst_n reaches the first stages of an axi_clk and of a clk synchroniser. In the test modes axi_clk
  # comes without its 0.5 ns port window, which here delays the axi_clk capture alone, so the axi_clk
  # stage is timed 0.5 ns harder than in sign-off's shift mode and the clk stage as there. Its hold
  # started 0.5 ns late in release 1.3, when a gate stood before the clk stage, and run release14 missed
  # the clk stage's hold by 11 ps in the shift and capture modes.
  set_input_delay {*}[at_mean_arrival axi_clk] 0.0 [get_ports axi_rst_n]
  # rst_n also reaches the first stage of an axi_clk synchroniser, whose capture the window delays
  # by 0.5 ns that no offset at rst_n can take back; sign-off's shift mode times that one path.
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks axi_clk]
}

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
