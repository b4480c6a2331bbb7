# Volume ray-casting core vrc_core, top level, after a metal-only change
include = "signoff/vrc_core.limits.toml"
design = "design.json"

# The release's final database, the change's own build folder, and the
# release's partition views, which the top's change leaves as they are
[vars]
start = "build/vrc_core/final.odb"
trial = "build/metal/vrc_core"
pipe_views = "build/vrc_pipe/views"
# The partition's sign-off at this grade, whose verdict and power the top counts
pipe_report = "build/signoff/vrc_pipe/report.json"

[files]
synth = "build/vrc_core/synth.v"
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
sdc = ["constraints/vrc_core.func.sdc"]
vars = { VRC_CLK_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/vrc_core.shift.sdc"]
vars = { VRC_CLK_PERIOD = "8.333" }

[[mode]]
name = "bist"
sdc = ["constraints/vrc_core.bist.sdc"]
vars = { VRC_CLK_PERIOD = "8.333" }

# Memories inside the partitions, simulated by the project's models, which check the BIST_EN rule
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Hardened partition, four copies, from its hand-off views
[[macro]]
name = "vrc_pipe"
lef = "$pipe_views/vrc_pipe.lef"
gds = "$pipe_views/vrc_pipe.gds"
lib = { slow = "$pipe_views/vrc_pipe_slow.lib", typical = "$pipe_views/vrc_pipe_typ.lib", fast = "$pipe_views/vrc_pipe_fast.lib" }
report = "$pipe_report"

# Runs of the top-level bench where requests meet on one address or resource, listed here because
# design.json holds the bench's limit of twelve runs
[[extra_bench]]
top = "vrc_core_tb"
files = ["tb/vrc_tb_pkg.sv", "tb/vrc_core_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=meet_access", "+test=meet_start", "+test=meet_frame_end", "+test=meet_bist_end"]

# Register port bench: cfg_rdata holds from one acknowledge to the next through a long mix of accesses, and the
# outcomes of a main reset at each point of an access and while cfg_ack is held high
[[extra_bench]]
top = "vrc_core_port_tb"
files = ["tests/vrc_core_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hold", "+test=reset_main", "+test=reset_held"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through its own domain's two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers so that the tester drives every reset, and holds it inactive while it shifts"

[[crossing]]
scheme = "other"
from = ["u_main_reset_sync.stage[1]"]
to = ["u_cfg_port*cfg_ack*"]
modes = ["func", "bist"]
reason = "one-flop sample: the cfg_ack register alone takes the main domain's synchronised reset as data, at the edge that would raise it, so that an acknowledge that the main domain raised just before a reset is held back and the access is acknowledged with zero data once the port sees the main domain down. An assertion or a release may meet that edge, and cfg_ack then settles to either value. The host and the port's state machine read cfg_ack one cfg_clk period later, so the host's register is the second stage and every acknowledge carries either its read value or zero. The cfg_rdata registers load the same value at that edge whatever the reset. No other cfg_clk register takes data from a flop that the main reset clears, except through the two-flop synchronisers below"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
modes = ["func", "bist"]
reason = "scan data with scan_en held at 0: every scan_in ends at the scan-data pin of a mux-scan flop whose SCE is scan_en, so no register takes its value in these modes (make verify-scan-data proves the structure on the final netlists). Its setup is cut there and its hold is timed"

# Register port between cfg_clk and clk
#
# The star stands for the hierarchy separator, which is a dot where synthesis flattened the module.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port*request_level", "u_cfg_port*ack_level", "u_cfg_port*main_up"]
reason = "request, acknowledge and main-domain-up are levels, each through a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port*hold_we", "u_cfg_port*hold_addr", "u_cfg_port*hold_wdata", "u_cfg_port*read_hold"]
reason = "the four-phase handshake holds the access and the read data stable. The main side loads the access on the synchronised request, and the port side takes the read data on the synchronised acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low until then"

# Power on the power-virus run, over its measured window
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
