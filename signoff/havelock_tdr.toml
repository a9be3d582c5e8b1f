include = "signoff/havelock_tdr.limits.toml"
design = "design.json"

[files]
synth = "build/havelock_tdr/synth/havelock_tdr.v"
def = "build/havelock_tdr/final/havelock_tdr.def"
gds = "build/havelock_tdr/final/havelock_tdr.gds"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-stage synchronizer"

# SCAN PORTS IN FUNCTIONAL MODE
# Scan inputs reach only the scan multiplexers, which case analysis holds on
# their functional input, so their budget counts from the clock edge itself.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]
