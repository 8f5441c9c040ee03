Run 07: first full pass
=======================

Run 07 is the flow at the RTL of commit e93143e (core reset registered, fill
victim from the LRU touches in flight) with the power grid of feafb18 and
the back-end stages of 3d66e76. Synthesis to global routing ran on 8
threads, detailed routing on 14.

.. list-table:: Stage run times
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid, scan swap
     - 239 s, 43 s, 121 s, 56 s
   * - global placement, detailed placement
     - 1,347 s, 327 s
   * - scan chains
     - 268 s
   * - clock trees and repair
     - 1,308 s
   * - global route and repair
     - 1,220 s

Placement
---------

Synthesis gave 70,498 cells, and the starting utilization of the L core is
46.43% (``make check-floorplan``). Without any timing repair, the placed
database meets the trial target of -55 ps::

   worst slack max -30.9
   tns max -119.6
   u_regs.step[13]_reg/D   1031.1 1062.0  -30.9 (VIOLATED)
   u_regs.step[12]_reg/D   1038.4 1065.5  -27.1 (VIOLATED)
   dc_start[1]_reg/D       1043.9 1051.1   -7.1 (VIOLATED)

The worst path runs from the merge stage's record select to the event
counters' step register through 15 gates, and seven endpoints fail.

Scan chains
-----------

The 11,477 scan flip-flops form 15 core chains of 762 or 763 flip-flops
and a fabric chain of 39. The order is a serpentine over bands of rows.
``make check-floorplan`` passes ``scan_chains`` on the stitched database, and
``make scan-sim`` shifts a pattern through all 16 chains of it.

Clock trees
-----------

``make check-clocks`` on the clock-tree database, with placement parasitics::

   PASS tree_clk_core slow: insertion delay 333.1 ps on average, spread 88.0 ps (308.9 to 396.9) over 11438 registers
   PASS tree_clk_fabric slow: insertion delay 349.8 ps on average, spread 1.5 ps (349.1 to 350.5) over 39 registers
   PASS crossing slow: clk_fabric 349.9 ps at 35 registers, clk_core 340.3 ps at 410 registers, difference +9.6 ps, limit 30 ps
   PASS tree_clk_core fast: insertion delay 196.9 ps on average, spread 70.2 ps (176.0 to 246.2) over 11438 registers
   PASS tree_clk_fabric fast: insertion delay 199.1 ps on average, spread 0.9 ps (198.6 to 199.5) over 39 registers
   PASS crossing fast: clk_fabric 199.1 ps at 35 registers, clk_core 210.4 ps at 410 registers, difference -11.3 ps, limit 30 ps

Five BUFx4 at the clk_fabric root brought the fabric tree from 181.4 ps to
350.1 ps against the core tree's 356.9 ps. Repair after the tree took setup
from -188.6 ps (the enable of the window sequencer's clock gate, which sits
high in the tree) to +13.1 ps with 76 resized cells, and hold from -68.4 ps
on 6,781 endpoints, most of them scan inputs behind a direct QN-to-SI hop,
to +10.0 ps with 1,447 hold buffers.

Global route
------------

With the two-cut rail stacks, global routing ended without overflow::

   M2              788729        313719           39.78%             0 /  0 /  0
   M3             1094132        319518           29.20%             0 /  0 /  0
   M4              836605        267379           31.96%             0 /  0 /  0
   M5              882215         54650            6.19%             0 /  0 /  0
   M6              702123        119339           17.00%             0 /  0 /  0
   M7              657785           206            0.03%             0 /  0 /  0
   Total          4961589       1074811           21.66%             0 /  0 /  0

M3 has 36% more capacity than in run 06, M5 32% and M7 28%. The congestion
map (``make congestion``) reads::

   inside corner: 2415 gcells, mean 67.0%, 90th percentile 77.1%, most 85.7%
   lower leg: 78408 gcells, mean 58.6%, 90th percentile 80.0%, most 100.0%
   west leg above it: 38962 gcells, mean 69.3%, 90th percentile 94.6%, most 100.0%

The inside corner, where the hit and fill buses cross, is busier than the
lower leg on average but has no gcell at the limit. The cells at 100% lie
over the SRAMs, whose row reaches down to y = 83 um, and over the ITLB
quarter, which are closed to routing. Repair on
global-route parasitics took setup from -42.1 ps to +10.8 ps with 62 resized
cells, most of them Vt swaps, and hold from -19.5 ps on 908 endpoints to
+9.2 ps with 711 hold buffers.

Detailed route
--------------

Detailed routing took 9,446 s on 14 threads, with a peak of 35.3 GB. The
first pass left 39,806 violations, mostly end-of-line keep-outs, spacing and
shorts on M2 and M3 where the cells' pins are reached; the count fell to
8,326, 6,968, 2,126 and then to single figures over 57 passes::

   [INFO DRT-0199]   Number of violations = 3.
   Viol/Layer          M4     M6
   Metal Spacing        2      1

