First bench runs on the whole design
====================================

The first runs of ``mrr_top_tb`` on the complete RTL stalled in every
streaming run. Each quarter accepted 258 beats, two pixels and two beats,
and then held ``hist{q}_ready`` low::

    [4497.7 ns] ERROR hist0_ready low for more than 256 cycles
    [148068.8 ns] ERROR hist0_ready low for 20000 cycles with a beat offered, stream at beat 258, 0 words checked
    BENCH FAIL: quarter 0 stuck in test=workload

A waveform of ``u_part0`` showed the feature extractor's credit counter at
0 from time 0, although its reset value is 3. The partition's registers had
never been reset. The simulator applies an asynchronous reset only on the
reset's falling edge or at a clock edge while it is low. The reset
synchronizer's output started at 0, so asserting ``core_rst_n`` gave no
edge, and the power controller held every partition clock gate shut during
the reset, so there was no clock edge either. Silicon resets such a register
by level and would not have shown the fault, but a tester that starts the
clock only after reset would meet the same closed gates.

Fix: every clock enable of the power controller (the four partition enables
and the FIFO, merge and BIST gates) resets to 1, so that gated registers and
SRAMs see clock edges while the core reset is applied. The interface page
states it under Resets. The bench arms its port checks three core clock
edges into the first reset, because from a random start the reset reaches
the gated registers only at those edges.

The same runs found three more faults, which were fixed:

- An APB transfer whose setup phase fell inside the APB reset release was
  never answered. The slave now answers every selected transfer once, one
  wait state late in that case.
- ``SCORE`` bits 15:12 had been given a reset value and storage, although
  the interface lists no field there; they are now reserved and read 0.
- An assertion of the configuration transfer compared against a register
  that had not yet been clocked after a random start; it is now checked only
  outside the APB reset.

.. list-table::
   :header-rows: 1

   * - Runs passing
     - Before
     - After
   * - local Verilator build, 11 runs
     - 2 (idle, mbist)
     - 11
