Salzwedel-MRR integration
=========================

Salzwedel-MRR is delivered to the chip as one hard macro, ``mrr_top``. It
holds four copies of the hardened partition ``mrr_resolver`` in a row, the
two result FIFO SRAMs and the top's own logic in a band under the
partitions. It has one supply pair (``VDD``, ``VSS``) fed through five taps
per rail, two asynchronous clocks (``core_clk`` at 137.5 MHz and
``apb_pclk`` at 50 MHz), two asynchronous active-low resets, and signal pins
on its north and south edges only. What the ports do is specified in
*Salzwedel-MRR interface*.

Both levels are signed off by one ``make signoff`` run from a clean
checkout of release 1.6, which rebuilt them, ended ``SIGNOFF PASS`` at
each and passed every project check (run record *Release 1.6*, section
*Clean run*). Each figure below names the run that made it, and the runs
are listed at the end of this page. Release 1.6 keeps the outline, the
pins, the supply taps and the macro places of release 1.5: the pin and
macro placements of the two releases' routed databases compare equal at
both levels. The figures of tables marked release 1.5 come from that
release's layout and were not measured again, except where this page gives
release 1.6's.

Placement
---------

Place ``mrr_top`` unrotated (R0), with its north edge toward the receiver
front end and its south edge toward the fabric that takes the results and
drives APB. The signal pins are on Metal2, whose preferred direction is
vertical, so the macro must not be turned by 90 degrees. The layout has been
checked only as built, at R0. Every pin centre lies on a multiple of 0.48 um
from the origin, so place the origin on the chip's 0.48 um Metal2 track
grid.

.. list-table:: Outline (top sign-off of release 1.5)
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - 5,904.00 x 1,262.52 um (7.454 mm2)
   * - core, inside the supply ring
     - 5,843.52 x 1,202.04 um, 30.24 um from every edge
   * - layers used
     - Metal1 to TopMetal2 over the whole outline

No chip wiring may cross the block. Its supply ring lies inside the
outline, and the outer ring sides, 10 um wide, run 0.24 um inside the edges
(TopMetal2 along the north and south edges, TopMetal1 along the west and
east edges). Chip metal that runs beside these edges on the same layer must
keep the kit's spacing to a wide line, which is 5 um on TopMetal2 (rule
TM2.bR).

.. list-table:: Macros inside the top (routed top of release 1.5)
   :header-rows: 1

   * - Instance
     - Master
     - Origin x, y (um)
     - Orientation
     - Size (um)
   * - ``u_part0``
     - ``mrr_resolver``
     - 37.92, 264.60
     - R0
     - 1,434.72 x 956.34
   * - ``u_part1``
     - ``mrr_resolver``
     - 1,502.40, 264.60
     - R0
     - 1,434.72 x 956.34
   * - ``u_part2``
     - ``mrr_resolver``
     - 2,966.88, 264.60
     - R0
     - 1,434.72 x 956.34
   * - ``u_part3``
     - ``mrr_resolver``
     - 4,431.36, 264.60
     - R0
     - 1,434.72 x 956.34
   * - ``u_fifo_west.u_ram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1,095.36, 30.24
     - MX
     - 784.48 x 118.78
   * - ``u_fifo_east.u_ram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4,024.32, 30.24
     - MX
     - 784.48 x 118.78

The partitions stand 29.76 um apart in plain channels that hold no cell, all
in the same orientation, so that the edge-list pins of neighbors face each
other at equal heights. The band under them is 234.36 um high and holds the
FIFO SRAMs and the top's logic. The strip over the partitions is 11.34 um
high, and its upper two rows hold the histogram port buffers. The derivation
is in *Physical flow*, section *The top floorplan*.

Pins
----

Every signal pin of the top is a 0.20 x 1.00 um Metal2 rectangle on the
outline. The north edge has 220 at a pitch of 3.84 um and the south edge 214
at a pitch of 5.28 um. The west and east edges have no pins.

.. list-table:: North edge, y = 1,262.52 um (routed top of release 1.5)
   :header-rows: 1

   * - Pins
     - Direction
     - x of the pin centres (um)
   * - ``hist0_ready``, ``hist0_sof``, ``hist0_valid``
     - out, in, in
     - 651.84, 655.68, 659.52
   * - ``hist0_data[47:0]``, ``hist0_frame[3:0]``
     - in
     - 663.36 to 859.20
   * - ``hist1_*``, in the same order
     - as above
     - 2,116.32 to 2,323.68
   * - ``hist2_*``, in the same order
     - as above
     - 3,580.80 to 3,788.16
   * - ``hist3_*``, in the same order
     - as above
     - 5,045.28 to 5,252.64

Within each quarter the data and frame pins alternate by bit (``data[0]``,
``frame[0]``, ``data[1]`` and so on to ``frame[3]``), and ``data[4]`` to
``data[47]`` follow. Each pin sits straight above the partition pin that it
feeds.

