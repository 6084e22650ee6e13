Salzwedel-MRR specification
===========================

Salzwedel-MRR is the multi-return resolver of a glass-aware automotive lidar
SoC. It takes one 512-bin, 12-bit photon histogram per pixel from the
receiver front end and reports up to four returns per pixel, each with range,
amplitude, half-maximum width, a class (window, rain or target) and a score
that rewards agreement with the neighboring pixels. It is built in IHP SG13G2
and runs at 137.5 MHz (7.2727 ns). What you see at the ports, including the
exact arithmetic of every result field, is in the interface page; this page
describes how the block is built.

Structure
---------

The sensor's 256 columns are split into four quarters of 64. Each quarter has
its own histogram stream and its own copy of one hardened partition,
``mrr_resolver`` (instances ``u_part0``, west, to ``u_part3``, east). The top
level, ``mrr_top``, connects the partitions in a row, passes edge-column lists
between neighbors, merges their results into one stream and holds the APB
register file, configuration transfer, frame alignment, power-state control,
memory BIST and test access.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Cells at synthesis
     - Cells placed
     - SRAMs
   * - partition, four copies
     - ``mrr_resolver``
     - 25,690 each
     - 33,953 each
     - two 256x48, two 64x64
   * - top
     - ``mrr_top``
     - 6,072 of its own
     - 11,488 of its own
     - two 256x64
   * - block
     -
     - 108,832
     - 147,300
     - 18

The planned sizes are those of the synthesis at ``TAPS`` = 6. Cells are
standard cells, without the SRAMs and, at the top, without the partitions.
The synthesis figures come from the synthesis logs of the closure pass
(run record *Closure pass on both levels*), which count 25,694 and 6,078
instances with the macros. The trial synthesis of the run record *Partition
size against TAPS* gave 25,443 cells for the partition, and the edge
receivers' port registers of the RTL freeze raised that to 25,739 (run
record *RTL freeze*). The placed figures are the routed layouts that the
sign-off runs read, fillers aside. The partition's come from the closure
pass, and the top's from release 1.1, rebuilt on the characterized
partition views (run record *Release 1.1*).

The first estimate was 16,000 cells for each partition and 12,000 at the
top, or 76,000 placed cells for the block. The block places 147,300. The top
stays below its estimate, and the partition came out larger for these
reasons:

- It holds 4,566 flip-flops, and sequential cells take 55% of its
  standard-cell area at synthesis (223,683 of 410,387 um2). The SRAMs hold
  only the raw histograms and the previous row's lists, so the data that a
  stage needs at once is kept in registers: the filter window and adder
  pipeline (794 flops), the peak finder's candidates (469), the extractor's
  reads, accumulators and divider (806), the consistency stage's neighbor
  entries and picks (645), the histogram input (388), the classifier (324),
  two edge receivers with two slots and a port register each (239 each) and
  the BIST engine's capture registers (265).
- The kit's flip-flops all have an asynchronous reset, and every register
  becomes a scan flop with reset. Each of the 3,927 registers that need no
  reset gets a tie cell of its own on its reset pin, and the SRAMs' mask,
  delay and unused address pins take 454 more, so a placed partition holds
  4,381 tie cells.
- Clocks are gated only at the partition root and for the BIST engine. The
  kit's flip-flops have no enable, so the 2,795 registers with an enable
  hold their value through feedback logic.
- The back end adds 3,538 buffers and inverters for the clock tree and for
  repair, net of the synthesis buffers that it removes, and 346 antenna
  diodes. With the ties, they take the partition from 25,690 cells to
  33,953.

The tap count does not explain the difference. Six taps is the smallest
value allowed, and eight would add about 2,300 cells at synthesis (run
record *Partition size against TAPS*). No unit was reduced and no cell was
added to meet the estimate.

Partition pipeline
------------------

