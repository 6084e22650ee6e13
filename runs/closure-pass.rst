Closure pass on both levels
===========================

This pass took both levels from the misses of the first sign-off runs
(``top-signoff.rst``) through a rebuild from synthesis, with the RTL change
of ``dr23-reenable.rst``, the flow changes below and the new top grid. Each
change was made at the cause that a report named.

Changes by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Cause
     - Change
   * - Top IR drop
     - Five taps per rail reached the straps over the partitions only
       through the ring, and the VSS channel columns stopped 4.4 um short of
       the north ring, so the north VSS taps fed the grid only through the
       ring's far ends.
     - Each tap runs on TopMetal2 to the nearest strap of its rail; the
       VSS columns join the ring (derivation in the back-end page).
   * - Electrical, ``mbist_mode``
     - The flow read the functional SDC, which holds ``mbist_mode`` at 0,
       so its 4.5 mm fan-out was never repaired.
     - The flow leaves ``mbist_mode`` free and removes only its setup
       paths, since every mode holds it constant.
   * - Electrical, shared nets
     - A repair buffer in the band drove ``cfg_separation[5]`` into two
       partitions (347 fF).
     - One ``sg13g2_buf_2`` per partition under its pins on every net that
       reaches two or more partitions (108 nets).
   * - Electrical, routed wires of the ECO
     - The ECO judged its own new wires on estimates.
     - A third ECO round, and driver sizing on the routed parasitics for
       nets over a limit and for reset paths that miss recovery.
   * - Top setup, FIFO to BIST
     - The east FIFO SRAM was clocked 1.2 ns after the BIST registers that
       capture its read data.
     - Each FIFO SRAM clock pin hangs on the branch whose arrival, plus a
       buffer, meets its earliest capture register.
   * - Port strip
     - Repair buffers and diodes of other nets were legalized into the
       strip over the partitions.
     - The strip is a fence for the histogram nets' cells and the ties of
       partition pins.
   * - View accuracy
     - The partition's Liberty arcs are scalars, and a pin driven with a
       0.63 ns edge timed 0.24 ns worse flat than against its view.
     - The views limit the input slew of every data pin to 0.20 ns.

List-SRAM channel
-----------------

The channel between the list SRAMs was made a fence for the lower SRAM's
own cells. The tables give global-route overflow and slow-corner setup
after detailed routing, with sign-off's parasitic scaling.

.. list-table::
   :header-rows: 1

   * - Partition
     - Global-route overflow
     - Setup after detailed routing
   * - frozen, channel open (``partition-eco.rst``)
     - 0
     - -0.920 ns (a net from the channel round the upper SRAM)
   * - fence with the SRAM's whole fan-out, members left where the global
       placer put them
     - 515, at the channel's mouth
     - not routed
   * - the same, members moved opposite their SRAM pins
     - 140, over the upper SRAM
     - not routed
   * - fence with the SRAM's input-side and wrapper cells only, first
       scratch run
     - 0
     - -0.177 ns on the global routes after repair, not routed in detail
   * - fence with the wrapper's cells and the drivers of the SRAM's input
       pins (145 to 208 cells), second scratch run at 4 threads
     - 0
     - -0.451 ns on the global routes after repair, -1.161 ns after
       detailed routing (10 endpoints); the first ECO round could not
       repair it (RSZ-0062) and the run was stopped there
   * - channel open (this build)
     - 0
     - -0.169 ns, +0.085 ns after the ECO

The read-data registers of the lower SRAM feed the consistency stage north
of the upper SRAM. Kept in the channel, all their outputs must cross the
upper SRAM, where only TopMetal1 runs north. Fenced with the input side
only, the channel kept its cells, but the lower SRAM's read data then ran
through five buffers to the partition's BIST capture registers, clocked
0.43 ns before the SRAM (-0.451 ns at global route), and after detailed
routing the worst path was a register in the peak finder whose net had
been strung through six ``sg13g2_buf_1`` with edges up to 1.6 ns. These
three fences are the three attempts that the closure rule asks for; the
partition is built and signed off with the channel open, and the channel
item stays open with its best figure, -0.169 ns before the ECO and +0.085
ns after it. What limits it is that the lower SRAM's read side must reach
logic north of the upper SRAM, so a fence that holds it in the channel
lengthens those nets, and one that leaves it out leaves the channel to
cells that the placer chooses.

Partition sign-off
------------------

The partition was rebuilt from synthesis with the DR-23 change and this
pass's flow. Its whole ``signoff run --record`` passed 28 checks (DRC, LVS,
IR, slack, electrical items, gatesim, equivalence, mutants, coverage and
the rest). Its one failed item was a stale pending row for the old
``A_DOUT`` load miss, under which nothing fails any more, and the row is
removed. A second whole ``signoff run signoff/mrr_resolver.toml`` on the
same build, after the row's removal, ended ``SIGNOFF PASS mrr_resolver:
30 passed; not applicable: frozen, rebuilt, levels, faults``, with the
record check within bounds of ``runs/signoff.csv`` (16 of 16 figures).

