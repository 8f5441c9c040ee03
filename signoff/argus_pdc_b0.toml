# The [frozen] table comes from the ECO stage, which names what it removed
# and the flip-flops that it added.
include = ["signoff/argus_pdc.limits.toml", "build/b0/final/frozen.toml"]
design = "build/b0/src/design.json"
related_clocks = [["clk_core", "clk_fabric"]]

# 70,000 cells flat: the tools get four times their usual time
patience = 4

# The specification allows each ECO at most 400 cells added or moved. The
# [frozen] table keeps every start cell in its place, so no cell may move,
# and the added cells alone carry the 400.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/b0/synth/argus_pdc.v"
odb = "build/b0/final/argus_pdc.odb"
gds = "build/b0/final/argus_pdc.gds"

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

# Scan ports carry no functional traffic, and the functional SDC keeps them
# timed at half of the period of their chain's clock.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"
model = ["build/b0/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/b0/src/tb/macros/fakeram7_256x34.v"]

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

# Fetch returns arrive in lookup order, so each block takes its address and
# mode from its lookup and the copies on the fetch return are not read.
[[allow]]
what = "unread_input"
names = ["fr_addr", "fr_mode"]
reason = "fetch returns answer lookups in order; the block keeps each lookup's address and mode and does not read the fetch return's copies, which equal them (interface specification, Transfers)"

# The registers are single words with no protection or locking, and CTRL
# holds bits 2 to 0 only; the other write data bits read as zero.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "an AHB-Lite slave of single-word registers ignores burst, protection and lock, tells transfers by htrans[1] alone, and CTRL stores write data bits 2 to 0 only (interface specification, Registers)"

# A window always starts on a 32-byte boundary.
[[allow]]
what = "constant_output"
names = ["dc_addr[0]", "dc_addr[1]", "dc_addr[2]", "dc_addr[3]", "dc_addr[4]"]
reason = "dc_addr is the byte address of the window's first byte, and windows start on 32-byte boundaries, so bits 4 to 0 are always 0 (interface specification, Ports)"

# Registers whose next state is a constant: the start mark at each entry's
# own first byte, fixed fields of the resolver's last-start table and the
# valid bit of the fill's tag word. Synthesis puts the constant in their
# place, so the rtl check compares what they feed by random runs.
[[retimed]]
registers = [
    "fill_tag_word[32]",
    "resolver_last_starts[4]",
    "resolver_last_starts[9]",
    "resolver_last_starts[14]",
    "resolver_last_starts[19]",
    "resolver_last_starts[24]",
    "resolver_last_starts[29]",
    "resolver_last_starts[34]",
    "resolver_last_starts[39]",
    "resolver_last_starts[44]",
    "resolver_last_starts[49]",
    "resolver_last_starts[54]",
    "resolver_last_starts[59]",
    "resolver_last_starts[64]",
    "resolver_last_starts[69]",
    "resolver_last_starts[74]",
    "resolver_last_starts[79]",
    "resolver_starts[0]",
    "resolver_starts[33]",
    "resolver_starts[66]",
    "resolver_starts[99]",
    "resolver_starts[132]",
    "resolver_starts[165]",
    "resolver_starts[198]",
    "resolver_starts[231]",
    "resolver_starts[264]",
    "resolver_starts[297]",
    "resolver_starts[330]",
    "resolver_starts[363]",
    "resolver_starts[396]",
    "resolver_starts[429]",
    "resolver_starts[462]",
    "u_resolver.last_q[14]",
    "u_resolver.last_q[17]",
    "u_resolver.last_q[19]",
    "u_resolver.last_q[20]",
    "u_resolver.last_q[21]",
    "u_resolver.last_q[22]",
    "u_resolver.last_q[23]",
    "u_resolver.last_q[38]",
    "u_resolver.last_q[41]",
    "u_resolver.last_q[43]",
    "u_resolver.last_q[44]",
    "u_resolver.last_q[45]",
    "u_resolver.last_q[46]",
    "u_resolver.last_q[47]"
]
reason = "each has a constant D input, so it holds that constant from its first edge and synthesis replaces it by the constant"
