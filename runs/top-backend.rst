Top level to GDS
================

The top was built with ``make final-top`` on the views of the frozen
partition. Its die is 5,925.12 x 1,247.40 um (7.391 mm2), its core
5,864.64 x 1,186.92 um, with the four partitions in a row, channels of
29.76 um, a band of 219.24 um under them and a strip of 7.68 um of rows
beside each outer partition. Three runs decided the clock tree and the
floorplan.

Clock tree
----------

The first tree balanced the top's registers with the partitions' clock
pins, as the plan then said. The partitions' registers sit one internal
tree later (2.1 ns at slow, 1.0 ns at fast)::

    Partition u_part3/core_clk slow: 4.341 ns, registers 3.702 ns
    Timing slow: setup wns -3.149 tns -781.503, hold wns -1.761 ns
    [INFO RSZ-0046] Found 706 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1280 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Most of the hold misses were on histogram inputs, whose outside minimum
delay is 0, into partition registers 2 ns behind the top's. The tree now
keeps the partitions' clock pins on the net, so that the tree builder
clocks each one early by the clock-tree latency of its Liberty view
(DR-22). On the final run:

.. list-table::
   :header-rows: 1

   * - Partition
     - Clock pin, slow, ns
     - Its registers, slow, ns
     - Clock pin, fast, ns
     - Its registers, fast, ns
   * - ``u_part0``
     - 1.811
     - 3.905
     - 0.992
     - 1.903
   * - ``u_part1``
     - 1.888
     - 3.982
     - 0.861
     - 1.771
   * - ``u_part2``
     - 1.994
     - 4.087
     - 0.919
     - 1.830
   * - ``u_part3``
     - 1.834
     - 3.926
     - 0.999
     - 1.909

The top's own registers arrive from 3.75 to 4.46 ns at slow (mean 4.16 ns)
and from 1.74 to 2.09 ns at fast (mean 1.85 ns). The tree is long because
the band is 5.9 mm wide with the clock port in its middle.

The flow leaves ``scan_en`` free, so that shift paths are repaired with the
functional ones. At the top its input delay counts from ``core_clk``, whose
tree is about 4 ns longer than ``apb_clk``'s, and every APB register then
failed setup by about 2.4 ns at the functional period. The top's clock-tree
and route stages now set a false setup path from ``scan_en`` to
``apb_clk`` in the flow only. Sign-off times those paths in shift mode.

Congestion
----------

With a band of 158.76 um (30.24 um of rows above the FIFO SRAMs), global
routing kept 20,000 overflowing cells after 50 extra iterations, spread
over the partitions where only TopMetal2 is free. About 370 nets cross
every vertical cut of the band, and beside each FIFO SRAM only the strip
above it and Metal5 over it carry them. A band of 219.24 um (90.72 um of
rows) left an overflow of 110, all in the margins beside ``u_part0`` and
``u_part3``: the 52 ties of each outer partition's unused edge-list inputs
had been placed in the port strip, and their wires ran down the margin
inside the ring. A strip of rows beside each outer partition takes them::

    Total          1191926        228775           19.19%             0 /  0 /  0

The routing-usage map (``img/mrr_top-route-usage.png``) peaks at 59% of
the tracks, in the strip above the FIFOs.

Timing through the back end
---------------------------

Slow corner in the flow, scaled parasitics after detailed routing. The
failing paths that the flow reports after the ECO start at ``scan_en``
(flow only, as above) or at the east FIFO SRAM, whose ``A_DOUT`` feeds BIST
capture registers in the middle of the band, 1.5 mm away, clocked 1.2 ns
earlier than the SRAM.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow, ns
     - Hold WNS slow, ns
     - Hold WNS fast, ns
   * - after the tree and repair
     - -0.128
     - +0.051
     - +0.047
   * - after global routing and repair
     - +0.010
     - +0.250
     - +0.151
   * - after detailed routing
     - -0.469
     - -0.035
     - -0.117
   * - after the first ECO round
     - -0.174
     - +0.067
     - +0.092
   * - after the second ECO round
     - -0.110
     - +0.091
     - +0.097

Routing left no router or antenna violation and no unrouted net. 1,499
antenna diodes guard the input ports, the partitions' inputs and the gates
that partitions drive. The sign-off run of the top is recorded in
``top-signoff.rst``.
