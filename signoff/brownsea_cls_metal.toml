include = ["signoff/brownsea_cls.limits.toml", "signoff/brownsea_cls.power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 3

# the frozen build, the ECO's build, the metal fix's build and the late kit release's run-time views, as make places them
[vars]
frozen = "build/brownsea_cls"
eco = "build/brownsea_cls_eco"
metal = "build/brownsea_cls_metal"
release = "build/kit_release"

[files]
synth = "$frozen/synth.v"
odb = "$metal/final.odb"
gds = "$metal/final.gds"

# The fix puts two spare inverters in series into one net and routes only the nets that it touches,
# so every cell and fill cell of the ECO stays as it was, and the logic differs by an inverter pair alone.
[frozen]
start = "$eco/final.odb"
keep = ["base_layers", "logic", "ports", "clock_tree", "pins", "pin_order", "outline"]

# The late release: its Liberty without the banned cells, and its extraction rules and technology LEF
# with 10% more capacitance on Metal2 to Metal5. The banned cells' own Liberty is given only so that the
# synthesised netlist, which holds them, can be read for the equivalence checks.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "$release/IHP_rcx_patterns.rules"
lib = "$release/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["$release/sg13g2_stdcell_banned_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "$release/IHP_rcx_patterns.rules"
lib = "$release/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["$release/sg13g2_stdcell_banned_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "$release/IHP_rcx_patterns.rules"
lib = "$release/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["$release/sg13g2_stdcell_banned_fast_1p32V_m40C.lib"]

[platform]
lef = ["$release/sg13g2_tech.lef", "$release/sg13g2_stdcell.lef"]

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
