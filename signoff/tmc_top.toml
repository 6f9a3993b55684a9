include = "signoff/tmc_top.limits.toml"
design = "design.json"

[files]
synth = "build/tmc_top/1_synth.v"
def = "build/tmc_top/6_1_eco.def"
gds = "build/tmc_top/6_1_eco.gds"

# SUPPLY FEED
# The chip reaches the M7 straps only at the north and south edges, where the
# block's supply pins are, so the drop is computed with the grid fed there.
[power]
sources.VDD = [
    ["M7", 4.176, 0.540], ["M7", 4.176, 79.110], ["M7", 14.976, 0.540], ["M7", 14.976, 79.110],
    ["M7", 25.776, 0.540], ["M7", 25.776, 79.110], ["M7", 36.576, 0.540], ["M7", 36.576, 79.110],
    ["M7", 47.376, 0.540], ["M7", 47.376, 79.110], ["M7", 58.176, 0.540], ["M7", 58.176, 79.110],
    ["M7", 68.976, 0.540], ["M7", 68.976, 79.110], ["M7", 79.776, 0.540], ["M7", 79.776, 79.110],
    ["M7", 90.576, 0.540], ["M7", 90.576, 79.110], ["M7", 101.376, 0.540], ["M7", 101.376, 79.110],
    ["M7", 112.176, 0.540], ["M7", 112.176, 79.110], ["M7", 122.976, 0.540], ["M7", 122.976, 79.110],
    ["M7", 133.776, 0.540], ["M7", 133.776, 79.110], ["M7", 144.576, 0.540], ["M7", 144.576, 79.110],
    ["M7", 155.376, 0.540], ["M7", 155.376, 79.110], ["M7", 166.176, 0.540], ["M7", 166.176, 79.110],
    ["M7", 176.976, 0.540], ["M7", 176.976, 79.110], ["M7", 187.776, 0.540], ["M7", 187.776, 79.110],
    ["M7", 198.576, 0.540], ["M7", 198.576, 79.110], ["M7", 209.376, 0.540], ["M7", 209.376, 79.110],
    ["M7", 220.176, 0.540], ["M7", 220.176, 79.110], ["M7", 230.976, 0.540], ["M7", 230.976, 79.110],
    ["M7", 241.776, 0.540], ["M7", 241.776, 79.110], ["M7", 252.576, 0.540], ["M7", 252.576, 79.110],
    ["M7", 263.376, 0.540], ["M7", 263.376, 79.110], ["M7", 274.176, 0.540], ["M7", 274.176, 79.110],
    ["M7", 284.976, 0.540], ["M7", 284.976, 79.110], ["M7", 295.776, 0.540], ["M7", 295.776, 79.110],
    ["M7", 306.576, 0.540], ["M7", 306.576, 79.110], ["M7", 317.376, 0.540], ["M7", 317.376, 79.110],
]
sources.VSS = [
    ["M7", 3.080, 0.540], ["M7", 3.080, 79.110], ["M7", 13.880, 0.540], ["M7", 13.880, 79.110],
    ["M7", 24.680, 0.540], ["M7", 24.680, 79.110], ["M7", 35.480, 0.540], ["M7", 35.480, 79.110],
    ["M7", 46.280, 0.540], ["M7", 46.280, 79.110], ["M7", 57.080, 0.540], ["M7", 57.080, 79.110],
    ["M7", 67.880, 0.540], ["M7", 67.880, 79.110], ["M7", 78.680, 0.540], ["M7", 78.680, 79.110],
    ["M7", 89.480, 0.540], ["M7", 89.480, 79.110], ["M7", 100.280, 0.540], ["M7", 100.280, 79.110],
    ["M7", 111.080, 0.540], ["M7", 111.080, 79.110], ["M7", 121.880, 0.540], ["M7", 121.880, 79.110],
    ["M7", 132.680, 0.540], ["M7", 132.680, 79.110], ["M7", 143.480, 0.540], ["M7", 143.480, 79.110],
    ["M7", 154.280, 0.540], ["M7", 154.280, 79.110], ["M7", 165.080, 0.540], ["M7", 165.080, 79.110],
    ["M7", 175.880, 0.540], ["M7", 175.880, 79.110], ["M7", 186.680, 0.540], ["M7", 186.680, 79.110],
    ["M7", 197.480, 0.540], ["M7", 197.480, 79.110], ["M7", 208.280, 0.540], ["M7", 208.280, 79.110],
    ["M7", 219.080, 0.540], ["M7", 219.080, 79.110], ["M7", 229.880, 0.540], ["M7", 229.880, 79.110],
    ["M7", 240.680, 0.540], ["M7", 240.680, 79.110], ["M7", 251.480, 0.540], ["M7", 251.480, 79.110],
    ["M7", 262.280, 0.540], ["M7", 262.280, 79.110], ["M7", 273.080, 0.540], ["M7", 273.080, 79.110],
    ["M7", 283.880, 0.540], ["M7", 283.880, 79.110], ["M7", 294.680, 0.540], ["M7", 294.680, 79.110],
    ["M7", 305.480, 0.540], ["M7", 305.480, 79.110], ["M7", 316.280, 0.540], ["M7", 316.280, 79.110],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# PORT BUDGETS THAT THE LIMITS LEAVE OPEN
# hresetn is the AHB-Lite reset and takes the bus budget.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.8]

# The tester's side of the scan ports takes 40% of the shift period. Functional mode
# times them with a tenth of its period only to keep them constrained.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 10]

# Shift mode keeps the functional budgets.
[[timing.port]]
name = "stub*"
modes = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.run_aged[1]"]
reason = "RUN of the CTRL register, a level that changes only on a register write"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.request"]
reason = "four-phase request of the configuration bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.ack"]
reason = "four-phase acknowledge of the configuration bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.u_request_sync.q"]
reason = "the core's view of the request, echoed back so that a new request waits until the core has seen the last one fall"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.request_write", "u_cfg_bridge.request_addr*", "u_cfg_bridge.request_wdata*"]
reason = "held while the request is up, and the core captures them only under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.ack_error", "u_cfg_bridge.ack_rdata*"]
reason = "loaded before the acknowledge rises and held while it is up, and the slave takes them only under its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous pin, released through a reset synchronizer in the core and another in the hclk domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the pin past both reset synchronizers, and scan_en = 1 keeps it from every scan flop's captured input"
