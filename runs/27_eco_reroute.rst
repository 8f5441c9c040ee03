Runs 35 and 36: ECO 2 and B0 on run 34's A0
===========================================

Run 34's ECO 2 stage stopped 42 minutes in, in the detailed router's second
optimization iteration, twice on the same pin::

    [ERROR DRT-1231] Pin u_way_select.g_entry\[6\].hit_reg/SE does not have access point

So ECO 2 had no layout on the A0 that ships, and B0, which starts from
ECO 2, had none on any RTL after release 1.1.

Cause
-----

``net12739``, the pin's net, is not one of the 114 nets that the stage
routed. It is a routed net near the changes, which the stage left a
regular net with its A0 wire, while 69,946 other routed nets were held as
special nets. Its A0 wire ends on the M2 bar of the SDFHx1 scan-enable pin
in two pieces: a segment from the M3 via at (112.797, 76.635) um to
(112.860, 76.635) um, with a truncated end, and a short one on to the M2
access point at (112.869, 76.635) um to which the wire was routed. The
router's code, on a window that it routes again, takes the end of a kept
segment that lies on a pin of the same net as that pin's connection, and
adds only the pin's access points that lie inside the window; with none,
it stops on DRT-1231. x = 112.860 um is a gcell edge (198 times 0.570 um),
so a window that ends there holds the segment's end and none of the pin's
access points, which all lie east of it.

Two checks on the stage's own database (run 34's ECO 2 stopped before
detailed routing, ``ECO_STOP=route``) and on run 34's A0:

.. list-table::
   :header-rows: 1

   * - Pin access, offline (``pin_access``)
     - Valid via points
     - Generated points
     - Macro points
     - ``hit_reg/SE`` preferred point
   * - A0's own detailed routing (run 34)
     - 12,846
     - 15,106
     - 1,226
     - M1 (112.869, 76.563)
   * - ECO 2 database, nets held as in run 34's stage
     - 10,890
     - 12,783
     - 520
     - M1 (112.869, 76.563)
   * - ECO 2 database, every wire taken out
     - 12,900
     - 15,163
     - 1,226
     - M1 (112.869, 76.563)

The held variant gives exactly the figures of run 34's stage log. Held
wires are fixed shapes to pin access, so they take access points away,
but the pin kept the same preferred point: the stop comes from the kept
wire's end, not from the lost points. A guard that frees held nets cannot
reach it, and routing the stage's session again would meet any other kept
wire that ends on a pin at a window edge.

Mend
----

The ECO stage takes out every wire before detailed routing, and each net
keeps its guides: the changed nets those of the incremental global route,
every other net those of the start database (all 80,927 routed nets of
run 34's ECO 2 have guides; the stage stops on a net with a wire and
none). The router then routes the whole block on those guides, as the
route stage does, with the flow's iteration limit, so no wire of the start
database is kept and pin access sees the cells as A0's routing did
(commits 650cd32, cbd2f34 and 37bae50). Because no net is held, there are
no markers between new wires and held nets, and the marker repair
(flow/eco_fix.sh with flow/eco_fix.tcl, flow/eco_hold.tcl and
flow/eco_guard.tcl) leaves the build; the level's database is written from
the stage's routed database by flow/eco_finish.tcl as before. Cells and
their places are what the stage made: the [frozen] check of each level
holds the clock tree, the placement and the pins, not the wires.

Run 35: ECO 2
-------------

``make build/eco2/final/argus_pdc.gds`` on run 34's A0, at 12 threads
(commit 37bae50; the first start, on 650cd32, stopped before detailed
routing on STA-0574, since ``tee`` runs its command without substitution).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Copy of the changed logic
     - 32 cells added, 18 removed, 1 flip-flop added (``fill_block_reg``,
       on ``clknet_2_1__leaf_clk_fabric``, in the fabric chain)
   * - Sizing and hold on global-route parasitics
     - 6 cells added by repair; setup +51.3 ps and hold -16.4 ps through
       the new cells after the sizing, before the hold work
   * - Global route
     - 0 overflow; 89 changed nets renewed
   * - Detailed route, every net
     - 3,714 s, 0 markers, 0 nets without a wire, peak 37.9 GB; pin access
       12,900 valid via points, as in the offline check above
   * - Extraction and flavor swaps
     - setup +15.4 ps, hold +6.3 ps before the swaps; 5 cells swapped
   * - Whole stage
     - 4,850 s

