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

Trials of the B0 stage (run 13a) with checkpoints on run 12b's database
found the cause of run 12c's ``NULL``. From the first copy of new logic on
(realizing the port ``dc_start[8]``), ``findInst`` no longer finds the
flip-flop ``u_lru.g_set[92].left_bit_reg``, a chain member, although the
flip-flop is still in the block: its handle from the start of the stage
still reads its name and master, and a scan of the block's instances finds
it once. The database's name lookup, not the copy, loses it. The chain
insertion now looks instances up by a scan of the block. With that, the
B0 trial (run 13b) chained both new flip-flops and counted 219 cells added
(218 copied and one input buffer) and 205 removed. Other steps of the stage
still use ``findInst`` (the start-cell census before fill, the report and
the [frozen] table), and the same loss there would miscount a start cell as
removed; that is open, and B0 has still not been laid out.
