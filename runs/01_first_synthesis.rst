First synthesis
===============

The first synthesis of the complete RTL at W = 32 ran with ``make synth``
(Yosys with read_slang, LVT for the length decoders and the resolver, RVT
elsewhere, SS Liberty, 4 threads), on the RTL as it first elaborated with
every unit in place.

::

       71130 1.64E+04 cells
       Chip area for module '\argus_pdc': 16351.822860
         of which used for sequential elements: 3379.352400 (20.67%)
        2768  201.787   BUFx2_ASAP7_75t_L
        2910  212.139   BUFx2_ASAP7_75t_R
        2620  763.992   DFFHQNx1_ASAP7_75t_L
        8969  2615.36   DFFHQNx1_ASAP7_75t_R
          38    9.973   ICGx1_ASAP7_75t_R

The count is about 40% above the planned 50,000 cells. The flip-flops were
counted by their RTL names in the netlist:

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
   * - Line queue data (4 lines)
     - 2,048
   * - Length decoders (32 instances, 49 each)
     - 1,568
   * - Result queue (2 windows)
     - 1,366
   * - Hit queue marks (8 entries of 128)
     - 1,024
   * - Resolver registers
     - about 1,000
   * - Pseudo-LRU (256 sets of 3 bits)
     - 768
   * - Registers and event counters
     - 715

Decision: W stays at 32, since only W = 32 carries the required 28.8 GB/s
and W = 24 would still leave about 62,000 cells. The planned size is
corrected to about 70,000 in the plan, section Sizing. Nothing was padded or
removed.
