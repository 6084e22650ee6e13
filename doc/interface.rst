Salzwedel-MRR interface
=======================

Salzwedel-MRR takes four photon-histogram streams, one for each quarter of
the sensor's 256 columns, resolves up to four returns per pixel and sends one
or more 64-bit result words per pixel on a single output stream. Software
programs it over APB. This page gives everything that you can see at the
ports of ``mrr_top`` and of the partition ``mrr_resolver``, with the exact
arithmetic of every result field, so that a testbench can be written from it
alone.

All clocks are rising-edge. A valid/ready transfer completes on a rising
edge at which both valid and ready are 1. A sender never withdraws valid or
changes the payload before the transfer completes.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz (7.2727 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hist{q}_valid``
     - in
     - 1
     - core_clk
     - histogram beat valid, quarter q (0 to 3)
   * - ``hist{q}_ready``
     - out
     - 1
     - core_clk
     - histogram beat accepted
   * - ``hist{q}_sof``
     - in
     - 1
     - core_clk
     - beat is the first beat of a frame
   * - ``hist{q}_frame``
     - in
     - 4
     - core_clk
     - frame number, read only with ``hist{q}_sof``
   * - ``hist{q}_data``
     - in
     - 48
     - core_clk
     - four 12-bit bins
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - result word accepted
   * - ``res_data``
     - out
     - 64
     - core_clk
     - result word
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - error response
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - core_clk
     - scan chain outputs
   * - ``mbist_mode``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``mbist_start``
     - in
     - 1
     - core_clk
     - starts the march test, rising edge
   * - ``mbist_done``
     - out
     - 1
     - core_clk
     - every engine has finished
   * - ``mbist_fail``
     - out
     - 18
     - core_clk
     - one bit for each SRAM, valid with ``mbist_done``

``hist{q}_frame`` was added to the plan's port list (see the review table,
cases 1 and 3 of the second review). A front end must increment it by one,
modulo 16, at every ``hist{q}_sof``, including a restart, and must give the
same frame the same number in every quarter.

Histogram stream
----------------

A pixel is 128 beats. Beat ``i`` (0 to 127) carries bins ``4i`` to ``4i+3``;
bin ``4i+k`` is in ``data[12k+11:12k]``. Pixels arrive column by column,
64 to a row, and rows follow each other until the next ``hist_sof``. A frame
may have any number of rows from 1 to 256; the row number counts modulo 256.

The beat with ``hist_sof`` is beat 0 of row 0, column 0 of a new frame. A
``hist_sof`` on a beat that is not the first of a pixel also starts a new
frame: the partial pixel before it is dropped, and the pixels already
complete are still resolved as pixels of the old frame. A pixel whose 128
beats never all arrive gives no result.

A partition holds ``hist_ready`` low while the core is in reset, until the
core copy of the configuration has been loaded, while its quarter is
disabled, and while its pipeline is full. Before the first frame after a
reset or a change of the enabled quarters it accepts and drops beats until a
beat with ``hist_sof`` arrives, as the section on frame alignment describes.

Processing parameters are sampled at each accepted ``hist_sof`` beat, or,
for a beat that the alignment holds, when its frame starts in step 4. They
apply to every pixel of that frame.

Each partition sustains one pixel every 128 cycles. From beat 1 of the first
pixel after an alignment on, it keeps ``hist{q}_ready`` high in every cycle in
which its stream offers a beat, as long as ``res_ready`` stays high, the lists
that it needs from its neighbors have arrived, and the drift bound below holds
back no frame start, so frames back to back never slow it down. A beat offered
after the partition has gone to sleep (state SLEEP) waits at most 6 cycles for
the wake, so it completes no later than the seventh rising edge of
``core_clk`` at which it is offered. Outside ``mbist_mode``, an enabled
partition has gone to sleep after 1,000 cycles in which it held nothing and
saw no valid at its ports. It holds nothing after a core reset, and when its
stream stands at a pixel boundary, every word of its pixels has left on
``res_data`` and its neighbors have taken its edge lists. The sustained rate
of a quarter is the number of cycles from the acceptance of the first beat of
its second pixel to the acceptance of the first beat of its last pixel,
divided by the number of pixel periods between them (the pixels of the stream
less two). It must not exceed 128. The first pixel is left out because the
alignment holds its ``hist_sof`` beat, and the section on frame alignment
bounds that delay.

