include = ["signoff/farsund_sbm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves to the project. The ready and
# hold returns of the segment streams take the budget of their stream.
[[timing.port]]
name = ["seg_in_ready", "seg_in_hold"]
modes = ["func"]
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["seg_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.427]

# Idle scan chains in functional mode: chain 0 on clk_cfg, the rest on clk_core
[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.533]

# Scan shift: every port against scan_clk with the tester's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Clock-domain crossings (Interface specification, register port and resets)
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.meta"]
reason = "asynchronous assertion, synchronous release through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.meta"]
reason = "asynchronous assertion, synchronous release through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.held_req"]
to = ["u_regs.u_req_sync.stage"]
gated_by = ["u_core_reset.rst"]
reason = "request level of the four-phase register handshake, three stages in clk_core, cleared by the synchronized core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
to = ["u_cfg_port.u_ack_sync.stage"]
gated_by = ["u_cfg_reset.rst"]
reason = "acknowledge level of the four-phase register handshake, two stages in clk_cfg, cleared by the synchronized cfg reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_write", "u_cfg_port.held_wdata"]
reason = "held from before the request rises until the acknowledge returns; clk_core acts on them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "read data held from before the acknowledge rises until the request falls; clk_cfg loads it only on the synchronized acknowledge"

# Constant outputs and unread inputs that the Interface specification fixes
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]"]
reason = "a read fetches a whole 2 KB block, so its address is {BASE[39:20], slot, 11'b0}"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "a write carries one 64-byte segment, so its address is {BASE[39:20], slot, index, 6'b0}"

[[allow]]
what = "constant_output"
names = ["axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a block holds 1 to 32 segments, so ARLEN = n - 1 is at most 31"

[[allow]]
what = "constant_output"
names = ["axi_arid[3]"]
reason = "ARID is the tracker index, and TRACKERS = 8 uses three of its four bits"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "each tracker counts the ARLEN + 1 beats of its own burst, so the last beat is known without RLAST"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]"]
reason = "no register has a writable bit in [19:16]: BASE_LOW keeps [31:20], and CONTROL, BASE_HIGH and HORIZON use [15:0] at most"

# Hand-off views: the committed copies under handoff/ must equal the ones
# that 'make handoff' writes from the final database (make signoff builds
# them first).
[[rebuilt]]
committed = "handoff/farsund_sbm.lef"
built = "build/handoff/farsund_sbm.lef"

[[rebuilt]]
committed = "handoff/farsund_sbm_*.lib"
built = "build/handoff/farsund_sbm_*.lib"

[[rebuilt]]
committed = "handoff/farsund_sbm_*.sdc"
built = "build/handoff/farsund_sbm_*.sdc"

[[rebuilt]]
committed = "handoff/farsund_sbm_schedule_*.csv"
built = "build/handoff/farsund_sbm_schedule_*.csv"