A later rerun of the partition's stages from the floorplan, made when a
shared script changed, gave the same figures at every stage that it reached
(after the tree +0.155 ns and +0.047 ns, at global route -0.233 ns and
+0.244 ns after repair), as the flow is run at a fixed eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - This pass
   * - setup, slow
     - +0.078 ns
     - +0.085 ns
   * - hold
     - +0.092 ns
     - +0.090 ns
   * - electrical misses
     - 1 (80.5 fF at ``A_DOUT[46]``)
     - 0
   * - setup after detailed routing, before the ECO
     - -0.920 ns
     - -0.169 ns
   * - cycles per pixel (sustained)
     - 128.02 (with the alignment)
     - 128.00, alignment 23 cycles against 49

The first rebuild left ``A_DIN[18]`` of both list SRAMs with a 0.89 ns edge
against 0.595 ns, from an ``sg13g2_buf_1`` whose net runs round the upper
SRAM; the ECO now sizes up such drivers on the routed parasitics.

Top level
---------

The top has not reached sign-off on this pass's flow. Each rebuild stopped
in global routing or in the incremental global routes after repair, and each
stop was traced to a cause before the next run. The runs below start from
the grid (``make ir-grid``: VDD 0.598%, VSS 0.703% against 1.28%) on the
signed-off partition, with eight threads.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - What stopped it
     - Cause and change
   * - south taps run across the band to the straps
     - detailed routing's global route had not converged after 50 minutes
     - taken at first for the south tap runs, which cut the band's
       TopMetal2 tracks; the south taps now end on the ring
   * - south taps on the ring
     - first global route: extra iterations for 40 minutes, then again
       with the clock nets' rules dropped; a trial with ten iterations
       left 36,192 overflow, 17,965 on Metal2 and 17,164 on Metal4, in
       vertical runs across the partitions
     - the port strip's fence took every tie of any macro pin and every
       cell on a histogram net: the ties of the FIFO SRAMs' BIST pins and
       of the west partition's unused inputs, 1 mm from their pins, and
       the power controller's ``hist_pending`` registers with their clock
       and scan nets. The fence now takes only buffers, delay cells and
       diodes on histogram nets and ties of partition pins on the north
       edge (252 cells at placement)
   * - narrowed fence
     - global route without overflow after 13 extra iterations (-0.249
       ns at slow), then 611 slew misses, 455 buffers in 647 nets, and
       an incremental global route that had not ended after 20 minutes
     - the views limit every data input to 0.20 ns, also the pins that a
       neighbor partition drives across a channel, 0.62 ns at slow on
       the placed top, which no top cell can sharpen in a plain channel.
       Those pins (``west_in_*``, ``east_in_*``) now have no limit
   * - views without the limit on neighbor-driven pins
     - global route without overflow (-3.681 ns at slow on estimated
       slews up to 6 ns), 388 buffers, then the incremental global route
       after timing repair had not ended after 26 minutes
     - 1,524 antenna diodes, 660 of them in the two rows of the port
       strip beside the partitions' histogram pins, which lie 0.48 um
       apart; the strip's cells were displaced by up to 800 um. Diodes
       on wires under 50 um are now left out (the ratio of such a wire
       on the smallest gate is 55 against 200, and each partition pin
       has the partition's own input diode at its gate): 612 diodes,
       259 cells in the strip
   * - diodes on short wires left out
     - global route without overflow (-1.282 ns at slow), 209 buffers in
       231 nets with a cell displaced by 979 um, then the incremental
       global route again dropped the BIST clock nets' rules for
       congestion
     - a copy of the stage that saved the database around each
       legalization showed 21 ``sg13g2_dlygate4sd3_1`` hold cells that
       repair put on nets from ``u_part1``'s west pins to ``u_part0``'s
       east pins, in channel 1, moved 530 to 810 um into the band. Hold
       through those pins read +0.35 ns at fast on the placed top; on the
       global routes, repair with its 0.15 ns hold margin still buffered
       them. The
       459 nets that join only partition pins are now kept from repair
       (``setDoNotTouch``), at global routing and in the ECO
   * - nets between partitions kept from repair
     - both incremental global routes end; after repair setup +0.124 ns
       and hold +0.058 ns on the global routes, largest displacement
       128.6 um
     - taken on to detailed routing (below)

What limited the top was therefore routing after repair, not the grid or
the global route of the placed design, which has no overflow.

Top ECO and sign-off
~~~~~~~~~~~~~~~~~~~~

The routed top went through the ECO's three rounds. Two more flow faults
showed there and were fixed: ``repair_antennas`` legalizes its own diodes,
and the port strip's fence kept eight of them out of the only rows near
their histogram pins (DPL-0036), so the ECO lifts the fences around it; and
the GDS stream reported the fence's region, which has no layer, so the
stream check lets it through like a placement blockage.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Top sign-off run (``signoff run signoff/mrr_top.toml``)
     - Result
     - Change for the next run
   * - first, after the ECO's rounds with a 10% margin
     - slack, IR (0.672%), DRC and LVS passed; setup +0.030 ns (func,
       slow), hold +0.094 ns (fast). Electrical: 0.591 ns against the
       view's 0.20 ns at ``u_part3/test_mode``, whose driver the global
       placer had pulled 1.4 mm from its pin; 0.226 ns at a histogram
       pin; 310.1 and 304.5 fF against 300 fF at two FIFO read registers.
       Failed besides: the pending rows for setup, IR and levels, under
       which nothing failed any more
     - the ECO moves each partition driver more than 50 um from its
       south-edge pin back beside it, and repairs the top with a 20%
       margin, since a round judges its own new wires on estimates until
       they are routed; the stale rows are removed
   * - second
     - slack passed (60 of 60); capacitance and ``test_mode`` passed;
       one pin left, ``u_part0/hist_data[38]`` at 0.2388 ns against 0.20
       ns at slow, whose ``sg13g2_buf_1`` port buffer sat 138 um from the
       pin in the crowded strip
     - tried: the ECO sized to ``sg13g2_buf_8`` every buffer driving a
       partition pin over 80% of the view's limit (7, 5 and 1 buffers in
       its three rounds), but the third round's antenna repair left one
       diode without a site (DPL-0036). The change was not kept, and the
       miss stays in ``signoff/pending``

