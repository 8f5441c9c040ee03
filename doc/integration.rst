===========================
Argus-PDC integration notes
===========================

Argus-PDC is hardened flat, with its eight SRAMs inside, and the chip places
one instance beside the ITLB of each core. These notes give what the chip
must provide at the block's boundary and what it receives. The ports and
their behaviour are specified in Argus-PDC interface.


Clocks
------

clk_core (900 MHz) and clk_fabric (450 MHz) come from one source at 2:1 with
rising edges aligned, each on its own pin. The block times them as related
clocks and has no synchronizer between them, so the chip must keep the
arrival difference between the rising edges at the two clock pins within
20 ps, at every corner.

The block's SDC signs this off by timing every path between the domains with
the source latency of clk_fabric at −20 ps and at +20 ps against clk_core,
for setup and for hold. Inside the block the fabric tree is built to the
core tree's insertion delay, within 30 ps at the registers that cross between
the domains: after routing, a balance stage swaps fabric tree buffers to
another flavor until the two means at those registers are within 8 ps at
SS. In run 10, the signed-off A0 database, they stood +5.2 ps apart at SS
and -18.4 ps at FF, with insertion delays of 349.8 ps (core) and 359.1 ps
(fabric) at SS; sign-off's port skew was 50.8 ps at SS against 55.5.

In the scan shift mode both clock pins carry the 100 MHz tester clock.


Resets
------

``rst_core_n`` and ``rst_fabric_n`` are synchronous and active low, each
timed to its own clock with an input delay of half its period. Each domain
can be reset alone, in mid-traffic, and the clocks must run during a reset.
A reset lasts at least one edge of its own clock. The front end and the
instruction cache are reset with the core.

During a core reset the AHB slave answers ERROR to every access but a read or
write of ID, which answers OKAY. During a fabric reset AHB transfers are
ignored with ``ahb_hreadyout`` at 1. Argus-PDC interface, section Resets,
states the effect of each reset.


Front end
---------

The block relies on the front end and the instruction cache for these rules
and does not check them.

* Every accepted lookup is answered by exactly one fetch return, in lookup
  order, with the lookup's line address and mode.
* A sequential block follows its predecessor's line in the same mode, and
  ``fr_page_cross`` is set on a sequential line that starts a 4 KB page.
* A snoop comes before any fetch return that carries the changed bytes.
* ``lk_end`` is raised when the last stream has no sequential successor, for
  example when the next page has no translation, and only once every
  accepted lookup has had its fetch return accepted. It is lowered no later
  than the edge at which ``lk_valid`` is next raised. Without it, a window
  that holds a crossing instruction waits for a line that never comes.

The block has no flush from the front end, so windows of a wrong path are
dropped downstream.


Port budgets
------------

Each budget is the external delay allowed on both directions of its
interface, counted from the mean clock arrival at the block's registers. The
minimum delay is 0. Each input is driven by a cell no weaker than
``BUFx4_ASAP7_75t_R``, and each output drives at most 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 32

   * - Interface
     - Ports
     - Clock
     - Input and output delay
   * - Lookup
     - ``lk_*``
     - clk_core
     - 500 ps
   * - Fetch return
     - ``fr_*``
     - clk_core
     - 445 ps
   * - Snoop
     - ``sn_*``
     - clk_core
     - 555 ps
   * - Decode output
     - ``dc_*``
     - clk_core
     - 445 ps
   * - AHB-Lite slave
     - ``ahb_*``
     - clk_fabric
     - 1,200 ps
   * - Resets
     - ``rst_core_n``, ``rst_fabric_n``
     - own clock
     - half the period (556 ps, 1,111 ps)
   * - Scan
     - ``scan_*``
     - shift clock
     - set by the flow

The resulting budgets inside the block are derived in Argus-PDC plan, section
Timing budgets.


Outline and pins
----------------

The outline is an L, the bounding box less its northeast quarter. The
quarter is the ITLB's, and the block places no cell, signal wire or power
strap in it, on any layer. The outline's size is from the first synthesis,
see runs/, and is fixed at RTL freeze together with the pins.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Ports
   * - South, below the SRAM row
     - ``lk_*``, toward fetch
   * - South, middle
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``
   * - West, lower leg
     - ``fr_*``, ``sn_*``, toward the instruction cache
   * - East, lower leg
     - ``dc_*``, toward decode steering
   * - North, west leg
     - ``ahb_*``, ``scan_*``, ``rst_fabric_n``

The pin order, with each pin's edge, order along the edge, layer and
position, is committed as doc/argus_pdc.pin_order.txt, written by the
floorplan script and checked against the database by ``make check-floorplan``
and ``make check-layout``. Signal routing inside the block
uses M1 to M7.


Power
-----

