Runs 27a to 27c: three RTL repairs and a new layout of every level
===================================================================

Three faults of the A0 RTL, seen at the ports, were mended in one change of
the RTL, and every level was laid out again from a clean build folder in the
frozen outline. Each fault has a case in the project's testbench that fails
on the RTL before its mend.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and mend
     - Test, failing before the mend
   * - A fill dropped although fewer than three fills waited
     - A fill entry's address and mode registers load through the entry's
       clock gate at the insert edge, so the entry's compare still saw its
       previous block there. A fill write or snoop of that block at that
       edge set the new fill's no-fill bit. The compare now acts only on a
       valid entry (``rtl/pdc_fill.v``, commit 2a2312f).
     - ``test=fills``: three misses in sets S, S+3 and S+6 held back by a
       hit of set S or by two to four snoops, 27 placements of the hold.
       Before: ``FILLS, FILL_DROPS, MISSES and HITS grew by 2, 1, 3 and 1,
       expected 3, 0, 3 and 1`` (hit at edge 8) and the same for 3 snoops
       from edge 8 and 2 from edge 9, each with block C missing again
   * - A window held for a stitch never released after a short ``lk_end``
     - The merge stage registered ``lk_end`` without memory, and a missed
       block reaches the hold point about six edges after its fetch return.
       The sampled stream end is now kept until the next lookup is accepted
       (``rtl/pdc_merge.v``, commit 2a2312f).
     - ``test=latency``, short ``lk_end`` case (line 0x42010, a 10-byte mov
       from byte 60). Before: ``window 1 did not leave by edge 2027`` and
       ``STATUS[1] reads 1 after the stream ended``
   * - A miss after one to four hits from an empty pipeline left one or two
       cycles late (design review R11)
     - An early hit's line is queued before its lookup is resolved, so the
       sequencer aligned both of its windows. A hit resolved at the edge
       that would align its second window now has that window passed over,
       and the next line's first window is aligned instead
       (``rtl/pdc_window_seq.v``, ``rtl/pdc_way_select.v``, commits
       c216f6d and b72cba9).
     - ``test=latency``, one to four hits before a miss. Before: the miss's
       window 0 taken at edges 10, 12, 13 and 14, expected 9, 10, 11 and 13

All twelve bench runs pass on the repaired RTL, on A0's sources and on B0's
patched copy (``signoff run --only bench``, 16 of 16 items each; the
workload's window rate stays at 100 and its run at 6,433 cycles). Both ECO
patches still apply with ``--fuzz=0``; the testbench part of eco/b0.patch was
written again on the new testbench with the same changes. The repairs set
no new register name, so eco/b0.renames is unchanged.

The repair of the third fault has a cost that the bench shows: a sequential
hit that its carry refutes, or that a snoop cancels, just after its second
window was passed over is decoded again behind a replay, as a hit whose first
window was passed over already was. In the bench case its windows are taken
at edges 9 and 16 instead of 10 and 11. Such a hit needs a stored block of
the same line from another entry offset, or a snoop of its line in the three
cycles after its lookup.

A reading of the RTL for the first fault's hazard elsewhere (a compare that
reads a register loaded at the edge that the compare guards) found no other
case. It found one possible fault of another kind, which no test has
exercised: a lookup that misses with a parity error does not touch the LRU
tree, so a fill of the same set can be granted in the cycle after
``read_pending`` ends and before ``scrub_valid`` rises (``rtl/pdc_fill.v``,
``rtl/pdc_lookup.v``). If that fill's way is the way with the parity error,
the scrub at the next edge would write the new fill invalid, and the block
would miss again although FILLS counted it.

Run 27a: the first two repairs alone
------------------------------------

The flow from synthesis started on the first two repairs while the third was
written, at the flow's thread counts (8, and 12 for routing). Synthesis gave
70,564 cells (70,490 before the repairs). Detailed placement read
-18.0 ps and -41.6 ps of TNS at three endpoints, global routing -12.9 ps.
The run was stopped in detailed routing once the third repair had a layout
of its own.

Run 27b: the third repair as first written
------------------------------------------

In its first form the hit resolution, which comes from the way-select
registers through the hit check, chose the window position that then
selected the line slot, the window half, the mode and the entry offset. It
thus ran through the whole 4:1 line mux of 512 bits ahead of the window
register. Detailed placement read::

   worst slack max -66.0
   tns max -4757.6
   u_window_seq.window_mode[5]_reg/D   1020.5 1059.3  -38.7 (VIOLATED)
   dc_start[12]_reg/D                  1038.4 1077.1  -38.7 (VIOLATED)
   u_window_seq.window_bytes[234]_reg/D 1038.0 1071.3  -33.3 (VIOLATED)

with 208 failing endpoints, most of them window register bits. The path
from ``u_way_select.hit_offset[2]_reg`` reached the window mode register at
1,059 ps through a buffer of fanout 54. The run was stopped in the tree
stage.