.. list-table:: South edge, y = 0 (routed top of release 1.5)
   :header-rows: 1

   * - Pins
     - Direction
     - x of the pin centres (um)
   * - ``res_ready``, ``res_valid``
     - in, out
     - 2,389.44, 2,394.72
   * - ``res_data[63:0]``
     - out
     - 2,400.00 to 2,732.64
   * - ``core_clk``, ``core_rst_n``
     - in
     - 2,737.92, 2,743.20
   * - ``apb_pclk``, ``apb_penable``, ``apb_pready``, ``apb_presetn``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwrite``
     - ``apb_pready`` and ``apb_pslverr`` out, the rest in
     - 2,748.48 to 2,780.16
   * - ``apb_paddr[11:0]``, ``apb_prdata[31:0]``, ``apb_pwdata[31:0]``,
       alternating by bit
     - ``apb_prdata`` out, the rest in
     - 2,785.44 to 3,181.44
   * - ``test_mode``, ``scan_en``
     - in
     - 3,186.72, 3,192.00
   * - ``scan_in[19:0]``, ``scan_out[19:0]``, alternating by bit
     - ``scan_out`` out, ``scan_in`` in
     - 3,197.28 to 3,403.20
   * - ``mbist_done``, ``mbist_mode``, ``mbist_start``
     - out, in, in
     - 3,408.48, 3,413.76, 3,419.04
   * - ``mbist_fail[17:0]``
     - out
     - 3,424.32 to 3,514.08

Partition pins
~~~~~~~~~~~~~~

You need the partition's pins only to work on the top itself. The partition
is 1,434.72 x 956.34 um and routes signals on Metal1 to TopMetal1, which
its abstract obstructs over the whole outline. TopMetal2 stays free for the
top's grid.

.. list-table:: Partition pins (routed partition of release 1.5)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - north
     - Metal2
     - ``hist_ready``, ``hist_sof``, ``hist_valid``, then ``hist_data`` and
       ``hist_frame`` by bit (55 pins)
     - x 613.92 to 821.28, pitch 3.84
   * - west
     - Metal3
     - ``west_in_data``, ``west_in_ready``, ``west_in_tag``,
       ``west_in_valid`` (79 pins)
     - y 269.22 to 531.30, pitch 3.36
   * - west
     - Metal3
     - ``west_out_data``, ``west_out_ready``, ``west_out_tag``,
       ``west_out_valid`` (79 pins)
     - y 534.66 to 796.74
   * - east
     - Metal3
     - ``east_out_*`` (79 pins)
     - the heights of ``west_in_*``
   * - east
     - Metal3
     - ``east_in_*`` (79 pins)
     - the heights of ``west_out_*``
   * - south
     - Metal2
     - scan, test and BIST, ``core_rst_n``, ``core_clk``, ``pwr_*``,
       ``frame_*``, ``part_id``, ``west_en``, ``east_en``, ``cfg_*``
       (137 pins)
     - x 818.88 to 1,210.56, pitch 2.88
   * - south
     - Metal2
     - ``res_ready``, ``res_valid``, ``res_data`` (66 pins)
     - x 1,213.44 to 1,400.64

The partition's supply pins are its TopMetal1 straps, 19 per rail, 2.2 um
wide at a pitch of 75.6 um, each over the full height. The first VSS strap
is centred at x 18.40 um and the first VDD strap at x 56.20 um. The top
joins them from its TopMetal2 straps.

Power
-----

The block has one supply domain and no power switch, isolation or
retention cell. ``VDD`` feeds the cells and the SRAM arrays. The nominal
supply is 1.20 V, and the timing views cover 1.08 V to 1.32 V.

The taps are the top's only supply pins. Each is a 20 um wide TopMetal2
rectangle that reaches from the edge over the ring side of its own rail.
Join each tap to the chip's core ring on TopMetal2 over its full width.

.. list-table:: Supply taps (routed top of release 1.5)
   :header-rows: 1

   * - x of the tap centre (um)
     - North edge
     - South edge
   * - 590.40
     - ``VDD``, 20.00 x 10.24 um
     - ``VSS``, 20.00 x 25.24 um
   * - 1,771.20
     - ``VSS``, 20.00 x 25.24 um
     - ``VDD``, 20.00 x 10.24 um
   * - 2,952.00
     - ``VDD``, 20.00 x 10.24 um
     - ``VSS``, 20.00 x 25.24 um
   * - 4,132.80
     - ``VSS``, 20.00 x 25.24 um
     - ``VDD``, 20.00 x 10.24 um
   * - 5,313.60
     - ``VDD``, 20.00 x 10.24 um
     - ``VSS``, 20.00 x 25.24 um

Currents below are the power over 1.20 V at the typical corner. Full load is
all four quarters streaming the rain scene with four returns per pixel.

.. list-table:: Supply current
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current per rail (mA)
     - Average per tap (mA)
     - Run
   * - full load, whole workload run
     - 193.7
     - 161.4
     - 32.3
     - top sign-off, each partition counted by its own sign-off run
   * - full load, two steady rows
     - 197.9
     - 164.9
     - 33.0
     - power check
   * - grid design point, 1.25 times full load
     - 242.1
     - 201.8
     - 40.4
     - top sign-off, scaled
   * - one quarter streaming
     - 55.8
     - 46.5
     - 9.3
     - power check
   * - idle, every quarter enabled and no beat offered
     - 6.42
     - 5.35
     - 1.07
     - power check

The five taps of a rail do not share the current evenly. The north taps run
on to the straps over the partitions, and the south taps end on the ring
(*Back end*, section *Top-level power grid*). The share of each tap has not
been solved on this grid, so do not size a tap's connection for the average
alone.