Neighboring partitions run at most 7 frames apart, so that the modulo-16
frame compares of the edge-list exchange stay exact. Outside an alignment, a
partition takes a ``hist_sof`` beat that starts frame ``F`` only when every
enabled neighbor has started frame ``F-7`` or a later one. It counts a
neighbor as having started frame ``E+1`` once it has received the neighbor's
end message ``E``. Until an end message has arrived since the last alignment,
it counts the neighbor as having started the frame that the alignment
started. A neighbor that has sent a closing end message is not counted. While
it counts a neighbor, the partition also holds the beat until its own current
frame (see *Edge-list exchange*) is ``F-7`` or a later one, so that frames
which restart faster than its pipeline drains never move the current frame by
more than 7. While the bound holds the beat back, ``hist{q}_ready`` falls
once the two-beat input register is full. Each such wait is for the
partition's own pipeline or for a neighbor in an earlier frame, and a
partition sends its next end message once its pipeline holds no pixel of a
frame before its input's, so the bound adds no deadlock while every enabled
stream moves. A frame in which no pixel completes counts like any other.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - quarter
     - quarter (partition index 0 to 3)
   * - 61:54
     - row
     - row in the frame, modulo 256
   * - 53:48
     - column
     - column in the quarter, 0 to 63
   * - 47:46
     - index
     - position of this return in the resolved order, 0 to 3
   * - 45:43
     - count
     - number of returns of the pixel, 0 to 4
   * - 42:41
     - class
     - 0 none, 1 window, 2 rain, 3 target
   * - 40:28
     - range
     - centroid, in 1/16 bin
   * - 27:16
     - amplitude
     - raw bin at the peak
   * - 15:9
     - width
     - bins at or above half maximum, 1 to 64
   * - 8:0
     - score
     - consistency score at the pick

A pixel with ``count`` returns gives ``count`` words, with ``index`` 0 to
``count-1`` in that order. A pixel with no return gives one word with
``count`` 0 and ``index``, ``class``, ``range``, ``amplitude``, ``width`` and
``score`` all 0. Words of one quarter leave in the order of their pixels.
Words of different quarters may interleave in any order, with one rule of
fairness: while both result FIFOs (quarters 0 and 1 in the west FIFO,
quarters 2 and 3 in the east FIFO) hold words, the output takes them from
the two FIFOs in turn.

Result arithmetic
-----------------

Each value below is an unsigned integer unless it says otherwise. ``x[n]``
is raw bin ``n`` of the pixel (0 to 511) and is 0 outside that range.

Matched filter
~~~~~~~~~~~~~~

``TAPS`` is the number of filter taps (6 in this design) and
``H = ceil(TAPS/2)``. The coefficients ``c[0]`` to ``c[H-1]`` are 4 bits each
(register ``COEF``). The symmetric impulse response is
``h[k] = c[min(k, TAPS-1-k)]`` for ``k`` = 0 to ``TAPS-1``, so ``c[0]`` is
the outer pair. The filtered bin is::

    f[n] = sum over k = 0 .. TAPS-1 of h[k] * x[n + k - floor(TAPS/2)]

for ``n`` = 0 to 511. With 6 taps, ``f[n]`` spans ``x[n-3]`` to ``x[n+2]``
and needs 19 bits.

Peak finder
~~~~~~~~~~~

Bin ``n`` is a peak when ``f[n] > f[n-1]``, ``f[n] >= f[n+1]`` and
``f[n] >= PEAK_THR``, with ``f[-1] = f[512] = 0``. The first bin of a flat
top is therefore the peak. The four peaks with the largest ``f[n]`` are
kept, a tie going to the lower bin, and are numbered 0 to 3 in that order
(candidate number). ``count`` is the number kept.

Feature extractor
~~~~~~~~~~~~~~~~~

