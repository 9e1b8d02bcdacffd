set design brownsea_cls
set num_banks [expr {[info exists ::env(NUM_BANKS)] ? $::env(NUM_BANKS) : 5}]

# sources as design.json lists them; its first list is the design's, the bench's comes later
set design_json [open design.json]
regexp {"files":\s*\[([^\]]*)\]} [read $design_json] -> file_list
close $design_json
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set liberty(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set liberty(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Mapping and repair never choose clock gates or latches, which the RTL and the scan stitching instantiate,
# nor the delay cells, which the late kit release bans, the bus keeper or the antenna diode.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_sighold sg13g2_antennanp
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# synthesis
set clock_period_ps 8333

# floorplan
set utilization 0.52
set aspect_ratio 1.5
set die_size {}
set core_margin 10.08
set keepout_size 200.0
set channel_width [expr {$num_banks >= 5 ? 80.0 : 100.0}]
set channel_floor 64.0
set pair_gap 20.0
set keepout_gap 20.0
set mouth_depth 15.0
set pin_pitch 2.4
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set pin_layer(horizontal) Metal3
set pin_layer(vertical) Metal2

# power grid
set supply_nets {VDD VSS}
set rail_width 0.44
set strap_width(Metal5) 2.0
set strap_pitch(Metal5) 52.92
set strap_width(TopMetal1) 4.0
set strap_pitch(TopMetal1) 30.24

# scan: chains stitched by location in columns about as wide as the cells' spread allows
set scan_chains 8
set scan_main_clock clk
set scan_first_stages {*reset.first*}
set scan_lockup_cell sg13g2_dllrq_1
set scan_column_width 40.0

# placement
set place_density 0.60
set port_buffer sg13g2_buf_2
# the late kit release bans these; a free site beside each lets the ECO upsize them in place
set drive_one_cells {sg13g2_buf_1 sg13g2_inv_1}

# clock tree: leaves of 8 at most, as the kit's fanout limit asks, and the axi_clk tree padded at its
# root to within 50 ps of the clk tree at the crossing registers
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 100
set clock_pad_buffer sg13g2_buf_4
set clock_balance_ns 0.05

# repair after the tree, at both corners; the late kit release bans drive-1 buffers and inverters,
# so repair leaves them out and hold takes drive-2 buffers
set repair_dont_use {sg13g2_buf_1 sg13g2_inv_1}
set setup_margin 0.05
set hold_margin 0.03

# routing: Metal2 crowds first, so it keeps the most in reserve
set route_adjustment(Metal2) 0.5
set route_adjustment(Metal3) 0.3
set route_adjustment(Metal4) 0.15
set route_adjustment(Metal5) 0.15
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# hand-off views
set liberty(typical) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# repair on the routed database: extraction as sign-off runs it, with its per-cut via resistance in ohms
# and its scaling of capacitance at the slow and fast corners
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set routed_slew_margin 10
set routed_cap_margin 10
set routed_setup_margin 0.05
set routed_hold_margin 0.06
set electrical_buffer sg13g2_buf_8
set antenna_rounds 3
