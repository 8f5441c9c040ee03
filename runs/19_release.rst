Run 25: all three levels in one make from a clean checkout
==========================================================

Run 25 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit 81ba819 with an empty build folder, on a machine with 15 cores and
47 GB, with the flow's thread counts (8, and 12 for detailed routing, the
ECO stages and their marker repair). The make ran alone, apart from
``make views-a0`` in the same clone once A0 was signed off and a CI run
(``.ci/run`` in a clone of its own) during ECO 2's sign-off.

One commit reached the clone by ``git pull`` at 05:00 UTC, while the ECO 2
stage's own session (flow/eco.tcl) ran and before any level's finish step:
5a2846d, which changes only flow/eco_finish.tcl (below). No step before an
ECO level's finish step reads that file. So the run is that of 5a2846d.

Each level's sign-off in the make was ``signoff run signoff/LEVEL.toml
--release``, which compares the figures with runs/signoff.csv.

A0
--

Synthesis to GDS took 87 minutes (detailed routing 2,749 s). The final DEF
has the MD5 sum of runs 12, 22 and 23 (``7269b3a1696ac849f29f6cdb4336fac4``),
so A0 is the layout of the earlier releases.

``signoff run signoff/argus_pdc.toml --release``::

   SIGNOFF PASS argus_pdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +3.9 ps at SS, hold +5.6 ps at FF, IR drop 1.16%, 80.90 mW, DRC 0
and router 0 markers: every figure as in runs/signoff.csv. The make's own
checks passed: ``make check-layout``, ``make check-clocks``, ``make
scan-sim`` (SCAN PASS, 827 bits through each of the 16 chains) and ``make
xcheck`` (XCHECK PASS). ``make views-a0`` then built every A0 view; power by
corner is 88.7, 104.0 and 130.0 mW at SS, TT and FF, as in run 24.

Hold at the registers (5a2846d)
-------------------------------

The finish step of an ECO level (flow/eco_finish.tcl) applies the stage's
flavor swaps and runs setup swaps again on the stage's extracted
parasitics. A hold path whose cells are all in the slowest flavor kept its
miss, since registers keep their flavor there: that was B0's miss in run
24, at ``u_lru.g_set[237].right_bit_reg/SI``. 5a2846d adds a step after the
setup swaps: the register that launches a path under the hold margin (5
ps) takes the next slower flavor, or else the register that captures it
takes another flavor, and a swap stays only where the path's hold slack
rises and setup and hold at every data pin of the register keep their
margins (or, where already under one, get no worse). A flavor has the same
layout, so no wire changes; a clock pin's load differs by 0.02 fF between
flavors. Tried on A0's database before the run, with the margin raised to
8 ps (3 endpoints, none improved, all swaps taken back) and to 18 ps (19
swaps kept); read afresh in a new session, the swapped database kept its
worst paths (+7.4 ps setup, +5.6 ps hold).

The step also reads the worst slack from the worst path: after pins'
slacks have been queried, ``report_worst_slack`` read -1,819.1 ps on A0's
database in the same session where ``report_checks`` and
``find_timing_paths`` read +7.4 ps (run 22's ECO 2 record saw the same
misreading).

ECO 2
-----

The ECO 2 stage (2,617 s with its extraction; detailed routing 1,371 s,
37.2 GB) added 400 cells (28 of them by repair), removed 275 and moved
none, and its router left 0 markers; on its extracted parasitics, before
its flavor swaps, setup -101.3 ps and hold -2.4 ps. The marker repair
(2,851 s) found 12, 6, 4, 2 and 6 markers to mend before and after repairs
1 to 4, as in run 24, and kept the database of repair 3. Every step up to
here gave run 24's result.

The finish step then made four setup swaps and two register swaps:

- ``u_fill.entry_addr[2]_reg`` from SDFHx1 SL to L, the launching register
  of the path into ``u_lru.g_set[237].right_bit_reg/SI``: hold there +1.4
  to +7.1 ps;
- ``fill_set[2]_reg`` from SL to L: hold at
  ``u_lru.fill_delay_set[0][13]_reg/SI`` +3.4 to +11.9 ps.

Four endpoints stayed under the 5 ps margin. The three that the step
tried are the tag SRAMs' data inputs ``wd_in[15]`` and ``wd_in[18]`` (+2.6
to +5.0 ps): their launching registers ``fill_tag_word[15]_reg`` and
``[18]`` are in R already, and the capturing pin is an SRAM's. The step read setup +5.6 ps and hold +2.6 ps
on the worst paths.

``signoff run signoff/argus_pdc_eco2.toml --release``::

   SIGNOFF FAIL argus_pdc_eco2 (not signed off): 28 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, faults

