Runs 28 and 29: the window sequencer's second repair, trunk registers of the clock tree, and ECO 2 within its limit
=====================================================================================================================

Two faults of the window sequencer, seen at the ports, were mended in one
change of the RTL, and A0 was laid out again from a clean build folder in the
frozen outline. The same layout carries two changes of the flow for what run
27c left open: its sign-off failed on two clock pins, and ECO 2's copy step
counted 414 added cells on it, over the specification's 400.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and mend
     - Test, failing before the mend
   * - A miss after one to four hits from an empty pipeline left one edge
       late when each fetch return came two edges after its lookup
     - The pass-over of a hit's second window acted only on the edge at
       which the hit resolved. With the fetch return two edges after the
       lookup, the hit is already resolved when its second window is due,
       so that window was aligned and the miss behind it one edge later.
       A resolved, skippable hit now has its second window passed over too
       (``rtl/pdc_window_seq.v``, commit 6065bef).
     - ``test=latency``, rows of one to five hits and one to three misses,
       plain and sequential, and H M H M H M, each with fetch returns one,
       two and three edges after their lookups (93 rows). Before, with two
       edges: HMHH took the miss's window 0 at edge 11 against 10, HHMHH 12
       against 11, HHHMHH 13 against 12, HHHHMHH 14 against 13, and the same
       with two or three misses, with sequential hits and in HMHMHM
   * - A sequential hit refuted by its carry, with a lookup right behind
       it, left its second window six cycles late
     - The way select marked a sequential lookup as resolving on a tag hit
       alone, before the merge stage compared its stored entry with the
       carry, so its second window was passed over; when the merge stage
       refuted it, that window was decoded again behind a flush. The merge
       stage now gives the carry into its head block, and the way select
       treats a sequential hit as refuted ahead of the merge stage where
       that carry, or byte 0 behind a hit of the block before it that does
       not cross, matches none of its entry terms: its windows are then
       decoded as a miss's (``rtl/pdc_way_select.v``, ``rtl/pdc_merge.v``,
       ``rtl/pdc_window_seq.v``, commits 6065bef and 85cc552). The merge
       stage still decides every hit.
     - ``test=latency``, a refuted sequential hit from an empty pipeline and
       right behind a hit, each with and without a new line behind it, with
       fetch returns one to three edges after their lookups (12 cases).
       Before: window 1 taken at edge 15 against 9 from an empty pipeline
       and at 16 against 10 behind a hit; behind a hit with fetch returns two
       or three edges late, window 0 at 13 against 10 or 11

The bench's return driver now offers each fetch return no earlier than a
set number of edges after its lookup (``return_lag``), and a new check
(``check_row``) computes each window's bound from the interface's rule and
accepts a window taken earlier. Before the mend, 31 checks of
``test=latency`` failed on A0 and on B0's patched copy; with it, all twelve
bench runs pass on A0, ECO 2 and B0 sources. ``test=latency`` now runs 37,251
cycles on A0 (6,409 before). The bench fault ``hits_decoded`` was written
again on the new ``skippable`` term and still fails its run, as do the
other four (``make bench-faults``). eco/b0.patch was written again on the
new testbench with the same changes.

With the mend, the refuted hit's windows are taken at edges 8 and 9 from an
empty pipeline and 9 and 10 behind a hit, with the new line right after
them. A hit that a snoop cancels after its second window was passed over is
still decoded again behind a flush: the snooped case of ``test=latency``
takes that window at edge 16 against 10 (design review R11). The same holds
for a sequential hit whose carry was not known when its second window was
due, behind a miss or behind a crossing hit.

Run 28: the first form of the mend
----------------------------------

