include = ["signoff/brownsea_cls.limits.toml", "signoff/brownsea_cls.power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

[files]
synth = "build/brownsea_cls/synth.v"
odb = "build/brownsea_cls/final.odb"
gds = "build/brownsea_cls/final.gds"

# The kit's own Liberty in place of the copy that sign-off takes by default, an older revision of
# the same views (0.1.3, against the kit's 0.1.4) whose cells are faster: on the frozen build it read
# setup 239 ps and hold 37 ps better than the kit, which the flow and the ECO time with.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets pass through reset_sync, which asserts and releases on its own clock"

# the workload's activity once the table initialisation has ended
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other, added by the scan stitching"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses and the byte offset is ignored, as the interface specification states"

