ECO stage: changed nets without a global route (runs 30p and 30q)
=================================================================

Run 29's ECO 2 stage stopped in its repair step::

   through the new cells before repair: setup and hold -206.1 -73.5 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fill_tag_word\[31\]_reg/QN' and net '_008236_' at grid (59565, 89205): found route to 1 pins, expected 2

The resizer builds a net's tree from the global router's pins and route and
counts the loads that the route reaches from the driver's grid cell. Here the
router knew the driver and two loads (in A0, ``hold12553`` and
``entry_addr[87]_reg/SI``) and had no route that left the driver's cell, so
only a load in that cell was found. Run 29's database was not kept, so the
net itself was not examined again.

Cause
-----

The stage opens an incremental global route before it copies any logic and
closes it after placement and sizing set-up. At its end the router reroutes
a changed net only where the grid cells of its pins differ from those it
knew when the net first changed (GlobalRouter::updateDirtyNets compares the
two). A net whose pins end in the same cells, such as a flip-flop output
whose new loads moved back behind a kept hold buffer, or a scan hop whose
new flip-flop lands in the cell of the one that it precedes, is not
rerouted. On a routed start database such a net had no global route in the
session at all (the router routes only nets without a wire when it starts,
and it removes the wire of every changed net at its end), and on a tree-stage
database no net has one. The repair then meets a net without a route. Where
no load shares the driver's cell the resizer finds nothing and goes on;
where one does, it stops on RSZ-0074.

In the ECO 2 trial below the one such net was ``_000140_``
(``read_done_reg/QN``). After the copy a new cell's input read it at the
head of the kept start buffer ``place15184``; at placement that input moved
behind the buffer (``eco2__070692_/A behind place15184``), and the net ended
with its start pins. Run 29's ``_008236_``, whose loads in A0 were the hold
delay cell ``hold12553`` and a scan input, fits the same pattern, with a
load in the driver's cell.

Trials on run 30's placed database
----------------------------------

Run 30, on the RTL of c8c4608 (its fast precompute included), was stopped
after detailed placement (run record "Runs 30 and 31"). The trials below use
its placed database (``build/place``), and the scan chains and database of
the flow's own chain stage run on it at three threads (``chains.txt`` equal
to run 30's). No tree-stage database of run 30 exists.

A trial script read the placed database, opened an
incremental global route with the stage's layers and adjustments, and took
a far load off each of 60 nets with a load within 1 um of the driver and
another over 25 um away, then put it back. 20 of the nets were then renewed
as the stage now renews its changed nets (below). The stage's procedures
were read from flow/eco.tcl, and every net but the ones under test was held
(dont_touch) for the repair. Three threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Incremental end
     - route guides on 0 of the 40 nets left as they were, on 20 of the 20
       renewed nets
   * - ``repair_design`` on the 20 renewed nets
     - passed
   * - ``repair_design`` on each of the 3 unrenewed nets with a load in the
       driver's grid cell, alone
     - RSZ-0074 on each, for example ``pin 'place15197/Y' and net
       'net15197' at grid (133665, 71535): found route to 1 pins, expected
       3``
   * - The stage's guarded repair on two of them
     - RSZ-0074 at net15197, renewed and routed again, RSZ-0074 at
       net15111, renewed and routed again, then passed (5 and 13 guides)
   * - The same on the third, with a limit of one net
     - renewed and routed again once, then passed

With a limit of none, the guard stops with an error at once (``repair_design:
RSZ-0074 on net n3, over the limit of 0 nets routed again``); that case ran
on a placed block of twelve cells built for it from the ASAP7 kit, where the
same steps also showed that on a detailed-routed database the router takes out
the wire of a net whose load left and came back and gives it no global route
(``[WARNING GRT-0241] Net n1 does not have global route.``), while a
renewed net keeps its wire until the router routes it (71.8 um).

One trial sequence that first ran ``repair_design`` three times in a row
into RSZ-0074 without a reroute between them ended without a message in the
retried repair after its first reroute. The stage never runs the repair again
without a reroute, and the sequence above, with the reroutes between, passed;
the cause of that end was not traced.

Mend
----

flow/eco.tcl now hands every changed net to the router as a new net before
the incremental end: a new net takes the old net's pins, wire, signal type,
non-default rule and dont_touch flag, the old net is deleted, and the new
net takes its name. The router knows no earlier pins for it and always routes
it. In the repair, ``repair_design`` and each ``repair_timing`` run through a
guard: on RSZ-0074 the named net is renewed in an incremental global route of
its own, the parasitics are estimated and the unchanged nets' extracted
parasitics read again, and the command runs again. A net named twice, or a
fourth net, stops the stage with an error that names it. Each reroute is
logged with the net's name and counted in eco.rpt.

ECO 2 on run 30's chain-stage database
--------------------------------------

``flow/eco.tcl`` with ``ECO_STOP=route`` at three threads, from the chain
stage's database of the placed database above, with ECO 2's netlist
synthesized from eco/eco2.patch on the same RTL. With no wires to extract,
the unchanged nets took placement estimates (``estimate_parasitics
-placement -spef_file``) in place of the start database's extracted
parasitics, and the clock nets had no tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage before the mend (stopped after ``repair_design``)
     - Stage with the mend
   * - Named nets taken over, cells added and removed by the copy
     - the same
     - 2 (``fill_valid``, ``u_fill.register_drop``); 34 added, 27 removed
   * - Changed nets with two or more pins
     - 132 (the same copy)
     - 132, all renewed
   * - Nets rerouted at the incremental end
     - 131 (GRT-0009), overflow 0
     - 132 (GRT-0009), overflow 0
   * - Changed nets without route guides after it
     - 1: ``_000140_`` (``read_done_reg/QN``, four loads), with its
       start pins
     - none: the 132 rerouted are every renewed net
   * - ``repair_design``
     - passed: 2 slew violations, 4 buffers on 2 nets, no RSZ-0074
     - passed: 2 slew violations, 4 buffers on 2 nets, no RSZ-0074

A copy of the stage with the mend, given a bad input after its renewal
step, ran on the same database: two nets that the copy left alone, each
with a load beside the driver and one far away, had the far load taken off
and put back and were marked changed without renewal (``_000773_``,
``_000969_``). The router rerouted the 132 renewed nets and not these two,
and the guard in the repair step did its work::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lru.g_set\[128\].left_bit_reg/QN' and net '_000969_' at grid (134805, 158175): found route to 1 pins, expected 3
   repair_design: net _000969_ has no global route to every pin, renewed and routed again (1 of at most 3)
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.

``_000773_`` raised no RSZ-0074. The copy stopped after ``repair_design``.

The stage with the mend then began ``repair_timing`` on 18,438 violating
endpoints at -4,135.8 ps, all of it from the clock nets without a tree, and
was stopped there; its sizing, hold, legalization and second global route
did not run.

Not checked
-----------

The full stage (detailed routing, marker repair, finish) and sign-off of
ECO 2 and B0 did not run: run 30's A0 had no final database within this
work. On a routed start database the renewal moves a wire before the
router removes it, which ran only on the twelve-cell block.
