Runs 32 and 33: two refuted sequential hits, the starting utilization, and the three levels on the present RTL
===============================================================================================================

Two sequential hits in a row, each refuted by its carry, took the second
one through a replay six cycles late. The way select was mended, synthesis
was changed to bring the starting utilization back within its tolerance, and
A0 was laid out again from an empty build folder in the frozen outline, with
the ECO 2 and B0 stages on it.

Fault and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and mend
     - Test, failing before the mend
   * - The second of two sequential hits refuted by their carry left six
       cycles late, and the lines behind it with it
     - The expected carry into a sequential hit was read from the hit
       before it whenever that was a resolved sequential tag hit, from its
       stored marks or from the precompute of its stored crossing. A
       refuted hit's marks come from decoding, so behind one the expected
       carry was wrong, the second hit was counted as confirmed and passed
       over, and the merge stage's refutation sent it through a replay
       behind a flush. The hit before now counts only as a confirmed
       redirect hit or as a sequential hit that its own carry confirmed.
       The second condition is a flop in each of the eight entries
       (``seq_confirmed``), set at the result write from the hit's own
       confirmation and afterwards from the entry's confirmed carry, since
       reading the predecessor's confirmation term directly closes a
       combinational ring through the eight entries (``rtl/pdc_way_select.v``,
       commit 116dda0).
     - ``test=latency``, ``refuted_pair_row``: lines M (all ``90``), P
       (``90`` then ``04``, cached from entry 2) and E (``04`` then
       ``90``, cached from entry 0) looked up on consecutive edges in
       64-bit mode, P and E sequential, M new or cached, with none to two
       new lines behind and fetch returns one to three edges after their
       lookups (18 rows). On 880eb5a's RTL the run stops early with 12
       errors, the first "two refuted sequential hits behind a hit, 1 new
       lines, fetch return +1: window 1 of block 2 (R) taken at edge 18,
       due by 12". The bench fault ``refuted_predecessor_trusted`` puts
       the old term back and fails the same way.

Windows taken (``test=latency`` notes, A0 sources, fetch return +1 and +2):

.. list-table::
   :header-rows: 1

   * - Row
     - Before the mend
     - With the mend
   * - M new, no new line, +2
     - 8 9 10 11 18 19
     - 8 9 10 11 12 13
   * - M cached, one new line, +1
     - 5 6 9 10 11 18 19 20
     - 5 6 9 10 11 12 13 14
   * - M cached, two new lines, +1
     - 5 6 9 10 11 18 19 20 21 22
     - 5 6 9 10 11 12 13 14 15 16

All twelve bench runs pass on the A0 sources and on the ECO 2 and B0
copies, ``test=workload`` prints ``window_rate_pct 100.00``, and
``test=latency`` prints "hit windows left by t0 + 4 and t0 + 5, miss windows
by t0 + 5 and t0 + 6". ``make bench-faults`` with the new fault alone: "latency
failed as it must". The ECO patches were written again, since the fault
table of ``tests/cases/README.rst`` that they extend is wider now.

Starting utilization
--------------------

The mend adds eight flops and 6.8 um² to synthesis (16,542.6 um² of cells
and SRAMs). ABC's ``buffer -c`` had put about 5,800 fanout buffers into the
netlist, sized with no wire load; placement's ``repair_design`` buffers the
same nets again on real wires. Synthesis now lets ABC buffer only the LVT
decoder and resolver, whose mapping is the timing-critical one, and leaves
the RVT logic's wide nets to placement. Trials of the ABC script on the
mended RTL (synthesis only, area of cells and SRAMs):

.. list-table::
   :header-rows: 1

   * - ABC script
     - um²
   * - As before
     - 16,542.6
   * - Without ``upsize`` (``upsize`` changed nothing)
     - 16,542.6
   * - Without ``upsize`` and ``dnsize``
     - 17,029.2
   * - Without ``buffer`` anywhere
     - 16,119.1
   * - Without ``buffer`` in the RVT logic (taken)
     - 16,322.6

Without ``buffer`` anywhere, ABC's own estimate of the decoder's delay rose
from 522 to 694 ps, so the decoder and resolver keep it.

