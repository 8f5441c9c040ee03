Trial netlist placement before the RTL timing pass
==================================================

``make place`` (4 threads) on the RTL of commit af238b3, with the event
counters already registered and split and ``scan_en`` held at 0 in the
functional constraints. Synthesis gave 70,162 cells. Global placement took
1,730 s and detailed placement 415 s.

::

    global placement   worst slack max -226.1   tns max -59562.0
    detailed placement worst slack max -159.0   tns max -58165.8
    Design area 17559 um^2 36% utilization.

    Startpoint: head_block[0]_reg
    Endpoint: dc_start[23]_reg
         101.3  101.3 v head_block[0]_reg/QN (SDFHx1_ASAP7_75t_R)
        ...
          80.3  468.5 v _065980_/Y (NOR2x1_ASAP7_75t_R)
          32.1  547.8 v place8829/Y (BUFx10_ASAP7_75t_L)      fanout 29
         176.2  724.0 v _066326_/Y (OA211x2_ASAP7_75t_R)
        ...
          54.0 1205.4 v _073886_/Y (AO32x1_ASAP7_75t_R)
        -159.0   slack (VIOLATED)

Diagnosis
---------

Almost every failing register-to-register path started at ``head_block``,
the encoded index of the result-queue head in the merge stage, which selects
the head record, its marks and its bytes and so fans out to over a thousand
loads before the output register. The other groups were ``fr_ready``
(computed from the late release decision), the stitcher's decoded length
into the carry select, and ``window_mode`` driving all 32 decoders. At
global placement the worst paths were the core reset: ``rst_core_n`` arrives
555 ps into the cycle (half the period, the plan's budget), and the
synchronous reset is combined with other terms three or four gates before
the D pins.

Fixes that followed (commit 311d22b)
------------------------------------

.. list-table:: Synthesis-level arrival (ps), before and after
   :header-rows: 1

   * - Endpoint
     - Before
     - After
     - Change
   * - dc_start
     - 1,075
     - 916
     - registered one-hot copies of the head index select the record,
       marks and bytes
   * - u_merge.carry
     - 1,004
     - 825
     - the carry-in reads one register
   * - fr_ready
     - 1,033
     - 813
     - chosen between outcomes computed a cycle ahead
   * - stitcher carry
     - 955
     - 822
     - each carry from 1 to 14 is decided by an equality compare on the
       decoded length
   * - decoder byte 0
     - 941
     - 789
     - one copy of the window mode for each group of eight decoders

The core reset paths were not changed; they are read again in run 04.
