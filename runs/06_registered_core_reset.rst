Run 06: registered core reset, clock trees and a first global route
===================================================================

Run 05 took the RTL of run 04 (311d22b) through synthesis and placement in
the resized outline of 276.048 by 184.680 um, with a buffer at every port.
Its worst setup slack at the slow corner was -334.9 ps, TNS -148,307 ps, and
every failing path still started at ``rst_core_n``. The outline change did
not move the cause, so the RTL was changed.

Cause and fix
-------------

``rst_core_n`` reaches the pin 555.5 ps after the clock edge and fed the
synchronous reset of the whole core. The pin is now registered once in the
top, and the core logic takes that copy, which has a whole cycle to spread.
``lk_ready``, ``fr_ready``, the valid of the output register and the snoop
register take the pin itself, so the ports behave at every edge of a reset
as the interface specification says (bench 16 of 16, commit 526102c).

Run 06 is the flow at 526102c, 8 threads: synthesis 159 s, floorplan 30 s,
power grid 134 s, scan swap 35 s, global placement 1,188 s, detailed
placement 305 s. Synthesis gave 70,360 cells, and the starting utilization
of the L core is 46.37% against 46 +- 1 (``make check-floorplan``).

Placement
---------

::

   worst slack max -61.1
   tns max -1012.2
   -61.1  rst_core_n -> ahb_hreadyout_reg   (clk_fabric group)
   -39.5  fill_stage_reg -> u_merge.carry[10]_reg

The reset pin still reaches the fabric registers that answer ERROR during a
core reset, across 180 um to the north band, through an input buffer that
drives 28.9 fF with a 234 ps slew. The core paths are long wires driven by
small gates (a NAND2x1 on 16.4 fF). Placement repairs only slew and
capacitance, so both are left to the repair after the clock tree.

Clock trees
-----------

The trees were built for both clocks in one run, with the SRAM clock pins
taken off the net and joined afterwards to the nearest ungated core leaf.
Five BUFx4 at the clk_fabric root delayed the fabric tree to the core
tree's mean arrival::

   clk_core 349.0 ps, clk_fabric 182.1 ps, gap 166.8 ps
   ...
   clk_core 349.0 ps, clk_fabric 350.7 ps, gap -1.7 ps
   5 delay buffers at the clk_fabric root

At the slow corner, 11,149 of the 11,443 core register clock pins arrive
between 325 and 375 ps, and the 39 fabric registers between 350 and 375 ps.
The SRAM clock pins arrive at 380 to 429 ps, after the registers.

After the tree, with the constraints read again and propagated clocks, one
repair pass took setup from -166.1 ps (the enable of a clock gate, which
sits high in the tree) to +13.1 ps with 37 resized cells, and hold from
-74.4 ps on 4,760 endpoints (SRAM write data, scan inputs) to +12.0 ps.

Global route
------------

::

   M3              802897        270913           33.74%             0 /  2 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

Usage was 25% overall, but five overflows stayed in gcells of zero
vertical capacity at x 176 to 190 um in the lower leg. Each rail-to-M9 via
stack was as wide as the M9 strap, 1.5 um, and one stood at every rail, so
M3, M5 and M7 were closed along every strap: 3 of every 10.8 um. The stacks
now have two cuts (commit of the power grid change), and the run that
follows starts from the power grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Worst setup slack, placed, slow
     - -334.9 ps
     - -61.1 ps
   * - TNS, placed
     - -148,307 ps
     - -1,012 ps
   * - Worst setup slack after the tree
     -
     - +13.1 ps
   * - Worst hold slack after the tree
     -
     - +12.0 ps
   * - Global route overflow
     -
     - 5