Two of the three are M4 spacing faults between the wire to ``read_data[0]``
of the tag SRAM of way 0 (and of way 2) and the SRAM stacked on it, way 1
(and way 3), whose outlines abut. The third is an M6 wire 0.06 um from the
routing obstruction of the ITLB quarter. The router cannot clear them on
its own, so the next floorplan leaves a gap between the stacked tag SRAMs
and a routing blockage of one track along the quarter's edge. The design has 634,884 um of signal wire and
1,002,601 vias, none above M7, and the kit's rules find no antenna fault.

The final stage placed 633,656 fill cells, in all three Vt (the first try
stopped at an LVT row with DPL-0050, as only RVT fill was named), and the GDS
was streamed in 34 s with the SRAMs as empty cells.

Own checks on the final database::

   PASS scan_chains: build/final: 16 chains, 11477 flip-flops, core chains of 762 to 763, fabric 39
   PASS slvt: 114 of 80294 cells SLVT (0.1%), limit 25%
   PASS itlb_wires: 0 supply shapes, signal wire points or pins over the ITLB quarter
   PASS signal_layers: 81575 routed signal nets, 0 above M7
   PASS crossing slow: clk_fabric 316.3 ps at 35 registers, clk_core 337.8 ps at 410 registers, difference -21.4 ps, limit 30 ps

The first run of the chain check on this database reported 15 broken
chains: a QN that drives a functional repair buffer beside the hold buffer
of its scan hop was followed down one branch only. The check now follows
every buffer branch.

Whole sign-off
--------------

``signoff run signoff/argus_pdc.toml -j 6 --record`` on the final database
and GDS of run 07, both modes at SS, TT and FF, took 66 minutes. Its figures
are in runs/signoff.csv::

   figures: bench_window_rate_pct=100 bench_cycles=6433 synth_cells=70490 die_area_um2=50981
   core_area_um2=49990 cell_area_um2=11213 wire_length_um=6.3488e+05 power_mw=81.215
   period_ns=1.111 setup_slack_ns=-0.00678 hold_slack_ns=-0.007316 timed_endpoints=47712
   SIGNOFF FAIL argus_pdc (not signed off): 5 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, antenna, power, corners, parasitics, constrained,
   exceptions, goals, record; open: routing, ir, drc, lvs, slack, clocks, electrical, sdc

Every check in the failed list passed its own items and failed only because
the pending list still named it. The open checks found these misses, each
now in signoff/pending:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Check
     - Miss
     - Cause and fix
   * - lvs, routing
     - ``shorts: VDD to VSS on M8 at 138.024 3.915 um``
     - The M8 straps of each pitch lay on neighbouring rails, 0.27 um apart,
       at 0.288 um wide. They now lie three rails apart (bf9128a).
   * - drc
     - ``rule/M7.W.2: 67 of 'Max. horizontal width of M7 : 640nm'`` over the
       SRAMs
     - The macro grid's stacks were as wide as the strap. They now have two
       cuts, 0.168 um of M7 (2b77be1).
   * - ir
     - ``drop/VDD: 8.8256 %``, ``drop/VSS: 7.0294 %`` against 3%
     - Measured with the supplies shorted; to be measured again.
   * - slack
     - setup -6.8 ps at SS on ``read_tag[20]`` to ``hit_marks[7]``; hold
       -7.3 ps at FF on 31 mark SRAM write-data pins
     - A repair stage on extracted parasitics after routing.
   * - clocks
     - port skew 80.9 ps against 55.5 ps, and clock-pin slew 130.4 ps at TT
       against 60 ps, both on the ``u_lookup.snoop_addr`` branch
     - That branch's leaf is too weak; the tree needs a cap on leaf load.
   * - electrical
     - ``scan_in[11]`` and ``scan_in[12]`` meet logic with no buffer
     - The chains stage must buffer a scan input that has none.
   * - routing
     - 3 spacing markers (two at the stacked tag SRAMs, one at the ITLB edge)
     - A gap between the stacked tag SRAMs and a one-track blockage along the
       quarter's edge.
   * - sdc
     - the scan ports' functional budgets had no ``[[timing.port]]`` entry
     - Listed in the configuration (2b77be1); ``--early`` on the run 07
       placement then passes sdc 21 of 21.

The flow's own report after routing read the port budgets before the
parasitics were extracted, so its reference registers were chosen on
unloaded clock wires and it showed -49.9 ps of hold on port paths that
sign-off, which reads the SDC after extraction, does not see. A trial repair
stage on the routed database fixed that report with 23 hold buffers, but its
incremental global route stopped with ``[ERROR GRT-0116] Global routing
finished with congestion`` after ``GRT-0304`` on nets whose guides it could
not restore, so it is not part of the flow yet.

The project's own checks on the final database pass: the floorplan, scan and
Vt check (16 chains of 11,477 flip-flops, 0.1% SLVT), the clock check
(crossing registers -21.4 ps at SS), the scan shift simulation of the final
netlist (827 bits through each of the 16 chains) and the four-state check.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Worst setup slack, placed, slow
     - -61.1 ps
     - -30.9 ps
   * - Global route overflow
     - 5
     - 0
   * - Setup, hold at global route
     - +9.5 ps, +8.3 ps
     - +10.8 ps, +9.2 ps
   * - Setup, hold at sign-off
     - not routed
     - -6.8 ps, -7.3 ps
   * - Router markers
     - not routed
     - 3
