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

![Placed trial netlist](doc/layout.png)

The picture is the placement density of the trial netlist after detailed
placement (run 04): the SRAM row in the north of the west leg, the logic
along the lower leg, the sparser region kept for the late changes at the
east end, and the ITLB quarter in the northeast left empty.

## Status

The design is **not signed off**. This revision is the trial netlist: the
specification, the reference model, the Murphi models, the full RTL and its
testbench, the constraints by mode and the flow through detailed placement.
Clock trees, routing, the GDS and the whole sign-off run are the next stage,
and RTL freeze has not been declared. Every open item is listed in
`signoff/pending` with its figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0.63 V, 100 C | -310 ps after placement, all on the core reset input; register to register +5.5 ps, port inputs +57.6 ps | run 04, c922a84 |
| Fabric clock, setup | 2,222 ps | +12.6 ps after placement | run 04, c922a84 |
| Hold | 8 ps uncertainty | not timed before the clock tree | |
| Uncertainty, derates, port budgets, drivers and loads | as the specification's limits | sdc, constrained and exceptions pass in `signoff run --early` | run 04 database, 724769c with the configuration of this commit |
| Window rate | 100 windows per 100 cycles | 100.00 | bench `test=workload`, 724769c |
| Hit latency | 5 cycles | first window 4, second 5 | bench `test=latency`, 724769c |
| Miss latency | 6 cycles | first window 6, second 7 | bench `test=latency`, 724769c |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `signoff --only mutants`, 724769c |
| Cells | about 50,000 planned, 100,000 ceiling | 70,745 (64,802 logic cells) at W = 32 | run 04 |
| SLVT | at most 25% of cells | 0% after placement | run 04, `make check-floorplan` |
| Starting utilization | 46% | 47.02% (open, see signoff/pending) | run 04, `make check-floorplan` |
| ITLB quarter, pin sides, macro orientation | as the plan | met | run 04, `make check-floorplan` |
| Static IR drop | 3% per rail | not yet run | |
| Layers | M1-M7 signals, M8-M9 power | settings and grid met; not yet routed | run 04, `make check-floorplan` |

Closed in this revision: the function checks that CI runs (design, bench,
mutants), the early sign-off of the constraints, and the floorplan targets
but utilization. Open: placed timing on the core reset input, starting
utilization, the replacement of back-to-back fills in one set, a bubble when
a miss follows a few hits from an empty pipeline, and everything from the
clock tree on. The level is flat, so flat timing across a hierarchy does not
apply.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is a sign-off), Yosys with
read_slang, OpenROAD, Verilator, Python 3 and, for `make model` only, rumur
(the Debian package). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its broken copies |
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement, one database per stage in `build/` |
| `make check-floorplan` | The project's own check of the placed design against the floorplan and scan targets |
| `make check-floorplan-faults` | The same check on deliberately broken copies; it must fail on each |
| `make model` | The two Murphi models of the mark cache (outside CI) |
| `python3 model/gen_cases.py` | Regenerates the case files in `tests/cases/` |

`build/` is the build folder; it may be a link to a cache folder. `make ci`
took 53 minutes in run 04 on 8 threads, 30 of them in global placement, so
the aim of 20 minutes is not met yet.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | The self-checking testbench and the SRAM behavioural models |
| `model/` | The reference model, the case generator and the Murphi models |
| `tests/cases/` | Generated case files and the floorplan check's broken inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | One Tcl script per stage and the settings by stage |
| `scripts/` | Outline sizing, the floorplan check, the layout picture, CI |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
