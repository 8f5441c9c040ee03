Run 34: the clock-path slew limit on the built trees
=====================================================

The constraints hold every pin of both clock networks to 75 ps
(``set_max_transition 75 -clock_path [all_clocks]``), at every corner, and
the clock pins of the registers to 60 ps at TT. The flow's slew reports and
repairs never saw the first limit once the trees were built, and the
sign-off of run 33's A0 passed its electrical check. A sign-off of
b16908d's layout elsewhere reported 20 clock-network pins over the limit at
SS, worst ``clkbuf_leaf_1_clk_core_regs/A`` at 118.1 ps, and the ECO 2
level's clock pin slew (67.6 ps at TT) and cell area (11,527 against the
recorded 11,251 um²) outside the pending list.

Cause
-----

OpenSTA skips the pins of an ideal clock and gives the pins of a
propagated clock the data-path limit, so ``set_max_transition
-clock_path`` binds nowhere after the tree is built: not in the tree
stage's ``repair_design``, not in the repair stage's slew list and not in
the flow's reports. ``signoff`` 1.6d's electrical check judges the same pins against the cells'
Liberty limit of 320 ps, as its report states.

The tree builder stops splitting the clk_core register tree when a region
holds 15 sinks or fewer, so its last-level nets can span a wide region: on
run 34's placed database, net ``clknet_3_0__leaf_clk_core_regs`` joined 12
leaf buffers and six SRAM clock buffers over 81 by 94 um on one BUFx16f,
whose output edge was 46.1 ps and whose farthest pin read 144.3 ps at SS on
placement parasitics. The u_output trees' first-level nets (8 to 11 leaf
buffers over 128 to 155 um of half-perimeter on a BUFx12f) and the decoder
leaf of run 33's open clock pin slew (24 flip-flops over 118 um on a
BUFx12f) read 72.4 to 84.4 ps (run 34b, below).

Mend
----

The tree stage now mends each net of the trees whose worst pin reads more
than 70 ps at SS on placement parasitics, or 65 ps where it reaches register
clock pins (``flow/clock_split.tcl``): a driver whose own edge is most of
the slew, or whose input comes from a clock gate or a port, takes the next
larger buffer; a driver behind a buffer is cloned and the net's pins split in
two by place, one group for each, so that no level is added; a single-pin
net whose driver is the largest gets a buffer midway. The repair stage
gives the driver of a routed clock net over 70 ps at SS a faster flavor.
The timer does not recompute delays after connections are changed through
the database, so each round of the mend ends in a full timing update.

``make check-clocks`` gains the item ``clock_path_slew``: the slew at every
pin of both clock networks against the constraints' limit, at SS, TT and
FF, one corner a session; ``make signoff`` runs the check on each level.

