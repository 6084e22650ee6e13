Project checks on the final databases
=====================================

The project's own checks ran on the final databases of both levels after
their sign-off runs (partition: RTL freeze with the two-round ECO; top:
commit 4186324). Each check was first seen to fail on a bad input, as the
verification page lists.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Result
     - Figures
   * - ``scan-shift-resolver``
     - pass
     - chains 0 to 3 of 1,141, 1,141, 1,141 and 1,142 flops, 4,565 scan
       flops and none without scan; every bit out after exactly the chain's
       length
   * - ``scan-shift-top``
     - pass
     - 20 chains: 0 to 15 through the partitions (1,141 or 1,142 flops),
       16 to 18 of 372, 372 and 373 flops, 19 of 256 flops on ``apb_clk``;
       2,484 shift cycles
   * - ``four-state``
     - pass
     - every control output known from the first sample; ``hist0_ready``
       high in 458 cycles and ``res_valid`` in 3 after the ``ENABLE``
       commit
   * - ``check-outline``
     - fail
     - partition utilization 56.11% at placement (59.03% after routing),
       die 1,440.00 x 960.12 um (1.4998), channels 29.76 um each and empty;
       nine cells in the port strip over the partitions are neither on a
       histogram path nor ties (five diodes, four repair buffers)
   * - ``sram-enable``
     - pass
     - 26 of 26 rules on the RTL and on the routed netlists, 6,793 idle
       cycles and 33,238 partial-load cycles
   * - ``flat-timing``
     - fail
     - setup -0.049 ns (func, slow), hold -0.010 ns (shift, slow); below
   * - ``power``
     - pass
     - idle 2.8%, partial load 27.8% of full-load standard-cell power
   * - ``ir-maps``
     - see below
     -

Flat timing
-----------

The top was timed in ``sta`` with the four partitions' netlists linked in,
on both sign-off runs' netlists and parasitics, one session per mode and
corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS slow, ns
     - Hold WNS slow, ns
     - Setup WNS fast, ns
     - Hold WNS fast, ns
   * - ``func``
     - -0.049
     - +0.107
     - +2.150
     - +0.065
   * - ``shift``
     - +13.191
     - -0.010
     - +19.863
     - +0.057
   * - ``mbist``
     - -0.049
     - +0.107
     - +2.150
     - +0.011

The setup miss is the east FIFO SRAM to BIST capture path that the top's
own run also fails. The shift hold miss runs from ``scan_en`` to
``u_fifo_east.dout_data[63]``; the flat session counts port delays from the
mean arrival over all registers, the partitions' included, while the top's
run counts from its own registers, so port paths differ between the two.
Every path across a partition boundary meets at slow: input port to
partition +0.204 ns, partition to top +0.317 ns, top to partition
+0.198 ns, partition to partition +2.696 ns, with hold at least +0.41 ns on
histogram inputs.

Power
-----

``make power`` simulated the routed netlists of both levels in Verilator
(all three runs passed on the netlists), traced each run's window and read
it into OpenSTA with the extracted parasitics of each level, at the typical
corner. Every pin and register output got its activity from the trace.
The windows are rows 1 and 2 of quarter 1's first frame for the workload
and partial runs (steady rows that read the lists of the row above) and the
testbench's own idle window.

.. list-table::
   :header-rows: 1

   * - Run
     - Total, mW
     - SRAMs, mW
     - Standard cells, mW
     - Top's cells, mW
     - Ratio to full load
   * - ``workload``
     - 210.93
     - 25.93
     - 185.00
     - 11.22
     - 100%
   * - ``partial``
     - 57.78
     - 6.27
     - 51.51
     - 7.93
     - 27.8% (at most 35%)
   * - ``idle``
     - 5.20
     - 0.00
     - 5.19
     - 5.16
     - 2.8% (at most 15%)

Each partition draws 43.4 to 43.5 mW at full load and 9 uW when it is off.
Sign-off's own power check reads 207.2 mW for the top's workload with each
partition counted at 48.9 mW from its own run, over the whole run rather
than the window. The SRAM-enable check passed on the same gate-level runs
(26 of 26 rules).

IR maps
-------

``make ir-maps`` ran OpenROAD's static analysis on each level with the
power of each run's window, the partition with the busiest partition's
activity and fed from its TopMetal1 pins, the top with each partition's
power and fed from its five taps per rail. The maps are in
``build/power/ir/LEVEL/RUN/`` (``img/mrr_top-ir-vss-workload.png`` and
``img/mrr_resolver-ir-vdd-workload.png`` here).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power, mW
     - VDD drop
     - VSS drop
   * - partition
     - ``workload``
     - 49.90
     - 0.597%
     - 0.209%
   * - partition
     - ``partial``
     - 49.80
     - 0.598%
     - 0.209%
   * - partition
     - ``idle``
     - 0.01
     - 0.002%
     - 0.001%
   * - top
     - ``workload``
     - 211.00
     - 1.133%
     - 1.625%
   * - top
     - ``partial``
     - 57.90
     - 0.477%
     - 0.507%
   * - top
     - ``idle``
     - 5.28
     - 0.365%
     - 0.343%

Sign-off judges the full-load drop and reads 0.127% for the partition and
1.41% (VDD) and 2.20% (VSS) for the top, against shares of 0.48% and
1.12%. The top misses on both readings. For the partition the two readings differ: the project's script reads 0.60%
on VDD at full load, at the west end of the first rail in the input channel, which
meets its first TopMetal1 strap 58 um away. Sign-off reads 0.13% for the
same partition. The project's script fed each rail from a single source
point (its table shows one source per net), against sign-off's 57 pin
shapes, which likely explains the difference; it was not confirmed.
