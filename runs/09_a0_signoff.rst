Run 09: A0 from an empty build folder
=====================================

Run 09 is the first ``make signoff`` of A0 from an empty build folder, in a
fresh clone of the repository, with fixes for the three classes that run 08
left open. It ran on 8 threads and detailed routing on 12, with the ECO
layout work on the same machine (load 8 to 13 on 15 cores).

Synthesis to scan chains ran at commit 4651937. The tree stage stopped
twice on errors of its own new steps (below), and the flow was started again
from the tree stage at commit 2cd4a6f and then at the commit that this
record belongs with, with make told that the earlier stages' databases were
up to date (``-o``). The commits between change, of what those stages
read, only the hold repair procedures in flow/session.tcl, which only the
tree and global route stages call, and a section of flow/settings.tcl that
no stage reads.

.. list-table:: Stage run times (s)
   :header-rows: 1

   * - Stage
     - Run 08
     - Run 09
   * - synthesis
     - not run
     - 245
   * - floorplan, power grid, scan swap
     - 50, 115, 43
     - 40, 146, 59
   * - global placement, detailed placement
     - 1,343, 325
     - 1,795, 375
   * - scan chains
     - 216
     - 262
   * - clock trees and repair
     - 1,027
     - 1,237
   * - global route and repair
     - 716
     - 1,055
   * - detailed route (12 threads)
     - 7,264
     - ROUTE_TIME

Changes against run 08
----------------------

Clock leaves. Run 08's one leaf over the clock slew limit drove 30
registers spread over 35 by 33 um from a BUFx8. Sink clusters now hold at
most 24 registers within 30 um, and the tree stage sizes up any clock
buffer whose sinks still see more than 65 ps at SS (placement parasitics).
In this run one buffer was sized up; three trunk buffers above the leaves
are already BUFx12f and drive their buffer inputs at 73.9 to 96.1 ps at SS::

   clkbuf_3_0_0_clk_core_regs (BUFx12f_ASAP7_75t_L) drives 91.2 ps and is the largest clock buffer
   clkbuf_3_6_0_clk_core_regs (BUFx12f_ASAP7_75t_L) drives 73.9 ps and is the largest clock buffer
   clkbuf_1_1_0_u_output.skid_clock (BUFx12f_ASAP7_75t_L) drives 96.1 ps and is the largest clock buffer
   1 clock buffers sized up for leaf slew

Hold. Run 08 routed three direct QN-to-SI shift hops at -0.8 to 0.0 ps after
a 12 ps margin at global routing, and ``repair_timing -hold`` leaves a few
endpoints short of its margin in each stage (RSZ-0064). The margin is now
15 ps, and after ``repair_timing -hold`` each endpoint still under it, with
at least 100 ps of setup slack, gets an HB1xp67 delay cell at its pin, for up
to three rounds::

   tree stage:    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
                  [INFO RSZ-0032] Inserted 61 hold buffers.
                  hold cell round 1: 26 endpoints under 15 ps, 26 delay cells, 0 without setup room
                  hold cell round 2: 20 endpoints under 15 ps, 20 delay cells, 0 without setup room
                  hold cell round 3: 0 endpoints under 15 ps, 0 delay cells, 0 without setup room
   global route:  [INFO RSZ-0032] Inserted 29 hold buffers.
                  hold cell round 1: 0 endpoints under 15 ps, 0 delay cells, 0 without setup room

Data slew. The repair stage's slew step (5a22ebe) swaps the driver of each
pin over its slew limit to the next faster flavor before the timing swaps.

Failed tries
------------

- 09-1: the tree stage's leaf slew step looked up each sink pin by the
  database's name, in which the register names are already escaped, and
  stopped with STA-2200 (``read_set\[3\]_reg/CLK`` not found). It now reads
  the sinks of each clock net from the timer.
- 09-2: the delay cell step gave ``insert_buffer`` the HB1xp67 cell of both
  corners' libraries and stopped with STA-0116. Tried on the scan chains
  database, a first fix also missed the SRAM write-data pins, whose bus
  names must not be escaped; the step now keeps each endpoint as the
  timer's pin object.

Timing before routing
---------------------

The known cost of the hold cells at SS shows again: at global route the 24
failing setup endpoints (-46.5 ps, -737.9 ps in all) are the snoop address
registers, reached from the ``sn_valid`` port through two HB4xp67 hold
cells, 139.5 and 106.7 ps at SS. Run 08 had the same paths at -22.3 ps after
routing, and its repair stage cleared them by flavor swaps.

