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

# One corner a session: with several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output.
set corner $::env(FLOW_CORNER)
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
  set cells [file tail [lindex $liberty($corner) 0]]
  read_liberty $release/$cells
  if {$holds_banned} {
    read_liberty $release/[regsub {^sg13g2_stdcell_} $cells sg13g2_stdcell_banned_]
  }
  foreach file [lrange $liberty($corner) 1 end] {
    read_liberty $file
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
  foreach file $liberty($corner) {
    read_liberty $file
  }
}
set ::clock_tree_built 1

# The parasitics come ahead of the constraints, since the SDC measures the clocks' mean arrival as it
# is read. The Liberty reads them again afterwards, because the timer keeps each net's reduced model
# from before the SDC's loads (27 ps on the clock-to-output at typical).
set spef $views/${design}_$corner.spef
read_spef $spef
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
