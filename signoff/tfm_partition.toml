include = "signoff/tfm_partition.limits.toml"
design = "designs/tfm_partition.json"

[vars]
workload = "test=workload"
from = "solve_start_ns"
to = "solve_end_ns"
mode = "func"

[files]
synth = "build/tfm_partition/synth.v"
def = "build/tfm_partition/fill.def"
gds = "build/tfm_partition/fill.gds"

# the fill stage adds the metal fill to the final database and the device fill to the GDS alone. Every item stays,
# and every layer that takes no fill; the wires on the filled layers are held to the final stage's by the project's
# XOR of the layouts without their fill (make fill-xor), since this check counts fill as a change of its layer
[frozen]
start = "build/tfm_partition/final.def"
keep = ["ports", "netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the fill stage adds fill alone, and changes no cell, wire, via or pin of the routed partition"

[[mode]]
name = "func"
sdc = ["constraints/tfm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfm_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tfm_partition_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/tfm_sram_fault.sv", "tb/tfm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/tfm_sram_fault.sv", "tb/tfm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the image buffers of the top, which the bench around this level needs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/tfm_sram_fault.sv", "tb/tfm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the partition's own ports, which the top's bench cannot reach
[[extra_bench]]
top = "tfm_partition_tb"
files = ["tb/tfm_partition_tb.sv"]
plusargs = ["+test=config", "+test=solve"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# the delay-solve phase of the workload run by default; the scan-shift
# workload is the variant -D workload=test=scan -D from=shift_start_ns -D to=shift_end_ns -D mode=shift
[power]
mode = "$mode"
workload = "$workload"
from_ns = "$from"
to_ns = "$to"

# the top keeps 65% of the period on each side of a registered boundary
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock and reset are selected at the top, so test mode changes nothing inside it; the port keeps the test controls of both levels alike"

[[allow]]
what = "unread_input"
names = ["tx_delay_in_valid"]
reason = "the sum takes the broadcast transmit delay in a fixed cycle of its lock-step schedule; the valid is read only by an assertion of the RTL"

# the kit's density rules are not run here: they are rules of a whole die, and are judged on the merged chip, whose
# run reads this filled GDS (signoff/tfm_top.toml); the partition leaves TopMetal2 to the top, so the global TM2.c
# rule can't hold on this block alone
# the committed hand-off views are the ones that make handoff writes from this layout
[[rebuilt]]
committed = "views/tfm_partition/tfm_partition.lef"
built = "build/handoff/tfm_partition/tfm_partition.lef"

[[rebuilt]]
committed = "views/tfm_partition/tfm_partition_*.lib"
built = "build/handoff/tfm_partition/tfm_partition_*.lib"