A partition takes one 48-bit beat (four bins) per cycle, so a pixel is 128
beats and the full rate is one pixel every 128 cycles, about 4.3 Mpixel/s
for the block. Each stage has 128 cycles per pixel and the block never
throttles a full-rate stream while its neighbors' streams keep pace with it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Timing
   * - ``mrr_hist_buffer``
     - registers the stream, counts beat, column and row, handles frame
       starts and alignment, writes each pixel into one of the two
       histogram SRAMs in turn
     - one write per beat
   * - ``mrr_matched_filter``
     - symmetric ``TAPS``-tap FIR with 4-bit coefficients, pre-adders and a
       pipelined adder tree, four outputs per cycle
     - on the incoming stream
   * - ``mrr_peak_finder``
     - local maxima above the threshold, keeps the four strongest
     - up to two maxima per cycle
   * - ``mrr_feature_extractor``
     - rereads a 16-word window around each peak from the SRAM written last:
       amplitude, half-maximum width, centroid (sequential divider)
     - 3 cycles from address to registered bin
   * - ``mrr_classifier``
     - window, rain or target by programmable thresholds
     - one return per cycle
   * - ``mrr_consistency``
     - scores the returns against the left pixel and the three pixels above,
       then picks them in order
     - one-cycle pick loop, four picks
   * - ``mrr_result_out``
     - one 64-bit word per return, at least one per pixel
     - skid buffer
   * - ``mrr_mbist_engine``
     - March C- over the partition's four SRAMs
     - on ``mbist_start``

The filter and peak finder run while a pixel streams in. During the next
pixel, the feature extractor rereads the finished buffer, and the classifier
and consistency stage then finish the pixel.

The extractor's window is bounded (16 words around each peak), so that four
windows, with their latency and the divider, fit in 128 cycles, whatever the
shape of the histogram. A broad hump, as from fog, saturates the width at 64
bins and limits the centroid to the window.

The SRAM read access is about 5.4 ns at the slow corner, so every ``A_DOUT``
goes straight into a register placed at the macro's pins. The reread is
address register, SRAM, ``A_DOUT`` register, then the bin select into the
registered bin.

The consistency stage computes everything that does not depend on earlier
picks ahead of its loop: base scores, the agreement bonus from the 16
neighbor entries and the 4x4 matrix of candidates that lie close in range.
The loop itself masks candidates close to the picks so far, applies the
penalty, takes the largest of four scores by six parallel comparisons and
updates the resolved list, in one cycle, because the next pick is scored
against the list that this pick updates.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_part*.u_hist_ram0``, ``u_hist_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - raw histograms, alternating by pixel, words 0 to 127
   * - ``u_part*.u_list_ram0``, ``u_list_ram1``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - resolved lists of the previous row, one word per column, alternating
       by row
   * - ``u_fifo_west.u_ram``, ``u_fifo_east.u_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - result FIFOs, west for partitions 0 and 1, east for 2 and 3

The kit has no 48-bit macro shallower than 256 words, so the histogram
SRAMs use half their depth. Every macro sits behind a wrapper
(``mrr_sram_256x48``, ``mrr_sram_64x64``, ``mrr_sram_256x64``) that ties
``A_DLY`` high, drives ``A_MEN`` only in a cycle that reads or writes, and
routes the BIST ports. ``A_BIST_CLK`` takes the same clock net as ``A_CLK``,
and ``A_BIST_EN`` follows ``mbist_mode``.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 7.2727 ns in func and mbist, 40 ns in shift and capture
     - partitions, FIFOs, merge, frame alignment, power control, BIST
   * - ``apb_clk``
     - ``apb_pclk``
     - 20 ns in func and mbist, 40 ns in shift and capture
     - APB register file, asynchronous to ``core_clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Purpose
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
     - normal operation
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_mode`` 0
     - scan shift at 25 MHz on both clocks
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0, ``mbist_mode`` 0
     - the capture cycle of a stuck-at pattern, one clock pulse at 25 MHz
   * - ``mbist``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 1
     - at-speed march through the SRAMs' BIST ports

Setup uncertainty is 220 ps and hold uncertainty 50 ps on every clock in
every mode, and OCV is 5% early and late on cells and nets. Both resets are
asynchronous, active low and released through a synchronizer in their own
domain, which ``test_mode`` bypasses so that the tester controls reset.

Each partition's clock passes a root clock gate (``sg13g2_slgcp_1`` behind
``mrr_clock_gate``, test enable on ``test_mode``) at its clock pin, and every
register and SRAM clock pin of the partition hangs on that gated tree. The
enable comes from a top flop next to the partition's clock pin, so it has a
full cycle to reach the gate. The top gates the clocks of each result FIFO,
the merge and its BIST engine the same way.

