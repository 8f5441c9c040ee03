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

The picture is the routed A0 database of run 31, on the present RTL,
without the M1, M2, M8 and M9 grid: the SRAM row in the north of the west
leg, with signal routing over it on M5 to M7, the logic along the lower leg,
the sparser region kept for the late changes at the east end, and the ITLB
quarter in the northeast left empty. doc/layout_eco2.png and
doc/layout_b0.png are the routed ECO 2 and B0 databases of run 24, on the
RTL of release 1.1, drawn the same way by scripts/layout_image.tcl
(`IMAGE_STAGE=eco2/final` and `IMAGE_STAGE=b0/final`).

## Status

**The RTL carries six repairs made after release 1.1, the last of them the
window sequencer's third mend (commit dccc67c,
runs/23_window_seq_third_part.rst). A0 is laid out on it (run 31), and its
whole sign-off gives SIGNOFF FAIL on a stale copy of the testbench only;
the four checks that read it pass when run again with the present one. ECO 2 and B0 are not laid out on the present
RTL.** Releases 1.0 (a7751a3, tag `release-1.0`) and 1.1 (73b6ed3, tag
`release-1.1`, run 25, runs/19_release.rst) stay as tagged, on the RTL of
commit e93143e. In release 1.1 A0 was signed off and ECO 2 and B0 were not.

- **A0, run 31**: `make build/final/argus_pdc.gds`, then `make signoff-a0
  SIGNOFF_ARGS=--record`, in a copy of the checkout with the RTL of dccc67c
  and the balance stage of 3c8fa09, from an empty build folder. 72,918
  cells in synthesis; detailed routing 7,471 s, 0 markers. The whole
  sign-off ran on the layout, but its copy of the testbench was that of
  f5d700c, whose parity probe could draw an offset below the
  refill's entry and call the refuted hit a hit; bench, coverage, mutants
  and gate simulation failed on that one probe ("hit latency: lookup
  accepted at edge 708, windows left at edges 714 and 715"). They were run
  again with the present testbench on the same RTL and netlists (`signoff
  run --only bench,coverage,mutants` and `--only gatesim`, each with its own
  --out) and passed: bench 16 of 16, coverage 3 of 3, mutants 2 of 2, gate
  simulation 24 of 24. Every other check passed in the whole run: clocks
  (16 of 16; the balance stage read a port skew of 30.1 ps and a worst clock
  pin slew of 52.4 ps at SS), slack (36 of 36), electrical, routing, DRC,
  LVS, IR drop, power, equivalence, RTL comparison, crossings, SDC,
  constrained and exceptions. The whole run's verdict: SIGNOFF FAIL (23 passed; failed: bench,
  coverage, gatesim; open: mutants), so it recorded no figures. Power 81.51
  mW, IR drop 1.16% (worst rail). `make check-layout` (SLVT 112
  of 80,186 cells, 0.1%; utilization open, below), `make scan-sim` and
  `make xcheck` pass.