Sign-off solves the static drop with ideal supplies at the taps. At full
load the top drops 0.418% on ``VDD`` and 0.707% (8.49 mV) on ``VSS``
against the specification's 1.28%, and the partition drops 0.073% against
0.32% (top sign-off and partition sign-off of release 1.6). The drop of the chip's own grid up
to the taps adds to these. The IR maps of the hand-off give the drop of
each workload, with the power of a window of steady rows.

.. list-table:: Static drop at the top, IR maps of the power check of release 1.6
   :header-rows: 1

   * - Load
     - Power (mW)
     - ``VDD``
     - ``VSS``
   * - full load
     - 198.0
     - 0.427%
     - 0.723%
   * - one quarter streaming
     - 55.9
     - 0.182%
     - 0.222%
   * - idle
     - 6.50
     - 0.067%
     - 0.074%

Clocks
------

.. list-table:: Clocks (periods from the SDC, arrivals from the top sign-off of release 1.5)
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func and mbist
     - Period, shift
     - Insertion delay, slow / typical / fast
     - Skew at the port registers, slow
   * - ``core_clk``
     - ``core_clk``
     - 7.2727 ns (137.5 MHz)
     - 40 ns
     - 4.28 / 2.64 / 1.75 ns
     - 0.26 ns (0.74 ns in shift)
   * - ``apb_clk``
     - ``apb_pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.68 / 0.42 / 0.27 ns
     - 0.03 ns

The insertion delay is the mean clock arrival at the top's own registers,
counted from the clock pin. The registers inside the partitions are
balanced with them, since the top's tree clocks each partition's clock pin
early by the latency that the partition's view states (*Back end*, section
*Top clock tree*). For the chip's clock tree, treat each clock pin as a sink
with this insertion delay, so that the chip's registers that talk to the
block are clocked together with the block's registers. The port budgets
below assume this.

Timing assumes 220 ps of setup and 50 ps of hold uncertainty on both clocks
in every mode, and 5% early and late derates on cells and nets. Both clock
pins are taken as driven by an ``sg13g2_buf_4``. The clock slew at the
registers is at most 89.8 ps at the typical corner (top sign-off). The two
clocks have no phase or frequency relation. Every crossing between them is
a synchronized handshake (*Salzwedel-MRR specification*, section *Clocks,
modes and resets*). Keep ``apb_pclk`` running whenever the core leaves a
reset, because the core then reloads its configuration from the APB
registers. At other times it may stop while ``COMMIT`` reads 0.

Inside a partition the tree from its ``core_clk`` pin to its registers
takes 1.85 to 2.35 ns at slow, 1.17 to 1.50 ns at typical and 0.79 to
1.02 ns at fast. These are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the partition's Liberty views, written from
the routed partition of the partition sign-off.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum time low
     - Clock while low
   * - ``core_rst_n``
     - ``core_clk``
     - four ``core_clk`` cycles
     - must run
   * - ``apb_presetn``
     - ``apb_clk``
     - four ``apb_pclk`` cycles
     - must run

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, so you may release them at any time. The
minimum lengths are those of *Salzwedel-MRR interface*, section *Resets*.
While ``core_rst_n`` is low every clock gate of the block is open, and the
gated registers and SRAMs are reset at clock edges, so the clock must run
during the reset. No port accepts a transfer while the logic behind it is in
reset: ``hist{q}_ready``, ``res_valid`` and ``apb_pready`` are low.

A core reset keeps the APB registers, and the core reloads the last
committed set from them before any quarter takes a beat. When ``ENABLE`` was
committed before the reset and every enabled stream offers its ``hist_sof``
beat from the release on, each enabled quarter takes beat 1 of its first
pixel at most 49 ``core_clk`` cycles after the release, with ``apb_pclk`` at
50 MHz. The bench's workload run measured 23 cycles (top sign-off). An APB
reset returns the registers to their reset values and leaves the core
running. A transfer in the first six ``apb_pclk`` cycles after its release
can take one wait state.

In ``test_mode`` the synchronizers are bypassed and the tester drives both
resets directly. The SDC bounds each reset by one period of its own clock
(40 ns in shift) with ``set_max_delay -ignore_clock_latency`` and checks no
hold on it.

Port budgets
------------

A budget is the time that the outside of the block may take within the
cycle, given as an input or output delay. It counts from the mean clock
arrival at the block's own registers, so the block's clock latency cancels
in it. For an input it covers the launching register's clock-to-output and
the wire to the pin, and for an output the wire from the pin and the setup
of the capturing register. Every minimum delay is 0.