For a peak at bin ``p`` the window is 16 words of the raw histogram,
bins ``b0`` to ``b0+63``, with ``b0 = 4 * clamp(floor(p/4) - 7, 0, 112)``.

- ``amplitude = x[p]`` and ``half = floor(amplitude / 2)``.
- The region is the longest run of bins ``i`` in the window that contains
  ``p`` and has ``x[i] >= half`` for every bin. It ends at the window's edge
  where the run does.
- ``width`` is the number of bins in the region.
- With ``S = sum of x[i]`` and ``M = sum of (i - b0) * x[i]`` over the
  region, ``range = 16*b0 + floor(16*M / S)``. If ``S`` is 0,
  ``range = 16*p``.

Classifier
~~~~~~~~~~

- window (1) if ``floor(range/16) < WINDOW_BINS``;
- otherwise rain (2) if ``width >= RAIN_WIDTH`` and ``amplitude < RAIN_AMP``;
- otherwise target (3).

Consistency stage
~~~~~~~~~~~~~~~~~

The neighbor lists of pixel (row ``r``, column ``c``) of quarter ``q`` are
the resolved lists of up to four pixels of the same frame:

- left: (``r``, ``c-1``) in quarter ``q``, when ``c > 0``;
- above left: (``r-1``, ``c-1``), when ``r > 0``; for ``c = 0`` this is
  column 63 of quarter ``q-1``, used only when quarter ``q-1`` is enabled;
- above: (``r-1``, ``c``), when ``r > 0``;
- above right: (``r-1``, ``c+1``), when ``r > 0``; for ``c = 63`` this is
  column 0 of quarter ``q+1``, used only when quarter ``q+1`` is enabled.

A list that is not used, that belongs to a pixel that gave no result, or
that its sender has declared missing (see the edge-list exchange) counts as
four invalid entries. A resolved list is four 16-bit entries
``{valid, class[1:0], range[12:0]}``, entry ``k`` being the ``k``-th pick.

For each candidate ``j``:

- ``base[j] = floor(amplitude[j] / 16)``;
- ``agree[j]`` is the number of valid neighbor entries, out of the 16, with
  the same class as ``j`` and ``|range - range[j]| <= AGREE_TOL``;
- ``total[j] = base[j] + BONUS * agree[j]`` (9 bits, at most 495);
- ``close(j, k)`` holds when ``|range[j] - range[k]| <= SEPARATION``.

The candidates are then picked one at a time, ``count`` picks in all. At each
pick, every candidate not yet picked has the effective score
``total[j] - PENALTY`` (0 if that is negative) when it is close to any
candidate already picked, and ``total[j]`` otherwise. The candidate with the
highest effective score is picked, a tie going to the lower candidate number.
The pick's effective score is its ``score`` field, and the pick order is the
``index`` field and the order of the resolved list.

Configuration registers
-----------------------

Registers are 32 bits at word addresses. Writes change only the staging
copy. A write of 1 to ``COMMIT`` bit 0 transfers the whole staging set to
the core at once. The core then uses either the set it had or the complete
new set, never a mixture, whatever cycle an APB write or an APB reset falls
in. A commit made while an earlier transfer is still in flight is held, and
its transfer starts as soon as the earlier one has finished, with the
staging values of that moment. A second commit in that time adds nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - 0x4D52_5201
     - read only
   * - 0x004
     - ``ENABLE``
     - 3:0
     - 0x0
     - quarter stream enables, bit q for quarter q
   * - 0x008
     - ``COEF``
     - 23:0
     - 0x00_4321
     - ``c[i]`` in bits ``4i+3:4i``; with 6 taps only ``c[0]`` to ``c[2]``
       are used
   * - 0x00C
     - ``PEAK_THR``
     - 19:0
     - 0x0_0800
     - peak threshold on ``f[n]``
   * - 0x010
     - ``WINDOW``
     - 8:0
     - 0x010
     - ``WINDOW_BINS``
   * - 0x014
     - ``RAIN``
     - 6:0, 27:16
     - 0x0200_000C
     - ``RAIN_WIDTH`` in 6:0, ``RAIN_AMP`` in 27:16
   * - 0x018
     - ``SCORE``
     - 7:0, 11:8, 23:16, 31:24
     - 0x2030_0420
     - ``AGREE_TOL`` in 7:0, ``BONUS`` in 11:8, ``SEPARATION`` in 23:16,
       ``PENALTY`` in 31:24
   * - 0x01C
     - ``COMMIT``
     - 0
     - 0
     - write 1 to commit; reads 1 while a commit is held or in flight

