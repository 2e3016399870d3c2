# The bump feed points of the power grid (signoff/bira_top_sources.toml) are written with the bump
# map by scripts/bumps.py and checked against the routed straps by make bumps.
include = ["signoff/bira_top.limits.toml", "signoff/bira_top_sources.toml"]
design = "design.json"
name = "bira_top-$workload"
patience = 4

# Two workloads, as for the tile: signoff run signoff/bira_top.toml -D workload=shift -D power_mode=shift
# The four scan clocks come from one tester timing set with fixed rising edges 1.25 ns apart
# (specification, "Test protocol"), and the capture SDC times them together.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
workload = "workload"
power_mode = "func"

[power]
workload = "test=$workload"
mode = "$power_mode"

[files]
synth = "build/flow/bira_top/results/asap7/bira_top/base/1_2_yosys.v"
odb = "build/flow/bira_top/results/asap7/bira_top/base/6_final.odb"
gds = "build/flow/bira_top/results/asap7/bira_top/base/6_final.gds"

[[macro]]
name = "bira_tile"
lef = "build/flow/bira_tile/results/asap7/bira_tile/base/bira_tile.lef"
gds = "build/flow/bira_tile/results/asap7/bira_tile/base/6_final.gds"
lib = { slow = "build/flow/bira_tile/results/asap7/bira_tile/base/bira_tile_slow.lib", typical = "build/flow/bira_tile/results/asap7/bira_tile/base/bira_tile_typical.lib", fast = "build/flow/bira_tile/results/asap7/bira_tile/base/bira_tile_fast.lib" }
report = "build/signoff/bira_tile-$workload/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bira_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bira_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bira_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top's own chains are added by the flow after synthesis"

# In function the chains carry no data, and the scan ports are held to the lane budget of clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB inputs that the register map leaves unread (specification, "Registers"): the byte offset
# within a word, the protection type, and the write data and strobes above CLEAR's bit 0.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[1]", "apb_pwdata[2]",
         "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
         "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[1]",
         "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "registers are words, apb_pprot is ignored, and the only writable field is CLEAR (CONTROL bit 0, strobe 0)"

# Clock-domain crossings (specification, "Counter reads across the clock domains")
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through u_test_ctrl.u_core_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle", "u_counters.ack_toggle", "u_counters.core_ready", "u_test_ctrl.u_apb_reset_sync.stage2"]
gated_by = ["u_test_ctrl.u_apb_reset_sync.stage2", "u_counters.u_apb_reset_sync.stage2"]
reason = "request and acknowledge toggles, the core's ready flag and the APB reset state, each into a two-flop synchronizer cleared by its own domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.request_clear"]
reason = "stable while a request is open; the core reads them only in the cycle after its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_counters.holding"]
reason = "stable while the acknowledge is open; the APB side loads it only after its synchronized acknowledge changes"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "in function scan_en is 0, so no scan flip-flop takes its scan input and the tiles' chains hold no functional data; the SDC has a false path from these ports in this mode"