.. list-table:: Top-level port budgets (mode SDCs of the top)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, func and mbist
     - Budget, shift and capture
   * - ``hist{q}_valid``, ``hist{q}_sof``, ``hist{q}_frame``,
       ``hist{q}_data`` in, ``hist{q}_ready`` out
     - ``core_clk``
     - 2.9 ns
     - 16 ns
   * - ``res_ready`` in, ``res_valid`` and ``res_data`` out
     - ``core_clk``
     - 3.6 ns
     - 16 ns
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata`` in, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
       out
     - ``apb_clk``
     - 9.0 ns
     - 16 ns
   * - ``test_mode``, ``scan_en``, ``mbist_mode``, ``mbist_start`` in,
       ``mbist_done`` and ``mbist_fail`` out
     - ``core_clk``
     - 3.6 ns
     - 16 ns
   * - ``scan_in[18:0]`` in, ``scan_out[18:0]`` out
     - ``core_clk``
     - 3.6 ns
     - 16 ns
   * - ``scan_in[19]`` in, ``scan_out[19]`` out
     - ``apb_clk``
     - 9.0 ns
     - 16 ns
   * - ``core_rst_n``
     - ``core_clk``
     - 0, bounded by a 7.2727 ns maximum delay
     - 16 ns, bounded by 40 ns
   * - ``apb_presetn``
     - ``apb_clk``
     - 0, bounded by a 20 ns maximum delay
     - 16 ns, bounded by 40 ns

The budgets assume an ``sg13g2_buf_4`` driving every input, 10 fF on every
output and a fanout of at most 8. Between the two clocks the SDC sets a
maximum delay of one ``core_clk`` period (40 ns in shift) with
``-ignore_clock_latency`` and no hold check, in both directions. Every
exception carries its reason in a comment.

The mode SDCs of the repository, which sign-off reads, count each budget
from the register nearest the mean arrival, found at every corner by the
sign-off command's ``at_mean_arrival``. The hand-off SDCs stand alone, so
there is one for each mode and corner. Each delay in them is a plain number
against the named clock (``core_clk`` or ``apb_clk``), counted from the
clock's edge at its pin, and the budget that it stands for is given as a
comment at the end of its line. For an input the number is the budget plus
the clock arrival at that register, and for an output the budget less it,
with the late arrival for ``-max`` and the early one for ``-min``. A comment
above each group names the register and its two arrivals. Clocks are
propagated and on-chip variation is on, as in sign-off, and ``make
handoff`` stops unless the register and its arrival equal those that
sign-off recorded. At chip level, with the chip's tree balanced to the
block's registers, the budgets in the comments are the chip's share of the
cycle.

The partition's own budgets are derived in *Physical flow*, section *Port
budgets*. You need them only to time a partition on its own.

Power states
------------

The block saves power by stopping clocks inside itself. It has no supply
states, and it needs no clock to be stopped at its pins.
Each partition is OFF, SLEEP, WAKE or RUN as *Salzwedel-MRR interface*,
section *Power states*, describes, and the top's power controller moves it
between them without help from the chip.

.. list-table:: Power of the block's states (power check of release 1.6)
   :header-rows: 1

   * - State
     - How it is reached
     - Standard cells (mW)
     - With SRAMs (mW)
   * - full load
     - four quarters streaming
     - 171.9
     - 197.9
   * - one quarter streaming
     - one bit of ``ENABLE`` set
     - 49.4
     - 55.8
   * - idle
     - every quarter enabled, no beat offered
     - 6.42
     - 6.42

A partition whose quarter is disabled stays OFF and draws 9 uW of
standard-cell power (power check).

A quarter starts and sleeps as follows:

#. Software sets its bit of ``ENABLE`` and writes ``COMMIT``. The partition
   leaves OFF at the frame alignment and starts at its stream's next
   ``hist_sof`` beat (*Salzwedel-MRR interface*, section *Frame
   alignment*).
#. When it has nothing to do, it reports ``pwr_idle`` and drops its readys.
   The controller withdraws ``pwr_run`` and then stops its clock (SLEEP).
#. A histogram valid on its stream, a neighbor's edge-list valid, a frame
   alignment or ``mbist_mode`` wakes it. The controller starts its clock
   (WAKE) and raises ``pwr_run`` two cycles later (RUN), and the partition
   raises its readys again. The front end only holds valid until ready.

The top stops the clocks of each result FIFO, the merge and its BIST engine
while they have nothing to do. While ``mbist_mode`` is 1 every clock runs,
and while ``core_rst_n`` is low every clock gate is open. The first beat
offered to a sleeping partition waits for the wake, within the bound that
*Salzwedel-MRR interface*, section *Histogram stream*, gives. The bench's
``sleep`` run covers sleep and wake in mid-row and wake by a neighbor's list.

Scan
----

The design has full scan on 20 chains, all on the south edge. Every flop is
a scan flop with an asynchronous reset pin, every clock gate takes
``test_mode`` as its test enable, and no chain ends on the first stage of a
synchronizer.

.. list-table:: Scan chains (traced in the routed top and the routed
   partition of release 1.5)
   :header-rows: 1

   * - Chains
     - Through
     - Flops per chain
     - Shift clock
   * - 4p, 4p+1, 4p+2 (p = 0 to 3)
     - partition ``u_part<p>``, on its ``scan_in[0]`` to ``scan_in[2]``
     - 1,143
     - ``core_clk``
   * - 4p+3
     - partition ``u_part<p>``, on its ``scan_in[3]``
     - 1,144
     - ``core_clk``
   * - 16, 17, 18
     - the top's core registers
     - 372, 372, 373
     - ``core_clk``
   * - 19
     - the APB registers
     - 256
     - ``apb_pclk``