Bits not listed read 0 and ignore writes. A read or write of any other
address, or a write to ``ID``, completes with ``apb_pslverr`` high and
changes nothing. Every transfer completes with no wait state: ``apb_pready``
is high in the access phase.

A change of ``ENABLE`` reaches the partitions only through frame alignment
(below). The other fields are sampled by each partition at its next accepted
``hist_sof``, or, for a beat that the alignment holds, when its frame starts
in step 4.

Frame alignment
---------------

The four partitions exchange edge lists, so they must process the same frame
numbers. The top aligns them after a core reset and after every committed
change of ``ENABLE``. A commit that leaves ``ENABLE`` at its value starts no
alignment. An alignment runs as follows:

1. Every partition that is enabled before and after the change continues its
   frame until the next beat with ``hist_sof`` reaches it, takes that beat
   into its input register and holds it there, accepting at most one further
   beat, which waits behind it. Once it has resolved every complete pixel
   before the held beat, it sends a closing end message to its neighbors. A
   partition that is newly enabled accepts and drops beats until a beat with
   ``hist_sof`` arrives, and holds that beat in the same way. After a core
   reset every enabled partition is newly enabled.
2. A partition that is disabled by the change stops accepting beats at once.
   It resolves every pixel whose 128 beats have completed at the port,
   including beats still in its input register, drops its partial pixel,
   and then sends a closing end message to its neighbors.
3. When every partition has drained and every enabled partition holds a
   ``hist_sof`` beat, the top compares their frame numbers. The newest number
   ``F`` is the one from which no other lies 1 to 7 ahead, modulo 16. Each
   partition that holds an older frame drops its held beat and the rest of
   that frame and holds the next ``hist_sof`` beat; the comparison is then
   made again. The held frames must lie within 7 of each other, so a stream
   must not bring to an alignment a ``hist_sof`` beat 8 or more frames
   behind another enabled stream.
4. When every enabled partition holds frame ``F``, the top clears the edge-list
   slots of every partition, applies the new enable set, and lets every
   enabled partition start its frame from the held beat in the same cycle.

If a stream that must deliver a ``hist_sof`` never does, the other quarters
wait. A restart in one quarter (a ``hist_sof`` while running) does not align
the others; the edge-list exchange lets them finish their frame.

If ``ENABLE`` changes again before the partitions start their frames in step
4, the alignment starts again at step 1 with the newest value, counted from
the set that applied before the first change. The earlier value is never
applied, and a quarter that only the earlier value enabled is stopped. A
partition that already holds a ``hist_sof`` beat keeps it if the newest
value enables it. A partition that the earlier value stopped has lost the
rest of its frame, so if the newest value enables it again it waits for a
``hist_sof`` like a newly enabled one. It still sends its closing end
message and then drops every edge-list message until the slots are cleared
in step 4, because its neighbors' lists of the stopped frame would otherwise
fill its slots and block them before they reach their own frame start
(DR-23).