.. list-table::
   :header-rows: 1

   * - Database (run 34's placed netlist)
     - ``clock_path_slew``, SS
   * - Tree stage of b16908d's flow (run 34b), placement parasitics
     - FAIL: 144.3 ps at ``clkbuf_leaf_1_clk_core_regs/A``, 26 of 13,303 pins over
   * - Run 34's tree stage, placement parasitics
     - PASS: 69.5 ps at ``clkbuf_leaf_13_u_output.skid_clock/A``, 0 of 13,317 over
   * - Run 34's final database, extracted
     - PASS: 70.7 ps at ``clkbuf_leaf_11_u_output.skid_clock/A`` (64.6 ps at
       TT, 62.5 ps at FF), 0 of 13,317 over

The tree stage made 18 mends in three rounds (11, 5 and 2): three midway
buffers (on the two clock ports' nets and on the fabric tree's feed), ten
larger drivers (the four u_output first-level nets, two of them twice, the
feed's repeater twice, one u_output leaf and the decoder leaf), and five
clones (the clk_core last-level net, the two nets above it, the decoder leaf
and the merge stage's leaf).

Run 34: A0
----------

``make build/final/argus_pdc.gds`` from an empty build folder at 8 threads
(12 for routing), with the flow of commit 789acb8 (synthesis to the chain
stage are those of b16908d, and gave the same placement: -72.5 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - Synthesis, floorplan, grid, scan
     - 119, 21, 74, 29
     -
   * - Global and detailed placement
     - 881, 197
     - -72.5 ps (ideal clocks), starting utilization 46.57%
   * - Chains
     - 146
     - 11,485 flip-flops in 16 chains
   * - Tree
     - 675
     - -5.0 ps; 18 mends of the clock-path slew
   * - Global route
     - 413
     - +10.0 ps; 0 overflow
   * - Detailed route
     - 3,160
     - +18.1 ps, hold +6.3 ps; 0 markers
   * - Repair, balance, final
     - 177, 69, 230
     - one clock net driver over 70 ps swapped; port skew 35.8 ps at
       ``dc_addr[19]_reg``, worst register clock pin slew 60.4 ps at SS,
       crossing -2.1 ps

``signoff run signoff/argus_pdc.toml --record`` took about 35 minutes and recorded
its figures in runs/signoff.csv. Its verdict was SIGNOFF FAIL with 27
checks passed and one failed, clocks, whose only failing item was the
pending row ``argus_pdc:clocks:slew/*``, under which nothing failed: the
clock pin slew is 48.4 ps at TT at ``dc_bytes[143]_reg`` (run 33: 67.6 ps).
The row is removed. ``signoff run signoff/argus_pdc.toml`` again, without
the row and without ``--record``, gave SIGNOFF PASS: 29 checks passed, the
record check among them, and frozen, antenna, rebuilt, levels and faults
not applicable.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of run 34's A0)
     - Value
   * - Setup, SS
     - +18.1 ps, ``u_way_select.hit_entry[3]_reg`` to ``u_window_seq.window_bytes[200]_reg``
   * - Hold, FF
     - +6.3 ps, ``dc_bytes[63]_reg`` to ``u_output.skid_bytes[111]_reg/SI``
   * - Port skew, SS
     - 35.8 ps at ``dc_addr[19]_reg`` (limit 55.5)
   * - Clock pin slew, TT
     - 48.4 ps (limit 60)
   * - Power, TT
     - 81.78 mW
   * - Static IR drop
     - VSS 1.16%, VDD 0.82%
   * - Cell area
     - 11,521 um²
   * - Mutants
     - 29 of 30, 19 of 20 in control
   * - Coverage
     - 743 of 743 lines, 355 of 355 branches

Own checks on the final database: ``make check-layout`` passes (SLVT 120 of
79,739 cells, 0.2%; 16 chains of 11,485 flip-flops), ``make check-clocks``
passes at SS, TT and FF (clock-path slew above; clk_fabric minus clk_core
at the crossing registers -2.1, -9.8 and -16.5 ps; core insertion delay
351.8 ps at SS, spread 72.0 ps), and ``make scan-sim`` and ``make xcheck``
pass.

``make check-clocks-faults`` on the final database: ``fabric_root_delay``
fails the crossing item (+231.7 ps), and the new ``weak_leaf_driver``, which
gives the clock buffer with the most clock pins below it a BUFx2, fails
``clock_path_slew`` ("worst 84.3 ps at u_lru.g_set[142].right_bit_reg/CLK,
limit 75 ps; 26 of 13317 clock network pins over"), as each must.

Run 34: ECO 2 stops in detailed routing
---------------------------------------

``make build/eco2/final/argus_pdc.gds`` on run 34's A0, at 12 threads. The
copy step added 32 cells and removed 18, the repair 6 more cells, and 114
nets went to the router, with 69,946 routed nets held as special nets and
10,981 near the changes left regular. 42 minutes into the stage the router
stopped in its second optimization iteration::

    [ERROR DRT-1231] Pin u_way_select.g_entry\[6\].hit_reg/SE does not have access point
    Error: eco.tcl, 3162 DRT-1231 names no routed net that could be taken out: net12739

``net12739`` is ``hit_reg``'s scan-enable net, a routed net near the
changes that the stage left regular with its A0 wire (the new flip-flop
``fill_block_reg`` is on ``net12863``), so the stage's guard, which frees
the held nets that the message names, had nothing to free. The cause is in
runs/27_eco_reroute.rst. A trial guard that also freed the held nets at the pins of
``hit_reg`` and of the cells within a micron of it freed three
(``_010727_``, ``_015084_``, ``_029352_``), and the router stopped on the
same pin again, in the same iteration. The trial guard is not kept. ECO 2
is therefore not laid out on run 34's A0, and B0, which starts from ECO 2,
did not run. Not tried: routing the renewed nets with the pin's cell
moved, or with every wire destroyed and the guides kept.
