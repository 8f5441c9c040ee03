Run 12: all three levels from a clean checkout
==============================================

Run 12 is ``make signoff`` in a fresh clone of commit e25ece0 with an empty
build folder, on 8 threads and detailed routing and the ECO stages on 12,
with ``--record``. It runs on a new machine of the same size (15 cores,
47 GB), on which the flow runs about 2.5 times as fast as before.

While it ran, three commits reached the clone by ``git pull``, each before
the step that reads it, and none of them an input of the A0 flow:
ad4ea4c (signoff/pending: the whole-level rows of the ECO levels go, before
their sign-off), 8a7e168 and 7cee9b8 (flow/eco.tcl: the marker retry, see
below). The make's ECO 2 stage stopped at the marker retry (the first of
those two bugs), so ``make signoff`` ended with A0 signed off and no ECO
layout; the ECO levels were then made in the same clone and build folder by
their own targets (``make build/eco2/final/argus_pdc.gds``, ``make b0``,
``make signoff-eco2``, ``make signoff-b0``), which are the steps that
``make signoff`` runs for them.

A0
--

The A0 flow reproduced runs 09 and 10 exactly: the same violations in every
detailed routing iteration (26,413, 3,619, 2,657, 112, 5, 0), and the final
DEF has the MD5 sum of the one built the same day in the working checkout at
2173549 (``7269b3a1696ac849f29f6cdb4336fac4``), whose final database the ECO
trials below used.

.. list-table:: Stage run times of run 12 (s)
   :header-rows: 1

   * - synth
     - floorplan
     - pdn
     - scan
     - global place
     - place
     - chains
     - cts
     - global route
     - route
     - repair
     - balance
     - final
   * - 128
     - 28
     - 74
     - 32
     - 924
     - 183
     - 121
     - 580
     - 417
     - 2,979
     - 152
     - 52
     - 172

``make signoff`` then ran A0's sign-off (``--record``) beside the ECO 2
stage::

   SIGNOFF PASS argus_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure equal to run 10's (setup +3.9 ps at SS, hold +5.6 ps, port
skew 50.8 ps, clock-pin slew 58.3 ps, IR drop 0.81% and 1.16%, 80.9 mW), and
the own checks passed on the same database (``make check-layout``, ``make
check-clocks``, ``make scan-sim``: 827 bits through 16 chains, ``make
xcheck``). From the empty build folder to the end of A0's sign-off and own
checks took 131 minutes. ``make views-a0`` took 8 minutes.

The ECO stage in this run
-------------------------

Three changes to flow/eco.tcl came out of run 11 and this run:

- Fill. The stage fills only the sites that its changes emptied: the boxes
  of fill cells that gave way to new cells and of start cells that were
  removed, resized or moved, each filled in its rows with the widest fill
  cell first (390e256). In run 11 ``filler_placement`` took up the whole
  block's fill (about 626,000 cells) inside the ECO session and had not
  ended after 20 minutes. On a copy of the placed database with 783 fill
  cells and 55 cells taken out, the gap fill placed 998 fill cells on 1,946
  sites in 8 s, left the occupied sites as before, and ``check_placement``
  passed.
- Trial mode. ``ECO_TRIAL=1`` with ``ECO_OUT`` stops the stage once the new
  logic is copied, clocked and chained, and writes that database: it counts
  a patch's cells in minutes, on any database from the tree on.
- Marker retry. Markers that detailed routing leaves after 16 iterations
  name the nets to free for another run. The marker parser was fixed in
  027c13b, after run 11. In this run's first ECO 2 try (in the working
  checkout) the retry took the wires of the two held nets at the markers
  out; those nets had no route guides while held, so the router left them
  unrouted (``clknet_leaf_63_clk_core_regs`` and ``_007887_``) and the two
  shorts stayed. The next form gave the freed nets guides drawn over their
  own shapes, and the router stopped on DRT-0218 (guide not connected to
  the design); the one before it stopped on a wrong ``odb::Rect`` call.
  The stage now keeps each held net's global-route guides aside and gives
  them back with its wire when it frees the net (fb81d76), and it reports
  any net left without a wire.
  That did not work either: the freed nets, with their wires and their
  global-route guides back, stopped the router on DRT-0218 as well. So the
  stage now reports markers that detailed routing leaves among held nets and
  keeps them (1bd44d3), and the ECO levels below were made with that stage.

ECO 1 (B0): the patch rewritten for the ECO
-------------------------------------------

With trial mode, ECO 2 was copied onto the tree database of the working
checkout's A0 build (371 cells, as in run 11) and each B0 patch onto that
copy. The committed patch of run 11 (try 6) needed 490 cells there: 195 of
them rebuild the merge stage's held flag and page for the early flag at the
load, 148 the start register's new load and release, 32 the ``dc_end``
masks. Those read the merge stage's outputs, which A0's netlist does not
hold as nets of their own, so they are copied from their sources.