``make build/final/argus_pdc.gds`` in a copy of the checkout at 2254154, at
8 threads. Synthesis gave 71,569 cells. Detailed placement read -31.8 ps at
``u_window_seq.window_bytes[344]_reg`` on a path from
``u_way_select.hit_offset[2]_reg`` through the redirect confirmation (at
456 ps), five gates of the per-entry resolution and its 8-way select (at
789 ps) and the pass-over's buffers. The resolution now reaches the
sequencer as the hit register's index with a sequential term, a redirect
term and the redirect confirmation, which enters last, in one AND-OR ahead
of those buffers (commit 85cc552; same function: the twelve bench runs
print the same latency notes). Run 28 was stopped after its tree stage,
whose database served the ECO 2 trials below.

Trunk registers of the clock tree
---------------------------------

Run 27c's two failing clock pins hung on the two first-level nets of
``u_output.out_clock``, each of which also drives 7 or 11 leaf buffers over
60 to 90 um: one level early, behind a long net. ``u_output.skid_bytes[91]``
stood the same way on ``skid_clock`` (42.5 ps early). The tree stage now
moves such a register to the leaf net below its trunk whose driver stands
within 15 um (``clock_trunk_reach``), or gives it a leaf buffer of its own
beside it (``flow/clock_trunks.tcl``). On run 27c's final database the step
moves ``skid_bytes[91]`` and ``dc_end[26]`` to leaves 9.9 and 12.1 um away
and gives ``dc_addr[7]`` a BUFx8 of its own. In run 29 it moved
``read_tag[6]_reg`` 12.9 um and gave the four ``page_cross`` registers of
the line queue a leaf buffer each (nearest leaf 37.6 to 40.0 um away).

ECO 2's cell count
------------------

ECO 2's copy step added 414 cells on run 27c's A0: 360 from 33 changed
endpoints, the tag SRAMs' write data and the mark SRAMs' write enables,
into which synthesis had merged the fill's request to the SRAM port. A0 now
keeps that request (``fill_valid``) and the fill's drop term as nets of
their own (commit 2254154). Synthesis gives the kept ``fill_valid``, which is
also a submodule's output, a buffer of its own, and the flow's
timing-driven global placement removes it, so the database knows the net
by the buffer's input name. The ECO stage now takes plain top-level names in its named-net step, and
reads the start netlist for such buffers and lets the buffer's input name
stand for the kept one (commit 4670530).
ECO 2 trials (``ECO_TRIAL=1``) on run 28's tree-stage database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Named nets taken over
     - Changed endpoints after them
     - Cells added, removed
   * - Kept nets, ECO stage as before
     - 38 (34 tag write-data bits, 4 mark write enables; not ``fill_valid``)
     - 32 (357 cells copied)
     - 403, 356
   * - Kept nets, plain top-level names also taken
     - 39 (with ``event_fill``; not ``fill_valid``, which the database no
       longer has)
     - not logged
     - 163, 70
   * - Kept nets, ECO stage reading the start netlist
     - 2 (``fill_valid`` and ``u_fill.register_drop``)
     - 3 (20 cells copied)
     - 28, 12

On run 29's A0, whose ``fill_valid`` synthesis drove from a NOR2 with no
buffer and no load (the consumers read their own copies of its logic), the
ECO 2 stage took 38 named nets in its first round, as before, and its copy
step added 339 cells and removed 77: within the 400, but not the trial's
28. A kept net thus holds the ECO small only where synthesis makes the
consumers read it; a module boundary kept through technology mapping would
make them, and was not tried.

Run 29: A0 on the present RTL
-----------------------------