- **Starting utilization** is 47.13% of the frozen L core, against the
  plan's 46% and the floorplan check's tolerance of 1 point: the mend adds
  1,607 cells (port multiplexers ahead of the window register and the way
  select's confirmation terms), and the outline is fixed at RTL freeze. The
  miss is listed in signoff/pending, and the floorplan check reports it as
  open.
- **ECO 2 and B0** are not laid out on the present RTL, so their sign-off,
  SLVT share and B0's views on it are not measured. The ECO stage's stop
  in run 29 (RSZ-0074: the incremental global router does not route a
  changed net whose pins end in the grid cells where they began) is mended
  in commit 9d45e45: every changed net goes to the router as a new net, and
  a net that RSZ-0074 still names is routed again before the repair runs
  again (runs/24_eco_stale_global_routes.rst). On run 31's A0 the ECO 2
  stage ran to its global route (`ECO_STOP=route`, 4 threads): it added
  337 cells and removed 76, within the specification's 400, renewed 771
  changed nets, met no RSZ-0074, and read setup +118.9 ps and hold -32.3
  ps through the new cells on global-route estimates (at the tag SRAMs'
  data inputs). Its detailed routing, marker repair, extraction and
  sign-off, and all of B0, were not run. The ECO figures
  in the table and the ECO rows of signoff/pending are run 25's, on the RTL
  of release 1.1.
- Routing markers of run 25's ECO levels: each one left lies between a net
  that a marker repair rerouted and a net that it held as a special net,
  whose end-of-line and corner rules the router does not check. Four kinds
  of repair were tried (runs 12 to 26b, runs/20_ci_and_line_end_guards.rst).
- Weaknesses found by reading or by the bench, none simulated to a failure:
  a fill granted in the cycle between a parity-error miss and its scrub
  could be written invalid by the scrub (runs/21_rtl_repairs.rst); a hit
  that a snoop cancels after its second window was passed over is decoded
  again behind a flush, six cycles later (design review R11); the mutants
  check's one survivor in control logic, `rtl/pdc_merge.v` line 344
  (`accept_index == index` stuck at 0 in `u_merge.seq_same`), has no test
  that kills it (runs/22_window_seq_second_part.rst).
- CI: `.ci/run` in a clean clone of 9d45e45 passed 9 of 9 steps in 1,766 s
  (THREADS=3, beside run 31's detailed routing). Later commits change
  documents, run records, signoff/pending and the picture only.
- runs/signoff.csv: A0's rows are still run 29's, since run 31's whole
  sign-off failed and recorded nothing; the ECO 2 and B0 rows are run 25r's,
  on the RTL of release 1.1.

| Target | Specification | A0 (run 31, RTL of dccc67c; SIGNOFF FAIL on a stale testbench copy; its checks pass again with the present one) | ECO 2 (run 25, 5a2846d, RTL of release 1.1; not signed off) | B0 (run 25, 5a2846d, RTL of release 1.1; not signed off) |
|---|---|---|---|---|
| Core clock, setup | 1,111 ps at SS, 0.63 V, 100 C | +23.6 ps (func, `u_fill.read_pointer_reg` to `fill_way[3]_reg`) | +5.7 ps | +5.0 ps (run 22: -7.3 ps) |
| Hold | 8 ps uncertainty, both corners, both modes | +1.9 ps (FF, func) | +2.6 ps (run 24: +1.4 ps; run 22: -2.4 ps) | +2.4 ps (run 24: -0.4 ps at one endpoint; run 22: -2.7 ps) |
| Port skew | within 55.5 ps of the mean | clocks pass (balance stage: 30.1 ps at SS at `u_lookup.snoop_addr[11]_reg`) | clocks pass | clocks pass |
| Clock-pin slew | 60 ps at TT | clocks pass (balance stage: worst 52.4 ps at SS) | clocks pass | clocks pass (run 22: 60.3 ps at one pin) |
| Clock trees | fabric tree within 30 ps of the core tree at the crossing registers | core 328.4 ps at SS (spread 65.7 ps), fabric 317.9 ps; +5.7 ps at SS and -1.7 ps at FF at the crossing registers (`make check-clocks`) | frozen from A0 | frozen from A0 |
| Uncertainty, derates, port budgets, drivers and loads | as the specification's limits | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass |
| Window rate | 100 windows per 100 cycles | 100.00 | 100.00 (bench) | 100.00 on the B0 sources (bench) |
| Hit latency | 5 cycles | first window 4, second 5 (bench `test=latency`) | as A0 | as A0 |
| Miss latency | 6 cycles | first window 5, second 6 (bench `test=latency`) | as A0 on the RTL of release 1.1: first window 6, second 7 | as ECO 2 |
| Coverage | 90% of lines and branches | pass (coverage, run again with the present testbench) | 100% and 100% | pass (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | pass (mutants, run again with the present testbench); run 29's survivor in control logic, `rtl/pdc_merge.v` line 344, has no test | 100%, 95% in control | pass (mutants) |
| Gate simulation, equivalence, RTL comparison, crossings | pass | pass (gate simulation 24 of 24, run again with the present testbench) | pass on the layout netlist | gatesim, equiv, crossings pass, rtl pass |
| Cells | about 50,000 planned, 100,000 ceiling | 72,918 in synthesis at W = 32; 80,186 counted by `make check-layout` on the final database | 70,321 in synthesis; 11,251.4 um² | 70,422 in synthesis; 11,273.4 um² |
| ECO cells | at most 400 added or moved per ECO | - | 400 added (28 by repair), 275 removed, 0 moved, 73 resized, 1,943 nets rerouted (sign-off's counts) | 272 added (261 copied, with 42 inverters into A0 port chains; 11 by repair), 33 removed, 0 moved, 72 resized, 1,217 nets rerouted (sign-off's counts) |
| Die | L outline frozen at RTL freeze | 50,980.5 um² (276.048 by 184.680 um less the ITLB quarter) | same outline ([frozen]) | same outline ([frozen]) |
| SLVT | at most 25% of cells | 0.1% (112 of 80,186) (`make check-layout`) | not measured | not measured |
| Starting utilization | 46% | 47.13% (`make check-layout`; open, listed in signoff/pending: 1 point of tolerance, the outline fixed at RTL freeze) | - | - |
| ITLB quarter, pin sides and order, macro orientation, scan chains | as the plan | met; 15 core chains of 762 or 763 and one fabric chain of 39 ; shifted through (`make check-layout`, `make scan-sim`) | pins frozen; chains shifted through (`make scan-sim`) | pins frozen; both new flip-flops in chain 2; chains shifted through (`make scan-sim`) |
| Routing | M1-M7 for signals, no fault | 0 router markers; routing passes | stage router 0 markers; after the marker repair, sign-off 1 corner-spacing marker on M4 (open; run 23: 2, run 22: 9 at three places) | stage router 0 markers; after the marker repair, sign-off 3 corner-spacing markers, one of them ECO 2's (open; run 22: 16 at five places) |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | DRC 0 markers, LVS pass | DRC 1 marker, M2.S.6 (open; run 22: 6), LVS pass |
| Slew, capacitance | the cells' Liberty limits | pass (electrical) | pass (electrical) | pass (electrical) |
| Power | workload activity, SRAMs at 5 and 2 mW | 81.51 mW at TT | 80.97 mW | 81.04 mW |
| Static IR drop | 3% per rail | 1.16% (worst rail) | 1.16% (worst rail) | 1.16% (worst rail) |

The level is flat, so flat timing across a hierarchy does not apply: there is
no lower level whose views could disagree with the block's own timing.

## RTL freeze

The RTL was frozen at commit e93143e, which releases 1.0 and 1.1 carry.
Six repairs of faults seen at the ports followed, each with a bench case
that fails without it (commits 2a2312f, c216f6d and b72cba9,
runs/21_rtl_repairs.rst; 6065bef and 85cc552,
runs/22_window_seq_second_part.rst; dccc67c,
runs/23_window_seq_third_part.rst). Later RTL changes need a reason from a report, a
review finding or a failing test. The frozen outline is a bounding
box of 276.048 by 184.680 um (50,980.5 um² of die), less the ITLB quarter from
(138.024, 92.340) to (276.048, 184.680) um; the derivation is in the plan,
section Outline size.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only its SIGNOFF PASS is a sign-off), Yosys with
read_slang, OpenROAD, KLayout, Icarus Verilog, Verilator, Python 3 and, for
`make model` only, rumur (the Debian package). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

One item of `signoff` 1.6d cannot serve the design every time, and stays
open in a 'tool:' row of signoff/pending: its mutants check writes each
run's processor-time wrapper and executes it at once, while its other
threads start processes that may still hold the file open for writing, so
a run can fail to start with 'Text file busy'. That happened once, in CI on
73b6ed3, and the check then judged no mutant. The row covers only the
check's 'run' item. `scripts/mutants_open.py` fails `make ci` and `make
signoff` if the mutants check is open for any other reason (and is seen to
fail on a broken copy of the report in every CI run), and `make
bench-faults`, five faults put into the bench each of which must fail its
run, stands in for the mutant score when the row is used. Where the check
runs, its score is judged as before. The check was run again and ran without that fault in
CI on 6568e78 and in run 29's sign-off; the row stays, since the race
depends on the order of the check's threads.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement (with wirelength-driven global placement) and scan chains, `signoff run --early` on the placed database, the four-state check, the floorplan and scan check, and the bench's fault injection (`make bench-faults`), each own check also on its broken inputs, with independent steps side by side |
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement, one database per stage in `build/` |
| `make final gds` | Scan chains, clock trees, global and detailed routing, the repair by flavor swaps, fill and the GDS |
| `make eco2-source`, `make b0-source` | The ECO 2 and B0 sources: copies of the RTL, testbench and model with the patches in `eco/` |
| `make eco2`, `make b0` | The ECO layout stage on the level below's final database: extraction of that database in a session of its own (flow/eco_extract.tcl), copy of the changed logic (with the register renames of `eco/LEVEL.renames`), sizing and hold work with the unchanged nets on their extracted parasitics, placement, routing of the changed nets, flavor swaps on extracted parasitics, then in make steps of their own the repair of the router's markers between new wires and held nets (flow/eco_fix.sh) and the last setup flavor rounds and the level's database and DEF (flow/eco_finish.tcl), GDS and the level's [frozen] table |
| `make signoff` | Every level: the flow to A0's GDS, then each ECO stage on the level below, with `signoff run` and the project's own checks on each level (check-layout, check-clocks, scan-sim and xcheck on A0; check-layout, scan-sim and xcheck on each ECO level); one step at a time, for memory, each level's sign-off output in `build/logs/signoff-LEVEL.log`; outside CI |
| `make views` | Hand-off views of A0 and B0 (`make views-a0`, `make views-b0`): LEF, Liberty and SPEF at three corners, netlists, SDC of both modes, pin order and GDS |
| `make check-floorplan`, `make check-layout` | Floorplan, scan and SLVT targets on the placed or a final database (`CHECK_LAYOUT_DB` names an ECO level's) |
| `make check-clocks` | Insertion delay of both trees and their difference at the registers that cross between the clocks |
| `make hold-buffers` | The final database's hold buffers, counted by the pin that they delay |
| `make pin-order` | Copies the floorplan's pin order to `doc/argus_pdc.pin_order.txt`, which integration builds to |
| `make congestion` | The global route's congestion map, read at the inside corner |
| `make scan-sim` | Shifts a pattern through every scan chain of the stitched netlist |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make bench-faults` | Builds the bench with each fault of `tests/cases/bench/` put in and runs the test that must catch it; each must print BENCH FAIL |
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
