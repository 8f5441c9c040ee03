include = "signoff/argus_pdc.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_fabric"]]

[files]
synth = "build/synth/argus_pdc.v"
odb = "build/final/argus_pdc.odb"
gds = "build/final/argus_pdc.gds"

# The specification gives resets half of their own clock's period, and the
# shift mode's tester drives and strobes every port at mid-period.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.5555]

[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 1.111]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
