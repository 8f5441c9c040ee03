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

The picture is the routed A0 database of run 07 without the M1, M2, M8 and
M9 grid: the SRAM row in the north of the west leg, with signal routing over
it on M5 to M7, the logic along the lower leg, the sparser region kept for
the late changes at the east end, and the ITLB quarter in the northeast left
empty.

## Status

The design is **not signed off**. The frozen RTL went through every stage to
the GDS in run 07, and the whole `signoff run` on that database ended in
SIGNOFF FAIL. Its own misses are a VDD-to-VSS short on M8 in the power grid,
67 M7 width markers over the SRAMs, 3 router markers, static IR drop of 8.8%
measured with the short in place, setup -6.8 ps and hold -7.3 ps, the skew
and slew of one clock branch, and two unbuffered scan inputs. The grid faults
and the scan port budgets are fixed in the flow and the configuration since,
and the next run rebuilds from the power grid. Every miss is listed in
`signoff/pending` with its figure; runs/07_first_full_pass.rst has the run,
and runs/signoff.csv its figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0.63 V, 100 C | -6.8 ps, one endpoint (SRAM tag read to hit register); -30.9 ps after placement before any repair | run 07 sign-off, e93143e |
| Hold | 8 ps uncertainty, both corners, both modes | -7.3 ps at FF on 31 mark SRAM write-data pins | run 07 sign-off |
| Port skew, clock-pin slew | within 55.5 ps of the mean; 60 ps at TT | 80.9 ps on 27 of 3,085 port registers; 130.4 ps on 137 pins, one branch | run 07 sign-off |
| Clock trees | fabric tree within 30 ps of the core tree at the crossing registers | core 335.6 ps, fabric 316.3 ps at SS; -21.4 ps at the crossing registers | run 07, `make check-clocks` |
| Uncertainty, derates, port budgets, drivers and loads | as the specification's limits | sdc, constrained and exceptions pass but for the scan ports' entries, since added (`--early`: 21 of 21) | run 07 sign-off, 2b77be1 |
| Window rate | 100 windows per 100 cycles | 100.00 | bench `test=workload`, run 07 sign-off |
| Hit latency | 5 cycles | first window 4, second 5 | bench `test=latency` |
| Miss latency | 6 cycles | first window 6, second 7 | bench `test=latency` |
| Coverage | 90% of lines and branches | 100% of 732 lines and 341 branches | run 07 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | run 07 sign-off |
| Gate simulation, equivalence, RTL comparison, crossings | pass | pass on the final netlist | run 07 sign-off |
| Cells | about 50,000 planned, 100,000 ceiling | 70,490 in synthesis at W = 32; 11,213 um² of cells in the final database | run 07 sign-off |
| Die | L outline frozen at RTL freeze | 50,980.5 um² (276.048 by 184.680 um less the ITLB quarter) | run 07 sign-off |
| SLVT | at most 25% of cells | 0.1% | run 07, `make check-layout` |
| Starting utilization | 46% | 46.43% | run 07, `make check-floorplan` |
| ITLB quarter, pin sides, macro orientation, scan chains | as the plan | met; 15 core chains of 762 or 763 and one fabric chain of 39, shifted through in simulation | run 07, `make check-layout`, `make scan-sim` |
| Routing | M1-M7 for signals, no fault | 0 overflow at global route; 3 spacing markers and the M8 short after detailed routing | run 07 sign-off |
| DRC, LVS | no class of error beyond a stock block's | 67 M7.W.2 markers; 1 short, VDD to VSS | run 07 sign-off |
| Power | workload activity, SRAMs at 5 and 2 mW | 81.2 mW | run 07 sign-off |
| Static IR drop | 3% per rail | 8.83% VDD, 7.03% VSS, with the supplies shorted | run 07 sign-off |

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
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement and scan chains, `signoff run --early` on the placed database, the four-state check, and the floorplan and scan check, each own check also on its broken inputs |
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement, one database per stage in `build/` |
| `make final gds` | Scan chains, clock trees, global and detailed routing, fill and the GDS |
| `make signoff` | The flow to the GDS, `signoff run`, and the project's own checks on the final database (hours; outside CI) |
| `make views` | Hand-off views: LEF, Liberty, netlists, SPEF, SDC, pin order and GDS |
| `make check-floorplan`, `make check-layout` | Floorplan, scan and Vt targets on the placed or the final database |
| `make check-clocks` | Insertion delay of both trees and their difference at the registers that cross between the clocks |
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
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan, interface, integration notes and the design review |
| `runs/` | The table of runs, a record of each run that decided something, and `signoff.csv` |