The patch was then written again so that every register and load of the
output stage stays as in A0 (e25ece0). A held window in the last line of a
page is offered at once; the crossing start is masked between the start
register and ``dc_start`` in the first send, and the start register's other
bits and all of ``dc_end`` are masked in the second. One new flip-flop,
``out_sent``, records that the first send was taken, and the early flag is
decoded from ``dc_addr`` of the output register. The start register applies
A0's release unchanged, also while a first send waits, which changes no
mark that the port shows.

.. list-table:: B0 copy trials on the same test database (runs 11 and 12)
   :header-rows: 1

   * - Try
     - What changed
     - Cells added
   * - 6
     - run 11's committed patch (merge valid as a kept net)
     - 490
   * - 7
     - registers kept, marks masked at the port, the drop after a redirect
       found from the start register (an OR of the start bits at the
       crossing position)
     - 345
   * - 8
     - the drop recorded in a second flip-flop, ``out_cleared``, from
       ``release_clear`` at the release (committed in e25ece0)
     - 218

Try 8 passes sign-off's design, bench (16 of 16, 100 windows per 100
cycles), coverage and mutants checks on the B0 sources, and each of the
three B0 bench faults (page_end_held, page_end_always_twice,
second_send_ends) fails its run as it must. The interface specification's
section Stepping B0 holds for it as written; after a redirect or
``lk_end`` the window that has nothing left to send leaves in a cycle of
its own with ``dc_valid`` low.

ECO 2 on run 12's A0 database
-----------------------------

``make build/eco2/final/argus_pdc.gds`` at 1bd44d3, 12 threads: 371 cells
copied and 28 added by repair, 399 in all, 304 removed, none moved, as in
run 11; through the new cells, in the stage's own timing, setup +12.4 ps and
hold +16.2 ps. Detailed routing took 572 s (18.7 GB) and left the two M2
shorts of run 11, each between a new net and a held one
(``clknet_leaf_63_clk_core_regs`` against ``eco2__024553_`` at (122.36,
79.56), ``_007887_`` against ``eco2__027475_`` at (61.41, 73.58)): both are
pin accesses of new cells (an OA211x2 and an AO21x1) onto a track that the
held net's wire takes. The gap fill placed 1,235 fill cells on 2,195 sites
in 171 rows; no net was left without a wire.

``make signoff-eco2 SIGNOFF_ARGS=--record`` (runs/signoff.csv)::

   SIGNOFF FAIL argus_pdc_eco2 (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical
   fail shorts: 4 shorts: _026595_ to the inside of fill_block_reg, _007887_ to eco2__027475_, hold_fix_net_2017899 to u_way_select.selected_marks[63], clknet_leaf_63_clk_core_regs to eco2__024553_
   fail rule/M4.S.2: 12 of 'Min. horizontal spacing between M4 : 40nm' at (67.61, 77.00) and 11 more
   fail setup/func/SS: -0.098205 ns, u_fill.entry_addr[2]_reg/QN to fill_way[2]_reg/D; 16 of 23450 endpoints miss
   fail hold/func/FF: -0.009663 ns, fill_tag_word[8]_reg/QN to u_lookup.u_tag_way0.u_ram/wd_in[8]; 23 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hwdata[2]

So the ECO 2 level is not signed off. Besides the two router markers,
sign-off finds two more shorts (one against the inside of the new
``fill_block_reg``, one of a hold-fix net), twelve M4 spacing errors, setup
and hold misses on paths through the fill logic that the stage's
global-route timing of the new cells did not show, and a port input
(``ahb_hwdata[2]``) that the copy joined to logic without its input buffer.
None of these has been worked on.

B0
--

``make b0`` on that ECO 2 database copied 218 cells and removed 205, as in
the trial, and then stopped while it joined the two new flip-flops to their
scan chains (flow/eco.tcl, the chain insertion: ``invalid command name
"NULL"``, a neighbour pin with no net). No B0 database was written, so B0
has no layout, sign-off or views in this run.

Release
-------

``signoff run signoff/argus_pdc.toml --release`` on run 12's A0 database::

   SIGNOFF PASS argus_pdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release was not run on the ECO levels: ECO 2 fails its sign-off and B0
has no layout. ``make views-a0`` built A0's views from run 12's database.
CI (``.ci/run`` in a clean clone of 7cee9b8, niced beside the ECO runs)
passed 8 of 8 in 797 s; later commits change only the ECO stage, which CI
does not run, and records.

Open
----

- ECO 2: two router shorts at new cells' pin access, two more shorts, twelve
  M4 spacing errors, setup -98.2 ps and hold -9.7 ps through the fill logic,
  and one unbuffered port input. Not signed off.
- B0: the ECO stage stops at the scan chain insertion of its new
  flip-flops; no layout.
- The marker retry of the ECO stage does not work (DRT-0218) and is off.
