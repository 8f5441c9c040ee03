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

The picture is the routed A0 database of run 34, without the M1, M2, M8 and
M9 grid: the SRAM row in the north of the west leg, with signal routing over
it on M5 to M7, the logic along the lower leg, the sparser region kept for
the late changes at the east end, and the ITLB quarter in the northeast left
empty. doc/layout_eco2.png is the routed ECO 2 database of run 35, on run
34's A0, and doc/layout_b0.png the routed B0 database of run 24, on the RTL
of release 1.1, drawn the same way by scripts/layout_image.tcl
(`IMAGE_STAGE=eco2/final` and `IMAGE_STAGE=b0/final`).

## Status

**A0 (run 34) and ECO 2 (run 35, on run 34's A0) are laid out on the
present RTL and signed off, each with SIGNOFF PASS. B0 is not laid out on
the present RTL: its stage stops in the copy of the changed logic, because
ECO 2's database hands out the table slots of live instances to new cells
(runs/27_eco_reroute.rst).**
Releases 1.0 (a7751a3, tag `release-1.0`) and 1.1 (73b6ed3, tag
`release-1.1`, run 25, runs/19_release.rst) stay as tagged, on the RTL of
commit e93143e.

The last finished layout of each level:

| Level | Commit | Run | Layout | Sign-off |
| --- | --- | --- | --- | --- |
| A0 | 789acb8 (RTL of 116dda0) | 34, runs/26_clock_path_slew.rst | `make build/final/argus_pdc.gds` from an empty build folder | SIGNOFF PASS, 29 passed |
| ECO 2 | 37bae50 | 35, runs/27_eco_reroute.rst | `make build/eco2/final/argus_pdc.gds` on run 34's A0 | SIGNOFF PASS, 29 passed, recorded |
| B0 | 5a2846d (RTL of release 1.1) | 25, runs/19_release.rst | on run 25's ECO 2 | not signed off; the RTL of release 1.1 hangs after a short `lk_end` |

- **ECO 2, run 35**, at 12 threads: the stage copied the changed logic (38
  cells added with the repair's 6, 18 removed, 0 moved), took every wire
  out with the guides kept and routed the block again in 3,714 s with 0
  markers (peak 37.9 GB). `signoff run signoff/argus_pdc_eco2.toml
  --record` gave **SIGNOFF PASS** (29 passed) and recorded its figures in
  runs/signoff.csv: setup +15.4 ps (SS), hold +6.3 ps (FF), core port skew
  36.1 ps at SS, clock pin slew 47.9 ps at TT. `make check-layout` (SLVT
  128 of 79,759 cells, 0.2%), `make check-clocks` (clock-path slew 71.1 ps
  at SS against 75), `make scan-sim`, `make xcheck` and
  `scripts/mutants_open.py` pass on the level.
- **B0, run 36**: `make build/b0/final/argus_pdc.gds` on run 35's ECO 2
  stopped seven minutes in, in the sweep of dead gates, with `[ERROR
  ODB-0362] Attempt to destroy dont_touch instance` and an unreadable name.
  Two new cells of the copy had been given the same instance slot. Run 35's
  ECO 2 database gives the slots of two live instances (`_083223_`,
  `_064230_`) to new instances, where run 34's A0 gives none in 20,000, so
  ECO 2's stage leaves its instance table inconsistent: a loop over every
  instance touched fill cells that it had destroyed, which wrote into the
  table's free list (runs/27_eco_reroute.rst). The stage now passes over
  them (commit 9147619), after run 35, so ECO 2 and B0 must both be laid
  out again. B0's layout, its sign-off, its SLVT share, its clock-path slew
  and its views are therefore not measured on the present RTL; the B0
  figures below are run 25's.
- The ECO stage takes about 80 minutes at 12 threads and a sign-off about
  35; a sign-off beside an ECO stage's detailed routing (about 38 GB) runs
  out of memory. `make signoff` from a clean checkout was not run.
- CI: `.ci/run` in a clean clone of 37bae50 passed 9 of 9 steps in 1,273 s
  (THREADS=4, beside run 35's detailed routing), and in a clean clone of
  7067d26 in 1,081 s and of b81bae3, which holds the ECO stage's mend of
  9147619, in 749 s.
- runs/signoff.csv: A0's rows are run 34's and ECO 2's run 35's; B0's are
  run 25r's, on the RTL of release 1.1.

| Target | Specification | A0 (run 34, RTL of 116dda0) | ECO 2 (run 35, on run 34's A0) | B0 (run 25, 5a2846d, RTL of release 1.1; not signed off) |
| --- | --- | --- | --- | --- |
| Core clock, setup | 1,111 ps at SS, 0.63 V, 100 C | +18.1 ps (func, SS, `u_way_select.hit_entry[3]_reg` to `u_window_seq.window_bytes[200]_reg`) | +15.4 ps (func, SS, `fill_set[0]_reg` to `u_regs.step[12]_reg`) | +5.0 ps |
| Hold | 8 ps uncertainty, both corners, both modes | +6.3 ps (FF, func and shift) | +6.3 ps (FF, func and shift) | +2.4 ps |
| Port skew | within 55.5 ps of the mean | 35.8 ps at SS at `dc_addr[19]_reg` (clocks) | 36.1 ps at SS at `dc_addr[19]_reg` (clocks) | clocks pass |
| Clock-pin slew | 60 ps at TT | 48.4 ps at TT at `dc_bytes[143]_reg` (clocks) | 47.9 ps at TT at `dc_bytes[135]_reg` (clocks) | clocks pass |
| Clock-path slew | 75 ps at every pin of the clock networks, every corner (constraints) | 70.7 ps at SS, 64.6 ps at TT, 62.5 ps at FF at `clkbuf_leaf_11_u_output.skid_clock/A` (`make check-clocks`) | 71.1 ps at SS, 65.0 ps at TT, 62.8 ps at FF at `clkbuf_leaf_11_u_output.skid_clock/A` (`make check-clocks`) | not measured |
| Clock trees | fabric tree within 30 ps of the core tree at the crossing registers | core 351.8 ps at SS (spread 72.0 ps), fabric 364.0 ps; -2.1 ps at SS, -9.8 ps at TT and -16.5 ps at FF at the crossing registers (`make check-clocks`) | core 351.6 ps at SS (spread 72.0 ps), fabric 363.7 ps; -2.5, -10.2 and -17.0 ps (`make check-clocks`) | frozen from A0 |
| Uncertainty, derates, port budgets, drivers and loads | as the specification's limits | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass | sdc, constrained, exceptions pass |
| Window rate | 100 windows per 100 cycles | 100.00 (bench) | 100.00 on the ECO 2 sources (bench) | 100.00 on the B0 sources of the present RTL (bench) |
| Hit latency | 5 cycles | first window 4, second 5 (bench `test=latency`) | as A0 (bench) | as A0 on the present RTL (bench) |
| Miss latency | 6 cycles | first window 5, second 6 (bench `test=latency`) | as A0 (bench) | as A0 on the present RTL (bench) |
| Coverage | 90% of lines and branches | 100% of 743 lines and 100% of 355 branches | 100% of 746 lines and 100% of 357 branches | pass (coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% in control (19 of 20); the survivor in control logic, `rtl/pdc_merge.v` line 344, has no test | 96.7% (29 of 30), 95% in control (19 of 20) | pass (mutants) |
| Gate simulation, equivalence, RTL comparison, crossings | pass | gate simulation 24 of 24, equivalence, RTL comparison and crossings pass | gate simulation 24 of 24, equivalence, RTL comparison and crossings pass | gatesim, equiv, crossings pass, rtl pass |
| Cells | about 50,000 planned, 100,000 ceiling | 69,654 in synthesis at W = 32; 79,739 counted by `make check-layout` on the final database | 69,025 in synthesis of the ECO 2 sources; 79,759 on the final database; 11,522.6 um² | 70,422 in synthesis; 11,273.4 um² |
| ECO cells | at most 400 added or moved per ECO | - | 38 added, 18 removed, 0 moved, 4 resized (sign-off's counts) | 272 added (11 by repair), 33 removed, 0 moved, 72 resized (sign-off's counts) |
| Die | L outline frozen at RTL freeze | 50,980.5 um² (276.048 by 184.680 um less the ITLB quarter) | same outline ([frozen]) | same outline ([frozen]) |
| SLVT | at most 25% of cells | 0.2% (120 of 79,739) (`make check-layout`) | 0.2% (128 of 79,759) (`make check-layout`) | not measured |
| Starting utilization | 46% | 46.57% (`make check-layout`) | - | - |
| ITLB quarter, pin sides and order, macro orientation, scan chains | as the plan | met; 15 core chains of 763 or 764 and one fabric chain of 39; shifted through (`make check-layout`, `make scan-sim`) | pins frozen; the new flip-flop in the fabric chain (40); shifted through (`make check-layout`, `make scan-sim`) | pins frozen; both new flip-flops in chain 2; chains shifted through (`make scan-sim`) |
| Routing | M1-M7 for signals, no fault | 0 router markers; routing passes (0 opens, 0 shorts, 0 violations) | 0 router markers; routing passes (0 opens, 0 shorts, 0 violations) | after the marker repair, sign-off 3 corner-spacing markers (open) |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | pass, pass | DRC 1 marker, M2.S.6 (open), LVS pass |
| Slew, capacitance | the cells' Liberty limits | pass (electrical) | pass (electrical) | pass (electrical) |
| Power | workload activity, SRAMs at 5 and 2 mW | 81.78 mW at TT | 81.78 mW at TT | 81.04 mW |
| Static IR drop | 3% per rail | 1.16% (VSS; VDD 0.82%) | 1.16% (VSS; VDD 0.82%) | 1.16% (worst rail) |

The level is flat, so flat timing across a hierarchy does not apply: there is
no lower level whose views could disagree with the block's own timing.

## Known issues

These break the kit's rules or the project's own limits, or are not yet
measured, where `signoff` 1.6d does not show it; each is named as sign-off
names it.

- A0 (run 34) and ECO 2 (run 35): none. Their clock-network pins read at
  most 70.7 and 71.1 ps at SS against 75 (`make check-clocks`).
- `argus_pdc_b0:electrical:slew/*` and `argus_pdc_b0:clocks:slew/*`: not
  measured, since B0's stage on run 35's ECO 2 stops before routing.
- ECO 2's database (run 35) hands out the instance slots of live cells to
  new ones, so a later change that adds cells to it, B0's stage first,
  overwrites cells of the level. The stage's mend (commit 9147619) has not
  yet made an ECO 2 layout.
- Weaknesses found by reading or by the bench, none simulated to a failure:
  a fill granted in the cycle between a parity-error miss and its scrub
  could be written invalid by the scrub (runs/21_rtl_repairs.rst); a hit
  that a snoop cancels after its second window was passed over is decoded
  again behind a flush, six cycles later (design review R11); the mutants
  check's one survivor in control logic, `rtl/pdc_merge.v` line 344
  (`accept_index == index` stuck at 0 in `u_merge.seq_same`), has no test
  that kills it (runs/22_window_seq_second_part.rst).

## RTL freeze

The RTL was frozen at commit e93143e, which releases 1.0 and 1.1 carry.
Seven repairs of faults seen at the ports followed, each with a bench case
that fails without it (commits 2a2312f, c216f6d and b72cba9,
runs/21_rtl_repairs.rst; 6065bef and 85cc552,
runs/22_window_seq_second_part.rst; dccc67c,
runs/23_window_seq_third_part.rst; 116dda0,
runs/25_refuted_pair_and_utilization.rst). Later RTL changes need a reason
from a report, a review finding or a failing test. The frozen outline is a bounding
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
bench-faults`, six faults put into the bench each of which must fail its
run, stands in for the mutant score when the row is used. Where the check
runs, its score is judged as before. The check ran without that fault in
CI on 6568e78 and 0890de5 and in the sign-offs of runs 29 and 33; the row
stays, since the race depends on the order of the check's threads.

The constraints hold every pin of the clock networks, buffer inputs as well
as clock pins, to 75 ps at every corner (`set_max_transition -clock_path`).
`signoff` 1.6d's electrical check judges those pins against the cells'
Liberty limit of 320 ps, and the timer that the flow uses does the same once
a clock is propagated, so neither shows that limit on a built tree. `make
check-clocks` reads the slew at every pin of both clock networks at SS, TT
and FF against it and fails on any pin over, and `make signoff` runs it on
each level; a miss is listed under Known issues by the name that sign-off's
electrical check gives it.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement (with wirelength-driven global placement) and scan chains, `signoff run --early` on the placed database, the four-state check, the floorplan and scan check, and the bench's fault injection (`make bench-faults`), each own check also on its broken inputs, with independent steps side by side |
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement, one database per stage in `build/` |
| `make final gds` | Scan chains, clock trees, global and detailed routing, the repair by flavor swaps, fill and the GDS |
| `make eco2-source`, `make b0-source` | The ECO 2 and B0 sources: copies of the RTL, testbench and model with the patches in `eco/` |
| `make eco2`, `make b0` | The ECO layout stage on the level below's final database: extraction of that database in a session of its own (flow/eco_extract.tcl), copy of the changed logic (with the register renames of `eco/LEVEL.renames`), sizing and hold work with the unchanged nets on their extracted parasitics, placement, global routing of the changed nets, detailed routing of every net on its guides, flavor swaps on extracted parasitics, then in make steps of their own the last setup flavor rounds and the level's database and DEF (flow/eco_finish.tcl), GDS and the level's [frozen] table |
| `make signoff` | Every level: the flow to A0's GDS, then each ECO stage on the level below, with `signoff run` and the project's own checks on each level (check-layout, check-clocks, scan-sim and xcheck on each level); one step at a time, for memory, each level's sign-off output in `build/logs/signoff-LEVEL.log`; outside CI |
| `make views` | Hand-off views of A0 and B0 (`make views-a0`, `make views-b0`): LEF, Liberty and SPEF at three corners, netlists, SDC of both modes, pin order and GDS |
| `make check-floorplan`, `make check-layout` | Floorplan, scan and SLVT targets on the placed or a final database (`CHECK_LAYOUT_DB` names an ECO level's) |
| `make check-clocks` | At SS, TT and FF, one corner a session: insertion delay of both trees, their difference at the registers that cross between the clocks, and the slew at every pin of the clock network against the constraints' clock-path limit (`CLOCKS_DATABASE` names an ECO level's database) |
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

flow/eco_fix.sh, flow/eco_fix.tcl, flow/eco_hold.tcl and flow/eco_guard.tcl
are outside the build and CI. They held the routed nets as special nets for
the ECO stage's router and then repaired the markers between its new wires
and the held nets. They are part of the flow at commit b511240 and made the
ECO layouts of runs 24, 25 and 33.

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