.. list-table::
   :header-rows: 1

   * - Netlist entering placement
     - Run 32b (script as before)
     - Run 32 (taken)
   * - Starting utilization
     - 47.15%
     - 46.57%
   * - Cells and taps
     - 10,561.3 um²
     - 10,341.3 um²
   * - Detailed placement, worst setup (ideal clocks)
     - -50.3 ps, TNS -565.9 ps
     - -72.5 ps, TNS -1,753.5 ps
   * - Area after placement's repair
     - 17,904 um²
     - 17,979 um²

Run 32b is the same RTL with the old script, taken to detailed placement at
4 threads beside run 32 and then stopped. In run 32 placement's repair
buffers a 29-load select of the window register's byte multiplexers, and
its worst path, ``u_way_select.hit_entry[2]_reg`` to
``u_window_seq.window_bytes[204]_reg``, loses 144 ps on one wire behind
the last buffer. The tree stage's repair took it to +5.0 ps.

Run 32: A0, and 43 flip-flops out of the scan chains
----------------------------------------------------

``make build/final/argus_pdc.gds`` in a copy of the checkout at b4d5359, from
an empty build folder, at 8 threads (12 for routing), took 93 minutes:
global placement 782 s, tree 545 s (+5.0 ps), global route 469 s (+11.0 ps,
0 overflow), detailed route 2,816 s (0 markers). ``make check-layout`` on the
final database then failed::

    FAIL scan_chains: build/final: 16 chains, 11442 flip-flops, core chains of 760 to 761, fabric 39: -1 scan flip-flops in no chain

