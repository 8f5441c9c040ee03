Run 13: ECO 2 closure attempt and the B0 chain bug
==================================================

Run 13 is the ECO 2 stage of flow/eco.tcl, run by hand
(``ECO_LEVEL=eco2 ... openroad -no_init -exit flow/eco.tcl`` with the
variables that make gives it, 12 threads) on run 12's A0 database and run
12's ECO 2 netlist, in a scratch checkout holding the stage's working copy.
The stage stopped after detailed routing, so it wrote no database, GDS or
[frozen] table, and no sign-off ran on it. Figures are the stage's own log
lines.

Changes tried, each from a cause found in run 12
------------------------------------------------

- Input port ``ahb_hwdata[2]`` drove nothing in A0 (an unused bit of CTRL)
  and so had no input buffer; ECO 2's new logic reads it. The stage now
  gives such a port the flow's BUFx2 input buffer. Run 13: "input port
  ahb_hwdata[2]: 2 loads behind the new buffer eco2_input_ahb_hwdata_2_".
- Hold at the tag SRAM's data inputs (run 12: -9.7 ps) ended on held nets,
  where the stage could not insert a delay cell. A hold path now takes its
  delay cell at the last pin whose net may change, within the 400-cell
  limit, and where the limit leaves none, a buffer on the path becomes a
  delay cell (a resized cell). Run 13: no delay cell fitted in the limit;
  65 buffers became delay cells; worst hold on global-route parasitics went
  from -33.5 to -17.4 ps, worst setup +11.6 ps.
- Routed nets whose wires overlap the global-route guides of the nets to be
  routed (same or next layer) stay regular for detailed routing instead of
  being held as special nets. Run 13: 1,119 nets to route, 18,932 routed
  nets left regular, 59,395 held; detailed routing 1,119 s, peak 35.3 GB,
  **0 router markers** (run 12: 2 markers, both shorts at new cells' pins).
- On extracted parasitics the stage read setup **-207.8 ps** and hold
  **-11.5 ps** (run 12: -98.2 and -9.7 at sign-off). The cause of the worse
  setup is not yet traced: the delay cells made of buffers and the rerouted
  regular nets are the two candidates.
- A flavor swap on the routed database (repair_timing with the vt_swap
  move alone) inserted five buffers despite -skip_buffering and stopped in
  its parasitic update on DRT-0297 (a fill cell of the stage not found); a
  check that follows it then stopped the stage. The swap is taken out of
  the stage, which now reports timing on extracted parasitics and changes
  nothing after routing. This version of the stage has not been run end to
  end.

B0 chain insertion
------------------

A trial of the B0 stage with checkpoints showed that the flip-flop
``u_lru.g_set[92].left_bit_reg`` of the ECO 2 database is in the database
before the changed endpoints are connected to the new logic and is gone
after that step and its sweep, although neither the sweep nor the removal
of flip-flops destroys it. The chain insertion then met the missing chain
member (the ``NULL`` of run 12c). A database written after that step could
not be read back (an assertion on a master's terminal index), which points
to a stale object handle in that step. The stage now stops with the name of
a chain member that is not in the database. The cause is open.
