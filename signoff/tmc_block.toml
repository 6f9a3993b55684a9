# Settings that both parts, tmc_top (HIDDEN 6) and the derivative tmc_top_h8
# (HIDDEN 8), share: modes, macros, port budgets that the limits leave open,
# scan, crossings and structure. Each part's own file names its limits, design
# file and supply feed.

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
gated_by = ["u_ahb_slave.u_core_reset_copy.g_sync_assert.seen[1]", "u_ahb_slave.u_core_reset_copy.stage[1]"]
reason = "asynchronous pin: it clears the core reset synchronizer, whose output resets every core flop synchronously (all by the second core edge) and feeds the flops that block the SRAM enables, and the hclk copy, whose fall reaches the decode and the bridge only through a two-flop synchronizer and ahb_hrdata[0] through the STATUS read; both are released through their stages. The hclk copy's second stage is held until its synchronized assertion (seen[1]) is set, and then holds itself, so that a short reset is shown for at least one hclk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the pin past both reset synchronizers, and scan_en = 1 keeps it from every scan flop's captured input"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans"]
reason = "AHB-Lite transfer type bit 0 tells SEQ from NONSEQ, and the slave serves both alike"
