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

# power in the delay-solve window: release 1.6's 21.72 mW less the clock power that its latency-keeping tree cost
[[goal]]
figure = "power_mw"
max = 20.5

# the delay-solve phase of the workload run by default; the scan-shift
# workload is the variant -D workload=test=scan -D from=shift_start_ns -D to=shift_end_ns -D mode=shift
[power]
mode = "$mode"
workload = "$workload"
from_ns = "$from"
to_ns = "$to"

# the boundary budget of constraints/budget/tfm_partition_boundary.sdc, from the routed top's loads and drivers
# (constraints/budget/tfm_partition_boundary_table.txt); make boundary-check holds the two equal
[[timing.port]]
name = "bist_fail*"
load_ff = 130

[[timing.port]]
name = "cfg_rdata*"
load_ff = 180

[[timing.port]]
name = "cfg_rvalid*"
load_ff = 90

[[timing.port]]
name = "ctrl_solve_busy*"
load_ff = 120

[[timing.port]]
name = "ctrl_solve_issued*"
load_ff = 130

[[timing.port]]
name = "ctrl_sum_busy*"
load_ff = 110

[[timing.port]]
name = "ctrl_sum_released*"
load_ff = 90

[[timing.port]]
name = "partial_sum*"
load_ff = 210

[[timing.port]]
name = "partial_valid*"
load_ff = 30

[[timing.port]]
name = "scan_out*"
load_ff = 150

[[timing.port]]
name = "tx_delay_out_data*"
load_ff = 220

[[timing.port]]
name = "tx_delay_out_valid*"
load_ff = 90

[[timing.port]]
name = "bist_addr*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bist_background*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bist_clear*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "bist_enable*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "bist_read*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cfg_addr*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "cfg_valid*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "cfg_wdata*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "cfg_write*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "ctrl_element*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "ctrl_op*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "ctrl_valid*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "echo_data*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "echo_valid*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "rst_n*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "scan_en*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "scan_in*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "test_mode*"
driver = "sg13g2_buf_1"

[[timing.port]]
name = "tx_delay_in_data*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "tx_delay_in_valid*"
driver = "sg13g2_buf_2"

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

[[rebuilt]]
committed = "views/tfm_partition/tfm_partition_spares.txt"
built = "build/handoff/tfm_partition/tfm_partition_spares.txt"
