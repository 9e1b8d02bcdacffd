set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
source flow/$block_name/setup.tcl
set_thread_count 8

# views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# The standard cells' views are the flow's run-time copies (flow.mk), in which the antenna diode's
# pin carries no fanout load, since sign-off sets the diodes aside when it counts fanout.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner build/flow_liberty/[file tail [lindex $liberty($corner) 0]]
  foreach file [lrange $liberty($corner) 1 end] {
    read_liberty -corner $corner $file
  }
}
