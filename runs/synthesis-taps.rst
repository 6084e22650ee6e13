Partition size against TAPS
===========================

The matched filter's tap count is the sizing parameter of the partition.
The first synthesis of the complete RTL was repeated at four values of
``TAPS``, with the flow's synthesis settings (ABC area script, slow-corner
Liberty), from the same RTL but for the package constant.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Buffers
     - Cells without buffers
     - Area, um2 (with 242,700 of SRAM)
   * - 6
     - 25,443
     - 1,962
     - 23,481
     - 644,094
   * - 8
     - 27,749
     - 2,119
     - 25,630
     - 669,692
   * - 10
     - 35,975
     - 7,847
     - 28,128
     - 761,805
   * - 12
     - 38,521
     - 8,371
     - 30,150
     - 794,049

The plan estimates 16,000 cells per partition. Every value lies above that,
and 6 taps comes nearest, so ``TAPS`` is set to 6. The partition is still
about 47% over the estimate (23,481 cells without buffers). Flip-flops make up
about half of the area: the input skid buffer and filter window, the peak
finder's four candidates, the extractor's accumulators and divider, the
per-pixel parameter copies, two edge receivers with two slots each, and the
BIST engine's capture registers. The locked ceiling of 32,000 cells holds at
6 and 8 taps.

What was not done: no unit was reduced to reach the estimate, and the counts
were not repeated after placement, where scan, the clock tree and repair add
cells.
