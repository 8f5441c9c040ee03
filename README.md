# Argus-PDC

Argus-PDC is the length-mark predecode cache of one x86 core. It takes 64-byte
lines from the instruction cache, finds the first and last byte of every
instruction with 32 length decoders and a resolver, keeps the marks of recent
blocks in a 4-way, 256-set mark cache of eight SRAMs, and hands 32-byte windows
with their start and end marks to decode steering at one window per 900 MHz
core cycle. An instruction that crosses a line or page end waits in the
stitcher for the next line. The block is hardened flat in ASAP7, in an
L-shaped outline beside the ITLB, and has an AHB-Lite register port on the
450 MHz fabric clock.

![Routed layout](doc/layout.png)

The picture is the routed A0 database of run 09 (after its balance stage) without the M1, M2, M8 and
M9 grid: the SRAM row in the north of the west leg, with signal routing over
it on M5 to M7, the logic along the lower leg, the sparser region kept for
the late changes at the east end, and the ITLB quarter in the northeast left
empty.

## Status

The design is **not signed off**. Run 09 (runs/09_a0_signoff.rst) is the first
`make signoff` of A0 from an empty build folder, in a fresh clone; it was
run again from a new balance stage after its first sign-off. The second
sign-off (09b, commit fd7c1c0) gave SIGNOFF FAIL with 26 checks passed and
one failed: port skew at SS, where one port register that the tree hangs
above the leaves sees the clock 57.9 ps before the mean, against 55.5.
Setup (+8.1 ps), hold (+3.5 ps), clock slew (58.3 ps against 60), DRC, LVS,
routing, IR (0.81% and 1.16%) and every other check passed, and
`make check-layout`, `make check-clocks`, `make scan-sim` and `make xcheck`
passed on that database. The balance stage now also delays registers more
than 50 ps before the mean (50.2 ps for that register in the flow's own
timing, run 09c), but the sign-off run of that database's clocks was
stopped by its time-out before a verdict. `signoff/pending` lists that port skew miss, the ECO levels and the
hit-to-miss bubble; the rows of run 08 for slack and electrical were
removed when run 09 passed them.

The two late changes, ECO 2 (a fill block bit) and ECO 1 (early release at
page-end crossings, stepping B0), are specified, reviewed and verified on
their RTL (`make eco2-source`, `make b0-source`: bench, coverage and mutants
pass on both). The ECO layout stage (`make eco2`) now sizes the copied logic
and routes only the changed nets; on run 09's global-route database ECO 2
came to 399 added cells of at most 400, and its frozen and equiv checks
passed there. No ECO level has a routed, signed-off database: the B0 copy
needs 1,599 cells, and release 1.0 is not made.

| Target | Specification | Measured (A0) | Run, commit |
|---|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0.63 V, 100 C | +8.1 ps after the repair stage (-42.7 ps in the flow before it) | run 09b sign-off, fd7c1c0 |
| Hold | 8 ps uncertainty, both corners, both modes | +3.5 ps | run 09b sign-off, fd7c1c0 |
| Port skew | within 55.5 ps of the mean | 57.9 ps at SS on 1 of 3,080 port registers (run 09b, fd7c1c0); the balance stage now delays that register to 50.2 ps before the mean in the flow's own timing (run 09c), not yet judged by sign-off | run 09b, 09c sign-off |
| Clock-pin slew | 60 ps at TT | 58.3 ps at most, 0 of 11,477 pins over | run 09b sign-off, fd7c1c0 |
| Clock trees | fabric tree within 30 ps of the core tree at the crossing registers | core 349.2 ps (291.3 to 375.1), fabric 359.1 ps at SS; +5.2 ps at SS and -18.4 ps at FF at the crossing registers | run 09b, `make check-clocks` |
| Uncertainty, derates, port budgets, drivers and loads | as the specification's limits | sdc, constrained and exceptions pass | run 08 sign-off |
| Window rate | 100 windows per 100 cycles | 100.00 (A0, ECO 2 and B0 sources) | bench `test=workload` |
| Hit latency | 5 cycles | first window 4, second 5 | bench `test=latency` |
| Miss latency | 6 cycles | first window 6, second 7 | bench `test=latency` |
| Coverage | 90% of lines and branches | 100% of lines and branches | run 07 sign-off; ECO 2 and B0 sources |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 07 sign-off; ECO 2 and B0 sources |
| Gate simulation, equivalence, RTL comparison, crossings | pass | pass on the run 09 netlist | run 09b sign-off |
| Cells | about 50,000 planned, 100,000 ceiling | 70,490 in synthesis at W = 32; 11,240.9 um² of cells in the final database, 6,305 of them hold cells | run 09b sign-off |
| Die | L outline frozen at RTL freeze | 50,980.5 um² (276.048 by 184.680 um less the ITLB quarter) | run 09b sign-off |
| SLVT | at most 25% of cells | 0.1% (86 of 78,068) | run 09, `make check-layout` |
| Starting utilization | 46% | 46.43% | run 09, `make check-layout` |
| ITLB quarter, pin sides and order, macro orientation, scan chains | as the plan | met; 15 core chains of 762 or 763 and one fabric chain of 39 | run 09, `make check-layout`; shifted through in simulation in run 08 (`make scan-sim`) |
| Routing | M1-M7 for signals, no fault | 0 overflow at global route, 0 router markers, no short; detailed route 6,947 s on 12 threads | run 09b sign-off |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | run 09b sign-off |
| Power | workload activity, SRAMs at 5 and 2 mW | 80.9 mW at TT | run 09b sign-off |
| Static IR drop | 3% per rail | 0.81% VDD, 1.16% VSS | run 09b sign-off |
| ECO cells | at most 400 added or moved per ECO | ECO 2: 399 added, 304 removed, 0 moved, on the A0 global-route database; B0: 1,599 in a trial copy | ECO layout stage, 9efb848 |

