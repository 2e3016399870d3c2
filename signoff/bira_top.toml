include = "signoff/bira_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/bira_top/results/asap7/bira_top/base/1_2_yosys.v"
odb = "build/flow/bira_top/results/asap7/bira_top/base/6_final.odb"
gds = "build/flow/bira_top/results/asap7/bira_top/base/6_final.gds"

[[macro]]
name = "bira_tile"
lef = "build/views/bira_tile.lef"
gds = "build/flow/bira_tile/results/asap7/bira_tile/base/6_final.gds"
lib = { slow = "build/views/bira_tile_slow.lib", fast = "build/views/bira_tile_fast.lib", typical = "build/views/bira_tile_typical.lib" }
report = "build/signoff/bira_tile/report.json"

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