``signoff run signoff/argus_pdc_eco2.toml --record`` gave SIGNOFF PASS
(29 passed; antenna, rebuilt, levels, faults and record not applicable)
and wrote ECO 2's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25r's ECO 2 (RTL of release 1.1)
     - Run 35's ECO 2
   * - Setup, SS
     - +5.7 ps
     - +15.4 ps, ``fill_set[0]_reg`` to ``u_regs.step[12]_reg``
   * - Hold, FF
     - +2.6 ps
     - +6.3 ps, ``dc_bytes[63]_reg`` to ``u_output.skid_bytes[111]_reg/SI``
   * - Port skew, SS
     - -
     - 36.1 ps at ``dc_addr[19]_reg`` (limit 55.5)
   * - Clock pin slew, TT
     - -
     - 47.9 ps at ``dc_bytes[135]_reg`` (limit 60)
   * - Cell area
     - 11,251.4 um²
     - 11,522.6 um²
   * - Power, TT
     - 80.97 mW
     - 81.78 mW
   * - Cells added, removed, moved, resized
     - -
     - 38, 18, 0, 4
   * - Nets rerouted (sign-off's count)
     - -
     - 30,455

The project's own checks on the level, as ``make signoff-eco2`` runs them
after the sign-off, all pass: ``make check-layout`` (SLVT 128 of 79,759
cells, 0.2%; 16 chains of 11,486 flip-flops, the fabric chain 40 long),
``make check-clocks`` (clock-path slew 71.1 ps at SS, 65.0 ps at TT and
62.8 ps at FF at ``clkbuf_leaf_11_u_output.skid_clock/A``, 0 of 13,318
pins over; crossing -2.5, -10.2 and -17.0 ps), ``make scan-sim``, ``make
xcheck`` and ``scripts/mutants_open.py``.

Run 36: B0 stops in the copy of the changed logic
-------------------------------------------------

``make build/b0/final/argus_pdc.gds`` on run 35's ECO 2 stopped seven
minutes in::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance <unreadable>
    Error: eco.tcl, 1797 ODB-0362

No instance is dont_touch in ECO 2's database. A copy of the stage that
prints each cell that it creates and each that the sweep destroys shows the
new cell ``b0__064414_`` (OA222x2) and, two steps later, the new cell
``b0__075931_`` (AO32x1) created at the same address, with no destroy by
the stage between them; the sweep then met the overwritten cell. A probe that
creates 20,000 instances in a fresh session finds:

.. list-table::
   :header-rows: 1

   * - Database
     - New instances on the slot of a live one
   * - Run 34's A0
     - 0
   * - Run 35's ECO 2 stage at ``ECO_TRIAL=1`` (copy, clocks and chains)
     - 0
   * - Run 34's ECO 2 stage at ``ECO_STOP=route`` (before detailed routing)
     - 3 (``_083223_``, ``_064230_`` twice)
   * - Run 35's ECO 2, before extraction and final
     - 3 (the same two cells)

A copy of the stage that writes its database at four points and stops
before the global route narrows it further:

.. list-table::
   :header-rows: 1

   * - ECO 2 stage, written
     - New instances on the slot of a live one
   * - after the first sizing (``repair_design``, ``repair_timing``)
     - 0
   * - after the hold work
     - 0
   * - after the loop over the start cells that the repair sized up (one
       kept its size over fill cells, ``_078427_`` took its old size and a
       buffer for its new load)
     - 3 (``_083223_``, ``_064230_`` twice)
   * - after that step's second ``repair_timing``
     - 3, the same

So ECO 2's stage leaves the free list of its instance table holding the
slots of two live start gates (``_083223_``, OA211x2, and ``_064230_``,
OR3x1, neither of them named in the stage's log) in the step where the
start cells that the repair sized up keep their new size over fill cells or
take their old size again. Databases written inside that loop, after each
of its edits (``replace_cell``, ``insert_buffer``, and ``clear_fill`` under
the cell that kept its size), give 0; the one written when the loop ends
gives 3. The loop walks a list of every instance taken before it starts,
and ``clear_fill`` destroys fill cells of that list; the later iterations
then clear the dont_touch flag of each destroyed fill cell and read its
name, and the write lands in the freed slots, whose memory holds the
table's free list.

The loop now passes over a fill cell that ``clear_fill`` has destroyed
(commit 9147619). With it, the stage written when the loop ends gives 0 of
20,000 new instances a live slot. Run 35's ECO 2 database was made before
that mend and keeps the fault, so ECO 2 and B0 must both be laid out again. B0 starts from that database and was not
laid out; its layout, sign-off, SLVT share, clock-path slew and views stay
unmeasured on the present RTL, as signoff/pending lists.