The only crossings between the two clocks are the configuration transfer,
a four-phase request and acknowledge through ``mrr_sync`` with a transfer
register that holds still until the acknowledge, and the core's reload
request. Each carries a ``set_max_delay -ignore_clock_latency`` of one
``core_clk`` period with ``set_false_path -hold``. No multicycle path is
used.

Timing budgets
--------------

At the top, histogram ports carry 2.9 ns of outside delay, result ports
3.6 ns and APB ports 9 ns, against ``apb_clk`` for APB and ``core_clk``
otherwise. Every partition port is registered inside the partition, except
``pwr_clk_en``, which drives the root clock gate's enable. The edge-list
receivers capture valid, tag and data at the port and decode the tag one
cycle later. In the top, the partitions' ``frame_wait``, ``frame_number``
and ``frame_empty`` pass through a register before the frame-number
compare, so that no path runs from a partition pin through that compare.
Port budgets
count from the mean clock arrival at the registers, so clock latency cancels
in them. The top's tree balances its own registers with the partitions'
registers. Each partition's clock pin is clocked earlier than the top's
registers by the clock-tree latency that its Liberty view states, and the
views carry that latency in their arcs (DR-22).

Power
-----

Static IR drop must stay within 2% at 1.25 times full-load power. The
levels' drops add, so the budget is shared between them: 0.4% to the
partition and 1.6% to the top at that power. Static drop scales with the
current, so at full-load power, where sign-off measures it, the limits are
0.4 / 1.25 = 0.32% for the partition and 1.6 / 1.25 = 1.28% for the top.

The first share was 0.6% and 1.4%. The routed partition dropped only 0.13%
at full load against its 0.48%, because its TopMetal1 straps lie 75.6 um
apart over a 1.4 mm die and each strap is a supply pin. The top feeds a
5.9 mm row from five taps per rail, so most of the drop arises there, and
the budget was moved to it.

The idle target (15% of full load) and the partial-load target (35%, one
quarter streaming) count standard-cell power on the routed netlists. Idle
relies on the partition root gates, the gated FIFO, merge and BIST clocks
and SRAM enables that are low in every idle cycle. Partial load relies on
disabled partitions staying OFF, on edge traffic never waking a disabled
neighbor, and on each FIFO's clock being stopped while it is empty and both
of its writers are idle or disabled.

Floorplan
---------

The partition is a 3:2 rectangle at 56% utilization, counting standard cells
and macros over the core. Its four macros take 242,700 um2 (two 596.48 by
118.78 um and two 784.48 by 64.36 um).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - both histogram SRAMs, flush with the north edge, pins facing south,
       with a channel between them that carries the histogram input from the
       north pins; halos of 10 um on the channel side and none on the core
       edges
   * - under the north band
     - input registers, matched-filter adder trees and peak finder, against
       the histogram SRAMs' pins
   * - centre
     - feature extractor and classifier
   * - south-west
     - both list SRAMs, the lower one with its pins facing north and the
       upper one with its pins facing south, with a channel of at least
       100 um between them that holds both SRAMs' registers; halos of 10 um
       on the facing edges
   * - east of the list channel
     - consistency stage, against the channel's opening
   * - south-east
     - result output and the south pins

With ``A`` the standard-cell area, the core area is ``(A + 242,700) / 0.56``
and, at 3:2, the core width is ``sqrt(1.5 * core area)``. The two histogram
SRAMs side by side, with the channel halos, need a core at least 1,213 um
wide, which holds while ``A`` is at least 306,600 um2. Below that floor the
histogram SRAMs are stacked in the north band with the input channel beside
them. The flow checks the outline against this floor after every synthesis.

Pins: histogram on the north edge, neighbor lists on the west and east edges
(``east_out_*`` at the same heights as ``west_in_*``, and ``east_in_*`` as
``west_out_*``, so that the wires across a channel run straight), and
results, configuration, power, clock, reset and test on the south edge.

The four partitions sit in a row, ``u_part0`` to the west, with channels of
30 um between them. The top's own logic lies in a band under them: the west
FIFO under the boundary of partitions 0 and 1, the east FIFO under that of 2
and 3, and the merge, register file, configuration transfer, frame
alignment, power controller, BIST controller and test access in the middle,
next to the result and APB pins on the south edge. Histogram pins lie on the
top's north edge straight above each partition's ``hist_*`` pins.

