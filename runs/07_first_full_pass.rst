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