The second run is the top's signed-off state of this pass: its verdict was
``SIGNOFF FAIL`` only through the stale pending row for capacitance, which
is now removed, and the one slew miss above, which is now listed. A run
with the pending list as committed, which would read ``SIGNOFF OPEN`` if
nothing else moved, was not made. Its
figures went into ``runs/signoff.csv`` (``--record``). DRC found no
violation, LVS passed, and the static IR drop was 0.672% against 1.28%.

.. list-table:: Top slack in the second sign-off run, ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.075
     - +1.338
     - +2.008
     - +0.274
     - +0.162
     - +0.094
   * - shift
     - +13.149
     - +17.494
     - +19.918
     - +0.260
     - +0.162
     - +0.094
   * - mbist
     - +0.094
     - +1.338
     - +2.008
     - +0.274
     - +0.162
     - +0.094

No margin of one class was given up for another here: the 20% ECO margin
added buffers and sizing only, and setup rose from +0.030 ns in the first
run to +0.075 ns in the second.

The project's own checks on the top of this pass: ``check-outline`` passed
every item on the second run's layout (the north strip holds 353 cells, all
on histogram paths or tying partition pins). ``make power`` ran on the
routed netlists of the first run's layout (the power flow's netlist stage
took them before the second ECO): idle 2.9% and partial load 27.9% of full
load (184.41 mW of cells), against 15% and 35%. Its IR maps on that layout
read VDD 0.583% and VSS 0.685% on the top at the workload's 210.0 mW,
against sign-off's 0.672%, and 0.070% on the partition.


Clean sign-off run
------------------

The ``make signoff`` run from a clean checkout with an empty build folder
was not started in this pass: it needs the top's figures recorded first
(``signoff run --record``), since its record check compares every figure
with ``runs/signoff.csv``, and the top has no sign-off run on this flow.

Flat timing
~~~~~~~~~~~

``make flat-timing`` timed the second run's top flat with the four
partitions' routed netlists and parasitics, in every mode at slow and fast,
with the port references of the top's sign-off run (0.000 ns apart at
every clock). It found one miss: setup -0.002 ns at slow in ``func`` from
``u_part2/u_east_sender.busy`` to ``u_power.g_part[3].wake_count[0]``,
a path from a partition into the top that sign-off, timing against the
views, meets. The misses of the check before this pass (-0.049 ns on the
FIFO-to-BIST path, -0.010 ns of hold in shift from ``scan_en``) are gone;
the worst hold is +0.090 ns (shift, fast) and ``mbist`` setup is +0.024
ns. The miss is listed in ``signoff/pending``.

Pictures
~~~~~~~~

The top's pictures in ``img/`` now show this pass's top and replace the
earlier ones that older records name: ``mrr_top-routed.png`` and
``mrr_top-route-usage.png`` (busiest bin at 60% of its layers' tracks) are
of the second sign-off run's layout, ``mrr_top-placed.png`` of its
placement, and ``mrr_top-ir-vdd-workload.png`` and
``mrr_top-ir-vss-workload.png`` are the IR maps on the first run's layout.