Latency after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``ENABLE`` has been committed before a core reset and every enabled
stream offers its ``hist_sof`` beat from the release on, each enabled
partition accepts beat 1 of its first pixel at most 49 ``core_clk`` cycles
after ``core_rst_n`` rises, with ``apb_pclk`` at 50 MHz. The cycles are the
rising edges of ``core_clk`` after the release, up to and including the one
at which beat 1 is accepted. The ``hist_sof`` beat itself is accepted earlier
and held, and from beat 1 on the stream runs at full rate. A front end that
starts its first frame at the release therefore waits at most this long
before the block takes its beats at full rate. The bound is the sum of the
steps below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``core_clk`` cycles
   * - Release of the core reset through its two-stage synchronizer, with one
       cycle for the asynchronous edge
     - 3
   * - Reload of the committed set. In the worst case the reset has cut a
       reload handshake short, and that handshake must end before the next
       one loads the set: 8 ``apb_pclk`` cycles (22 at 50 MHz) and 8
       ``core_clk`` cycles
     - 30
   * - Alignment: start, wake, eight cycles for the partitions' status to
       settle, compare and clear, ``frame_go``
     - 12
   * - Partition: ``frame_go`` register, held beat written, ready raised,
       beat 1 accepted
     - 4
   * - Total
     - 49

Edge-list exchange
------------------

The top connects ``east_out`` of partition ``q`` to ``west_in`` of partition
``q+1`` and ``west_out`` of ``q+1`` to ``east_in`` of ``q``. A message is a
valid/ready transfer with a 13-bit tag and 64 data bits:

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
   * - 12
     - kind: 0 list, 1 end
   * - 11:8
     - frame number
   * - 7:0
     - row of a list, 0 in an end message and 1 in a closing end message

A list message carries the resolved list of column 63 (on ``east_out``) or
column 0 (on ``west_out``) of one row, in the layout of the resolved list
above. An end message ``F`` tells the receiver that the sender will send no
more lists of frame ``F`` or of any frame before it (1 to 7 behind, modulo
16). A partition sends the end message ``F-1`` when its consistency stage
starts the first pixel of frame ``F``. When its input has started frame
``F`` and no complete pixel of an earlier frame is left in the partition, it
sends the end message ``F-1`` at once, without waiting for a pixel of
``F``, so that frames in which no pixel completes are covered as well. It
sends nothing toward a disabled neighbor.

A closing end message tells the receiver that the sender will send no more
lists at all until the slots are cleared in step 4 of the frame alignment.
A partition sends one to each enabled neighbor, after its last list, in two
cases:

- a change of ``ENABLE`` disables it;
- it is enabled before and after a change, holds its ``hist_sof`` beat for
  the alignment, and has resolved every complete pixel before that beat.

Its frame field names the newest frame that the partition has started (at
``frame_go`` or at a ``hist_sof`` beat that it did not hold), even if no
pixel of that frame has reached its consistency stage. A partition that has
started no frame since its last ``frame_clear`` sends no closing end
message. The closing end message is needed because in an alignment a
neighbor can wait for a list of a frame that no ordinary end message will
cover. A partition that holds its next frame's start beat starts no pixel
before ``frame_go``, and a disabled partition never starts the frame that
its neighbor has run ahead into.

The receiver keeps two list slots and the latest end message for each side.
It takes every message into a register at its port and files it in the next
cycle. It raises ready while it has a free slot, and holds ready low in the
cycle after each message that it accepts. The partition's current frame is
the frame of the latest pixel that its consistency stage has started, or
the input's frame once the partition has sent the end message before it
without a pixel. A list of a frame older than the current frame when the
list is filed is dropped. When the consistency stage needs the list of
frame ``F`` and row ``r`` from a side, it takes the slot that holds it and
frees the slot. If no slot holds it, it uses an empty list when the latest
end message from that side covers ``F``, or, whatever ``F`` is, when a
closing end message has arrived from that side since the slots were last
cleared. Otherwise it waits. When the current frame changes, the receiver
frees every slot that holds a list of an earlier frame.

From its closing end message until the slots are cleared in step 4, a
partition raises ready on both edge inputs without a free slot and drops
every message that it accepts, because a neighbor that still runs its frame
keeps sending to it. A pending message wakes it for this like any other edge
valid, so a neighbor that runs on to the end of its frame never waits for
it.

Power states
------------

Each partition is in one of four states, driven by the top's power
controller:

.. list-table::
   :header-rows: 1

   * - State
     - Clock
     - ``pwr_run``
     - Entered
   * - OFF
     - stopped
     - 0
     - quarter disabled
   * - SLEEP
     - stopped
     - 0
     - partition reported idle and no request is pending
   * - WAKE
     - running
     - 0
     - a request arrived while in SLEEP, or idle was reported
   * - RUN
     - running
     - 1
     - two cycles after WAKE

