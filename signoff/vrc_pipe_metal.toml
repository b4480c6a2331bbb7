# Pipeline partition vrc_pipe after a metal-only change
include = "signoff/vrc_pipe.limits.toml"
design = "designs/vrc_pipe.json"

# The release's final database, and the change's own build folder
[vars]
start = "build/vrc_pipe/final.odb"
trial = "build/metal/vrc_pipe"

[files]
synth = "build/vrc_pipe/synth.v"
odb = "$trial/final.odb"
gds = "$trial/final.gds"

# Only connections and metal may change: every cell, fill included, stays where the release placed it
[frozen]
start = "$start"
keep = ["base_layers", "pins", "ports", "outline"]
reason = "a metal-only change reconnects spare cells and ties and reroutes the nets that it touches, so the base layers, pins, ports and outline must equal the release's"

# Modes, at the specification's 120 MHz
[[mode]]
name = "func"
sdc = ["constraints/vrc_pipe.func.sdc"]
vars = { VRC_CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/vrc_pipe.shift.sdc"]
vars = { VRC_CLK_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc = ["constraints/vrc_pipe.bist.sdc"]
vars = { VRC_CLK_PERIOD = "8.333" }

# Port budgets
#
# Every path across the partition edge starts or ends at a register of the top, such as the ring's own stage
# per hop or the distribution, collection and register port registers. The top's side of the hop, that register
# with the wire and buffers across the cross, gets half the 8.333 ns period (4.167 ns). The partition keeps the
# other half, less 0.25 ns of uncertainty, for the path between the pin and its own register. In scan shift each
# side gets a quarter of the 40 ns tester period, as at the top. Every port is driven and loaded as by the top's
# buffers.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Memories, simulated by the project's models, which check the BIST_EN rule and can hold a stuck bit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low until then"

# Inputs of the shared voxel bundle and test port that the partition leaves unread
[[allow]]
what = "unread_input"
names = ["in_flags[5]"]
reason = "every partition takes the whole flag bundle that the distributor broadcasts. A section ends on the drain request rather than the last-slice flag"

# Partition bench
#
# It drives the partition's own ports, which the top never does: a drain straight after BIST, a reset pulse
# between two clock edges, slice weights that change from slice to slice, and BIST with a stuck bit in the
# reflectance map. It never asserts reset while BIST runs, so the models may stop on an access next to every
# BIST_EN edge, falling ones included (SRAM_STRICT_BIST_EN).
[[extra_bench]]
top = "vrc_pipe_tb"
files = ["tb/vrc_pipe_tb.sv"]
timescale = "1ns/1ps"
defines = ["SRAM_STRICT_BIST_EN"]
plusargs = ["+test=bist", "+test=reset", "+test=weights", "+test=bist_fault +sram_stuck=u_map:300:2:0"]

[[extra_bench]]
top = "vrc_pipe_release_tb"
files = ["tests/vrc_pipe_release_tb.sv"]
timescale = "1ns/1ps"
defines = ["SRAM_STRICT_BIST_EN"]
plusargs = ["+test=release", "+test=bypass", "+test=pulse"]

# Power on the top's power-virus run, over its measured window
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
