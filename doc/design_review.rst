=======================
Argus-PDC design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who reported faults that they could show with
a failing case (R1 to R14). The plan as fixed was then reviewed a second
time in the same way, and cases 1 to 5 are the findings of that review. Test
names are runs of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A hit stream after a redirect crosses a line end with an instruction
       whose start is known from the stored marks but whose length is not, so
       the next line's carry arrives cycles late at every crossing.
     - serious
     - The stitcher serves hit lines too, taking the crossing start from the
       stored marks, and completes the length in one stage once the next line
       is queued.
     - ``test=hits_loop``, ``test=crossings``
   * - R2
     - With ``dc_ready`` low, a queued line of block X survives a snoop of X,
       is decoded from the old bytes and filled back, and a later hit sends
       old marks with new bytes. The fill register has the same hole.
     - serious
     - Every block carries a no-fill bit to its SRAM write, set by a matching
       snoop in every stage that holds the block.
     - ``test=snoops``, ``make model``
   * - R3
     - A loop entering line X at 0x30 and branching back to 0x10 fills X into
       a second way, then all four, and X never hits again.
     - serious
     - At most one valid way per tag and mode. The lookup's match vector
       names the way that a fill rewrites, and a fill that matches a pending
       entry is dropped.
     - ``test=hits_loop``, ``test=fills``, ``make model``
   * - R4
     - A sequential hit entered at carry 3 is masked with ``lk_offset`` 0
       and shows a start mark inside a locked instruction.
     - moderate
     - The merge stage clears marks below the actual entry and adds the
       crossing end mark.
     - ``test=hits_loop``
   * - R5
     - ECO 1 as first planned resends the whole held window, so complete
       instructions reach decode twice.
     - serious
     - A0 keeps the crossing start position and a mark select. ECO 1 adds a
       setting that resends the crossing start alone. A stitched window with
       shifted bytes would need about 1,000 cells, over the ECO limit.
     - ``test=crossings`` and ``test=latency`` on the B0 source (bench 16
       of 16 with the B0 patch)
   * - R6
     - Thirty gate levels a stage take 1,300 to 1,500 ps at SS against about
       885 ps of budget.
     - serious
     - 18 levels a stage in RVT and 25 in LVT, LVT as the base of decode and
       resolver, and the decode pipeline set again against the miss bound.
     - placed timing in runs/, ``test=latency``
   * - R7
     - A core counter read straight onto ``ahb_hrdata`` has about −450 ps of
       slack.
     - moderate
     - AHB inputs are captured in fabric registers, and reads return fabric
       copies of core counters and status.
     - ``test=ahb`` (function), placed timing in runs/ (timing)
   * - R8
     - During a core reset in mid-traffic, a counter read or a flush write
       completes with OKAY.
     - moderate
     - Every access but one to ID answers ERROR during a core reset.
     - ``test=ahb``, ``test=resets``
   * - R9
     - A fill decoded before a flush waits in a fill entry and is written
       after the walk has passed its set, so the block survives the flush.
     - moderate
     - A flush sets the no-fill bit of every block accepted up to it and
       empties the fill entries and fill register before the walk.
     - ``test=ahb`` (flush), ``make model``
   * - R10
     - At W below 32 windows cut from lines give three windows a line, so the
       byte rate drops while the window rate hides it.
     - moderate
     - Below 32 windows would be cut from the byte stream. W is 32, so the
       case does not arise in the built design.
     - ``test=workload``
   * - R11
     - A miss queued three cycles before it is due, behind hits, leaves two
       or three cycles late.
     - minor
     - The decode lead is six cycles (three lines), which the four-line queue
       allows while the instruction cache keeps three lines ahead. A hit
       resolved by the edge that would align its second window has that
       window passed over, and the next line's first window is aligned in its
       place, so that a miss after one to five hits from an empty pipeline
       also leaves by its fetch return + 6, with each fetch return one to
       three edges after its lookup. A sequential hit is passed over only
       where the carry into it confirms it: known in the merge stage,
       expected as byte 0 behind a hit that does not cross, or found by the
       stitcher's hit precompute of a crossing hit's exit. That hit counts
       only as a confirmed redirect hit or as a sequential hit that its own
       carry confirmed. Behind a miss or a refuted hit, or before that carry
       is found, the hit is decoded as a miss would be, so
       a refuted hit leaves within the miss and stitch bounds; a first window
       is aligned from the port on the edge that accepts its line, which
       keeps the line behind such a hit on time. A hit that a snoop
       cancels after its second window was passed over is decoded again
       behind a flush: in ``test=latency``, a snoop after the third of three
       lookups takes the snooped line's second window at edge 16 against 10.
     - ``test=workload``, ``test=latency`` (rows of one to five hits and one
       to three misses, plain and sequential, a refuted sequential hit
       behind a hit, a sequential hit refuted behind a miss or refuted or
       confirmed behind a crossing hit, and two sequential hits refuted in
       turn behind a miss or a hit, with up to two new lines behind, each
       with fetch returns one to three edges after their lookups)
   * - R12
     - A fabric tree of 100 to 150 ps against a core tree of about 300 ps
       needs about 170 ps of hold delay on every crossing bit.
     - minor
     - The fabric tree is built to the core tree's insertion delay, within
       30 ps at the crossing registers.
     - ``make check-clocks``; run 07: -21.4 ps at SS, routed
   * - R13
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000
       before the size check fails.
     - moderate
     - None. 50,000 cells is an estimate that synthesis settings alone move
       by half, and the first synthesis sets W and corrects the size.
     - first-synthesis cell count, with W
   * - R14
     - In the shift mode the catch-all clock entry gave clk_fabric 30 ps of
       setup uncertainty, against 60 ps required.
     - minor
     - The limits have a shift entry for clk_fabric at 60 ps.
     - sdc check in the shift mode
   * - 1
     - A fetch return stalled at the port with old bytes during a snoop of
       its line is filled with stale marks, because the no-fill bit existed
       only from fetch-return acceptance.
     - serious
     - A snoop sets the no-fill bit of every matching accepted lookup still
       awaiting its fetch return. Lookups accepted after the snoop are
       answered with the changed bytes.
     - ``test=snoops``, ``make model``
   * - 2
     - With ``C3`` at byte 60 of the last line of a page and ``48 8B 05`` at
       bytes 61 to 63, and the next page unmapped, the window is held for a
       line that is never fetched and the core hangs.
     - serious
     - The ``lk_end`` input releases a held window with its crossing start
       cleared. A sampled ``lk_end`` is kept until the next lookup is
       accepted, because a missed window reaches the hold point about six
       cycles after its fetch return, when a short ``lk_end`` may have fallen.
     - ``test=crossings``, ``test=latency`` (short ``lk_end`` case)
   * - 3
     - Two lookups of one block in flight, with entries 0 and then 2, both
       miss and fill two ways. The next hit ORs the two entry offsets and
       mark words.
     - serious
     - A fill write sets the no-fill bit of every other in-flight item of the
       same address and mode. Lookups forced to miss during a walk get the
       no-fill bit.
     - ``test=duplicates``, ``make model``
   * - 4
     - ECO 2 misses page-crossing blocks whose next line was already queued,
       since the look-ahead and not the stitcher resolved them.
     - moderate
     - The page-stitch bit comes from the page crossing itself and is set on
       both the block that holds the crossing start and the block that holds
       its end.
     - ``test=page_stitch``
   * - 5
     - Skew between the clk_core and clk_fabric pins is outside hold
       sign-off, so crossing paths can fail hold in the chip.
     - moderate
     - The integration notes bound the pins' arrival difference to 20 ps,
       and the SDC times crossing paths with the clk_fabric source latency
       at both ends of that range.
     - placed timing in runs/, both modes