Routing and repair
------------------

Global routing ended with 0 overflow (27.3% of the adjusted resources,
799,409 um of wire). Detailed routing took 6,947 s on 12 threads, against
7,264 s in run 08, and ended with 0 markers::

   violations after iterations 0 to 5: 26,413, 3,619, 2,657, 112, 5, 0
   [INFO DRT-0267] cpu time = 18:11:49, elapsed time = 01:42:08, peak = 32282.68 (MB)

The route stage times the extracted parasitics of each corner; the repair
stage then swapped 32 cells to another flavor, 25 of them HB4xp67 hold cells
on the snoop address paths, and added, moved and rerouted nothing::

   after routing (route stage):   worst slack max -42.7   worst slack min 3.5   tns max -718.7
                                  56 scan-enable pins at up to 327.4 ps of slew against 320 at SS
   after the repair stage:        worst slack max 5.5     worst slack min 3.5   tns max 0.0
                                  no slew, capacitance or fanout violator

     18 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_SL
      7 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L
      5 AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_L
      1 OR4x1_ASAP7_75t_L -> OR4x1_ASAP7_75t_SL
      1 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L    (the slew step: the scan-enable buffer)

``make check-layout`` on the final database passes: utilization 46.43%, SLVT
86 of 78,068 cells (0.1%), pin order as committed, 16 chains of 762 or 763
and 39 flip-flops.

Sign-off
--------

Sign-off runs in the clone, where no lock folder lies beside the checkout,
so its lock check is N/A there; ``signoff run --only lock`` in the project
checkout passes (2 of 2).

First run (09a), on the final database of the repair stage. It was stopped
after 1,627 s, once the IR check had ended, because ``make check-clocks``
on the same database had failed (below). Its verdicts until then::

   PASS  size, structure, design, grid, crossings, equiv, bench, coverage,
         placement, gatesim, mutants, lvs, macros, power, parasitics,
         corners, drc (3 of 3; 58,001 markers in 18 rules that stock blocks
         break too), ir (2 of 2)
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row argus_pdc:electrical: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row argus_pdc:slack: remove the row

So slack and electrical passed on their own items, and the pending rows of
run 08 were removed.

``make check-clocks`` on that database::

   PASS tree_clk_core slow: insertion delay 349.2 ps on average, spread 83.8 ps (291.3 to 375.1) over 11438 registers
   FAIL crossing slow: clk_fabric 322.3 ps at 35 registers, clk_core 354.0 ps at 410 registers, difference -31.6 ps, limit 30 ps
   FAIL crossing fast: clk_fabric 181.8 ps at 35 registers, clk_core 214.4 ps at 410 registers, difference -32.6 ps, limit 30 ps

The tree stage delays clk_fabric to the core tree's mean arrival on
placement parasitics, and stops when the next delay buffer would overshoot
by more than the gap left: it left 15.6 ps there, and routed, the crossing
registers of the core tree came 4.8 ps later than its mean. A balance stage
after the repair stage now times the routed database at SS alone, as the
check does, and swaps the fabric tree's buffers to another flavor, root
first, each kept only where it brings the two means closer, until they are
within 8 ps. On run 09 it swapped 7 buffers::

   clk_fabric - clk_core at 35 and 410 crossing registers: -31.6 ps, 11 fabric tree buffers
   clk_fabric - clk_core: -31.6 ps before, +5.2 ps after 7 swaps

The tree stage's own balance should aim at the crossing registers rather
than the core mean, and round to the nearer side; that change needs a new
tree and was not made in this run.