A partition reports ``pwr_idle`` when it holds no beat, pixel, result or
outgoing message and sees no input valid. From the cycle it reports idle
until ``pwr_run`` has been low and then high again it keeps every ready
output low, so no transfer can complete while the top stops its clock. The
top withdraws ``pwr_run`` before it stops the clock, and a pending histogram
valid, a neighbor's edge valid, frame alignment or ``mbist_mode`` wakes the
partition. While ``mbist_mode`` is 1 every partition and every top-level
clock is kept running. The top also stops the clock of each result FIFO
while it is empty and both of its writers are idle or disabled, and the
clocks of the merge and the top's BIST engine while they have nothing to do.

No SRAM enable is asserted in a cycle in which its unit has nothing to read
or write, so an idle partition, and every partition of a disabled quarter,
keeps all its SRAM enables low.

Resets
------

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through a two-stage synchronizer in their own clock domain. In ``test_mode``
the synchronizers are bypassed. Each must be held low for at least four
cycles of its own clock. While the core reset is asserted every clock gate
of the block is open, so gated registers and SRAMs see clock edges during the
reset.

A core reset alone returns the partitions, the FIFOs, the merge, the power
controller, the frame alignment and the BIST to their reset state and drops
every pixel and result in flight. The APB registers keep their values. The
core copy of the configuration returns to the reset values and is then
reloaded from the last committed set before any partition raises
``hist{q}_ready``; frame alignment then starts. The APB clock must run for
the reload to finish.

An APB reset alone returns the staging registers to their reset values, drops
a held commit and ends any APB transfer in progress, and ``COMMIT`` then
reads 0. The core keeps running with the set it has. A transfer that the
reset interrupts gives the core either the old set or the complete new one.
After an APB reset, the last committed set is the reset values.

No port accepts a transfer while the logic behind it is in reset:
``hist{q}_ready``, ``res_valid``, ``apb_pready`` and the partitions' edge
readys are low during reset.

Memory BIST
-----------

With ``mbist_mode`` at 1, a rising edge of ``mbist_start`` starts a March C-
test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over every
word of all 18 SRAMs through their BIST ports, all SRAMs at once.
``mbist_start`` counts only while ``mbist_mode`` is 1, and a level still
high when ``mbist_mode`` rises starts the test. A read that returns other
data than expected sets that SRAM's fail bit.
``mbist_done`` rises when every engine has finished and stays high, with
``mbist_fail``, until the next start or reset. A march always takes 2,568
``core_clk`` cycles. Counted from the first rising edge at which
``mbist_mode`` and ``mbist_start`` are both high, ``mbist_done`` is low
after each of the next 2,567 rising edges and high after the 2,568th.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``core_clk`` cycles
   * - Start through the partition's port register and the engine's edge
       detector (the BIST controller registers it at the counted edge)
     - 2
   * - Settle before the first access
     - 2
   * - Ten operations at each of the 256 addresses, one per cycle
     - 2,560
   * - Last read through the SRAM, its capture and the compare
     - 3
   * - Done of the five engines gathered
     - 1
   * - Total
     - 2,568

``mbist_fail`` bits are
numbered partition ``p`` SRAMs ``4p`` (``u_hist_ram0``), ``4p+1``
(``u_hist_ram1``), ``4p+2`` (``u_list_ram0``), ``4p+3`` (``u_list_ram1``),
then 16 (``u_fifo_west.u_ram``) and 17 (``u_fifo_east.u_ram``). Streams
must be idle in ``mbist_mode``. While ``mbist_mode`` is 1 every
``hist{q}_ready`` is low.

Partition ports
---------------