That is 19,665 scan flops. To shift, hold ``test_mode`` and ``scan_en`` at
1 and ``mbist_mode`` at 0, hold both resets high, and clock ``core_clk`` and
``apb_pclk`` at 40 ns (25 MHz). A full load takes 1,144 shift cycles
(45.8 us). No chain mixes the two clocks. The shift SDC leaves ``scan_en``
free, and the capture SDC holds it at 0 and times the capture cycle of the
stuck-at patterns at the same 40 ns period. At-speed capture is not
constrained. In the top sign-off, shift and capture have +13.872 ns of
setup slack at slow and +0.081 ns of hold slack at fast.

Test patterns
~~~~~~~~~~~~~

The stuck-at patterns for the tester are ``mrr_top.stil`` (STIL 1.0) in
the top's hand-off folder, with the generator's coverage report
(``mrr_top_atpg_report.txt``) and the gate-level check that passed on the
same layout (``check.txt``). They follow the specification's *Scan test
protocol*: every tester cycle is 40 ns, inputs change at 0 ns, outputs are
compared at 20 ns, and a clock pulse (or a reset pulse, low) lies between
25 and 35 ns. Hold ``test_mode`` at 1 and ``mbist_mode`` and
``mbist_start`` at 0 for the whole test. The file's ``test_setup`` macro,
its ``load_unload`` procedure and its three capture procedures drive every
other pin, and the document *Stuck-at test patterns*, section *Applying
the patterns*, gives the order of the scan data and how to read a
miscompare. Patterns may not be reordered, because the unload of one
pattern is the load of the next, and the chain test must run first.

In release 1.6 the set holds 1,608 patterns, takes 1,842,451 tester
cycles (73.70 ms) and reaches 98.34% test coverage of 938,344 stuck-at
faults. A set must be used only with the layout that it was generated
from: its header names the commit and the checksums of both netlists.

The chain lists give every flop in shift order. They are written by the scan
stage to ``build/mrr_top/scan_chains.txt`` and
``build/mrr_resolver/scan_chains.txt``, and the names inside a partition
take the instance prefix ``u_part<p>/``. Some chains end on data registers
without a reset, so ``scan_out`` can be unknown until a full load has been
shifted in. The four-state check of release 1.6 saw 6 of the 20 bits
unknown in some cycle after the reset.

Memory BIST
-----------

The BIST runs a March C- test (up w0, up r0 w1, up r1 w0, down r0 w1, down
r1 w0, up r0) over every word of all 18 SRAMs at once, through their BIST
ports at the full ``core_clk`` rate. To run it:

#. Stop the streams. While ``mbist_mode`` is 1 every ``hist{q}_ready`` is
   low and every clock of the block runs.
#. Set ``mbist_mode`` to 1 and hold it for the whole test.
#. Raise ``mbist_start``, as a pulse or as a level. A rising edge starts the
   march.
#. Wait for ``mbist_done``. The march took 2,569 ``core_clk`` cycles
   (18.7 us at 137.5 MHz) in the bench's ``mbist`` run (top sign-off).
#. Read ``mbist_fail[17:0]``. A bit at 1 marks an SRAM that returned other
   data than expected. ``mbist_done`` and ``mbist_fail`` hold until the next
   start or a core reset.

.. list-table:: Fail bits
   :header-rows: 1

   * - Bit
     - SRAM
     - Macro
   * - 4p (p = 0 to 3)
     - ``u_part<p>.u_hist_ram0``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - 4p+1
     - ``u_part<p>.u_hist_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - 4p+2
     - ``u_part<p>.u_list_ram0``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
   * - 4p+3
     - ``u_part<p>.u_list_ram1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
   * - 16
     - ``u_fifo_west.u_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - 17
     - ``u_fifo_east.u_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist

The march overwrites every SRAM. Apply a core reset before the streams start
again, since no bench run returns to streaming from ``mbist_mode`` without
one. The march passes on the RTL and on the synthesized and routed netlists
in the top sign-off, and on the routed netlists of release 1.5 in 2,569
cycles (``make march``). In the second simulation of that check, one cell
of ``u_part2.u_list_ram1`` (word 37, bit 50) held at 0 set exactly
``mbist_fail`` bit 11.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/mrr_top/`` and ``build/handoff/mrr_resolver/``, from the
routed database that the level's sign-off run read and the parasitics that
it extracted. The chip needs those of ``mrr_top``. The partition's views are
needed only to take the top apart or to time it flat. In the table,
``<level>`` is ``mrr_top`` or ``mrr_resolver``, ``<corner>`` is ``slow``,
``typ`` or ``fast``, and ``<mode>`` is ``func``, ``shift``, ``capture`` or
``mbist``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - one for each level
     - The full layout, with the kit's cell and SRAM layouts merged in, and
       at the top the partition's GDS. The rows hold only plain fillers, and
       no metal fill has been added.
   * - LEF abstract
     - ``<level>.lef``
     - Outline, signal pins with their antenna figures, supply pins (the
       taps at the top, the TopMetal1 straps in the partition), and every
       layer that the level routes on as an obstruction over the whole
       outline, with the pins cut out. Read it with the kit's technology LEF.
   * - Liberty
     - ``<level>_<corner>.lib``
     - Slow 1.08 V 125 C, typical 1.20 V 25 C and fast 1.32 V -40 C, each
       characterized from the routed level in every mode (see Top timing
       views and Partition timing views).
   * - Verilog
     - ``<level>.v``, ``<level>.pg.v``
     - The routed netlist without and with supply pins, fillers left out and
       antenna diodes kept. The top instantiates ``mrr_resolver`` four times
       and the FIFO SRAM twice, so link the partition's netlist for a flat
       view.
   * - SPEF
     - ``<level>_<corner>.spef``
     - Parasitics of the level's own nets, as sign-off extracted them. The
       slow and fast files scale the capacitance in their unit
       (``*C_UNIT 1.12 PF`` and ``0.88 PF``), so read them with a tool that
       honours it.
   * - SDC
     - ``<level>.<mode>.<corner>.sdc``
     - Clocks, case analysis, budgets as plain numbers (see Port budgets),
       crossings, derates and the drivers and loads assumed.
   * - IR maps and power figures
     - from ``make power`` and ``make ir-maps``
     - Static drop maps of each level and the power of each workload
       (*Physical flow*, section *IR maps*).
   * - Spare cells
     - ``<level>_spares.txt``, ``<level>_spares_report.txt``
     - Every spare cell for a metal-only change: instance, master, lower-left
       corner in um, orientation and cluster, one line each. The report
       gives the count and area of each kind, the cluster grid and the
       farthest any cell lies from a spare of each kind, and the checks
       that every spare is still unused and where placement put it.

