Port strip and band of the top
==============================

The top's last sign-off run before this one missed one slew limit:
``u_part0/hist_data[38]`` read 0.2388 ns at slow against the 0.20 ns that
the partition's view allows. Its driver, a ``sg13g2_buf_1`` repair buffer,
sat 137 um from the pin, and the port buffer before it 110 um from its
port. A count on that routed top showed why. The strip over the partitions
was meant to hold two rows, but ``cut_rows`` keeps a halo round every
macro and had cut away the row that touches the partitions' north edge, so
one row was left. Over ``u_part0`` it held 27 port buffers, 27 port
buffers sized to ``sg13g2_buf_8``, 42 ``sg13g2_dlygate4sd3_1`` hold cells,
12 diodes and 29 other buffers, about 518 um of cells for 55 ports that
span 207 um. Port buffers stood up to 250 um from their ports.

Trials
------

Each trial rebuilt the top from its floorplan on the same partition views
and synthesis, at 8 threads. Global routing is judged after the antenna
diodes are placed, before any repair on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Floorplan
     - Global route
     - Outcome
   * - previous top, rebuilt unchanged (one strip row)
     - 13 extra iterations, -1.282 ns at slow; +0.124 ns and hold +0.058
       ns after repair
     - equal to the earlier run's figures, so the flow repeats at a fixed
       thread count
   * - strip of five rows (18.90 um)
     - 35 extra iterations, 2.05 m of wire, -10.99 ns at slow on edges up
       to 9.9 ns
     - stopped. Band nets east of the west FIFO detoured up the channels
       and along the strip: ``_3607_``, whose pins lie 430 um apart in
       one row, had 5.2 mm of guides
   * - same, routing in the strip and channels cut to a tenth
     - overflow 6 after 50 extra iterations
     - the detours were relieving a band that overflows on its own
   * - two strip rows (cut row put back), band unchanged
     - overflow 21 after 50 extra iterations, all horizontal, at x 1,764
       to 1,857 um and y 144 to 237 um
     - failed. The logic strip above the west FIFO is short of
       horizontal tracks, and placements that differ only in the strip
       move the band's cells enough to tip it
   * - two strip rows (cut row put back) and a logic strip of 105.84 um
       (was 90.72)
     - 15 extra iterations, 1.88 m of wire, -0.072 ns at slow; +0.167 ns
       and hold +0.151 ns at fast after repair
     - routed and through the ECO (setup +0.075 ns, hold +0.090 ns at
       fast), but sign-off found four shorts of the put-back row's VSS
       rail with the partitions' Metal1 obstructions at their north edge,
       one for each partition, which is why ``cut_rows`` takes that row
   * - three strip rows (11.34 um, the lowest cut as before) and the logic
       strip of 105.84 um
     - see below
     - kept

The kept floorplan leaves ``cut_rows`` as it is and makes the strip one row
taller, so that two rows remain over the partitions, and gives the band four
more rows above the FIFO SRAMs. The die grows by 18.90 um to 5,925.12 x
1,266.30 um.

Three flow faults showed on the trial with the put-back row and were
fixed:

- The route stage stopped on one antenna violation that its three rounds
  of repair left, on the east FIFO's read-data net
  ``u_fifo_east.dout_data[16]`` (ratio 262 against 200). The route stage
  now stops only on router violations and hands antenna violations to the
  ECO, which repairs antennas after its own routing and stops on any that
  remain. The ECO's rounds ended with none.
- The ECO's first round stopped in legalization (DPL-0036) on a repair
  buffer that ``repair_design`` had dropped 460 um up channel 1, on the net
  to ``u_part1/west_out_ready``. The ECO now legalizes the top with the
  top's own displacement limit of 1,000 um, as the route stage does. The
  partition's ECO is unchanged.
- Sign-off read 64.92 fF on the east FIFO's read pin ``A_DOUT[43]``
  against 64 fF. The ECO's third round had judged the net on the second
  round's wires, and ``report_check_types -violators`` did not list the
  pin even at 64.8 fF, although ``-verbose`` reported it as violated. The
  ECO now reads the load of every SRAM read net at the top and buffers
  those over 90% of the limit.

Kept floorplan
--------------

The top with three strip rows and the taller band, on the partition of the
last sign-off, routed globally in 13 extra iterations with 1.87 m of wire
(-0.385 ns at slow before repair, +0.235 ns and hold +0.146 ns at fast
after it) and in detail with no violation. Its first sign-off run passed
every check but two slew limits: ``place5920/A`` read 2.782 ns and
``_8069_/Y`` 2.68 ns against 2.507 ns, a ``sg13g2_nand2_2`` driving 1.2 mm
of the band that three rounds of ``repair_design`` had left. The ECO's
third round also ended at -0.102 ns on ``scan_in[0]`` into ``u_part0``, a
``sg13g2_buf_16`` driving 1.56 mm with a 0.5 ns edge at its far end, which
sign-off read at +0.179 ns because its port reference register arrives
0.28 ns earlier than the flow's (the flow loads both corners at once).

The ECO now puts a repeater halfway on two-pin nets of 1 mm or more whose
load breaks its slew limit, or has under 0.05 ns of setup slack behind an
edge over 0.3 ns. A first version that split every two-pin net over 1.5 mm
added 0.2 ns to ``scan_in[12]``, whose wire was fast, and was dropped.
One round on the second round's database with the kept version put two
repeaters and ended at setup +0.021 ns with no slew or load violator.