``mrr_resolver`` is one hardened macro placed four times. Every port is
registered inside it except ``pwr_clk_en``, which drives the root clock
gate's enable.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - south
     - clock and synchronized reset
   * - ``hist_valid``, ``hist_sof``
     - in
     - 1
     - north
     - histogram stream
   * - ``hist_frame``
     - in
     - 4
     - north
     - frame number
   * - ``hist_data``
     - in
     - 48
     - north
     - four bins
   * - ``hist_ready``
     - out
     - 1
     - north
     - beat accepted
   * - ``west_in_valid``, ``east_in_valid``
     - in
     - 1
     - west, east
     - message from the neighbor
   * - ``west_in_tag``, ``east_in_tag``
     - in
     - 13
     - west, east
     - message tag
   * - ``west_in_data``, ``east_in_data``
     - in
     - 64
     - west, east
     - resolved list
   * - ``west_in_ready``, ``east_in_ready``
     - out
     - 1
     - west, east
     - message accepted
   * - ``west_out_valid``, ``east_out_valid``
     - out
     - 1
     - west, east
     - message to the neighbor
   * - ``west_out_tag``, ``east_out_tag``
     - out
     - 13
     - west, east
     - message tag
   * - ``west_out_data``, ``east_out_data``
     - out
     - 64
     - west, east
     - resolved list
   * - ``west_out_ready``, ``east_out_ready``
     - in
     - 1
     - west, east
     - message accepted
   * - ``res_valid``
     - out
     - 1
     - south
     - result word valid
   * - ``res_data``
     - out
     - 64
     - south
     - result word
   * - ``res_ready``
     - in
     - 1
     - south
     - result word accepted
   * - ``cfg_coef``
     - in
     - 24
     - south
     - core copy of ``COEF``
   * - ``cfg_peak_thr``
     - in
     - 20
     - south
     - core copy of ``PEAK_THR``
   * - ``cfg_window_bins``
     - in
     - 9
     - south
     - core copy of ``WINDOW_BINS``
   * - ``cfg_rain_width``, ``cfg_rain_amp``
     - in
     - 7, 12
     - south
     - core copies of ``RAIN``
   * - ``cfg_agree_tol``, ``cfg_bonus``, ``cfg_separation``,
       ``cfg_penalty``
     - in
     - 8, 4, 8, 8
     - south
     - core copies of ``SCORE``
   * - ``part_id``
     - in
     - 2
     - south
     - quarter number, tied at the top
   * - ``west_en``, ``east_en``
     - in
     - 1
     - south
     - neighbor enabled; 0 at the array ends
   * - ``frame_hold``
     - in
     - 1
     - south
     - hold the next ``hist_sof`` beat
   * - ``frame_stop``
     - in
     - 1
     - south
     - stop accepting, drain and send the closing end message
   * - ``frame_discard``
     - in
     - 1
     - south
     - one-cycle pulse: accept the held beat and drop the frame
   * - ``frame_go``
     - in
     - 1
     - south
     - one-cycle pulse: accept the held beat and start the frame
   * - ``frame_clear``
     - in
     - 1
     - south
     - one-cycle pulse: clear slots, end messages and outgoing messages;
       drop a partial pixel and start dropping beats unless a beat is held
   * - ``frame_wait``
     - out
     - 1
     - south
     - a ``hist_sof`` beat is held
   * - ``frame_number``
     - out
     - 4
     - south
     - frame number of the held beat
   * - ``frame_empty``
     - out
     - 1
     - south
     - no complete pixel, result or outgoing message is in the partition
   * - ``pwr_clk_en``
     - in
     - 1
     - south
     - root clock gate enable, from a top flop beside the clock pin
   * - ``pwr_run``
     - in
     - 1
     - south
     - readys may be raised
   * - ``pwr_idle``
     - out
     - 1
     - south
     - nothing to do; readys are low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - test controls
   * - ``scan_in``
     - in
     - 4
     - south
     - chains 4p to 4p+3
   * - ``scan_out``
     - out
     - 4
     - south
     - chains 4p to 4p+3
   * - ``mbist_mode``, ``mbist_start``
     - in
     - 1
     - south
     - BIST controls
   * - ``mbist_done``
     - out
     - 1
     - south
     - partition engine finished
   * - ``mbist_fail``
     - out
     - 4
     - south
     - fail bits of the partition's SRAMs
