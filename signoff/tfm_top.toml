include = "signoff/tfm_top.limits.toml"
design = "designs/tfm_top.json"

[vars]
workload = "test=workload"
from = "solve_start_ns"
to = "solve_end_ns"
mode = "func"

[files]
synth = "build/tfm_top/synth.v"
def = "build/tfm_top/fill.def"
gds = "build/tfm_top/fill.gds"

# the fill stage adds the metal fill to the final database and the device fill to the GDS alone. Every item stays,
# and every layer that takes no fill; the wires on the filled layers are held to the final stage's by the project's
# XOR of the layouts without their fill (make fill-xor), since this check counts fill as a change of its layer
[frozen]
start = "build/tfm_top/final.def"
keep = ["ports", "netlist", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "the fill stage adds fill alone, and changes no cell, wire, via or pin of the final database"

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
model = ["tb/tfm_sram_fault.sv", "tb/tfm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/tfm_sram_fault.sv", "tb/tfm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/tfm_sram_fault.sv", "tb/tfm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "tfm_partition"
lef = "build/tfm_partition/tfm_partition.lef"
gds = "build/tfm_partition/fill.gds"
lib = { slow = "build/tfm_partition/tfm_partition_slow.lib", typical = "build/tfm_partition/tfm_partition_typ.lib", fast = "build/tfm_partition/tfm_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# the chip's power in the delay-solve window: four partitions at 20.5 mW and the top's own, with its clock gates
[[goal]]
figure = "power_mw"
max = 93.0

# the delay-solve phase of the workload run by default; the scan-shift
# workload is the variant -D workload=test=scan -D from=shift_start_ns -D to=shift_end_ns -D mode=shift
[power]
mode = "$mode"
workload = "$workload"
from_ns = "$from"
to_ns = "$to"
# three supply taps a net on each of the north and south edges, fed where they leave the die, as the grid stage
# writes them (build/tfm_top/pdn_taps.txt); the supply check compares the two
sources.VDD = [["TopMetal2", 581.77, 2402.96], ["TopMetal2", 1707.85, 2402.96], ["TopMetal2", 2833.93, 2402.96], ["TopMetal2", 581.77, 1.12], ["TopMetal2", 1707.85, 1.12], ["TopMetal2", 2833.93, 1.12]]
sources.VSS = [["TopMetal2", 546.58, 2402.96], ["TopMetal2", 1743.04, 2402.96], ["TopMetal2", 2798.74, 2402.96], ["TopMetal2", 546.58, 1.12], ["TopMetal2", 1743.04, 1.12], ["TopMetal2", 2798.74, 1.12]]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_host.request"]
modes = ["func"]
reason = "the host's request level enters the core through the two-flop u_reg_core.u_request_sync, which has no reset; the synchronized host reset masks its output on a core_clk edge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_host.request_write", "u_reg_host.request_addr", "u_reg_host.request_wdata"]
modes = ["func"]
reason = "the fields have no reset and load only when a new request is sampled, and the host holds them while reg_req is high, so neither reset changes them; the core reads them only while the synchronized request is high, which ends two core edges after the request falls or on the core_clk edge on which the synchronized host reset arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack"]
modes = ["func"]
reason = "the core's acknowledge level returns to the host through the two-flop u_reg_host.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
modes = ["func"]
reason = "the read data is loaded no later than the edge on which core_ack rises, and a register read acknowledged on the edge before a core reset clears the engine takes the register's reset value two edges after the acknowledge; it is then held while the acknowledge is high, and the host samples it once, on the rising edge of the synchronized acknowledge, at least two host cycles after core_ack rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously on the core logic and the partitions and is released through u_core_reset_sync. The handshake registers, on host_rst_n alone, decide an acknowledge from one bit: the applying edge of a register access, whose data a reset found on the next edge replaces with the register's reset value, or the completed flag of a table access, set a core cycle after the access took effect so that a reset that disturbs the access has cleared it first. u_echo_ingress.interrupted loads only with a taken beat, and its u_stream_reset_sync is reset by host_rst_n OR core_rst_n, so it asserts only while both pins are low and neither reset alone clears the marker. host_rst_n asserts asynchronously on the host side, and reaches the core side of the handshake only through the two-flop u_handshake_reset_sync, as a clear on a core_clk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode core_rst_n drives every reset net straight past the synchronizers and is held inactive by the tester while clocks run, and host_rst_n reaches only the bypassed synchronizers"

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

# the REVISION register around both resets; sign-off counts an extra bench outside release runs only
[[extra_bench]]
top = "tfm_revision_tb"
files = ["tb/tfm_revision_tb.sv"]
plusargs = ["+test=revision_reset", "+test=revision_release", "+test=revision_held", "+test=revision_write",
            "+test=revision_decode"]

[[fault]]
patch = "tests/faults/error_clear_wins.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/early_core_release.patch"
fails = "bench:run/test=resets"

# the chip holds over 10,000 cells, so its decks run as at a release; the kit's density rules run on the filled layout
[decks]
extra_rules = false
density = true

# the committed hand-off views are the ones that make handoff writes from this layout
[[rebuilt]]
committed = "views/tfm_top/tfm_top.lef"
built = "build/handoff/tfm_top/tfm_top.lef"

[[rebuilt]]
committed = "views/tfm_top/tfm_top_*.lib"
built = "build/handoff/tfm_top/tfm_top_*.lib"

[[rebuilt]]
committed = "views/tfm_top/tfm_top_spares.txt"
built = "build/handoff/tfm_top/tfm_top_spares.txt"