Run 27c: the late select moved to the last mux
----------------------------------------------

The sequencer now prepares both candidates for the window register from
registered state, the current window and the next line's first window, and
the late resolution selects between them in the last mux ahead of each
register (commit b72cba9). ``yosys`` ``equiv_induct`` proved every output
and register of the module equal to the first form. Detailed placement
read::

   worst slack max -66.6
   tns max -630.1
   dc_start[13]_reg/D                  1049.6 1116.1  -66.6 (VIOLATED)
   u_window_seq.window_mode[6]_reg/D   1028.1  998.3   29.8 (MET)

with 22 failing endpoints, all in the output stage. The worst starts at
``fill_stage_reg`` and loses 200 ps in one AND5x1 behind a BUFx2 that drives
30 fF at a 199 ps slew, which the tree stage's repair sizes. The window
register paths keep 30 ps. The tree stage read +14.3 ps and no TNS.

Global routing ended with 0 overflow at -27.9 ps (TNS -271.0 ps), all of it
on the snoop address input path into ``u_lookup.snoop_addr``, whose hold
delay cells are slow at SS. Detailed routing took 5,995 s on 12 threads,
more than twice run 25's 2,749 s. Its passes converged slowly through the
third::

   Number of violations = 26652.
   Number of violations = 3858.
   Number of violations = 2830.
   Number of violations = 110.
   Number of violations = 6.
   Number of violations = 1.
   Number of violations = 1.
   Number of violations = 0.

On extracted parasitics the route stage read -5.1 ps of setup (TNS -23.2
ps, eight ``snoop_addr`` bits) and +5.3 ps of hold. The repair stage made 11
flavor swaps, ten snoop-path hold cells from R to L and one resolver
register from L to SL, after which the core clock's worst endpoint read
+5.7 ps (``u_lookup.snoop_addr[14]``). The worst slack that the same report
prints across all path groups read -905.7 ps, a figure that its per-group
endpoint lists do not show; it was not traced in this run, and sign-off
below times the layout on its own. The stages took 12,054 s from synthesis
to GDS, against 87 minutes in run 25; global placement ran beside runs 27a
and 27b and CI.

Sign-off of run 27c's A0
------------------------

``make signoff-a0 SIGNOFF_ARGS=--record`` on the layout gave::

   FAIL  clocks       13 of 16 items passed, 2170 s
           fail port_skew/func/SS/clk_core: 0.058785 ns (at most 0.05555), dc_addr[7]_reg/CLK at 0.2706, mean 0.3294; 1 of 3085 port registers over
           fail slew/func/TT: 79.095 ps (at most 60), dc_end[26]_reg/CLK; 1 of 11477 pins over
   SIGNOFF FAIL argus_pdc (not signed off): 26 passed; failed: clocks

Every other check passed: slack (setup +5.0 ps, hold +5.1 ps), electrical,
routing, DRC, LVS, IR drop (1.00% VDD, 1.16% VSS), power (81.10 mW), bench,
coverage, mutants, equivalence, RTL comparison and gate simulation. The
mutants check passed with one survivor in control logic
(``rtl/pdc_merge.v`` line 337, ``accept_index == index`` stuck at 0 in
``u_merge.seq_same``), which needs a better test. ``make check-layout``
met every floorplan and scan target, with 121 of 78,822 cells SLVT (0.2%)
and a starting utilization of 46.78%.

.. list-table:: A0 before and after the repairs
   :header-rows: 1

   * -
     - Run 25 (RTL of release 1.1)
     - Run 27c (repaired RTL)
   * - Cells in synthesis
     - 70,490
     - 71,351
   * - Setup, hold
     - +3.9 ps, +5.6 ps
     - +5.0 ps, +5.1 ps
   * - Port skew, clock pin slew
     - 50.8 ps, 58.3 ps
     - 58.8 ps, 79.1 ps (both over their limits)
   * - Detailed routing
     - 2,749 s, 0 markers
     - 5,995 s, 0 markers
   * - Power, IR drop
     - 80.9 mW, 0.81% and 1.16%
     - 81.10 mW, 1.00% and 1.16%

The two clock pins are the new tree's. The balance stage, which moved run
25's port registers within the limit, leaves ``dc_addr[7]_reg`` 58.8 ps
early against the mean of the port registers, and ``dc_end[26]_reg``'s
clock pin has a slow edge on its leaf. Both stand in signoff/pending. No
repair of them was run, and the ECO 2 and B0 stages, which start from A0's
final database, were not laid out on the repaired RTL. An ECO 2 stage
started beside the sign-off was stopped in its detailed routing, because it
could not end within the run's time. Its log already shows that the patch
takes more cells on the new A0 than on run 25's::

   matching from 33 changed endpoints added 360 cells
   413 cells added, 242 removed
   414 cells added, 242 removed, after the kept start buffers
   hold: no delay cell for place7376/A, the ECO is at its limit of 400 cells

so the next ECO 2 layout has to be judged against the specification's 400
cells first.
