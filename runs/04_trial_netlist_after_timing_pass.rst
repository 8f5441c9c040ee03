Trial netlist after the RTL timing pass
=======================================

``.ci/run`` on a clean clone of commit c922a84 (8 threads), which runs the
flow through detailed placement: synthesis 225 s, floorplan 32 s, power grid
170 s, scan swap 53 s, global placement 1,827 s, detailed placement 458 s.
Synthesis gave 70,745 cells. The figures below are from the placed database,
at SS with estimated parasitics, 5% derates, full uncertainty and ideal
clocks.

::

    worst slack max -310.1
    tns max -74013.0
    Design area 17565 um^2 36% utilization.

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_stitcher.complete_valid_reg
         555.5  555.5 ^ input external delay
          77.8  633.3 ^ rst_core_n (in)              fanout 4
         134.8  768.1 ^ _079977_/Y (BUFx2_ASAP7_75t_R)   slew 247.6
         109.5  877.5 ^ _080095_/Y (BUFx2_ASAP7_75t_R)
         125.8 1003.3 ^ _080273_/Y (BUFx2_ASAP7_75t_R)   slew 224.0
         182.7 1186.0 ^ _081052_/Y (BUFx2_ASAP7_75t_R)
          ...
          48.9 1349.3 ^ _087341_/Y (AND2x2_ASAP7_75t_R)
        -310.1   slack (VIOLATED)

.. list-table:: Worst setup slack by path group (ps)
   :header-rows: 1

   * - Paths
     - Worst slack
     - Worst endpoint
   * - From rst_core_n
     - -310.1
     - u_stitcher.complete_valid
   * - Register to register, clk_core
     - +5.5
     - u_stitcher.window_bytes[28]
   * - From the lookup, fetch return, snoop and dc_ready ports
     - +57.6
     - u_lookup.queue_addr
   * - Into clk_fabric registers
     - +12.6
     - ahb_hreadyout

Diagnosis
---------

Every failing endpoint starts at ``rst_core_n``. Its budget leaves half the
period (555.5 ps of input delay), and the synchronous reset reaches about
11,000 flip-flops through the chain of BUFx2 cells that synthesis built,
with slews of 166 to 248 ps. Those slews are under the 320 ps limit, so
repair_design leaves them. The register-to-register paths, which the RTL
timing pass of run 03 targeted, now meet with 5.5 ps to spare, and so do the
port inputs.

Next change
-----------

The core reset is to be registered once at the top and distributed from
that register, with copies by region, so that its tree gets a whole cycle;
the port-facing ready registers keep their present reset timing, so that
the interface's first cycle after a reset does not move. Until then the
trial goal of -55 ps is missed by 255 ps on the reset paths alone.

What else failed in this run
----------------------------

The same ``.ci/run`` failed two of its four steps after the flow.

- ``signoff run --early`` failed ``sdc``: ``rst_core_n: no [[timing.port]]
  gives input_ns`` in ``func``, and the same for every port in ``shift``.
  The configuration now states the resets' half-period budgets and the
  tester's mid-period budget of the shift mode; the early run on this
  database then passed sdc (21 of 21), constrained (19 of 19) and
  exceptions (3 of 3).
- The floorplan check failed on ``utilization`` (47.02% of the L core
  against 46 +- 1) and on ``scan_flops``, whose trace of SE stopped at the
  first repair buffer of ``scan_en``, and it ended on a script error. The
  trace now follows buffers, and the utilization miss is listed in
  signoff/pending until the outline is recomputed at RTL freeze. On this
  database the check then reports the miss as open and passes every other
  target, and each of its three broken copies fails it.
