Trial placement, first pass
===========================

The first pass of ``make global_place`` (4 threads) ran on the netlist of the
first synthesis, with the scan flip-flops swapped in and ``scan_en`` left free
in the functional constraints, so that shift paths could get hold repair.

Result
------

::

    worst slack max -2193.1
    Design area 17579 um^2 36% utilization.

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: dc_bytes[19]_reg (rising edge-triggered flip-flop clocked by clk_core)
       555.0  555.0 v input external delay
        52.2  607.2 v scan_en (in)
        67.9  675.1 v load_slew3002/Y (BUFx16f_ASAP7_75t_R)
        ...   (51 buffers in series)
         3.3 3194.3 v dc_bytes[19]_reg/SE (SDFHx1_ASAP7_75t_R)
    -2184.8   slack (VIOLATED)

Diagnosis
---------

``scan_en`` reaches the SE pin of about 11,600 scan flip-flops. With it free
at the functional period, repair_design buffered it as a chain of 51 BUFx16f
cells, and every SE pin became the worst endpoint. Timed again with
``scan_en`` held at 0 (the placed database, estimated parasitics, SS, 5%
derates and full uncertainty), the functional paths were:

::

    worst slack max -717.64
    tns max -360584.00

    Startpoint: dc_ready (input port clocked by clk_core)
    Endpoint: u_regs.counts[286]_reg
        445.0  445.0 ^ input external delay
        ...   (15 OR3x1 in series: the 32-bit increment)
     -717.6   slack (VIOLATED)

.. list-table:: Worst functional endpoints by unit
   :header-rows: 1

   * - Through
     - Endpoint
     - Slack (ps)
   * - dc_ready, way select, merge
     - event counters (u_regs.counts)
     - -718 to -251
   * - window sequencer
     - dc_end, dc_start output register
     - -352 to -258
   * - resolver chain_ends_inside
     - fr_ready
     - -327
   * - window sequencer
     - u_output.skid_end
     - -307
   * - stitcher release
     - u_stitcher.window_bytes
     - -234
   * - window sequencer
     - u_fill.entry_marks
     - -212

Fixes that followed
-------------------

- The functional constraints hold ``scan_en`` at 0, as sign-off does in the
  ``func`` mode. The SE net is still to be buffered as a tree at the
  clock-tree stage, where the shift mode is timed at its own period.
- The event counters take registered events and are split into two 16-bit
  halves whose carry is registered, so that no 32-bit carry chain follows an
  event in the same cycle.