The block's supply pins are its VDD and VSS straps on M9, and its power grid
takes M8 and M9 over the whole outline. The chip connects its grid to the M9
straps.
The static IR-drop limit of 3% per rail belongs to this block alone, because
it is flat and has no lower level to share it with. It is measured from the
M9 straps down, at the workload's power with 5 mW for each 256x128 SRAM and
2 mW for each 256x34 SRAM, so the chip's own drop to the straps comes on top
of it. Run 10 measured 0.81% on VDD and 1.16% on VSS at 80.9 mW, at TT.
That figure is sign-off's, on the sustained workload's activity, and it
rests on the SRAMs' typical-only views and on the fixed SRAM powers above,
so it is an estimate for the SRAMs' share.

Sign-off measures power at TT only. The views add a report at each corner
(``build/views/argus_pdc_CORNER.power.rpt``), with the timer's default
activity of 0.1 at the inputs in place of the workload and the SRAMs on
their typical view at every corner. Run 24 made them on run 23's A0
database, which is the database of runs 10 to 22, and run 25 read the same
figures on its own A0:

.. list-table::
   :header-rows: 1

   * - Corner
     - Total
     - Cells
     - SRAMs
     - Leakage of the cells
   * - SS, 0.63 V, 100 C
     - 88.7 mW
     - 68.2 mW
     - 20.5 mW
     - 0.51 mW
   * - TT
     - 104.0 mW
     - 83.5 mW
     - 20.5 mW
     - 0.05 mW
   * - FF
     - 130.0 mW
     - 109.5 mW
     - 20.5 mW
     - 0.03 mW

B0 of runs 24 and 25 reads 89.5, 104.9 and 131.7 mW on the same basis. Scaled by
the same ratios, the workload's 80.9 mW at TT would be about 69 mW at SS
and 101 mW at FF. These are estimates.


Scan
----

The block has full scan with 16 chains. Chains 0 to 14 are clocked by
clk_core and chain 15 by clk_fabric. ``scan_in[i]`` and ``scan_out[i]`` are
the ends of chain *i*, and ``scan_en`` selects shift in every chain and
enables every clock gate. ``scan_en`` must be 0 in functional operation. The
chains are stitched by location, and their lengths are from the sign-off run,
see runs/.


Views
-----

``make views`` builds the hand-off views of both steppings, A0 from the
final database into ``build/views`` and B0 from the B0 database into
``build/b0/views`` (``make views-a0`` and ``make views-b0`` build one), each
mode and each corner in a session of its own. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Layout of the block. The platform has no layout for the SRAMs, so
       they are empty cells of their own names, to be replaced by the
       memory compiler's layout at the chip.
   * - LEF
     - Abstract with the pins, the M9 supply straps and an obstruction over
       the bounding box on every layer. The technology LEF has no overlap
       layer, so the L outline cannot be stated in LEF, and the ITLB quarter
       is covered by the obstruction.
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners,
       each written with only its corner loaded and without the SDC's
       driving cells. The SRAMs have one timing view, used at every corner.
   * - Netlist
     - Final Verilog netlist with scan, without physical-only cells, and a
       second one with taps, fill and supply pins for LVS.
   * - SPEF
     - Parasitics extracted from the routed layout with the platform's
       extraction rules, one file for each corner. The platform has one
       set of extraction rules, so the three files are equal.
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes as read after the
       clock tree, with the reference pins resolved.
   * - Pin order
     - Each pin's side, layer and position, checked against the final
       database.

Area, timing, power and IR figures of each stepping are from the sign-off
run, see runs/.


Steppings
---------

A0 is the base. B0 is A0 with two ECOs in the same outline, with the same
pins, SRAMs and clock tree; the ECO 2 level between them carries the first
change alone. Argus-PDC interface, section Stepping B0, gives both changes
as seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Level
     - At the ports
     - Registers
   * - ECO 2
     - CTRL bit 2 (reset 0) blocks mark-cache fills of page-stitched
       blocks, an errata workaround. No port changes.
     - One flip-flop added (``fill_block_reg``, on the fabric clock tree
       and in the fabric scan chain).
   * - B0
     - A window whose crossing start lies in the last line of a page is
       sent at once without the crossing start when the next line is not
       yet queued, and sent again with the crossing start alone, and no end
       mark, once the next line arrives. ``dc_start`` and ``dc_end`` are
       masked between their registers and the ports in both sends, so in B0
       they leave through the crossing decode and two to four gates after
       the register, ahead of the same buffer chain to the port as in A0,
       rather than straight from the register; their budget (section Port
       budgets) is unchanged (the level's sign-off times them, and in runs 24 and 25 every path met setup, the level's worst slack being +5.0 ps). Decode steering must accept the
       second send, which awaits the decode owner's approval.
     - Two flip-flops added (``u_output.out_sent_reg`` and
       ``u_output.out_cleared_reg``, on core clock leaves and in core scan
       chains). The start and end mark registers keep their A0 cells and
       names (``dc_start[i]_reg``, ``dc_end[i]_reg``), although the patched
       RTL calls them ``u_output.out_start`` and ``u_output.out_end``.

Scan chains keep their ports and order of A0; a new flip-flop enters its
chain beside its nearest neighbour of the same clock, so chain lengths grow
by one where one was added. The cells added and moved by each ECO, and
whether each level is signed off, are in the README and runs/.
