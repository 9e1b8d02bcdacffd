set block_name $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set stage $::env(ECO_STAGE)
source flow/$block_name/setup.tcl
source flow/lib/constraints.tcl

# Extraction reorders the stored wires, after which the detailed router misreads them, so it runs in a
# session of its own that writes no database.
read_db $::env(ECO_DB)
source flow/lib/eco_timing.tcl
foreach {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $release/IHP_rcx_patterns.rules
write_spef $build/$stage.spef

# sign-off's scaling of capacitance at the slow and fast corners
foreach corner {slow fast} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $capacitance_scale($corner) PF/" $build/$stage.spef > $build/$stage.$corner.spef
}
read_parasitics $build/$stage
report_stage "$stage, extracted with the release's rules"