For placement and routing, read the top's LEF. For chip timing, the Liberty
view of each corner stands for the block (see Top timing views). For the
closest timing, link the netlists of both levels and read one SPEF that joins them,
as the flat-timing check does with ``scripts/merge_spef.py`` (*Salzwedel-MRR
verification*, section *Flat timing beside sign-off*). Read apart, each
SPEF holds only its own level's part of a net that crosses a partition pin,
and the timer keeps only the driving level's part. The kit's fast SRAM
models are characterized at -55 C, and the fast corner pairs them with the
cells at -40 C. For LVS, use the GDS with the netlist that has supply pins.

Top timing views
~~~~~~~~~~~~~~~~

The top's Liberty views are characterized from the routed top with the
parasitics and the partition views of its sign-off, one session for each
mode and corner (*Back end*, section *Top timing views*). Each input
carries setup and hold (or recovery and removal) tables over the edge at
its clock pin (0.05 to 0.60 ns) and its own edge (0.01 to 1.0 ns), related
to ``apb_pclk`` for the APB ports and ``scan_in[19]`` and to ``core_clk``
for the rest. The checks carry the block's 5% derating. Each output carries
a late and an early clock-to-output arc over its load (0.001 to 0.30 pF),
told apart by the conditions ``core_clk`` and ``!core_clk`` (``apb_pclk``
and ``!apb_pclk`` on the APB side). These delay arcs are nominal, so
derate the instance's cell delays by 5% early and late, as the hand-off
SDCs do. The arcs hold the clock latency inside the block, and the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin
give the spread of that latency over the top's own registers.

An input's pin capacitance is its wire inside the block up to its buffer,
which lies within 100 um of the pin (*Back end*, section *Port buffers*),
and the buffer's input: at most 0.019 pF in the slow view of release
1.5. Three pins carry more: ``core_clk`` (0.087 pF) and ``apb_pclk``
(0.050 pF), which drive the clock trees' roots, and ``test_mode``
(1.30 pF), which reaches the partitions' drivers and the clock gates
without a buffer and is held constant in every mode.

Time the block in each mode with that mode's hand-off SDC, or at least its
case analysis and exceptions. Four pins have arcs of their own in some
modes, selected by ``when`` conditions on ``test_mode``, ``scan_en`` and
``mbist_mode``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arcs
   * - ``core_rst_n``, ``apb_presetn``
     - recovery only, without the block's clock latency, for the SDC's
       ``set_max_delay -ignore_clock_latency`` of one period (40 ns in
       shift, where the synchronizers are bypassed and each reset reaches
       every register of its clock)
   * - ``scan_en``
     - shift only, toward ``core_clk`` and, under the SDC's bound on
       crossings, toward ``apb_pclk``
   * - ``mbist_start``
     - mbist only

With a mode pin left free, a timer applies the arcs of every mode, which
is pessimistic. Every input is limited to a 1.0 ns edge and each clock pin
to 0.60 ns, the ends of their tables.

``make handoff-check`` times each view in a harness, a netlist that holds
one instance of ``mrr_top`` with the hand-off SDC of each mode and corner.
It compares the worst setup (or recovery) and hold (or removal) slack at
every port with the routed top timed as sign-off times it. The view may
read no port more than 0.020 ns above sign-off. The table gives, for the
top view check, the highest difference (the view's slack less sign-off's)
and the pessimism (sign-off's slack less the view's), whose median is
negative where most ports read optimistic.