- Failed: routing, the one corner-spacing marker on M4 between ``net7781``
  and ``net8431`` at (202.80, 61.14) um of run 24, which signoff/pending
  lists (under ``--release`` a pending item fails).
- Passed: slack (setup +5.7 ps at SS, hold +2.6 ps at FF in both modes,
  from +1.4 ps in run 24), drc (0 markers), electrical, clocks, LVS,
  equivalence, RTL comparison, [frozen] (400 added, 275 removed, 73
  resized, 0 moved, 1,943 nets rerouted by its count), the goals and the
  record. IR drop 1.16%, 80.97 mW.
- ``make scan-sim`` on the ECO 2 netlist and chains: SCAN PASS; ``make
  xcheck`` on its RTL: XCHECK PASS.

B0
--

The B0 stage (2,406 s with its extraction; detailed routing 1,258 s, 37.5
GB) added 272 cells (11 by repair), removed 33 and moved none, and its
router left 0 markers. The marker repair (2,181 s) found 17, 15, 7, 2 and 3
markers to mend, as in run 24, and kept the database of repair 3. The
finish step swapped one register, ``dc_addr[6]_reg`` (SDFHx2 SL to L):
hold at ``u_resolver.half[4].length3[1]_reg/SI`` +0.5 to +8.1 ps. The miss
of run 24 at ``u_lru.g_set[237].right_bit_reg/SI`` was gone already, since
B0 starts from the ECO 2 database above. The step read setup +5.6 ps and
hold +2.4 ps (the tag SRAMs' ``wd_in[15]``) on the worst paths.

fd4af7a, which removes B0's slack row from signoff/pending, reached the
clone by ``git pull`` after the finish step and before B0's sign-off read
the list.

``signoff run signoff/argus_pdc_b0.toml --release``::

   SIGNOFF FAIL argus_pdc_b0 (not signed off): 27 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults

- Failed, both listed in signoff/pending: routing, 3 corner-spacing
  markers (M2 between ``_059016_`` and ``net8435`` at (196.12, 61.46) um,
  M4 between ``net7083`` and ``net9954`` at (193.87, 59.27) um, and ECO 2's
  M4 marker), and drc, 1 M2.S.6 marker at (196.12, 61.46) um. These are
  run 24's markers.
- Passed: slack (setup +5.0 ps at SS, hold +2.4 ps at FF in both modes,
  from -0.4 ps in run 24), electrical, clocks, LVS, equivalence, RTL
  comparison, gate simulation, bench, [frozen] (272 added, 33 removed, 72
  resized, 0 moved, 1,217 nets rerouted by its count), the goals and the
  record. IR drop 1.16%, 81.04 mW.
- ``make scan-sim`` (SCAN PASS) and ``make xcheck`` (XCHECK PASS) on the
  B0 netlist and RTL. ``make views-b0`` built every B0 view; power by
  corner is 89.5, 104.9 and 131.7 mW at SS, TT and FF, as in run 24.

The make ended at 08:54 UTC, 6 h 11 min after it began, with exit status 1
since ECO 2 and B0 failed their sign-off.

Layout pictures of run 25's ECO 2 and B0 databases, drawn by
scripts/layout_image.tcl, are byte for byte doc/layout_eco2.png and
doc/layout_b0.png of run 24: the flavor swaps change no shape.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2, run 24
     - ECO 2, run 25
     - B0, run 24
     - B0, run 25
   * - setup (SS)
     - +5.7 ps
     - +5.7 ps
     - +5.0 ps
     - +5.0 ps
   * - hold (FF)
     - +1.4 ps
     - +2.6 ps
     - -0.4 ps
     - +2.4 ps
   * - IR drop
     - 1.16%
     - 1.16%
     - 1.16%
     - 1.16%
   * - routing markers (sign-off)
     - 1
     - 1
     - 3
     - 3
   * - DRC markers
     - 0
     - 0
     - 1
     - 1
   * - power (TT, workload)
     - 80.97 mW
     - 80.97 mW
     - 81.04 mW
     - 81.04 mW

Open
----

- ECO 2: 1 routing marker. B0: 3 routing markers and 1 DRC marker. They
  lie where a marker repair's rerouted net meets a held net. Three
  different repairs have been tried (runs 12 to 25), and the markers stay
  listed with their cause in signoff/pending.
- The hit-to-miss bubble (design review R11).
- No ``--record`` run was made in run 25: the record check passed at every
  level, so runs/signoff.csv keeps run 24's figures. Its hold figures for
  ECO 2 and B0 (+1.4 and -0.4 ps) are older than this run's.

CI: ``.ci/run`` in a clean clone of 5a2846d passed 8 of 8 steps in 993 s,
beside ECO 2's sign-off.