The late changes were reviewed in the same way, and cases B1 to B7 are its
findings. K is a block in line 0xBF, the last line of a page, with a crossing
start, and K + 1 is line 0xC0 with ``fr_page_cross`` set. Each case that
depends on the design was simulated on the patched source of its stepping,
B0 or ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - With CTRL at 0x5, K misses and the fetch return of K + 1 comes 60
       cycles after that of K. By the text, K's fill leaves with the first
       send, before its page-stitch bit is known, and is written.
     - serious
     - None in the RTL, which inserts the fill with the wait of a held
       window and releases it at the second send. Both fills were dropped
       (FILLS +0, FILL_DROPS +2). Section Fills and replacement now states
       the wait for B0.
     - ``test=latency`` on B0 (page end case 0)
   * - B2
     - K misses, the fetch return of K + 1 is accepted at *t* and ``lk_end``
       is first sampled at *t*. Two rows apply, one keeping the crossing
       start and one clearing it. The A0 table has the same overlap.
     - serious
     - Text. ``lk_end`` acts only on a window whose next line was not
       accepted by the edge that samples it, as the RTL does, and both
       tables say so.
     - ``test=latency`` on B0 (page end cases 2 and 3)
   * - B3
     - With K + 1 already queued, B0 sent K window 1 twice and took four
       cycles for three distinct windows. The 41 page-end crossings of the
       workload cost 41 cycles, and the window rate, which counted second
       sends, still read 100.
     - moderate
     - RTL. Only a window that A0 would hold is sent early, so a page-end
       window whose next line is queued is sent once with all its marks.
       The rate counts no second send. The workload sends no window twice
       and takes 6,433 cycles, as on ECO 2, against 6,475 before.
     - ``test=workload`` and ``test=latency`` on B0, bench fault
       ``page_end_always_twice``
   * - B4
     - The plan's sequencer wait during a first send, "a pipeline ahead",
       is undefined and would cost a cycle when no second send follows.
       The 99.29 figure names no run.
     - moderate
     - RTL. With B3 a first send happens only while the next line is
       awaited, and the wait is removed. The plan drops the figure and gives
       the time of window 0 of K + 1 by the stitch bounds.
     - ``test=latency`` on B0 (stitch and early release cases)
   * - B5
     - STITCH_WAITS and STATUS bits 1 and 2 during a second send, the
       register table for B0, WINDOWS against LOOKUPS and two windows with
       one ``dc_addr`` are not specified for B0.
     - minor
     - Text, from the RTL. STITCH_WAITS and STATUS bit 1 count from the
       edge that takes the first send to the second send or to the redirect
       or ``lk_end`` that ends the wait, STATUS bit 2 reads 0 meanwhile,
       WINDOWS is twice LOOKUPS plus the second sends, and two windows in a
       row with one ``dc_addr`` are the two sends of one window.
     - ``test=latency`` on B0 (page end case 0, early release cases)
   * - B6
     - A page-stitched fill enters the fill register at *E* − 2, snoops hold
       the SRAM port through *E* + 2, and the core first sees CTRL bit 2 at
       *E*. One sentence drops the fill, another lets it be written.
     - minor
     - Text. The RTL drops the fill at *E*. Fills are divided by the edge at
       which each leaves the fill register.
     - ``test=ahb`` on ECO 2, bench fault ``fill_block_at_load``
   * - B7
     - The requirements send the crossing instruction again in the stitched
       window, and the plan sends the page-end window again with a reason
       of about 1,000 cells that names no run.
     - minor
     - Text. The plan names the deviation for the decode owner's approval,
       gives the ``dc_addr`` alignment as a further reason and marks the
       1,000 cells as an estimate not checked by synthesis.
     - none, a matter of approval