.. list-table:: Top's views against the top's sign-off timing, by port (release 1.5)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Ports
     - Highest, ns
     - Worst pessimism, ns
     - Median pessimism, ns
   * - func
     - slow
     - setup
     - 428
     - +0.011
     - 0.012
     - -0.0103
   * - func
     - slow
     - hold
     - 426
     - +0.011
     - 0.012
     - +0.0115
   * - func
     - typ
     - setup
     - 428
     - +0.006
     - 0.007
     - -0.0060
   * - func
     - typ
     - hold
     - 426
     - +0.006
     - 0.007
     - +0.0067
   * - func
     - fast
     - setup
     - 428
     - +0.007
     - 0.008
     - -0.0074
   * - func
     - fast
     - hold
     - 426
     - +0.008
     - 0.008
     - +0.0082
   * - shift
     - slow
     - setup
     - 429
     - +0.011
     - 0.012
     - -0.0103
   * - shift
     - slow
     - hold
     - 427
     - +0.011
     - 0.012
     - +0.0115
   * - shift
     - typ
     - setup
     - 429
     - +0.006
     - 0.007
     - -0.0060
   * - shift
     - typ
     - hold
     - 427
     - +0.006
     - 0.007
     - +0.0066
   * - shift
     - fast
     - setup
     - 429
     - +0.007
     - 0.008
     - -0.0074
   * - shift
     - fast
     - hold
     - 427
     - +0.008
     - 0.008
     - +0.0082
   * - capture
     - slow
     - setup
     - 428
     - +0.011
     - 0.012
     - -0.0103
   * - capture
     - slow
     - hold
     - 426
     - +0.011
     - 0.012
     - +0.0115
   * - capture
     - typ
     - setup
     - 428
     - +0.006
     - 0.007
     - -0.0060
   * - capture
     - typ
     - hold
     - 426
     - +0.006
     - 0.007
     - +0.0067
   * - capture
     - fast
     - setup
     - 428
     - +0.007
     - 0.008
     - -0.0074
   * - capture
     - fast
     - hold
     - 426
     - +0.008
     - 0.008
     - +0.0082
   * - mbist
     - slow
     - setup
     - 429
     - +0.011
     - 0.012
     - -0.0103
   * - mbist
     - slow
     - hold
     - 427
     - +0.011
     - 0.012
     - +0.0114
   * - mbist
     - typ
     - setup
     - 429
     - +0.006
     - 0.007
     - -0.0060
   * - mbist
     - typ
     - hold
     - 427
     - +0.006
     - 0.007
     - +0.0066
   * - mbist
     - fast
     - setup
     - 429
     - +0.007
     - 0.008
     - -0.0074
   * - mbist
     - fast
     - hold
     - 427
     - +0.008
     - 0.008
     - +0.0082

The view reads no port more than 0.011 ns above sign-off. In every mode
and corner the inputs' setup and the outputs' hold read 6 to 11 ps high,
and the inputs' hold and the outputs' setup as much low, which points to a
clock that reaches the view's registers later than in the routed top. The harness's driver sees
the clock pin as one lumped capacitance, which is the
likely cause. It has not been separated from the other parts.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

You need the partition's views only to time the top from its parts. They
are characterized from the routed partition with its own derating, one
session for each mode and corner (*Back end*, section *Partition timing
views*). Each input carries setup and hold (or recovery and removal)
checks as tables over the clock pin's edge (0.05 to 0.60 ns) and the
input's edge (0.01 to 1.0 ns). Each output carries a late and an early
clock-to-output arc over its load, told apart by the conditions
``core_clk`` and ``!core_clk``, so a timer keeps both and uses the early one
for hold. Its delay arcs are nominal, so apply the partition's derating
(5% early and late) to the instance as a cell delay, as the top's SDC does.
Its checks already carry that derating. The outputs have no pin
capacitance, because the arcs drive the partition's own wire to the pin.

The modes differ at two pins. ``scan_en`` has arcs only with ``test_mode``
high, and in shift and capture (``test_mode`` high) the recovery arc of ``core_rst_n``
leaves the partition's clock latency out, as the top's SDC times that pin
from its port with ``set_max_delay -ignore_clock_latency``. Hold
``test_mode`` and ``mbist_mode`` constant by case analysis in every mode,
as the top's SDCs do. With a pin left free, a timer applies the arcs of
every mode, which is pessimistic. The inputs that the top drives keep a
0.20 ns edge limit. The neighbor inputs (``west_in_*``, ``east_in_*``,
``west_out_ready``, ``east_out_ready``) are limited to 1.0 ns and the clock
pin to 0.60 ns, the ends of their tables.