Second run (09b): ``make signoff`` again in the clone, from the balance
stage, at commit fd7c1c0, with ``--record`` (runs/signoff.csv)::

   SIGNOFF FAIL argus_pdc (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       15 of 16 items passed, 2359 s
         fail port_skew/func/SS/clk_core: 0.057924 ns (at most 0.05555), u_line_queue.g_slot[1].page_cross_reg/CLK at 0.2913, mean 0.3492; 1 of 3080 port registers over
   slew/func/TT: 58.305 ps (at most 60), u_line_queue.g_slot[1].page_cross_reg/CLK; 0 of 11477 pins over
   drop/VDD: 0.80957 % (at most 3), 5.67 mV at clkbuf_3_2_0_clk_core_regs (94.5, 133.11)
   drop/VSS: 1.1566 % (at most 3), 8.1 mV at u_lookup.u_tag_way2.u_ram (65.915, 103.56)
   setup +8.1 ps, hold +3.5 ps, power 80.9 mW at TT, 638,444 um of wire

Every other check passed: slack (36 of 36), electrical (13 of 13), drc,
lvs, routing (6 of 6), ir, power, grid, gatesim, equiv, rtl, crossings,
sdc, constrained, exceptions, corners, parasitics, placement, macros,
size, structure, design, bench, coverage and mutants. The clock slew limit
is met, with 1.7 ps to spare on the same register.

The port register that fails hangs on ``clkbuf_1_1__f_u_line_queue.g_slot[1].slot_clock``,
a BUFx16f above the 13 leaf buffers of that clock gate's tree, and so sees
the clock 57.9 ps before the core tree's mean. The balance stage now also
delays any register more than 50 ps before the mean, by a slower flavor on
the buffer that feeds its driver and then on the driver, each kept only
where no register passes the mean by more than 50 ps and no clock pin below
it passes 69 ps of slew at SS (the clock pins of run 09 read 1.16 times
their TT slew at SS, and TT allows 60)::

   core tree mean 349.2 ps at SS, 2 registers more than 50.0 ps before it
   clkbuf_0_u_output.out_clock BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R: dc_bytes[196]_reg/CLK at 305.4 ps, sinks at 63.4 ps of slew
   clkbuf_0_u_line_queue.g_slot\[1\].slot_clock BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R: u_line_queue.g_slot[1].page_cross_reg/CLK at 299.0 ps, sinks at 67.7 ps of slew
   clkbuf_1_1__f_u_line_queue.g_slot\[1\].slot_clock BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R not kept: u_line_queue.g_slot[1].page_cross_reg/CLK at 308.4 ps, latest register 375.1 ps, sinks at 74.9 ps of slew
   u_line_queue.g_slot[1].page_cross_reg/CLK at 299.0 ps, 50.2 ps before the mean

The final stage's swap list reader split its lines as Tcl lists, which
drops the escapes of a name with brackets; it now splits on blanks.

Third run (09c): the balance and final stages of commit 5f5d3b4 with that
reader fix, on run 09's routed database, in a scratch folder, judged by
``signoff run --only clocks`` and ``make check-clocks`` alone.
``make check-clocks`` passes with the same figures as above (+5.2 ps at SS,
-18.4 ps at FF at the crossing registers). The sign-off clocks check was
stopped by the 30-minute time-out that its command was given, before a
verdict, so the port skew of the rebalanced database is not judged, and no
whole ``make signoff`` of the committed flow has passed.

``make check-clocks`` on the balanced final database (09b)::

   PASS tree_clk_core slow: insertion delay 349.2 ps on average, spread 83.8 ps (291.3 to 375.1) over 11438 registers
   PASS tree_clk_fabric slow: insertion delay 359.1 ps on average, spread 3.2 ps (357.6 to 360.8) over 39 registers
   PASS crossing slow: clk_fabric 359.2 ps at 35 registers, clk_core 354.0 ps at 410 registers, difference +5.2 ps, limit 30 ps
   PASS tree_clk_core fast: insertion delay 206.3 ps on average, spread 55.5 ps (174.2 to 229.8) over 11438 registers
   PASS tree_clk_fabric fast: insertion delay 196.0 ps on average, spread 2.5 ps (194.8 to 197.4) over 39 registers
   PASS crossing fast: clk_fabric 196.0 ps at 35 registers, clk_core 214.4 ps at 410 registers, difference -18.4 ps, limit 30 ps

The core tree spreads 83.8 ps at SS, against 63.5 ps in run 08 with its
larger leaves; the cause of the wider spread was not analysed. Hold buffers, by the pin that
they delay (``make hold-buffers``), against 5,411 in run 08; the margin is
3 ps larger::

   6305 hold buffers in build/final/argus_pdc.odb
    cells chains  ending at
       12     12  SRAM wd_in
       41     41  flip-flop D
     1111    966  gate input
     4505   4463  scan input
      636    621  several loads

Ordering the scan chains by clock leaf, which would remove most of the
buffers on scan inputs, was not done; it stays a later area recovery.