The first full layout of the frozen RTL (run 07) showed the faults below.
Each is fixed in the flow and covered by a check of run 08.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The M8 straps of one mesh pitch lay on neighbouring rails, 0.27 um
       apart at 0.288 um wide, and shorted VDD to VSS.
     - serious
     - The two straps are three rails apart.
     - lvs and routing, run 08
   * - L2
     - Via stacks as wide as the M9 strap left M7 landings of 1.6 um over
       the SRAMs, against the 0.64 um maximum (67 M7.W.2 markers).
     - moderate
     - Stacks over the SRAMs have two cuts, as over the rails.
     - drc, run 08
   * - L3
     - The two top rails of the lower leg ran on above the ends of the M9
       straps with no via stack and dropped 8.8% (VDD) and 7.0% (VSS).
     - serious
     - The five rows below the ITLB quarter end at the west leg.
     - ir, run 08: 0.83% and 1.16%
   * - L4
     - Stacked tag SRAMs abutted, and the wires from the lower one's top
       pin broke M4 spacing to the upper one.
     - minor
     - The SRAMs of one column stand 1.08 um apart.
     - routing, run 08
   * - L5
     - An M6 wire on the last track beside the ITLB obstruction broke its
       spacing.
     - minor
     - The obstruction reaches one track pitch further on M3 to M7.
     - routing, run 08
   * - L6
     - Two SRAM clock pins on each of four register leaves gave 137 clock
       pins 130.4 ps of slew at TT and port registers 80.9 ps from the mean.
     - moderate
     - Each SRAM has its own clock buffer from the leaf's feed.
     - clocks, run 08: port skew met; the leaf size is L9
   * - L7
     - Two scan inputs reached their first flip-flop with no buffer.
     - minor
     - The chains stage buffers every scan input.
     - electrical, run 08
   * - L8
     - The flow's own report after routing timed estimated wires and showed
       -49.9 ps of hold that sign-off did not see.
     - minor
     - The route and repair stages read the extracted SPEF into each corner.
     - run 08: flow -22.3 ps setup and -1.1 ps hold, sign-off -19.8 and -1.1

Run 08 and the first sign-off of run 09 showed the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L9
     - A clock leaf of 30 registers spread over 35 by 33 um on a BUFx8
       gave 16 clock pins 70.0 ps of slew at TT against 60.
     - minor
     - Leaves hold at most 24 registers within 30 um, and the tree stage
       sizes up a leaf driver over 65 ps at SS.
     - clocks, run 09
   * - L10
     - Hold repair left endpoints short of its margin (RSZ-0064), and three
       shift hops routed at -0.8 to 0.0 ps.
     - minor
     - A 15 ps margin, and a delay cell at each endpoint that repair
       leaves under it.
     - slack, run 09: hold +3.5 ps in the flow
   * - L11
     - A data pin (run 08) and 56 scan-enable pins (run 09, after routing)
       over the 320 ps slew limit at SS.
     - minor
     - The repair stage swaps the driver of each pin over its limit to the
       next faster flavor.
     - electrical, run 09
   * - L12
     - The crossing registers of the two trees stood 31.6 ps apart at SS
       after routing, against the plan's 30 ps (R12), since the tree stage
       balances clk_fabric to the core tree's mean on placement parasitics.
     - moderate
     - A balance stage swaps fabric tree buffers to another flavor on the
       routed database until the two means are within 8 ps at SS.
     - make check-clocks, run 09
   * - L13
     - A port register that the tree hangs on a buffer above the leaves of
       its clock gate saw the clock 57.9 ps before the core tree's mean at
       SS, against 55.5 (run 09b).
     - minor
     - The balance stage also gives a slower flavor to the buffers above
       any register more than 50 ps before the mean, where no register
       then passes the mean by more than 50 ps and no clock pin below
       passes 69 ps of slew at SS.
     - clocks, run 09d: 50.8 ps