Placement's repair had sized 44 flip-flops with wide loads (the snoop
compare, the core reset, the merge stage's byte selects and others, which
ABC's buffers had driven before) up to SDFHx4. The chain stage took as scan
flip-flops only the masters of the scan swap (SDFHx1 to SDFHx3), so 43 of
them stood in no chain, and the check, which counted the same masters, saw
only the difference of one. Both now take every SDF master (commit 8307a66),
and the new fault ``flop_out_of_chain`` of ``make check-floorplan-faults``
(flip-flop 5 of chain 0 bypassed) fails as it must ("1 scan flip-flops in no
chain"). The chain stage then stitched 11,485 flip-flops, core chains of 763
and 764.

The ECO 2 stage on run 32's A0 stopped at once::

    Error: eco.tcl, 1426 no simulation model for CKINVDCx16_ASAP7_75t_R

Synthesis had mapped one wide inverter (``lru_set[2]``) to the clock
inverter. The stage's logic model now takes CKINVDC as an inverter. Trial
32t ran the stage to its global route (``ECO_STOP=route``, 4 threads) on
run 32's A0: 32 cells added and 18 removed, 90 changed nets renewed, no
RSZ-0074, setup +28.6 ps and hold +36.9 ps through the new cells after the
repair on the stage's parasitics. Run 31's trial had added 337 cells: with
ABC's buffers gone from the RVT logic, the changed cones of the ECO 2
netlist match the database's through placement's buffers.

Run 33: A0 from the chain stage on
----------------------------------

The same copy, with commit 8307a66, from the chain stage on, at 8 threads
(12 for routing). The final DEF has the MD5 sum
acd2e7693f914e6f87bd9213856b6f7d.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Worst setup slack, hold
   * - Synthesis (run 32)
     - 130
     - 69,654 cells, 16,322.6 um² of cells and SRAMs
   * - Global placement (run 32)
     - 782
     -
   * - Detailed placement (run 32)
     - 164
     - -72.5 ps (ideal clocks)
   * - Chains
     - 124
     - 11,485 flip-flops in 16 chains
   * - Tree
     - 525
     - +5.0 ps, hold +12.9 ps
   * - Global route
     - 416
     - +10.1 ps, hold +11.3 ps; 0 overflow
   * - Detailed route
     - 3,117
     - +16.3 ps, hold +7.9 ps; 0 markers (26,990, 3,695, 2,746, 67, 1, 1,
       0 over the passes)
   * - Repair, balance, final
     - 175, 67, 203
     - the balance stage swapped one fabric tree buffer (clk_fabric -
       clk_core at the crossing registers -10.1 ps before, -5.6 ps after),
       read a core port skew of 41.6 ps at SS at
       ``u_lookup.snoop_addr[25]_reg`` (0 of 3,366 port registers past 50
       ps) and a worst clock pin slew of 76.6 ps at SS at
       ``g_position[7].u_decoder.address_form[1].rm[0]_reg``; its flavor
       swap of that leaf's BUFx12f to SLVT (72.5 ps) was not kept, since it
       left the pins over the stage's 69 ps

That leaf, ``clkbuf_leaf_5_g_position[0].u_decoder.clk``, drives 24
decoder flip-flops spread over 112 um of one row band, from x = 4.6 to
117.2 um.

Run 33: ECO 2 on it
-------------------

``make build/eco2/final/argus_pdc.gds`` on run 33's A0, at 12 threads. The
stage took 2,439 s and its marker repair 3,371 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Copy of the changed logic
     - 12,688 endpoints: 9,582 of equal gates, 2,925 proved unchanged, 181
       changed; 32 cells added and 18 removed, 90 changed nets renewed for
       the incremental global route, no RSZ-0074
   * - Sizing and hold on the stage's parasitics
     - 5 cells added by repair (4 buffers on 2 nets with slew misses, one
       delay cell), 2 new cells resized; through the new cells setup +28.6
       ps, hold +36.9 ps
   * - Detailed routing
     - 99 nets to route, the renewed ones among them, with 72,782 routed
       nets held; 0 router markers after 17.6 minutes, peak 34.0 GB
   * - Extracted parasitics, before the flavor rounds
     - setup +16.6 ps, hold +7.6 ps; the last rounds swapped nothing
   * - Marker repair
     - the rule check found 17, 12, 12, 5 and 5 markers between a rerouted
       and a held net before and after repairs 1 to 4; the database of
       repair 3 stays (5 markers by its check)
   * - Cells
     - 37 added, 18 removed, 0 moved, 2 resized: 37 of the 400

Whether detailed routing routes every renewed net was open after run 31's
trial, whose stop before routing counted only the nets whose wires the
stage took out. The stage's router counted 99 nets to route, the renewed
ones included, and left no marker.

``make check-layout CHECK_LAYOUT_DB=build/eco2/final/argus_pdc.odb``: SLVT
112 of 79,792 cells (0.1%); the floorplan and scan targets are met, 16
chains of 11,486 flip-flops (the new ``fill_block`` flip-flop in the
fabric chain, 40 long).

Sign-off of run 33's A0
-----------------------

The first whole run, ``make signoff-a0 SIGNOFF_ARGS=--record``, failed one
item of the clocks check::

    FAIL  clocks       14 of 16 items passed, 2032 s
            fail slew/func/TT: 67.593 ps (at most 60), g_position[7].u_decoder.address_form[1].rm[0]_reg/CLK; 2 of 11485 pins over

That is the leaf that the balance stage read at 76.6 ps at SS. It was
stopped in its routing check, and the miss was listed in signoff/pending.
``signoff run signoff/argus_pdc.toml --record`` then gave::

    SIGNOFF OPEN argus_pdc (not signed off): 26 passed; open: clocks

.. list-table::
   :header-rows: 1

   * - Item
     - Run 31
     - Run 33
   * - Setup, func, SS
     - +23.6 ps
     - +16.3 ps, ``u_way_select.hit_marks[10]_reg`` to
       ``u_window_seq.window_bytes[200]_reg``
   * - Hold, FF
     - +1.9 ps
     - +7.9 ps
   * - Core port skew, SS
     - 30.1 ps
     - 41.6 ps at ``u_lookup.snoop_addr[25]_reg``
   * - Clock pin slew, TT
     - pass
     - 67.6 ps on 2 pins (open)
   * - Power, TT
     - 81.51 mW
     - 81.74 mW
   * - IR drop, VDD and VSS
     - 1.16% (worst)
     - 0.75% and 1.16%
   * - Mutants, all and control
     - pass
     - 29 of 30 and 19 of 20
   * - Coverage, lines and branches
     - pass
     - 743 of 743 and 355 of 355

``make check-layout``, ``make check-clocks`` (crossing registers -5.6 ps at
SS and -15.9 ps at FF), ``make scan-sim`` and ``make xcheck`` pass on the
final database. The ECO 2 sign-off was started beside the first A0 run.
Together they left less than 1 GB of memory, since each sign-off holds about
12 GB in its own process and up to 10 GB more in its tools, so the ECO 2
run was stopped. It has not run again.

Not run
-------

The B0 stage on run 33's ECO 2 did not run, so B0's layout on the present
RTL, its sign-off, its SLVT share, its views and its picture are not
measured. A larger driver or a split of the slow decoder leaf was not
tried. The 5 markers that the ECO 2 marker repair's own check keeps have
not been judged by sign-off.
