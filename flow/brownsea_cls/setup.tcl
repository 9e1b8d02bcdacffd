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

# Ties shared by position after placement. Each tie drives up to the Liberty's default fanout of 8 loads
# within a box as wide as a clock leaf, which is narrower than the channel between two facing SRAM pin edges.
set tie_fanout 8
set tie_distance 60.0

# Spare clusters for a fix in metal alone, on a grid over the logic band, in each channel between facing
# SRAM strips and east of the row, so that every cell lies within spare_reach um of a whole cluster.
# Each cluster is three rows of cells packed as listed, with its own ties of at most tie_fanout loads.
set spare_reach 200.0
set spare_band_rows 4
set spare_band_columns 12
set spare_channel_levels 3
set spare_east_levels 4
set spare_rows {
  {tie_0 sg13g2_tielo flop_0 sg13g2_sdfrbpq_1 mux sg13g2_mux2_1}
  {tie_1 sg13g2_tielo flop_1 sg13g2_sdfrbpq_1 xnor sg13g2_xnor2_1}
  {and_or_invert sg13g2_a21oi_1 or_and_invert sg13g2_o21ai_1 nand sg13g2_nand2_1 tie_2 sg13g2_tielo
   nor sg13g2_nor2_1 inverter_0 sg13g2_inv_2 inverter_1 sg13g2_inv_2 buffer sg13g2_buf_2 tie_3 sg13g2_tielo}
}

# clock trunk: buffers on an H-tree over the south band, with a branch up each channel; a region of the
# band is one cell of a grid of columns and rows, and each channel is a region of its own
set trunk_buffer sg13g2_buf_16
set band_columns 4
set band_rows 2

# Clock nets that drive no register, the trunk and the buffers down to the leaves, route on Metal4 and
# Metal5 alone, at a quarter of Metal2's resistance. The router takes one range for all of them, so
# every stage that routes sets the same.
set clock_layers Metal4-Metal5

# Each channel's trunk branch climbs the channel itself (mouth) or a gap between back-to-back strips
# beside one of its strips (gap). Its trunk end stands at this share of the strips' height from their
# south edge; the SRAM clock pins stand at half. Metal5 over the strips is full below their north end,
# where the global router took the branches round to trunk ends at 0.75, so they end there.
set channel_feed gap
set channel_height 0.97

# Below each region's trunk end, taps of at most 8 loads, each load a clock gate, an SRAM driver chain
# or a group buffer for up to 64 registers without a gate. Buffers below the trunk are chosen by load,
# the smallest whose limit in fF covers it, so that each takes about 0.2 ns at slow.
set tap_cells {sg13g2_buf_8 150 sg13g2_buf_16 1e9}
set tap_loads 8
set group_buffer sg13g2_buf_4
set group_size 64

# the SRAM clock pins of a channel share a chain of buffers from its tap, and lead the registers'
# balance point by about this much at slow
set sram_buffer sg13g2_buf_8
set sram_stages 2
set sram_lead 0.2

# a clock gate moves to its registers' centre only where its enable has this much setup slack at slow
# with ideal clocks
set gate_move_slack 2.5

# leaves of at most eight registers, as the kit's fanout limit asks
set leaf_cluster_size 8
set leaf_cells {sg13g2_buf_4 80 sg13g2_buf_8 160 sg13g2_buf_16 1e9}

# Branches that arrive early at slow are lengthened with buffers at their input, each worth about
# pad_delay, towards the branch below which balance_share of the clock's registers lie, as judged on a
# global route with the flow's settings.
set pad_buffer sg13g2_buf_4
set pad_delay 0.14
set pad_rounds 4
set balance_share 0.9

# the axi_clk tree padded at its root to within 50 ps of the clk tree at the crossing registers
set clock_pad_buffer sg13g2_buf_4
set clock_balance_ns 0.05

# repair after the tree, at both corners; the late kit release bans drive-1 buffers and inverters,
# so repair leaves them out and hold takes drive-2 buffers
set repair_dont_use {sg13g2_buf_1 sg13g2_inv_1}
set setup_margin 0.05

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
# a driver slower than this on a path short of the setup margin is upsized or buffered (electrical.tcl)
set routed_setup_slew 1.0
# On the flow's extraction no worst slack of release 1.0 read more than 7 ps above sign-off's, in any
# corner or mode (record "Hand-off views"), so the routed repair keeps 30 ps of hold. The ECO keeps
# release 1.0's 60 ps, since it is timed with the late release's Liberty and capacitance.
set routed_hold_margin 0.03
set eco_hold_margin 0.06
set electrical_buffer sg13g2_buf_8
set antenna_rounds 3