``make build/final/argus_pdc.gds`` in a copy of the checkout at 85cc552,
with the flow files of 1d4a1fc (the tree stage's trunk step), from an empty
build folder, at 8 threads (12 for routing); CI ran beside its detailed
routing. Synthesis gave 71,303 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Worst setup slack, TNS
   * - Global placement
     - 1,839
     - -54.9 ps (AHB paths on ideal clocks)
   * - Detailed placement
     - 318
     - -126.6 ps on the AHB paths; core -16.8 ps at
       ``u_window_seq.window_bytes[131]_reg``
   * - Tree
     - 1,155
     - -45.7 ps, TNS -685.2 ps, at ``u_lookup.snoop_addr`` from ``sn_valid``
       through two hold delay cells
   * - Global route
     - 765
     - -12.5 ps, one endpoint (``u_way_select.g_entry[4].no_fill_reg``);
       0 overflow
   * - Detailed route
     - 5,190
     - +14.4 ps, hold +0.7 ps; 0 markers (26,325, 3,784, 2,817, 69, 4, 4,
       0 over the passes)
   * - Repair, balance, final
     - 303, 102, 398
     - one flavor swap; no register of the core tree more than 50 ps
       before its mean (332.4 ps at SS); fabric tree +4.6 ps against the
       core tree at the crossing registers

The stages took 10,798 s from synthesis to the final database. The final
DEF has the MD5 sum 5961e24a5785fd69f3575881110b07ba. The repair stage's
report no longer prints run 27c's untraced -905.7 ps; it reads +14.4 ps.

Sign-off of run 29's A0
-----------------------

``make signoff-a0 SIGNOFF_ARGS=--record``::

   OPEN  clocks       11 of 16 items passed, 2406 s
           fail port_skew/func/SS/clk_core: 0.060229 ns (at most 0.05555), u_lookup.snoop_addr[30]_reg/CLK at 0.3927, mean 0.3324; 22 of 3082 port registers over
           fail slew/func/TT: 71.598 ps (at most 60), u_resolver.exit_q[64]_reg/CLK; 1 of 11477 pins over
   SIGNOFF OPEN argus_pdc (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The same two pins fail in the TT and FF views of both modes (port skew at
TT 61.0 ps with 30 registers over, at FF 61.3 ps with 38). Every other
check passed: slack (setup +14.0 ps at SS, from ``sn_addr[14]`` to
``u_lookup.snoop_addr[14]_reg``; hold +0.7 ps at FF), electrical, routing,
DRC, LVS, IR drop (0.90% VDD, 1.97% VSS, at clock buffers), power
(81.21 mW), bench (16 of 16), coverage, mutants (100%, and 95% in control
logic), equivalence, RTL comparison and gate simulation (24 of 24).
``make check-layout`` met every floorplan and scan target, with 126 of
78,738 cells SLVT (0.2%) and a starting utilization of 46.77%.

Run 27c's failing pins, which hung on trunk nets, do not recur. The new
ones have other causes. The late port registers are input registers of
the snoop address on an ordinary core leaf, 60 ps after the mean of the
port registers, which the output registers of the gated output tree pull
early; the balance stage looks only for early registers. The slow clock
pin is on a BUFx8 leaf of 24 sinks spread over 42.5 by 20.2 um, wider than
the tree's 30 um cluster diameter, which the tree stage's slew check on
placement parasitics passed. Neither was repaired in this run.

The mutants check left the same survivor as in run 27c,
``rtl/pdc_merge.v`` line 344 (``accept_index == index`` stuck at 0 in
``u_merge.seq_same``). The mutant makes the merge stage's ``seq`` register
stale for the one cycle after a lookup is accepted into the head entry.
Every use of ``seq`` that reaches an output is gated by the head line being
present, and a line is queued only after its lookup, so by reading the
mutant cannot be seen at the ports; no proof was run, and no test kills
it.

ECO 2 on run 29's A0
--------------------

``make build/eco2/final/argus_pdc.gds`` started beside the sign-off. The
copy step added 339 cells and removed 77 (above). The stage then stopped in
its repair::

   through the new cells before repair: setup and hold -206.1 -73.5 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fill_tag_word\[31\]_reg/QN' and net '_008236_' at grid (59565, 89205): found route to 1 pins, expected 2

In A0 that net drives ``hold12553`` and ``entry_addr[87]_reg/SI``; after
the copy step it has two pins, and the incremental global route reached
one of them. The cause was not traced, and the stage was not run again
within this run. ECO 2 and B0 therefore have no layout, sign-off, SLVT
share or views on the present RTL (signoff/pending, ``eco_levels_layout``).
