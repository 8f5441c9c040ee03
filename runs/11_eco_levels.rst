Run 11: the ECO levels on the A0 database
=========================================

Run 11 takes ECO 2 onto A0's final database and ECO 1 onto the ECO 2
database, with ``make eco2`` and ``make b0`` (flow/eco.tcl), in the clone of
run 09d. That database is the same as run 10's (the same final DEF and
netlist, see runs/10_a0_clean_signoff.rst), so each figure below holds for
the clean build too. The ECO stage ran on 6 threads.

How the stage works
-------------------

The stage synthesizes the patched RTL with the flow's own synthesis script,
compares every endpoint of the new netlist with the database (equal gate
signatures, then random simulation, then a miter that ABC's fraig decides),
and copies only the logic of changed endpoints, reusing every database net
that is proved equal to a net of the new logic. Dead gates are swept. New
flip-flops join the nearest leaf of the tree that clocks their like and the
scan chain of their nearest neighbour. The new cells are sized and repaired
with every start cell and unchanged net held (dont_touch), placed in the
fill of the region kept for late changes and around their logic, and only
the nets whose pins changed are routed: every other routed net is held as
special wiring during detailed routing. Fill, the [frozen] table and the GDS
follow.

ECO 2
-----

``make eco2`` on run 09d's final database (commit 4547bf7 for the stage)::

   70329 cells and 11478 flip-flops in build/eco2/synth/argus_pdc.v
   12680 endpoints: 8046 of equal gates, 4453 proved unchanged, 181 changed; 569 of 702 nets proved equal to database nets
   round 1: 37 named nets take the new logic, 52 cells added so far
   matching from 33 changed endpoints added 318 cells
   12680 endpoints: 8046 of equal gates, 4634 proved unchanged, 0 changed
   371 cells added, 304 removed
   fill_block_reg: leaf clknet_2_1__leaf_clk_fabric 36.5 um away, chain 15 ahead of ahb_hrdata\[1\]_reg
   through the new cells before repair: setup and hold -585.1 -3.0 ps
   repair: 15 new cells resized, 28 cells added
   through the new cells after repair: setup and hold 12.4 16.2 ps

So ECO 2 adds 399 cells (371 copied and 28 added by the repair of the new
logic) and removes 304, and moves no start cell: within the
specification's 400. The timing above is the stage's own, on global-route
parasitics of the changed nets.

Detailed routing held 78,462 routed nets as special wiring and routed the
changed nets in 2,253 s on 6 threads, at a peak of 15.8 GB. Its markers by
iteration were 1,477, 384, 221, 24, 8, 4, 4 and then 2 from the 7th to the
16th iteration. The first try of this run went to 64 iterations; it was
stopped at the 19th with 2 to 4 markers, and the stage now stops at 16 and
takes the wires of the nets at each marker out for another run. In this run
that step found no net, since the router names its sources ``net:NAME``;
the two markers stayed::

   violation type: Short
   	srcs: net:clknet_leaf_63_clk_core_regs net:eco2__024553_
   	bbox = (122.3590, 79.5600) - (122.4320, 79.5780) on Layer M2
   violation type: Short
   	srcs: net:_007887_ net:eco2__027475_
   	bbox = (61.4110, 73.5840) - (61.5110, 73.6020) on Layer M2

Each is a new net against a held one. The stage now takes the prefix off
(027c13b), so that both held nets are rerouted in a second run; that has not
been run yet.

The stage's last step, fill where the new cells left gaps, was still running
more than 20 minutes after routing when this record was written, inside
OpenROAD's ``filler_placement`` (dbInst::create, name lookups). A0's final
database holds about 626,000 fill cells, and ``filler_placement`` takes the
block's existing fill out and places it again (the ODB-0372 stop of the
previous try came from it disconnecting an existing fill cell), so the step
redoes the whole block's fill. Filling only the gaps that the new cells
leave, from the stage's own record of the fill it moved, would avoid that;
it is not written yet. So the ECO 2 database was not written in this run,
and the level had no whole sign-off run.

Sign-off's function group on the ECO 2 sources and the resynthesized
netlist (``--only function``, before the layout existed)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 92 (control): pdc_merge.v:337: 'accept_index == index' stuck at 0, in the logic of u_merge.seq_same
   ERROR gatesim      12 of 13 items passed
         error final/build: files.odb: there is no file build/eco2/final/argus_pdc.odb

The gate simulation of the resynthesized netlist passed; its item on the
layout's netlist could not run, since the layout was not yet written.

ECO 1 (B0)
----------

ECO 1 turns the decode port's end mark register into ``u_output.out_end``
behind a mask, changes the output stage's take and release, and clears the
crossing start of an early window. The logic copy was tried on a test
database of the ECO 2 level, by the same stage stopped after the copy:

.. list-table:: B0 copy trials
   :header-rows: 1

   * - Try
     - What changed
     - Cells added
   * - 1
     - the patch as first written (run 09)
     - 1,599
   * - 2
     - eco/b0.renames: the new netlist's ``u_output.out_end`` flip-flops take
       the names of A0's ``dc_end`` flip-flops, whose logic they keep
     - 787
   * - 3
     - the patch takes the crossing start out at the output register's load
       instead of in the merge stage, with A0's start value as a kept net
     - 554
   * - 4
     - the output stage's release, take, held flag and page of the level
       below as kept nets
     - 503
   * - 5
     - the release valid, release clear and load valid inputs as kept nets
     - 452
   * - 6
     - merge valid as a kept net (committed in 1945086)
     - not tried

Each patch passed the B0 bench (16 of 16, 100 windows per 100 cycles). In
try 5, 145 of the added cells feed only the start register, 32 the masked
``dc_end`` ports, and most of the other 275 are copies of merge and fill logic that the
early send reads through nets that A0's netlist does not hold alone (its
synthesis folded the release valid and the merge stage's fire into their
users). The copy compares nets by function, not by structure, so it can
reuse only a net that exists on its own in the A0 netlist. B0 stays over the
specification's 400 after five tries; its layout, sign-off and views were
not built in this session.

A0 views
--------

``make views-a0`` on run 09d's database (identical to run 10's) wrote GDS,
LEF, the netlists, SPEF at three corners, the SDC of both modes and Liberty
at the slow, typical and fast corners, each corner in a session of its own.
The fast, typical and slow models give ``dc_valid`` 420, 543 and 766 ps of
clock to output at the smallest load, so no corner's model carries
another's delays.
