include = "signoff/tfm_top.limits.toml"
design = "designs/tfm_top.json"

[files]
synth = "build/tfm_top/synth.v"
def = "build/tfm_top/final.def"
gds = "build/tfm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tfm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfm_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tfm_top_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tfm_partition"
lef = "build/tfm_partition/tfm_partition.lef"
gds = "build/tfm_partition/final.gds"
lib = { slow = "build/tfm_partition/tfm_partition_slow.lib", typical = "build/tfm_partition/tfm_partition_typ.lib", fast = "build/tfm_partition/tfm_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# the delay-solve phase of the workload run, between the figures it prints
[power]
workload = "test=workload"
from_ns = "solve_start_ns"
to_ns = "solve_end_ns"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "echo_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "image_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
