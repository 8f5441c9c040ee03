Runs 25r, 26a and 26b: CI's mutant start failure, recorded figures, line-end guards
===================================================================================

This record covers three things, each on run 25's databases (a clean clone
of 81ba819, built by ``make signoff SIGNOFF_ARGS=--release``; see the record
of run 25): the CI failure of commit 73b6ed3 and its answer, sign-off runs
with ``--record`` for ECO 2 and B0 (run 25r), and a fourth kind of marker
repair, line-end guards, tried twice on ECO 2's database (runs 26a and 26b).

CI on 73b6ed3
-------------

``.ci/run`` on a clean checkout of 73b6ed3 failed after 686 s with exit 2.
Seven of its eight steps passed. The function checks failed on mutants
alone, before any mutant was judged::

   ERROR mutants      0 of 1 items passed, 113 s
           error run: the bench did not start: prlimit: failed to execute
           .../build/signoff/argus_pdc/mutants/bench0/test=duplicates.sh: Text file busy

The file is the wrapper that ``signoff`` 1.6d writes for each run of the
mutants check, to limit its processor time. The check writes it and starts
it at once, in a thread of a pool, while the pool's other threads start
processes of their own. A process started in that moment still holds the
file open for writing until it runs its program, and the kernel refuses to
execute a file that is open for writing. The failure is a race inside the
command, not in the bench: the same commit's bench, coverage and every other
step passed in that run, and the mutants check passed at all three levels in
run 25 and in every earlier CI run. It had not been seen before in this
project's logs.

The answer (commit 21181cd):

- signoff/pending has a 'tool:' row for the mutants check's ``run`` item at
  every level (``argus_pdc*:mutants:run``). The command's own rule for such
  a row is that it only notes a row under which nothing fails, so the row
  costs nothing when the race does not come.
- That row would also cover any other reason for which the mutants check
  cannot run, such as a bench that fails with no mutant on. So
  scripts/mutants_open.py reads the sign-off report and fails unless the
  check passed, or is open only because a run did not start with 'Text file
  busy'. ``make ci`` runs it after the function checks, and again on a copy
  of the report broken on purpose (the check open for a bench that does not
  pass), where it must fail. ``make signoff`` runs it after each level's
  sign-off.
- ``make bench-faults`` is now a CI step. It puts each of five faults into
  the bench and runs the test that must catch it; each must print BENCH
  FAIL. It stands in for the mutant score in a run where the row is used.

``.ci/run`` in a clean clone of 21181cd then passed 9 of 9 steps in 955 s,
beside run 25r's ECO 2 sign-off and the guard runs below (the flow through
placement took 725 s, against 558 s alone). The mutants check passed (30 of
30, 19 of 20 in control logic); mutants_open passed on the report and
failed on the broken copy::

   PASS mutants_open: mutants passed
   FAIL mutants_open: mutants is open for another reason: run: with no mutant on,
        run test=basic of argus_pdc_tb does not pass on the RTL as Yosys reads it
   mutants_open: failed on a broken copy of the report as it must

``make bench-faults`` took 346 s with two threads, beside the other steps.

Run 25r: recorded figures
-------------------------

Run 25's ECO 2 and B0 sign-offs used ``--release``, which does not write
runs/signoff.csv, so that file still held run 24's figures. Run 25r is
``signoff run signoff/LEVEL.toml --record`` on run 25's databases in the
same clone, after a ``git pull`` of 21181cd (which changes no input of the
layout), one level at a time.

- ECO 2: SIGNOFF OPEN (27 passed; open: routing, the pending M4
  corner-spacing marker). Hold +2.6 ps (0.002644 ns) replaces run 24's
  +1.4 ps in runs/signoff.csv; power 80.9716 mW for 80.9719. Setup
  +5.7 ps is unchanged.
- B0: SIGNOFF OPEN (26 passed; open: routing, 3 markers, and drc, 1
  marker, both pending). Hold +2.4 ps (0.00238 ns) replaces run 24's
  -0.4 ps in runs/signoff.csv, setup 0.004988 ns replaces 0.004996, and
  power 81.0382 mW replaces 81.0388.
- A0's rows stay run 24's: run 25's A0 has the same DEF, and its
  ``--release`` run compared every figure with them and passed.

Runs 26a and 26b: line-end guards
---------------------------------

Every marker that runs 23 to 25 left lies between a net that a repair
rerouted and a net that it held as a special net: the detailed router
keeps minimum spacing to a held net's shapes, but does not apply the
end-of-line, end-of-line keep-out and corner-spacing rules of the held
net's own line ends and corners. A fourth kind of repair was tried:
before the repair's detailed routing, put routing obstructions at each
line end of a held wire near the nets that the router may move, sized so
that minimum spacing to them gives those rules (flow/eco_guard.tcl, used
only with ``ECO_FIX_GUARD=1``). An obstruction that would come within
minimum spacing of a regular net's present wire is left out.

Both runs repeat run 25's fourth ECO 2 repair (on fixed_3.odb, with the
same markers and earlier markers), with 8 threads. Without guards that
repair met 49 violations in the router's first pass, left 0 router
markers, rerouted 113 nets, and the next check found 6 markers.

- Run 26a, guards as a box ahead of each line end (end-to-end spacing) and,
  on M4 to M7, where the keep-out reaches the next track, strips of 4 nm
  along both sides of the end over the keep-out's backward and forward
  extent: 163,551 obstructions (4,271 left out beside regular wires). The
  first pass met 5,729 violations; after 16 passes 357 were left (312
  end-of-line keep-out, 24 spacing, 9 shorts, 9 end-of-line), 284 of them
  between an obstruction and a net. Detailed routing took 24 min 38 s, 197
  nets rerouted. The obstructions' own short edges count as line ends
  under the same rules, and the strips are narrower than the rules'
  end-of-line width of 25 nm.
- Run 26b, every obstruction at least 26 nm on each side (the committed
  form): 157,451 obstructions (10,371 left out). The first pass met 15,534
  violations, and the run was stopped.

The guards make far more violations than they prevent: a regular net near
a held wire meets them wherever it moves, and the existing wires of the
regular nets (whose vias the left-out test does not index) already touch
many. The repair of the flow is unchanged (the guards are off), and the
markers stay listed in signoff/pending with their cause.
