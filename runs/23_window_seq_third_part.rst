Runs 30 and 31: the window sequencer's third mend, and A0 on it
================================================================

A sequential hit refuted by a carry that was not known when the window
sequencer reached it, behind a miss or behind a crossing hit, left five to
seven cycles late behind a replay. The RTL was mended and A0 laid out again
from an empty build folder in the frozen outline.

Fault and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and mend
     - Test, failing before the mend
   * - A sequential hit refuted by a carry that was not known when it was
       passed over left five to seven cycles late
     - The way select resolved a sequential tag hit as a hit, and the
       sequencer counted it as skippable, unless a known carry (the merge
       head's) or an expected one (byte 0 behind a hit that does not cross)
       refuted it. Behind a miss or a crossing hit neither applied, so its
       windows were passed over, and the merge stage's refutation sent them
       through a replay behind a flush. A sequential hit now counts as
       resolved, and as skippable, only where the known or expected carry
       confirms it; behind a crossing hit the expected carry is the
       stitcher's hit precompute of that hit's exit. Otherwise its windows
       are decoded as a miss's (``rtl/pdc_way_select.v``,
       ``rtl/pdc_window_seq.v``). Decoding costs the line behind one
       alignment, so the sequencer now aligns a line's first window on the
       edge that accepts its fetch return, from the port, when it waits for
       that line, and a resolved hit's second window gives its place to the
       next line's first window also when that line arrives on the same
       edge (commit dccc67c).
     - ``test=latency``, ``unknown_carry_row``: a sequential hit refuted
       behind a miss, refuted behind a crossing hit, and confirmed behind a
       crossing hit, each with none to two new lines behind it and fetch
       returns one to three edges after their lookups (27 rows, stored
       entries 1 to 31). On the RTL before the mend (9a0cce6) the run stops
       early with 12 errors, the first "refuted sequential hit behind a
       miss, 1 new lines, fetch return +1: window 1 of block 1 (R) taken at
       edge 17, due by 11"

Windows taken with the mend (``test=latency`` notes, A0 sources; the bench
counts edges from its own origin, one edge before the tables of the fault
report for a row that starts with a miss):

.. list-table::
   :header-rows: 1

   * - Row
     - Fetch return +1
     - +2
     - +3
   * - Refuted behind a miss, no new line
     - 7 8 9 10
     - 8 9 10 11
     - 9 10 11 12
   * - Refuted behind a miss, one new line
     - 7 8 9 10 11 12
     - 8 9 10 11 12 13
     - 9 10 11 12 13 14
   * - Refuted behind a crossing hit, no new line
     - 5 6 9 10
     - 5 6 9 10
     - 5 6 10 11
   * - Refuted behind a crossing hit, one new line
     - 5 6 9 10 11 12
     - 5 6 9 10 11 12
     - 5 6 10 11 12 13
   * - Confirmed behind a crossing hit, one new line
     - 5 6 9 10 11 12
     - 5 6 9 10 11 12
     - 5 6 10 11 12 13

Every window meets the bound that ``check_row`` computes from the interface
rules (Argus-PDC interface, sections Latency and throughput and Hold and
release), including the new line
behind a confirmed hit, which the rule "a miss behind hits leaves its window
0 by *t0* + 6, or by the edge that takes the window ahead of it if that is
later" binds.

Two earlier forms
-----------------

