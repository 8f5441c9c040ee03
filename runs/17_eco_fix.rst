Run 23: marker repair on the routed ECO database, hold delay cells sized to the shortfall
==========================================================================================

Run 23 rebuilt A0 in a fresh clone of commit a9d1591 with an empty build
folder (``make build/final/argus_pdc.gds``, the flow's thread counts: 8,
and 12 for detailed routing), and then made ECO 2 in the same clone with
the ECO stage of commit f5c6e4d, pulled into the clone after A0's GDS was
written (no A0 step reads the files that it changes). The A0 layout took
from 11:54 to 14:07; its detailed routing was held (SIGSTOP, then SIGCONT)
for about 50 minutes while the repair below was tried, which changes no
result.

A0
--

The final DEF has the MD5 sum of runs 12 and 22,
``7269b3a1696ac849f29f6cdb4336fac4``. ``make signoff-a0
SIGNOFF_ARGS=--record`` on it: see the A0 section of the results below.

Causes found
------------

Routing markers between the stage's new wires and held nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage holds the routed nets away from its changes as special nets,
and the router does not check their end-of-line and corner rules against
its own new wires: in run 22 its router left 0 markers in ECO 2 and B0
alike, and sign-off's routing check, which reads every net as a regular
net, found 9 and 16. Run 12 had tried to mend such markers inside the
stage's session by freeing the held nets and routing again, and the router
left the freed nets unrouted or stopped on DRT-0218. The router's source
(``TritonRoute::initDesign`` in OpenROAD's detailed router) returns at once
when the router already holds a design: the router keeps its design from
the first command of a session, and a later change to the database's wires
or special nets is not seen by a second ``detailed_route`` in the same
session. So the repair runs in sessions of its own, on the written
database.

``flow/eco_fix.sh`` (a make step of its own between the stage and
``flow/eco_finish.tcl``, with ``flow/eco_fix.tcl``):

1. check: the router's rule check (``drt::check_drc``) in windows over the
   wires of the nets that the stage rerouted (``rerouted.txt``, written by
   the stage), each window checked 2 um wider and only markers inside the
   window kept; a marker between two nets of which one was rerouted is one
   to mend;
2. repair: at each such marker one net loses its wire (the rerouted one, or
   the other where the rerouted one is a clock net), both nets and every
   routed net within 1 um of a marker are regular nets, every other net is
   held, and the router routes in a session of its own;
3. a check of the nets that the repair rerouted, and one more repair and
   check at most. A repair that stops leaves the database of the round
   before it, and ``fix.rpt`` says so. Sign-off's routing and drc checks
   judge the result.

Tried on run 22's ECO 2 database (``unextracted.odb``, with the nets that
differ from A0's DEF as the rerouted nets), in the clone's machine beside
the A0 run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - check 1 (first form: route guides kept, grid of 0.57 um)
     - stopped by the kernel at 37.8 GB; the check now drops the guides in
       its session and uses a grid of 2 um: 24 GB, 210 s on 12 threads
   * - check 1
     - 233 markers in 25 windows, 11 between two nets of which one was
       rerouted: sign-off's 9 at its three places, and two M3 end-of-line
       keep-out markers (30.37, 60.00) and (51.75, 74.00) um
   * - repair 1, first form (regular: the nets near the ripped nets' guides)
     - 5,396 regular nets for five markers; the router took up 165 old
       violations among them, rerouted 575 nets, and check 2 found 8 new
       markers; stopped
   * - repair 1 (regular: the nets within 1 um of a marker)
     - 5 nets lose their wires, 355 regular nets; 0 router markers, 181
       nets rerouted
   * - check 2
     - 6 markers to mend: sign-off's three places of run 22 are gone; new:
       M4 end-of-line at (84.91, 57.46) um (``_038739_`` and
       ``g_position[12].u_decoder.bytes_in[112]``, the place that runs 18,
       20 and 21 had), one M3 corner, and the M3 keep-out at (51.75, 74.00)
   * - repair 2
     - 3 nets lose their wires, 218 regular nets; 0 router markers, 136
       nets rerouted
   * - check 3
     - 4 markers left: corner spacing on M4 at (184.61, 59.21) and (182.47,
       62.42) um and on M3 at (171.99, 65.74) um, and the M3 keep-out at
       (51.75, 74.00) um, which no repair moved

The check was seen to fail on a bad input: on run 22's ECO 2 database,
where sign-off's routing check failed with 9 markers, it found those 9.
Whether sign-off counts the corner-spacing markers that the third check
leaves was not judged on this try (run 22's sign-off did not count three
M3 corner-spacing markers that the same rule check reports).

ECO 2 hold at the tag SRAMs' data inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 22 ECO 2 reached its 400 cells with 31 pins still short of the hold
margin on estimates, and the four paths into ``wd_in[24]`` and
``wd_in[25]`` of the tag SRAMs of ways 0 and 2 ended at -2.4 ps, each with
one HB1xp67 delay cell at ``place6850/A`` and ``place6852/A``. A delay
cell at a pin is now the smallest of HB1xp67 to HB4xp67 that brings the
pin's hold paths to the margin, within the setup room at the pin and the
slew limit at its output. In a try to global route (ECO_STOP=route on
run 14's A0, 4 threads) 10 of the 11 delay cells came larger, HB4xp67 at
both of those pins; the cell count is unchanged.

B0 setup at ``dc_start[16]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run 22 the crossing register ``u_output.out_cross[3]_reg``, which the
repair had made SDFHx3 in the SL flavor, took its old size back as SDFHx1
in the R flavor, and no later step changes a register's flavor; setup at
``dc_start[16]`` ended at -7.3 ps on its path. A register that takes its
old size again now keeps the repair's flavor, which has the same layout. In
a try to global route on run 22's ECO 2 database the three crossing
registers came back as SDFHx1 SL, and setup through the new cells read
+40.7 ps at global route (run 22's try: +25.6 ps).

ECO 2 (run 23e)
---------------

``make build/eco2/final/argus_pdc.gds`` in the clone at f5c6e4d, from
14:39 to 16:00: the stage 3,071 s (its detailed routing 1,120 s at a peak of
35.9 GB, held 14 minutes while A0's sign-off ran, 0 router markers), the
marker repair 1,564 s, then the finish step and the GDS.

- 400 cells added (28 by repair), 275 removed, 54 resized, 0 moved; 1,443
  nets rerouted by the stage's count. 10 hold delay cells at pins came
  larger than HB1xp67.
- Through the new cells on extracted parasitics: setup -11.2 ps at
  ``fill_way[2]_reg/D`` and hold +2.6 ps after the stage's flavor swaps;
  the finish step made 4 more setup swaps (its in-session report after
  them, -773.6 ps, is the wrong figure that runs 20 and 22 also showed;
  sign-off reads the database afresh).
- Marker repair (``fix.rpt``): check 1 found 237 markers in 27 windows, 12
  between two nets of which one was rerouted (sign-off's three places of
  run 22 among them, and a new M3 corner at (31.99, 77.46) um); repair 1
  ripped 6 nets (393 regular nets, 186 rerouted, 0 router markers); check
  2 found 6 (the M4 end-of-line place at (84.91, 57.46) um among them);
  repair 2 ripped 3 (139 rerouted); check 3 left the same 4 markers as the
  try on run 22's database: corner spacing on M4 at (184.61, 59.21) and
  (182.47, 62.42) um and on M3 at (171.99, 65.74) um, and the M3 keep-out
  at (51.75, 74.00) um.
- ``make signoff-eco2 SIGNOFF_ARGS=--record`` (runs/signoff.csv)::

     SIGNOFF FAIL argus_pdc_eco2 (not signed off): 25 passed; failed: drc, slack; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

  - slack: every one of its 37 items passed; it failed on ``nothing fails
    under the pending row argus_pdc_eco2:slack: remove the row``. Setup
    +5.7 ps at SS and hold +1.4 ps at FF in the func mode (run 22: -2.4 ps).
  - drc: the deck found no marker on its 107 windows; the check failed on
    its pending row in the same way (run 22: 5 markers).
  - routing: open, 2 markers, corner spacing on M4 between ``_058984_`` and
    ``net8402`` at (182.49, 62.44) um and between ``net7511`` and
    ``net8415`` at (184.63, 59.22) um: two of the four that the repair's
    third check left (sign-off did not count the two M3 ones).
  - The make's own checks on the same netlist passed: ``make scan-sim``
    (SCAN PASS) and ``make xcheck`` (XCHECK PASS).
  - Both stale rows were removed and the routing row rewritten after this
    run; no sign-off of ECO 2 has been made with the pending list as it
    now stands, which would read SIGNOFF OPEN on these figures.

B0 (run 23b)
------------

The B0 stage on run 23's ECO 2 database was started beside ECO 2's
sign-off and was not finished in the session: no B0 figures of run 23 exist.
In its own timing, after repair, setup and hold through the new cells read
+22.6 and +1.8 ps on placement parasitics, and the three crossing registers
came back as SDFHx1 SL.

Open
----

- ECO 2: 2 routing markers; a third repair round, or a repair margin wider
  than 1 um around a marker, was not tried.
- B0: no layout of run 23; release 1.0's B0 (run 22) stays the best B0.
- No ``--release`` run of any level of run 23.

CI: ``.ci/run`` in a clean clone of 6f32550 passed, 8 of 8 steps, in 638 s.