The level is flat, so flat timing across a hierarchy does not apply: there is
no lower level whose views could disagree with the block's own timing.

## RTL freeze

The RTL is frozen at commit e93143e. Later RTL changes need a reason from a
report, a review finding or a failing test. The frozen outline is a bounding
box of 276.048 by 184.680 um (50,980.5 um² of die), less the ITLB quarter from
(138.024, 92.340) to (276.048, 184.680) um; the derivation is in the plan,
section Outline size.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is a sign-off), Yosys with
read_slang, OpenROAD, KLayout, Icarus Verilog, Verilator, Python 3 and, for
`make model` only, rumur (the Debian package). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement (with wirelength-driven global placement) and scan chains, `signoff run --early` on the placed database, the four-state check, and the floorplan and scan check, each own check also on its broken inputs, with independent steps side by side |
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement, one database per stage in `build/` |
| `make final gds` | Scan chains, clock trees, global and detailed routing, the repair by flavor swaps, fill and the GDS |
| `make eco2-source`, `make b0-source` | The ECO 2 and B0 sources: copies of the RTL, testbench and model with the patches in `eco/` |
| `make eco2`, `make b0` | The ECO layout stage on the level below's final database: copy of the changed logic (with the register renames of `eco/LEVEL.renames`), sizing, placement, routing of the changed nets, GDS and the level's [frozen] table |
| `make signoff` | Every level in turn (`make signoff-a0`, `signoff-eco2`, `signoff-b0`): the flow or the ECO stage to the GDS, `signoff run` on the level, and the project's own checks on its database (check-layout, check-clocks, scan-sim and xcheck on A0; scan-sim and xcheck on each ECO level); hours, outside CI |
| `make views` | Hand-off views of A0 and B0 (`make views-a0`, `make views-b0`): LEF, Liberty and SPEF at three corners, netlists, SDC of both modes, pin order and GDS |
| `make check-floorplan`, `make check-layout` | Floorplan, scan and Vt targets on the placed or the final database |
| `make check-clocks` | Insertion delay of both trees and their difference at the registers that cross between the clocks |
| `make hold-buffers` | The final database's hold buffers, counted by the pin that they delay |
| `make pin-order` | Copies the floorplan's pin order to `doc/argus_pdc.pin_order.txt`, which integration builds to |
| `make congestion` | The global route's congestion map, read at the inside corner |
| `make scan-sim` | Shifts a pattern through every scan chain of the stitched netlist |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make model` | The two Murphi models of the mark cache (outside CI) |
| `python3 model/gen_cases.py` | Regenerates the case files in `tests/cases/` |

`build/` is the build folder; it may be a link to a cache folder. Each own
check has a `-faults` target that runs it on deliberately broken inputs, on
which it must fail.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | The self-checking testbench, the scan and four-state benches, and the SRAM behavioural models |
| `model/` | The reference model, the case generator and the Murphi models |
| `tests/cases/` | Generated case files and the own checks' broken inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | One Tcl script per stage, the views and the settings by stage |
| `scripts/` | Outline sizing, the own checks, the congestion map, the layout picture, CI |
| `signoff/` | Sign-off configurations of A0 and the two ECO levels, the locked limits and the pending list |
| `eco/` | The ECO 2 and ECO 1 patches to the RTL, testbench and model |
| `doc/` | Plan, interface, integration notes and the design review |
| `runs/` | The table of runs, a record of each run that decided something, and `signoff.csv` |