Partitions route signals on Metal1 to TopMetal1, and the top adds TopMetal2.
The partition grid is Metal1 rails, Metal5 straps that cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are the partition's supply
pins. The top's TopMetal2 straps cross the partitions' TopMetal1 straps, and
TopMetal1 straps in the channels and margins join the north and south
edges. The chip's core ring feeds the block through five taps per rail on
TopMetal2, placed alternately on the north and south edges; they are the
top's only supply pins.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a logic fix found after
tape-out can be made by changing metal and vias only. Each cluster holds the
cells below, side by side in two rows, with its own tie cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Count
     - Use in a fix
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - AND and OR of either polarity, with the inverters
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - OR and AND of either polarity, with the inverters
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - an inversion at the input and the output of the same fix
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - AND-OR with inverted output in one stage
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - OR-AND with inverted output in one stage
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a selection or a bypass
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - drive for a longer wire, or a delay
   * - ``dff``
     - ``sg13g2_dfrbp_1``
     - 1
     - a state bit with reset, with both ``Q`` and ``Q_N``
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - hold the unused inputs; a fix can take a constant from them

With both a complex gate of each polarity and both simple gates, most
one-term or two-term changes of a logic cone fit in one cluster without a
second inversion stage. The register has both outputs because a fix that
needs the inverted state would otherwise spend an inverter. The smallest
drive strengths keep the clusters cheap; a fix on a critical path uses the
buffer or a spare of a neighbouring cluster.

Every input is tied to a tie cell of its own cluster, at most eight loads per
tie cell, and every output is left open. The register's clock pin is the
exception: it is on the level's register clock (the gated core clock in the
partition, ``core_clk`` at the top), with ``D`` and ``RESET_B`` tied low, so
it holds 0. A register with a tied clock is unclocked to the timer, which
sign-off does not accept, and a fix that needs a state bit would otherwise
have to bring a clock to it, which a metal-only change cannot do without
disturbing the tree.

The clusters lie on a regular grid over each level's standard-cell area,
each at the free place nearest its grid point. A grid point that falls on
an SRAM with no free rows within half a pitch gets no cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Pitch (um)
     - Clusters
     - Cells
   * - partition, over the core
     - 8 by 5
     - 178.1 by 189.8
     - 40
     - 560, 6,387 um2
   * - top, over the band under the partitions
     - 30 by 2
     - 195.5 by 117.2
     - 54 (none under the FIFO SRAMs)
     - 756, 8,622 um2

Both grids keep within the 200 um pitch that a fix needs, and the
partition's die is sized for the specified 56% utilization with its
clusters placed. The top's channels are
kept plain, and the strips over and beside the partitions hold only port
buffers, ties and diodes, so the top's clusters sit in the band. The spare cells are placed and
fixed before any repair, kept out of the scan chains and marked do-not-touch,
so that no repair sizes, moves or removes them. Their names give the cluster
and kind, ``spare_x<column>y<row>_<kind>_<n>``, and their tie nets end in
``_low_<n>`` and ``_high_<n>``.

Test
----

The design has full scan. Chains 4p to 4p+3 run through partition p on its
``scan_in[3:0]`` and ``scan_out[3:0]``, which the RTL declares; chains 16 to
18 run through the top's core registers and chain 19 through its APB
registers. Chains are stitched by location after placement, and no chain
ends on a synchronizer's first stage. Memory BIST covers all 18 SRAMs and is
written as RTL.

Scan test protocol
~~~~~~~~~~~~~~~~~~

The stuck-at patterns are applied through the top's ports alone, on the
tester's 25 MHz clock. Each tester cycle is 40 ns long. Every input other
than a clock or a reset changes at 0 ns, outputs are compared at 20 ns, a
clock pulse is high from 25 ns to 35 ns, and a reset pulse is low over the
same interval, so that every kind of capture compares its outputs before its
pulse. An input therefore changes 15 ns after the rising edge before it
and 25 ns ahead of the next, and an output is compared 35 ns after the edge
that launched it and 5 ns before the next. This fits the 16 ns that the
``shift`` and ``capture`` constraints leave outside the block at every
port.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift cycle
     - Capture cycle
   * - ``test_mode``
     - 1
     - 1
   * - ``mbist_mode``, ``mbist_start``
     - 0
     - 0
   * - ``scan_en``
     - 1
     - 0
   * - ``core_clk``, ``apb_pclk``
     - one pulse on both
     - one pulse on one of them, or none in a reset capture
   * - ``core_rst_n``, ``apb_presetn``
     - 1
     - 1, or one low pulse on both in a reset capture
   * - ``scan_in[19:0]``
     - chain data
     - 0
   * - other inputs (``hist*``, ``res_ready``, APB)
     - 0
     - the pattern's values
   * - ``scan_out[19:0]``
     - compared during unload
     - compared
   * - other outputs
     - not compared
     - compared

