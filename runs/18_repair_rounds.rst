Run 24: four marker repairs, ECO 2 and B0 on run 23's A0
========================================================

Run 24 continues run 23's clone (a fresh clone of a9d1591 with an empty
build folder, in which A0 and ECO 2's stage were made). The clone was
brought to the commits below with ``git pull``, and make rebuilt what their
changes reach: ECO 2's marker repair and everything after it, then B0. A0
was not rebuilt, since none of its inputs changed; its final DEF has the
MD5 sum of runs 12, 22 and 23 (``7269b3a1696ac849f29f6cdb4336fac4``). The
thread counts are the flow's: 8, and 12 for detailed routing and the
repair.

Marker repair rounds
--------------------

Run 23's repair (two repairs at most) left ECO 2 with 2 corner-spacing
markers on M4, both made by its second repair where a rerouted net passed
held nets 3 to 13 um from the marker that it mended, and one M3 end-of-line
keep-out between ``_029440_`` and ``net8464`` at (51.75, 74.00) um that
stayed through both repairs with ``net8464`` rerouted each time. Commit
6fc8c6e allows four repairs and rips both nets of a pair that an earlier
round had already reported. In ECO 2 (``fix.rpt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Markers to mend
     - Nets ripped
     - Routed nets near the markers left regular
     - Nets rerouted
   * - check 1, repair 1
     - 12
     - 6
     - 393
     - 186
   * - check 2, repair 2
     - 6
     - 4 (``_029440_`` as well)
     - 218
     - 140
   * - check 3, repair 3
     - 4
     - 5
     - 319
     - 151
   * - check 4, repair 4
     - 2: M4 corner spacing between ``net7781`` and ``net8431`` at
       (202.78, 61.13) um, and the M3 keep-out
     - 3
     - 149
     - 113
   * - check 5
     - 6: an M3 end-of-line place between ``net8214`` and ``net8397`` at
       (196.70, 68.45) um, an M2 corner between ``_059014_`` and
       ``net8431``, and the M3 keep-out
     -
     -
     -

Each repair mends the markers that it is given, with 0 router markers, but
reroutes 110 to 190 nets, and some of those meet held nets whose end-of-line
and corner rules the router does not check. The count does not fall below
two, and the fourth repair left more than it found. Commit a94fe02
therefore keeps the database of the round whose check leaves the fewest
markers, here that of repair 3 (``fixed_3.odb``). The rounds had already
run under 6fc8c6e, so the clone's ``routed.odb`` was taken from them as
a94fe02 takes it, without running them again; ``fix.rpt`` names it. The
M3 keep-out stays with both nets rerouted, and sign-off does not count it.

ECO 2
-----

The stage's database is run 23's (its inputs did not change): 400 cells
added, 275 removed, 0 moved. The repair took 47 minutes, the finish step
and the GDS 2.

``make signoff-eco2 SIGNOFF_ARGS=--record``::

   OPEN  routing      5 of 6 items passed, 1610 s
           fail rules/Corner_Spacing/M4: 1 in build/signoff/argus_pdc_eco2/routing/violations.txt: net7781 and net8431 at 202.797 61.140 um
   SIGNOFF OPEN argus_pdc_eco2 (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

- Every other check passed: slack (setup +5.7 ps, hold +1.4 ps), drc (no
  marker in its 107 windows), electrical, clocks, LVS, equivalence, RTL
  comparison, [frozen] (400 added, 275 removed, 73 resized, 0 moved, 1,943
  nets rerouted by its count) and the goals. IR drop 0.81% on VDD and
  1.16% on VSS, power 80.97 mW.
- ``make scan-sim`` (SCAN PASS, 827 bits through 16 chains) and ``make
  xcheck`` (XCHECK PASS) on the same netlist.
- ``signoff run signoff/argus_pdc_eco2.toml --release``: SIGNOFF FAIL
  (28 passed; failed: routing, the same marker).

B0
--

``make build/b0/final/argus_pdc.gds`` on this ECO 2 database: the stage
3,089 s (detailed routing 1,132 s at a peak of 36.9 GB, held 12 minutes
while ECO 2's sign-off ran its first checks, 0 router markers), the marker
repair 1,985 s, then the finish step and the GDS.

- 272 cells added (11 by repair), 33 removed, 0 moved; sign-off's [frozen]
  counts 72 resized and 1,217 nets rerouted. The two new flip-flops
  (``u_output.out_sent_reg`` and ``u_output.out_cleared_reg``) joined
  ``clknet_leaf_62_clk_core_regs``, 2.6 and 2.7 um away, and chain 2.
- The three crossing registers took their old size in the repair's SL
  flavor, as in run 23's try. Through the new cells: +22.6 and +1.7 ps
  after repair on placement parasitics, +5.6 and +17.8 ps extracted.
  Setup over the whole level read -69.6 ps extracted before the stage's
  43 flavor swaps and +5.6 ps after them.
- Marker repair: its checks found 17, 15, 7, 2 and 3 markers to mend before
  and after repairs 1 to 4; the database of repair 3 stays.
- ``make signoff-b0 SIGNOFF_ARGS=--record``::

     OPEN  slack        34 of 36 items passed, 508 s
             fail hold/func/FF: -0.000446 ns (at least 0), u_fill.entry_addr[2]_reg/QN to u_lru.g_set[237].right_bit_reg/SI; 1 of 23454 endpoints miss, by 0.000446 ns in all
             fail hold/shift/FF: -0.000446 ns (at least 0), u_fill.entry_addr[2]_reg/QN to u_lru.g_set[237].right_bit_reg/SI; 1 of 23454 endpoints miss, by 0.000446 ns in all
     OPEN  drc          3 of 4 items passed, 912 s
             fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (196.12, 61.46) in argus_pdc; stock blocks have none
     FAIL  clocks       16 of 17 items passed, 1224 s
             fail pending/*: nothing fails under the pending row argus_pdc_b0:clocks: remove the row
     OPEN  routing      5 of 7 items passed, 1666 s
             fail rules/Corner_Spacing/M2: 1 in build/signoff/argus_pdc_b0/routing/violations.txt: _059016_ and net8435 at 196.119 61.461 um
             fail rules/Corner_Spacing/M4: 2 in build/signoff/argus_pdc_b0/routing/violations.txt: net7083 and net9954 at 193.868 59.268 um, net7781 and net8431 at 202.797 61.140 um
     SIGNOFF FAIL argus_pdc_b0 (not signed off): 24 passed; failed: clocks; open: routing, drc, slack; not applicable: lock, antenna, rebuilt, levels, faults, record

  - Setup +5.0 ps (run 22: -7.3 ps at ``dc_start[16]``), electrical, LVS,
    equivalence, RTL comparison, gate simulation, bench, [frozen], the cell
    goals and IR drop (0.81% on VDD, 1.16% on VSS) pass; power 81.04 mW.
  - Every clock pin passed its slew limit (run 22: 60.3 ps at
    ``u_line_queue.g_slot[1].page_cross_reg/CLK``), so the clocks row was
    removed after this run. A second ``make signoff-b0
    SIGNOFF_ARGS=--record`` with the list as it now stands read
    ``SIGNOFF OPEN argus_pdc_b0 (not signed off): 25 passed; open: routing,
    drc, slack``, on the same items; scan-sim and xcheck passed again.
  - ``make scan-sim`` (SCAN PASS, 828 bits, chain 2 of 764 flip-flops) and
    ``make xcheck`` (XCHECK PASS) on the same netlist.

- ``signoff run signoff/argus_pdc_b0.toml --release`` (with the pending list
  of the run, clocks row included): SIGNOFF FAIL (25 passed; failed:
  routing, drc, slack, clocks), on the same items.

Cause of B0's hold miss
~~~~~~~~~~~~~~~~~~~~~~~

The path is A0's: ``u_fill.entry_addr[2]_reg`` through the delay cell
``hold12560`` (HB4xp67, R flavor) into the scan input of
``u_lru.g_set[237].right_bit_reg``. Timed at FF on each level's extracted
parasitics, its data arrival is the same in ECO 2 and B0 (253.6 and 253.7
ps), but the capture clock comes 1.7 ps later in B0:

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_62_clk_core_regs``
     - ECO 2
     - B0
   * - sinks
     - 25
     - 27 (``out_sent_reg`` and ``out_cleared_reg`` added)
   * - load of the leaf buffer
     - 18.2 fF
     - 20.2 fF
   * - leaf buffer delay, then wire to the register
     - 45.2 ps, 0.9 ps
     - 45.7 ps, 1.8 ps
   * - clock at ``right_bit_reg/CLK``
     - 236.3 ps
     - 238.0 ps
   * - hold slack
     - +1.4 ps
     - -0.4 ps

The stage works on hold only on paths through new cells, and its hold
flavor swaps after routing find nothing slower on this path: the delay cell
is already in the slowest flavor, and registers keep theirs. The fix, not
made in this run, is to take into the stage's hold work every endpoint on a
clock leaf that gains a flip-flop, or to mend the last hold misses with a
delay cell on the routed database in a session of its own, as the marker
repair does.

Views and power
---------------

``make views-a0 views-b0`` built both levels' views from run 24's
databases (A0's is run 23's), with the new power report at each corner
(the timer's default activity, the SRAMs on their typical view):

.. list-table::
   :header-rows: 1

   * - A0
     - SS
     - TT
     - FF
   * - total
     - 88.7 mW
     - 104.0 mW
     - 130.0 mW
   * - leakage of the cells
     - 0.51 mW
     - 0.05 mW
     - 0.03 mW

A0 with ``--release``
---------------------

``signoff run signoff/argus_pdc.toml --release`` on run 23's A0
database::

   SIGNOFF PASS argus_pdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2, run 23
     - ECO 2, run 24
     - B0, run 22
     - B0, run 24
   * - setup (SS)
     - +5.7 ps
     - +5.7 ps
     - -7.3 ps
     - +5.0 ps
   * - hold (FF)
     - +1.4 ps
     - +1.4 ps
     - -2.7 ps
     - -0.4 ps
   * - routing markers (sign-off)
     - 2
     - 1
     - 16
     - 3
   * - DRC markers
     - 0
     - 0
     - 6
     - 1
   * - IR drop, worst rail
     - 1.16%
     - 1.16%
     - 1.16%
     - 1.16%
   * - power (TT, workload)
     - 80.97 mW
     - 80.97 mW
     - 81.04 mW
     - 81.04 mW

Open
----

- ECO 2: 1 routing marker. B0: hold -0.4 ps at one endpoint, 3 routing
  markers and 1 DRC marker. Three different repairs of the routing markers
  have been made (inside the stage's session in runs 12 to 22, two repairs
  in sessions of their own in run 23, four with the best round kept in run
  24); none brought them to zero, for the cause given above.
- A release from one ``make signoff`` of the present flow was not made: it
  takes longer than the time left in the session after these runs.
- Two sign-offs side by side ran out of the machine's 47 GB in their first
  checks (B0's first ``--record`` run was stopped by the kernel 98 s in, at
  43 GB with ECO 2's ``--release`` run), so the sign-offs ran one at a time.

CI: ``.ci/run`` in a clean clone of 4f38e2d passed, 8 of 8 steps, in 747 s.
