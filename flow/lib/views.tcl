set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set views $build/views
set view $::env(FLOW_VIEW)
set output $::env(FLOW_OUTPUT)
source flow/$block_name/setup.tcl
source flow/lib/constraints.tcl

read_db $build/final.odb

# layout views, which need no timing
switch $view {
  abstract {
    # one obstruction over the whole outline on each layer that holds a shape, Metal1 to TopMetal1
    write_abstract_lef -bloat_occupied_layers $output

    # The chip places its process monitor in the keep-out, so each obstruction is cut back to the outline
    # less the keep-out, and an OVERLAP polygon gives the block's L-shaped boundary. The keep-out is the
    # database's one hard placement blockage, which must stand at the north-east corner.
    set block [ord::get_db_block]
    set keepouts [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
    set die [$block getDieArea]
    set keepout [lindex $keepouts 0]
    if {[llength $keepouts] != 1 || [$keepout xMax] != [$die xMax] || [$keepout yMax] != [$die yMax]} {
      error "views: [llength $keepouts] hard placement blockages, where the keep-out must be one at the north-east corner"
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value [list [$die xMax] [$die yMax] [$keepout xMin] [$keepout yMin]] {expr {$value / double($dbu)}}] \
      width height west south
    set lef_file [open $output]
    set lef [read $lef_file]
    close $lef_file
    set outline_rect "RECT  0 0 $width $height ;"
    set obstructions [regexp -all -inline -line {^     RECT .*$} [string range $lef [string first "\n  OBS\n" $lef] end]]
    if {[llength $obstructions] == 0 || [llength [lsearch -all -exact -not $obstructions "     $outline_rect"]]} {
      error "views: the abstract's obstructions are not the whole outline on each layer: [lsort -unique $obstructions]"
    }
    set lef [string map [list $outline_rect "RECT  0 0 $width $south ;\n     RECT  0 $south $west $height ;"] $lef]
    set boundary "    LAYER OVERLAP ;\n     POLYGON  0 0 $width 0 $width $south $west $south $west $height 0 $height ;\n"
    set end_obstructions "  END\nEND $design\n"
    if {[string first $end_obstructions $lef] < 0} {
      error "views: no end of the obstructions in $output"
    }
    set lef [string map [list $end_obstructions "$boundary$end_obstructions"] $lef]
    set lef_file [open $output w]
    puts -nonewline $lef_file $lef
    close $lef_file
    puts [format "views: abstract keep-out %.2f %.2f %.2f %.2f um left free on %d layers" $west $south $width $height \
      [llength $obstructions]]
    exit
  }
  netlist {
    write_verilog $output
    exit
  }
  power_netlist {
    # supply ports and every cell's supply pins, for the chip's LVS
    write_verilog -include_pwr_gnd $output
    exit
  }
}

# One corner a session for the Liberty: with several corners loaded, write_timing_model gives the fast
# view the slow corner's clock-to-output. The SDC is written with the three corners loaded, so that each
# clock's reference register is the one nearest the mean arrival at every corner, since sign-off counts
# the budgets from each corner's own mean. Chosen at typical alone, the register read the frozen build's
# key input setup 16.5 ps optimistic at slow in run release14.
if {$view eq "constraints"} {
  set corners {slow typical fast}
  define_corners {*}$corners
  set scene_option(slow) {-corner slow}
  set scene_option(typical) {-corner typical}
  set scene_option(fast) {-corner fast}
} else {
  set corners [list $::env(FLOW_CORNER)]
  set scene_option($corners) {}
}
if {[info exists ::env(ECO_KIT)]} {
  # the late release's Liberty, with its banned cells' own Liberty only while the database holds one
  set release $::env(ECO_KIT)
  set banned {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1}
  set holds_banned 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      set holds_banned 1
      break
    }
  }
  foreach corner $corners {
    set cells [file tail [lindex $liberty($corner) 0]]
    read_liberty {*}$scene_option($corner) $release/$cells
    if {$holds_banned} {
      read_liberty {*}$scene_option($corner) $release/[regsub {^sg13g2_stdcell_} $cells sg13g2_stdcell_banned_]
    }
    foreach file [lrange $liberty($corner) 1 end] {
      read_liberty {*}$scene_option($corner) $file
    }
  }

  # the release's layer capacitance in the database's technology, as the ECO's own timing takes it
  set lef_file [open $release/sg13g2_tech.lef]
  set lef [read $lef_file]
  close $lef_file
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    regexp "\nLAYER $name\n(.*?)\nEND $name\n" $lef -> body
    regexp {CPERSQDIST\s+(\S+)} $body -> area_capacitance
    regexp {EDGECAPACITANCE\s+(\S+)} $body -> edge_capacitance
    set layer [[ord::get_db_tech] findLayer $name]
    $layer setCapacitance $area_capacitance
    $layer setEdgeCapacitance $edge_capacitance
  }
} else {
  foreach corner $corners {
    foreach file $liberty($corner) {
      read_liberty {*}$scene_option($corner) $file
    }
  }
}
set ::clock_tree_built 1

# The parasitics come ahead of the constraints, since the SDC measures the clocks' mean arrival as it
# is read. The Liberty reads them again afterwards, because the timer keeps each net's reduced model
# from before the SDC's loads (27 ps on the clock-to-output at typical).
foreach corner $corners {
  set spef $views/${design}_$corner.spef
  read_spef {*}$scene_option($corner) $spef
}
if {$view eq "liberty"} {
  # write_timing_model counts a clock port's driving cell into every arc, so the clock ports get none here
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in {clk axi_clk} ? [continue] : $port}}]
    if {[llength $ports]} {
      set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
    }
  }
  read_constraints constraints/func.sdc
  read_spef $spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $output
} elseif {$view eq "constraints"} {
  read_constraints constraints/$::env(FLOW_MODE).sdc
  write_sdc -no_timestamp $output
} else {
  error "views: no view $view"
}
