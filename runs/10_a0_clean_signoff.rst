Run 10: A0 from a clean checkout to sign-off
============================================

Run 10 is ``make signoff`` of A0 in a fresh clone of commit 97c1065 with an
empty build folder, on 8 threads and detailed routing on 12, with
``--record``. Before it, run 09d judged the balance stage of 5f5d3b4 on run
09's routed database, which run 09c had left unjudged.

Run 09d: the balance stage judged
---------------------------------

The balance, final and GDS stages of 97c1065 ran on run 09's routed
database, in a clone of its own with the earlier stages' databases linked
from run 09, and ``make signoff`` judged the result (``-j 6``). Every check
passed on its own items; clocks failed only on the pending row of the port
skew miss, which then had nothing under it::

   PASS  clocks (16 of 17 items), slack, electrical, ir, power, drc, lvs, routing, equiv, rtl, ...
   fail pending/*: nothing fails under the pending row argus_pdc:clocks: remove the row
   port_skew/func/SS/clk_core: 0.050786 ns (at most 0.05555), u_line_queue.g_slot[1].page_cross_reg/CLK at 0.299, mean 0.3498; 0 of 3080 port registers over
   port_skew/func/FF/clk_core: 0.029769 ns (at most 0.05555), dc_bytes[196]_reg/CLK at 0.1767, mean 0.2065; 0 of 3080 port registers over
   slew/func/TT: 58.327 ps (at most 60), u_line_queue.g_slot[1].page_cross_reg/CLK; 0 of 11477 pins over

The row was removed (f02a56b). The balance stage's two added swaps, on the
buffers above ``dc_bytes[196]_reg`` and ``u_line_queue.g_slot[1].page_cross_reg``,
took setup at SS from +8.1 to +3.9 ps on the snoop address path and moved
hold at FF from +3.5 to +5.6 ps. ``make check-layout``, ``make
check-clocks``, ``make scan-sim`` and ``make xcheck`` passed on the same
database.

Run 10: the clean build
-----------------------

The clone's ``signoff/pending`` and Makefile were brought to 8ec2055 while
its detailed routing ran, before the sign-off step: that commit removes the
port skew row and adds the ECO levels' sign-off targets, which the A0 flow
does not read. The run reproduced run 09 exactly: the synthesized netlist,
the scan chains, the global route (799,409 um), the violations of every
detailed routing iteration (26,413, 3,619, 2,657, 112, 5, 0), the repair
stage's swaps and the balance stage's swaps are the same, and the final DEF
and netlist are identical to run 09d's (the same MD5 sums; the GDS differs in
its header dates only). Every figure of run 09d therefore holds for run 10's
database too.

.. list-table:: Stage run times (s)
   :header-rows: 1

   * - Stage
     - Run 09
     - Run 10
   * - synthesis
     - 245
     - 215
   * - floorplan, power grid, scan swap
     - 40, 146, 59
     - 40, 128, 47
   * - global placement, detailed placement
     - 1,795, 375
     - 1,495, 353
   * - scan chains
     - 262
     - 255
   * - clock trees and repair
     - 1,237
     - 1,323
   * - global route and repair
     - 1,055
     - 788
   * - detailed route (12 threads)
     - 6,947
     - 7,341
   * - repair, balance, final
     - 332, 75, 285
     - 354, 102, 332

Detailed routing shared the machine with the ECO 2 layout stage and the
ECO 1 copy trials (load about 9 to 12 on 15 cores); memory, not cores, set
what could run beside it, since the router peaks at 32 GB of the 47.

Sign-off
--------

``signoff run`` of run 10 (3,562 s, all cores) with ``--record``
(runs/signoff.csv)::

   SIGNOFF PASS argus_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS: 0.003948 ns (at least 0), sn_valid to u_lookup.snoop_addr[23]_reg/D
   hold/func/FF: 0.005598 ns, the worst hold of both modes and three corners
   port_skew/func/SS/clk_core: 0.050786 ns (at most 0.05555), u_line_queue.g_slot[1].page_cross_reg/CLK at 0.299, mean 0.3498; 0 of 3080 port registers over
   slew/func/TT: 58.327 ps (at most 60), u_line_queue.g_slot[1].page_cross_reg/CLK; 0 of 11477 pins over
   drop/VDD: 0.80957 % (at most 3), 5.67 mV at clkbuf_3_2_0_clk_core_regs (94.5, 133.11)
   drop/VSS: 1.1566 % (at most 3), 8.1 mV at u_lookup.u_tag_way2.u_ram (65.915, 103.56)
   total: 80.9 mW on the run test=workload, mode func, corner TT
   routing: 0 violations, 0 shorts, 0 of 79422 signal nets open; drc: 0 violations beyond the stock markers
   mutants: 30 of 30 caught, control 19 of 20; coverage: 732 of 732 lines, 341 of 341 branches

The project's own checks on the same database, run by the same ``make
signoff``, pass::

   make check-layout:  utilization 46.43%, SLVT 85 of 78,068 cells (0.1%), pin order, 16 chains of 762 or 763 and 39
   make check-clocks:  core tree 349.8 ps at SS, spread 76.1 ps (299.0 to 375.1); crossing registers +5.2 ps at SS, -18.4 ps at FF (limit 30)
   make scan-sim:      827 bits through 16 chains, the longest of 763 flip-flops: SCAN PASS (241 s)
   make xcheck:        XCHECK PASS

The whole ``make signoff`` took 17,104 s (4 h 45 min): 12,773 s in the
flow's stages to the final database, then the GDS, 3,562 s of sign-off and
the own checks.

.. list-table:: A0 before and after
   :header-rows: 1

   * - Figure
     - Run 09b (fd7c1c0)
     - Run 10 (97c1065, clean)
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - setup at SS, hold
     - +8.1 ps, +3.5 ps
     - +3.9 ps, +5.6 ps
   * - port skew at SS
     - 57.9 ps (limit 55.5)
     - 50.8 ps
   * - core tree spread at SS
     - 83.8 ps
     - 76.1 ps
   * - IR drop VDD, VSS
     - 0.81%, 1.16%
     - 0.81%, 1.16%
   * - power at TT
     - 80.9 mW
     - 80.9 mW
   * - DRC, LVS, routing markers
     - pass, pass, 0
     - pass, pass, 0

Open
----

- A whole ``make signoff`` of A0 takes 4 h 45 min on this machine, 2 h of it
  in detailed routing, so A0 and both ECO levels in one run do not fit in
  five hours yet.
- The core tree still spreads 76.1 ps at SS; the tree stage balances the
  fabric tree to the core mean rather than to the crossing registers, and
  the balance stage corrects both after routing.
- 6,305 hold cells, 4,505 of them on scan inputs: ordering the chains by
  clock leaf was not done.
- Setup at SS has 3.9 ps to spare, on the snoop address path through two
  HB4xp67 hold cells.
