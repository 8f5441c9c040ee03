include = "signoff/argus_pdc.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/synth/argus_pdc.v"
odb = "build/final/argus_pdc.odb"
gds = "build/final/argus_pdc.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[mode]]
name = "func"
sdc = ["constraints/argus_pdc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/argus_pdc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