Against flat timing of the top with four partition netlists, in func, shift,
capture and mbist at slow and fast, the top timed on these views read no
endpoint more than 0.014 ns above flat timing in release 1.5, against a
bound of 0.020 ns. The median and worst pessimism
of each mode and corner are in the hand-off check's report
(``build/handoff/check.txt``); those of release 1.3 are in the run record
*Release 1.3*, section *Release runs, extra rules and hand-off of the
release*. The remaining
optimism comes from the clock pin, which the top's driver sees as a lumped
capacitance. Keep 0.02 ns at the partition's pins if you time the top on the
views alone.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of both abstracts carries ``ANTENNAGATEAREA`` (inputs),
``ANTENNADIFFAREA`` (outputs, and inputs with a diode), and
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` for each layer of
the level's own wires to it, computed from the routed database. Each
partition input has the partition's own diode at its gate, and its
diffusion area counts. Inside the top, a diode sits beside every gate that a
top input drives, unless that gate lies within 50 um of the pin (*Back end*,
section *Top routing*). The gate and diffusion areas carry no layer, so a
gate that the level reaches only through a higher layer counts on every
layer.

The top's release run now checks the partition's inputs for antennas. Its
report for release 1.0 noted "not checked, for want of ANTENNAGATEAREA in
the LEF: the inputs of mrr_resolver". Since release 1.1 the antenna check
carries no note. In the sign-off runs of release 1.5 it found 0 nets
breaking an antenna rule at either level.

Spare cells and metal-only changes
----------------------------------

Each level carries spare clusters for a logic fix after tape-out (the
specification's physical section, *Spare cells*, gives their contents and
grid). ``make handoff`` writes ``<level>_spares.txt`` with every spare cell's
instance, master, lower-left corner, orientation and cluster, and
``<level>_spares_report.txt`` with the counts, the grid and the farthest any
cell lies from a spare of each kind. Each partition instance carries its own
40 clusters, so a fix inside ``u_part2`` uses the spares of ``u_part2``. In
release 1.5 every standard cell of the partition lies within 192 um of a
spare of each kind (Manhattan distance between cell centres). The top's 54
clusters sit in the band, so the cells in the strip over the partitions
lie up to 1,124 um from a spare.

A metal-only change keeps the base layers, everything from the wells to the
contacts, and changes only the routing layers and their vias (Metal1 to
TopMetal1 in the partition, to TopMetal2 at the top). A spare is taken into
use by cutting its inputs from the cluster's tie net, wiring them to the
nets of the fix and wiring its output; its master, place and orientation
stay as they are. The spare register is already on the register clock, so
a fix that needs a state bit brings no clock wire. Take spares from the
clusters nearest the logic that changes, the buffer of a cluster where a
wire runs far, and run the flow's ECO stage on the changed netlist with
placement fixed, so that only the changed nets are routed again.

Sign-off judges such a change with two checks. The ``frozen`` check compares
the new layout with the released database, and for a metal-only change its
entry reads:

.. code-block:: toml

   [frozen]
   start = "build/mrr_resolver/final.odb"   # the released database
   keep = ["base_layers", "pins", "outline"]
   layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
   reason = "metal-only fix with spare cells"

``base_layers`` passes only when the same cells sit in the same places, so
a fix that adds, moves or resizes a cell fails it, whatever its metal.
``equiv`` then compares the changed netlist, register by register, with the
netlist synthesized from the corrected RTL (``files.synth``); a spare
register put to use must stand for the RTL's new register, and every
unused spare must still drive nothing. The project's spare-cell check
(``scripts/spare_cells.py``) fails on a spare whose output is wired, so a
cell taken into use is renamed in the same change, and the stuck-at
patterns are generated again, since the spare's faults leave the spare
line of the fault list.

Known limitations
-----------------

``signoff/pending`` lists no miss. These limitations concern integration:

- The release runs of both levels run the kit's main deck. Its extra rules
  ran once on each level's GDS of release 1.5, with the partitions and the
  kit's SRAMs as black boxes, and passed. Density was checked at neither
  level, and the GDS holds no metal fill.
- The split of the supply current among the five taps has not been solved
  on this grid.
- The stuck-at patterns reach 98.25% test coverage. Most faults left sit
  around the SRAMs, whose inputs no capture register observes, and at scan
  enables of registers that hold their own value. No transition-fault
  (at-speed) patterns are delivered.
- The top's hold margin is +0.081 ns at fast in its sign-off of release
  1.6, from ``u_fifo_west.write_data[40]`` into the west FIFO SRAM's
  ``A_DIN[40]``. Flat timing with the four partition netlists reads
  +0.081 ns as well.
- Setup at the top is +0.191 ns at slow in release 1.6, on the scan input
  ``scan_in[12]`` into ``u_part3`` (flat timing +0.180 ns, to the scan data
  input of ``u_mbist.second_captured[1]``). The worst functional path
  follows at +0.301 ns, from ``res_ready`` into ``u_merge.res_data[36]``.
  The scan inputs are timed at the functional period, so the chip must
  keep their input budget (3.6 ns from the mean clock arrival) in the
  functional and BIST modes too. The core reset's recovery from the
  synchronizer in ``u_test`` reads +0.371 ns at its worst, into
  ``u_fifo_east.write_pointer[5]``.

Runs cited
----------

.. list-table::
   :header-rows: 1

   * - Name on this page
     - Run
     - Record
   * - top sign-off and partition sign-off of release 1.6
     - whole ``signoff run`` of each level on the layout of release 1.6,
       which ended ``SIGNOFF PASS``, and flat timing after them
     - *Release 1.6*
   * - top sign-off
     - whole ``signoff run`` of ``mrr_top`` on the layout of release 1.5,
       which ended ``SIGNOFF PASS``
     - *Release 1.5*
   * - routed top
     - the routed database that the top sign-off read
     - the same
   * - partition sign-off
     - whole ``signoff run`` of ``mrr_resolver`` on the same layout, which
       ended ``SIGNOFF PASS``
     - the same
   * - routed partition
     - the routed database that the partition sign-off read
     - the same
   * - power check
     - ``make power`` and ``make ir-maps`` on the routed netlists and
       layouts of release 1.6, at the typical corner
     - *Release 1.6*
   * - top view check
     - the port comparison of ``make handoff-check`` on the routed top,
       sign-off parasitics and hand-off SDCs of the top sign-off, with the
       characterized views of this page
     - *Release 1.5*