A pattern is a load, a capture cycle and an unload, and a core capture
may take up to four cycles as described below. The load takes as
many shift cycles as the longest chain (1,142 flops in a partition chain).
A shorter chain takes padding bits first, so that the bit applied in load
cycle k ends at position L - 1 - k, where L is the longest chain's length
and position 0 is the flop next to ``scan_in``. The unload of one pattern
is the load of the next: in unload cycle k, ``scan_out`` of a chain of
length n shows position n - 1 - k, and only cycles k < n are compared.

There are three kinds of capture:

.. list-table::
   :header-rows: 1

   * - Capture
     - Pulse
     - Registers that change
   * - core
     - ``core_clk``
     - every register clocked by ``core_clk``, gated or not
   * - APB
     - ``apb_pclk``
     - every register clocked by ``apb_pclk``
   * - reset
     - ``core_rst_n`` and ``apb_presetn`` low, no clock
     - every register with a reset returns to its reset value

Only one clock pulses in a capture. A path between the two clocks is
launched by the last shift edge and captured at least one tester period
later, and the ``capture`` constraints bound it as ``shift`` does. Hold
between the clocks does not arise, because the register that would see the
new value does not pulse in the same capture.

A core capture can also take two to four capture cycles in a row, so that a
pattern can write a word into an SRAM and read it back. Each of them is a
core capture cycle: ``scan_en`` is 0, the inputs hold the pattern's values
in every cycle, and ``core_clk`` pulses once. Registers and SRAMs change at
each pulse. Outputs are compared in the first cycle only, before its pulse,
and the unload that follows shows the registers after the last pulse. The
pulses are one tester period apart, which the ``capture`` constraints
cover. The SRAM macros allow no read, write or write-through in the cycle
before or after ``A_BIST_EN`` changes (the kit's SRAM data sheet, section
*Operation Tables*). Such a pattern therefore loads 0 into the registers
that drive ``A_BIST_EN`` (``mbist_mode_q``, ``u_mbist.bist_active``) and
into the chain position that shifts into each of them at the last shift
edge, so that every ``A_BIST_EN`` is 0 from the last shift cycle through
the last capture cycle. An SRAM whose ``A_BIST_EN`` is not held so counts
as unknown for the whole pattern, and nothing that depends on it is
compared.

In ``test_mode`` every clock gate's test enable is high, so each gated
clock (the partitions' root gates, the FIFOs', the merge's and the BIST
engines') pulses with its root in every shift and capture cycle. The
functional enables, ``pwr_clk_en`` among them, are not seen in test, and a
fault that only changes one of them is untestable under this protocol.
``test_mode`` also hands both resets from the ports straight to the
registers, past the reset synchronizers, whose flops are ordinary scan
flops. The reset capture checks every register's reset path.

``mbist_mode`` is 0, but each SRAM's ``A_BIST_EN`` comes from a scan
register (``mbist_mode_q`` in the partition, ``u_mbist.bist_active`` at the
top), so it can change in any shift cycle. The SRAMs' contents are unknown
once a pattern has been loaded, so their outputs are unknown in a capture
of one cycle, and a capture may write an SRAM at whatever address its pins
hold, which does no harm. In a capture of several cycles an output becomes
known when a pulse reads a word that an earlier pulse of the same capture
wrote. An unload bit or an output is compared only where the fault-free
value is known: the registers that take ``A_DOUT`` and any value that
depends on an SRAM output are masked unless such a read has made them
known, and padding bits are masked.

The pattern set opens with a chain test. It loads a fixed pseudo-random
sequence into every chain, then unloads and compares it while loading a
second such sequence, which is compared in turn while the first pattern
loads. It has no capture cycle. A stuck or broken scan path, a stuck scan
enable at a register and a stopped clock show in it.

The partition's own patterns drive its ports as the top does in test:
``test_mode`` 1, ``mbist_mode`` 0, ``part_id`` 0, the clock and the reset
as the top's ports give them, and every other input from a scan register
of the top, so free in each capture.
