include = ["signoff/havelock_tdr.limits.toml", "signoff/havelock_tdr.landings.toml"]
design = "design.json"

# The flow's own results: synthesis in the base variant, the layout in base
# or, after an ECO, in eco (-D layout=eco). Another work folder is named by
# -D work=build/NAME.
[vars]
work = "build/flow"
layout = "base"

[files]
synth = "$work/results/asap7/havelock_tdr/base/1_2_yosys.v"
def = "$work/results/asap7/havelock_tdr/$layout/6_final.def"
gds = "$work/results/asap7/havelock_tdr/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# AGING MONITOR
[[macro]]
name = "aging_monitor"
lef = "views/aging_monitor.lef"
lib = { slow = "views/aging_monitor_ss.lib", typical = "views/aging_monitor_tt.lib", fast = "views/aging_monitor_ff.lib" }
model = ["sim/aging_monitor.sv"]

# HAND-OFF VIEWS
# The committed abstract and timing models must equal what make views writes
# from the layout under judgement; make release-views renews them.
[[rebuilt]]
committed = "views/havelock_tdr.lef"
built = "build/views/havelock_tdr.lef"

[[rebuilt]]
committed = "views/havelock_tdr_ss.lib"
built = "build/views/havelock_tdr_ss.lib"

[[rebuilt]]
committed = "views/havelock_tdr_tt.lib"
built = "build/views/havelock_tdr_tt.lib"

[[rebuilt]]
committed = "views/havelock_tdr_ff.lib"
built = "build/views/havelock_tdr_ff.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# LOCKUP LATCH
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the scan chain passes from the ring_clk registers to the core_clk registers through this latch, open while core_clk is low, so that shift holds across the two clock trees; the stitch script adds it after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-stage synchronizer and one register after it"

[[crossing]]
scheme = "other"
from = ["u_control.u_ring_slave.*"]
to = ["scan_lockup"]
modes = ["func"]
reason = "scan path only, listed first so that it takes this crossing: the chain's last ring_clk register is whichever the stitch by location puts last; the lockup latch between the ring_clk registers and the core_clk registers of one chain drives nothing but the scan input of the first core_clk register, which scan_en = 0 deselects in this mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_slave.req_toggle", "u_control.u_ring_bridge.ack_toggle", "u_control.u_ring_bridge.core_hold", "ring_rst"]
modes = ["func"]
reason = "the ring access handshake: a request toggle into the core domain and an acknowledge toggle back, and each domain's reset state into the other, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_slave.req_addr", "u_control.u_ring_slave.req_wdata", "u_control.u_ring_slave.req_write"]
modes = ["func"]
reason = "request words held by the ring slave from before its request toggle changes until the acknowledge returns; the core reads them only on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_bridge.reply_rdata", "u_control.u_ring_bridge.reply_error"]
modes = ["func"]
reason = "reply words held by the core from before its acknowledge toggle changes until the next request; the ring slave loads them only on the synchronized toggle edge"


# SCAN PORTS IN FUNCTIONAL MODE
# Scan inputs reach only the scan multiplexers, which case analysis holds on
# their functional input; they get the smallest stream budget of the block.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

# COVERAGE
[[coverage.exclude]]
module = "tdr_divider"
text = ["confidence_round[CONF_BITS] ?"]
reason = "C is at most (127 + 127) << 13 = 2,080,768, so the rounded confidence (C + 8192) >> 14 never reaches 128"

[[coverage.exclude]]
module = "tdr_phase_b"
text = ["if (queue_count == 2'd0) queue[0] <= arriving;", "2'b11: begin", "if (queue_count == 2'd1) begin"]
reason = "with two band halves at most one finished tile waits while phase B works on the other, and the tile after it can only finish a tile time after phase B has released its half and taken the waiting tile"

[[coverage.exclude]]
module = "tdr_seq_a"
text = ["end else if (win_sum < 7'sd0) begin"]
reason = "at two lanes the window base steps by 4 within a tile and by 0 between tiles, so the sum is never negative; the arm serves one and three lanes, where the step between tiles is -2"

[[coverage.exclude]]
module = "tdr_warp_control"
text = ["end else if (top_full > 15'sd63) begin", "if (bottom_full < 0) begin"]
reason = "a group's first row r0 lies between -2 and 16T - 2, so 16 - r0 is at most 18 and 16T + 15 - r0 at least 17"

[[coverage.exclude]]
module = "tdr_reset_sync"
text = ["test_mode ? rst_n_in : stage2"]
reason = "test_mode is a shift-mode input, held at 0 in every functional run as [[inserted]] holds it for the netlists"

[[coverage.exclude]]
module = "tdr_monitor_ctl"
text = ["test_mode ? 3'd0 : osc"]
reason = "test_mode is a shift-mode input, held at 0 in every functional run as [[inserted]] holds it for the netlists"