The first form passed over a sequential hit only where the known or
expected carry confirmed it, as now, but kept the old alignment. Decoding a
confirmed hit behind a crossing hit then took the new line behind it one
edge late with fetch returns two and three edges after their lookups (new
line's window 0 at 12 against 11, and at 13 against 12): four errors of
``test=latency``.

The second form (commit f5d700c) added a fast precompute to the stitcher: a
second length decoder, fed from the port bytes on the edge that accepts the
next line, gave the crossing hit's exit one edge after that line arrived.
The bench passed, but run 30 (below) showed that the path cannot meet the
clock, and it added 4,066 cells. Commit dccc67c removes it.

Run 30: the fast precompute at placement
----------------------------------------

``make build/final/argus_pdc.gds`` in a copy of the checkout at c8c4608 (the RTL of f5d700c), at
8 threads. Synthesis gave 75,377 cells and 16,801.3 um² of cells and SRAMs
(71,311 and 16,397.5 um² on 9a0cce6), and the netlist entering placement a
starting utilization of 47.87%. Detailed placement read a worst setup slack
of -1,267.4 ps (TNS -152,660 ps): from ``fr_valid`` (445 ps input delay)
through the line accept, the issue select, a 28-load buffer of the byte
shift and the first half of the length decoder to
``u_stitcher.u_fast_decoder.operand16_q_reg``, 2,324.3 ps against 1,056.9
ps required. The decoder's first half took 900.6 ps of it, from the shift's
buffer at 1,423.7 ps to the register, which leaves no room for a select or
a shift ahead of it in the same cycle. The run was stopped after placement.

The ports, bounds and bench
---------------------------

``test=latency`` now prints "hit windows left by t0 + 4 and t0 + 5, miss
windows by t0 + 5 and t0 + 6": a miss whose line the sequencer waits for
leaves one edge earlier than before. The hit, miss and stitch bounds of the
interface are unchanged.

With the new alignment the parity case of ``test=latency`` drew a lookup
offset of 32 for its last probe, which expects a hit, while the refill had
stored the block from entry 40: a refuted hit, which left at the miss bound
and failed the hit-latency check ("lookup accepted at edge 708, windows left
at edges 714 and 715 (bound +4, +5)"). The random draw had fallen at or
above the entry before only by chance. The probe now takes an offset at or
above the refill's entry. ``tests/cases/bench/hits_decoded.patch`` was
written again on the new ``skippable`` term.

All twelve bench runs pass on the A0 sources and on the ECO 2 and B0
patched copies (``make eco2-source``, ``make b0-source``; both patches apply
with offsets only).

Starting utilization
--------------------

Synthesis of the mended RTL (run 31) gives 72,918 cells and 16,535.8 um² of cells
and SRAMs, 1,607 cells and 138.3 um² more than 9a0cce6: the port's first
window and next-line multiplexers ahead of the window register (368 bits
each) and the way select's confirmation terms; the split between them was
not measured. Run 31's netlist entering placement starts at 47.13% of the frozen L core (10,553.9 um² of cells and
taps, 7,118.2 um² of SRAMs), against the plan's 46.0% and the floorplan
check's tolerance of 1.0 (run 29: 46.77%). The outline is fixed at RTL
freeze, so the miss stays, listed in signoff/pending
(``floorplan_utilization``), and the floorplan check reports it as open.

Run 31: A0 on the mended RTL
----------------------------

``make build/final/argus_pdc.gds`` in a copy of the checkout at dccc67c
(flow files as at 9a0cce6; the balance stage's late-port step of 3c8fa09 was
copied in before that stage ran), from an empty build folder, at 8 threads
(12 for routing). Synthesis gave 72,918 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Worst setup slack, TNS
   * - Synthesis
     - 226
     -
   * - Global placement
     - 1,466
     -
   * - Detailed placement
     - 354
     - -107.1 ps on the AHB paths (ideal clocks); core -15.5 ps at
       ``dc_start[26]_reg`` from ``pending_reg``, 27 endpoints
   * - Tree
     - 1,172
     - +10.5 ps; two output registers on a trunk net of
       ``u_output.out_clock`` given a leaf buffer of their own
   * - Global route
     - 778
     - +10.9 ps; 0 overflow (M2 53.7%, M4 47.0% of resources)
   * - Detailed route
     - 7,471
     - +23.6 ps, hold +1.0 ps; 0 markers (17,957, 3,441, 2,640, 50, 13, 13,
       0 over the passes)
   * - Repair, balance, final
     - 284, 92, 336
     - one flavor swap in the repair; the balance stage swapped one buffer
       of the fabric tree (clk_fabric - clk_core at the crossing registers
       +16.3 ps before, +5.7 ps after) and found no port register of either
       clock past its margin (clk_core port skew 30.1 ps at SS at
       ``u_lookup.snoop_addr[11]_reg`` against a mean of 328.4 ps, 0 of
       3,365 port registers past 50 ps) and no clock pin over 69 ps of
       slew at SS (worst 52.4 ps at ``u_window_seq.window_bytes[248]_reg``)

The stages took 12,528 s from synthesis to the final database, at 8
threads and 12 for routing, with CI and the trials of other runs beside
them. The final DEF has the MD5 sum 97fe155a6db49b03396dc723ff65249e.

The balance stage's late-port step (commit 3c8fa09) had nothing to do in
this layout: run 29's late registers, on an ordinary core leaf 60 ps after
the mean, do not recur, and the step's own test on a tree-stage database of
run 30 (placement parasitics written as SPEF and read back) moved the two
leaves of the snoop and lookup queue addresses from the L to the SL flavor,
which took port skew at SS from 56.7 to 46.7 ps. Run 29's slow clock pin
does not recur either. A clock-leaf repair by larger drivers or split
leaves was written and tried up to global routing on run 31's databases,
where no pin was over 55 ps at TT; it is not in the flow, since its routed
steps never ran.

Sign-off of run 31's A0
-----------------------

``make signoff-a0 SIGNOFF_ARGS=--record`` in run 31's copy. That copy had
been taken before the parity probe of ``test=latency`` was mended, so its
testbench was f5d700c's, on the RTL of dccc67c::

   FAIL  bench        15 of 16 items passed, 509 s
           fail run/test=latency,tag_flip=600_3a6c915a_5: BENCH FAIL: 1 errors, after: error at 794642 ps, cycle 715: hit latency: lookup accepted at edge 708, windows left at edges 714 and 715 (bound +4, +5)
   ERROR coverage     1 of 2 items passed, 555 s
   OPEN  mutants      0 of 1 items passed, 621 s
   FAIL  gatesim      22 of 24 items passed, 1461 s
   PASS  clocks       16 of 16 items passed, 2704 s
   PASS  routing      6 of 6 items passed, 3159 s
   SIGNOFF FAIL argus_pdc (not signed off): 23 passed; failed: bench, coverage, gatesim; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

All four failures are that one probe. Every other check passed: clocks,
slack (36 items; setup +23.6 ps at SS in func mode, from
``u_fill.read_pointer_reg`` to ``fill_way[3]_reg``; hold +1.9 ps at FF),
electrical, routing, DRC, LVS, IR drop (1.16% on the worst rail), power
(81.51 mW), equivalence, RTL comparison, crossings, SDC, constrained and
exceptions. The run recorded no figures, so runs/signoff.csv keeps run
29's A0 rows.

With the present testbench copied in, the four checks were run again on the
same RTL and netlists, each in a folder of its own: ``signoff run
signoff/argus_pdc.toml --only bench,coverage,mutants --out
build/signoff_function`` passed bench (16 of 16), coverage (3 of 3) and
mutants (2 of 2), and ``--only gatesim --out build/signoff_gatesim`` passed
24 of 24. No single run has yet given this layout a verdict of its own; a
whole ``make signoff-a0 SIGNOFF_ARGS=--record`` with the present testbench
is the next step. ``make check-layout`` met every target but the starting
utilization (open, above), with 112 of 80,186 cells SLVT (0.1%); ``make
scan-sim`` and ``make xcheck`` pass.

ECO 2 on run 31's A0, to global route
-------------------------------------

The ECO 2 stage with the mend of the run record "ECO stage: changed nets
without a global route", on run 31's final database, with ``ECO_STOP=route``
and 4 threads, beside the sign-off: the copy step added 337 cells and
removed 76 (26 new inputs moved behind kept start buffers), within the
specification's 400; 771 changed nets were renewed for the incremental
global route, and the repair met no RSZ-0074. Through the new cells it read
setup -18.5 ps and hold -52.7 ps before the repair, and setup +118.9 ps and
hold -32.3 ps at its stop, on global-route estimates, the hold misses at the
tag SRAMs' data inputs. Its report counted only one net whose wire the
second pass takes out, since the renewed nets had lost their wires to the
router in the first; whether detailed routing then routes every changed net
was not tried. Detailed routing, the marker repair, extraction and sign-off
of ECO 2, and all of B0, were not run in this session.
