Top sign-off runs
=================

Two whole runs of ``signoff run signoff/mrr_top.toml`` were made, each in
the modes ``func``, ``shift`` and ``mbist`` at the slow, typical and fast
corners. The partitions count as black boxes with the partition's views,
GDS and its own run's report.

First run
---------

On the top before the ECO buffered macro outputs and before the TopMetal2
clearances::

    FAIL  electrical   slew 14.98 ns at antenna_diode_470/A; capacitance 478.4 fF at wire7271/X
    FAIL  slack        setup/func/slow: -0.10961 ns, u_fifo_west.u_ram.u_macro/A_DOUT[12] to u_fifo_west.dout_data[12]
    FAIL  crossings    111 crossings with no [[crossing]] entry
    FAIL  clocks       slew/func/typ: 274.68 ps (at most 150), 15 of 1373 pins over
    FAIL  drc          rule/TM2.bR: 8 ... Min. space of TopMetal2 lines ... 5.0 um
    FAIL  ir           drop/VDD: 1.4132 %; drop/VSS: 2.1977 % (at most 1.12)

Fixes: the configuration lists the reset, synchronizer and held-data
crossings; the ECO gives registers with slow clock edges a leaf buffer and
buffers macro outputs on nets that break a limit; routing keeps 5 um from
wide TopMetal2 supply shapes (``top-backend.rst``).

Second run
----------

On the final top (commit 4186324)::

    PASS  crossings    11 of 11
    PASS  clocks       24 of 24
    PASS  drc          3 of 3      (main deck; the extra rules are off above 10,000 cells)
    PASS  lvs          11 of 11
    PASS  gatesim      22 of 22
    PASS  power        4 of 4
    FAIL  electrical   slew 15.5 ns at antenna_diode_470/A (42 pins); capacitance 346.8 fF at wire7256/X
    FAIL  slack        setup/func/slow: -0.060124 ns, u_fifo_east.u_ram.u_macro/A_DOUT[56] to u_mbist.u_engine.second_captured[56]
    FAIL  ir           drop/VDD: 1.4131 %; drop/VSS: 2.1978 % (at most 1.12)
    FAIL  levels       build/signoff/mrr_resolver/report.json says FAIL
    OPEN  goals        bench_cycles_per_pixel 128.02

The slew miss is the internal ``mbist_mode`` net, driven by one gate into
25 loads over 4.5 mm. The flow reads only the functional SDC, where
``mbist_mode`` is held at 0, so no repair ever saw the net as switching;
sign-off times it in every mode. The capacitance miss is a repair buffer
that drives one configuration bit to two partitions. The setup miss is the
east FIFO SRAM's read data into BIST capture registers in the middle of the
band, clocked 1.2 ns before the SRAM. The IR drop is the grid: five taps
per rail on the north and south edges feed the whole 5.9 mm die through
10 um TopMetal2 straps, and the worst drop lies in the middle of
``u_part1`` and ``u_part2``.

Not done in this pass: a flow that leaves ``mbist_mode`` free as it does
``scan_en``, a stronger TopMetal2 grid, and moving or duplicating the BIST
capture registers next to each FIFO. Each needs the top rebuilt from its
power grid or placement.
