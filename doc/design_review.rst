Design review
=============

The plan was reviewed twice before its RTL was written. In each review,
concrete cases were worked through the plan from the customer's
specification and the plan alone. Each row gives the failing case, its severity,
the fix or the reason for none, and the bench run, assertion or flow check
that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Quarter 1 streams alone and still sends edge lists to its disabled
       neighbors, which never free a slot, so its pipeline backs up and
       ``hist1_ready`` falls.
     - serious
     - ``west_en`` and ``east_en`` follow the neighbor's stream enable; a
       partition neither sends to nor waits for a disabled neighbor, and
       edge traffic never wakes one.
     - ``partial`` and ``single`` runs over four rows or more; the bench
       checks that ``hist_ready`` is never low for more than two pixel
       periods while valid and ``res_ready`` are high.
   * - DR-2
     - A sleeping partition's registered edge ready stays 1 with its clock
       stopped, so a neighbor's list completes on an edge that it never
       sees, and it later waits forever.
     - serious
     - A partition drops every ready before it reports idle, and keeps them
       low until ``pwr_run`` is granted again; the top stops the clock only
       after withdrawing ``pwr_run``.
     - ``sleep`` run (quarter 2 paused in mid-row); power-controller
       assertions on ``pwr_clk_en`` against ``pwr_run``.
   * - DR-3
     - The last row's lists hold a slot into the next frame, so frames back
       to back lose throughput, and dropping them at the input's
       ``hist_sof`` hangs the last pixel of the old frame.
     - serious
     - The consistency stage frees every slot of another frame when it
       starts a frame's first pixel, and checks the frame again when it
       uses a slot.
     - ``workload`` run, three frames back to back with odd and even row
       counts, ``FIGURE cycles_per_pixel``.
   * - DR-4
     - Quarter 1 streams three frames alone, then all four are enabled;
       their frame parities differ and each drops the other's lists, so
       the block deadlocks.
     - serious
     - Frame numbers come from the front end with ``hist_sof``, and frame
       alignment clears every partition's slots and starts all enabled
       partitions on the same frame after any change of the enabled set.
     - ``frames`` run: quarter 1 alone for three frames, then all four for
       two.
   * - DR-5
     - ``hist*_sof`` is not among the interface signals that the
       requirements name.
     - serious, no change
     - Kept as a sideband of each stream, with the frame number beside it;
       both are stated in the interface page for the front end's
       integrators.
     - frame-edge runs, with row and column of every word checked.
   * - DR-6
     - With frames back to back, a configuration update that waits for an
       idle block never happens.
     - minor
     - Processing parameters are sampled at each partition's ``hist_sof``
       and travel with the pixel.
     - ``config`` run: a threshold committed in mid-frame applies from the
       next frame.
   * - DR-7
     - The transfer samples live APB registers, or an APB reset clears them
       while the core is capturing, and the core loads a set that was never
       written.
     - serious
     - Staging registers, a commit, and a transfer register with no reset
       that holds still until the acknowledge; an APB reset leaves the
       transfer register and the acknowledge synchronizer alone.
     - ``resets`` run: APB reset swept over every core cycle of a transfer;
       assertions in ``mrr_config_sync``.
   * - DR-8
     - In ``mbist_mode`` with no traffic every clock is gated, so
       ``mbist_done`` never rises.
     - serious
     - While ``mbist_mode`` is 1 every partition is in RUN and every top
       clock gate is open.
     - ``mbist`` run from idle after reset, longer than the sleep delay;
       assertion that every ``pwr_clk_en`` is high in ``mbist_mode``.
   * - DR-9
     - A core reset at beat 60 of a pixel makes the held beat beat 0 of row
       0, so every later pixel straddles two histograms.
     - serious
     - After a core reset a partition drops beats until one carries
       ``hist_sof``; a ``hist_sof`` in mid-pixel restarts the pixel and the
       frame.
     - ``resets`` run (core reset at beat 60, minimum length) and
       ``frames`` run (``hist_sof`` in mid-pixel).
   * - DR-10
     - An awake but idle partition clocks 3,700 scan flops, and with
       neighbors kept awake and both FIFOs clocked the partial load draws
       about 42% of full load against 35%.
     - serious
     - Disabled partitions stay OFF, and each FIFO's clock stops while it is
       empty and its writers are idle or disabled.
     - partial-load power script on the routed netlists.
   * - DR-11
     - Top port paths appear to miss their budgets against the partitions'
       internal clock latency.
     - not a fault as shown
     - Port budgets count from the mean clock arrival at the registers, so
       latency cancels; the top balances its registers with the partitions'
       clock pins.
     - ``signoff run --early`` at every level; top timing to ``res_*`` and
       ``hist*_ready`` after the clock tree.
   * - DR-12
     - The north band fits only while the cell area stays within 2% of the
       estimate.
     - serious
     - Halos of 10 um on the channel side and none on the core edges, which
       lower the floor to a 1,213 um core; below it the histogram SRAMs are
       stacked.
     - floorplan check script in CI.
   * - DR-13
     - The lower list SRAM faces the upper one's back across a 40 um
       channel with no room for its registers.
     - minor
     - A channel of at least 80 um with 10 um halos on the facing edges.
       Release 1.2 turns the upper SRAM to face the lower one across
       100 um (DR-24).
     - floorplan check script; global-route congestion of that channel.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A ``hist_sof`` in mid-frame on quarter 0 restarts it while quarter 1
       waits for its row 10 list; quarter 1's buffers fill, and both hang.
     - serious
     - A partition sends an end message for the old frame when it starts a
       new one, and a receiver that holds an end message covering the frame
       it needs uses an empty list.
     - ``frames`` run: early ``hist_sof`` on one quarter while its neighbor
       waits.
   * - DR-15
     - A change of the enabled quarters applied in a mid-frame pause clears
       slots that still hold lists of the running frame, and both streams
       hang.
     - serious
     - A change waits until every partition has drained and every stream
       that stays enabled holds a ``hist_sof`` beat that has not started; a partition that
       leaves declares its frame ended.
     - ``frames`` run: change of the enabled set during a mid-frame pause.
   * - DR-16
     - A core reset falls between two quarters' frame starts, so afterwards
       they process frames one apart with matching local parities, and the
       results are silently wrong.
     - serious
     - Frames are numbered by the front end; after a reset all enabled
       partitions start on the newest frame that all of them hold, and drop
       older frames.
     - ``frames`` run: core reset between frame starts lagging by 150
       cycles.
   * - DR-17
     - A partition raises ready as its clock stops, and a beat completes on
       an edge it never sees.
     - serious
     - A registered ``pwr_run`` from the top: after reporting idle the
       partition keeps every ready low until run is granted again, and the
       top withdraws run before it stops the clock.
     - ``sleep`` run (valid offered as the partition goes idle); power
       controller assertions.
   * - DR-18
     - The half-maximum search has no bound, and a broad hump needs about 200
       reads, more than the 128 cycles available.
     - serious
     - A fixed window of 16 words around each peak, with the width saturating
       at 64 bins and the centroid limited to the window.
     - model unit test with a 200-bin hump; ``workload`` cycles per pixel.
   * - DR-19
     - Two APB writes of one parameter change are transferred separately, so
       a frame can run with half of the new set.
     - serious
     - A ``COMMIT`` register: writes change only staging registers, and a
       commit transfers the whole set; a commit during a transfer is held
       until it ends.
     - ``config`` run: a change over several registers committed once.

Simulation of the RTL
---------------------

The cases below were found after both reviews, in simulation of the RTL or
by reading it against the interface page.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Quarters 1 and 2 run a five-row frame, and quarter 2 is disabled at
       row 0, column 10. Quarter 2 stays in the applied set until the
       alignment ends, so quarter 1 keeps sending its column 63 lists to a
       partition that consumes none. Both slots fill, quarter 1's sender
       blocks, and ``hist1_ready`` stays low from row 4 on.
     - serious
     - Once a disabled partition has sent the end message of its frame, its
       receivers raise ready without a free slot and drop every message
       until it is enabled again. A pending message wakes it as any edge
       valid does, so the power rules are unchanged.
     - ``single`` run, frame 6: quarter 2 disabled at row 0, column 10
       of five rows, with quarter 1's ``hist_ready`` bound checked.
   * - DR-21
     - Quarters 1 and 2 start frame 3, and quarter 2 is disabled 11 beats
       into its first pixel, or stalls after its frame start beat and is
       disabled later. No pixel of the frame has reached its consistency
       stage, so it sends no end message and its receivers never start to
       drop. Quarter 1 waits at row 1, column 63 forever. With frames back
       to back, a disable in the first pixel of frame 4 sends the end
       message of frame 3 only, with the same result.
     - serious
     - A disabled partition sends the end message of the newest frame that
       it has started, at ``frame_go`` or at a ``hist_sof`` that it did not
       hold, whether or not its consistency stage has started that frame.
       The drop rule of DR-20 then applies.
     - ``single`` run, frames 10 to 13: quarter 2 disabled 11 beats into
       its first pixel after ``frame_go``, after its frame start beat
       alone, and 60 beats into a frame that follows the last back to
       back.
   * - DR-23
     - Quarter 2 is stopped in mid-frame by an ``ENABLE`` change while
       quarter 1 has rows left, and a further change enables quarter 2
       again before the alignment ends. Quarter 2 then stops dropping edge
       messages but consumes none while it waits for a ``hist_sof`` beat, so
       quarter 1 can block on its slots before reaching its own frame start.
       Found by reading the RTL. In simulation quarter 1's lists of rows 0
       and 1 filled quarter 2's west slots, quarter 1 blocked at row 3,
       column 63, and the alignment waited in its drain step for a frame
       start that never came.
     - serious
     - A stop of a frame that the partition has started stays in force
       until the next ``frame_clear``, whatever ``frame_stop`` does in
       between. The partition still sends the end message of the stopped
       frame and then drops every edge list, and a start beat that it holds
       for the next frame does not delay that end message. The alignment
       sends the clear just before it releases the new set. The change was
       reviewed against the specification alone, and the first version,
       which only held the dropping, hung when the second change came
       before the end message or in the cycle after it.
     - ``reenable`` run: quarter 2 stopped at row 0, column 10 of frame 6
       with four rows of quarter 1 left, and enabled again while the
       alignment waits, then frames 10 to 12 on both quarters with every
       word checked. Three more phases enable it again before it sends its
       end message, in the cycle after, and before it with its frame 10
       start beat already taken and held, each checked at the ports to
       fall in its window.
   * - DR-29
     - ``ENABLE`` 0x6, quarters 1 and 2 in row 0 of frame 4, and quarter 2's
       frame 4 ends after 74 pixels. ``ENABLE`` 0x7 is committed. Quarter 2
       holds its frame 5 start beat, so it starts no pixel and sends no end
       message of frame 4. Quarter 1 waits at row 3, column 63 for quarter
       2's list of row 2, column 0, never drains, and the alignment never
       ends.
     - serious
     - A partition that holds its start beat for an alignment sends a
       closing end message (row field 1) once it has resolved every complete
       pixel before that beat, and a disabled partition sends one in place
       of the end message of its newest frame. From then until the slots
       are cleared in step 4, the receiver uses an empty list for every
       list from that side that no slot holds, and the partition that sent
       it drops every message that it receives.
     - ``restart_hold`` run
   * - DR-30
     - ``ENABLE`` 0x3, quarter 0's frame 6 ends in mid-pixel after 69 pixels
       and its frame 7 has two rows. ``ENABLE`` 0x1 is committed with three
       rows of quarter 1's frame 6 taken. Quarter 1 sends the end message of
       frame 6, and quarter 0 waits at row 1, column 63 of frame 7 for a
       list of a frame that quarter 1 never started, so the alignment never
       ends.
     - serious
     - The closing end message of DR-29, which the disabled partition sends
       after its last list, covers every frame.
     - ``disable_behind`` run
   * - DR-31
     - Quarters 1 and 2 stream 150 frames of two pixels each at full rate,
       quarter 1 all zero and quarter 2 a rain scene with four returns per
       pixel, and ``res_ready`` is high in 1% of cycles. Quarter 2 falls more
       than 7 frames behind, quarter 1's east receiver files its column 0
       lists as lists of frames ahead, both slots stay full, and quarter 2
       stops with about 90 frames left.
     - serious, unusual input
     - Outside an alignment a partition starts frame ``F`` only when every
       enabled neighbor without a closing end message has started frame
       ``F-7`` or a later one, as its latest end message shows. While the
       bound holds the start beat back, ``hist_ready`` falls.
     - ``drift`` run
   * - DR-32
     - Quarter 2 streams alone and ``ENABLE`` 0x0 is committed so that the
       partition's ``frame_stop`` rises at beat 127 of pixel 1. The beat
       either completes at the port with its write masked, or waits in the
       input register and is flushed by the stop. Pixel 1 gives no word,
       although all its 128 beats were accepted.
     - serious
     - ``hist_ready`` falls in the first cycle in which the partition sees
       ``frame_stop``, and the stop writes a pixel's last beats from the
       input register before it flushes the rest, so every pixel whose 128
       beats completed at the port is resolved.
     - ``stop_edge`` run
   * - DR-33
     - Quarters 2 and 3 stream one row of frames U and U+1, then frames U+2
       to U+8 each restarted within their first pixel. No pixel of those
       frames reaches the consistency stage, so neither partition sends an
       end message, each still counts the other at frame U+1, and both hold
       back their frame U+9 start for good. With quarter 1 cut after 10
       pixels of frame U and restarted in the same way, quarter 2 waits for
       good for the end message that covers quarter 1's missing list.
     - serious, unusual input
     - A partition whose input has started frame ``F`` sends the end message
       ``F-1`` as soon as no complete pixel of an earlier frame is left in
       it, and its current frame becomes ``F``. End messages then follow
       every frame that the input starts, whether or not a pixel of it
       completes. While a neighbor runs, the drift bound also holds a frame
       start until the partition's own current frame is within 7 frames of
       it, so the current frame never moves 8 or more frames at once, which
       would let a receiver keep a list of the frame 16 before under the
       new frame's number.
     - ``restart_pair`` and ``restart_cut`` runs


Physical design
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The plan had the top's tree balance its own registers with the
       partitions' clock pins. The partitions' registers then sit one
       internal tree (2.1 ns at slow, 1.0 ns at fast) behind the top's. In
       the first top clock tree 706 endpoints inside the partitions missed
       hold by up to 1.76 ns, mostly on histogram inputs whose outside
       minimum delay is 0, and the 1,280 hold buffers that repair added
       could not be legalized in the rows at the partitions' edges.
     - serious
     - The top's tree balances its registers with the partitions'
       registers. The partitions' clock pins stay on the tree, and the tree
       builder clocks each one early by the clock-tree latency that the
       partition's Liberty view states. Port budgets still count from the
       mean arrival at the top's registers.
     - The top's clock-tree stage log, which prints each partition's clock
       pin and estimated register arrival beside the top's mean; top
       sign-off and flat timing.

List SRAM floorplan
-------------------

Release 1.2 turns the upper list SRAM so that both list SRAMs' pin edges
face one channel. Before any full run, the change was read against the
specification's data flow, the pins, the power grid, the histogram SRAMs
and the hold paths into the BIST capture registers, with the first proposal
(a 160 um channel) as the case. The worked cases that showed no fault were
the power grid over both orientations, the side pins' new range, hold from
``A_DOUT`` into the BIST capture registers (over 1.1 ns at fast), the SRAM
clock hook-up, the room for the pin-side cells, and the north band.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - With the consistency stage drawn into a 160 um channel, about 461 of
       its 499 boundary nets leave through the channel's east opening, 90%
       of the 514 Metal3 and Metal5 tracks there after the layer
       adjustments, and the 164 nets to the west edge units must also
       cross the upper SRAM on TopMetal1 (about 140 usable tracks).
     - serious
     - The channel is sized for the cells at the pins only (100 um, 20
       rows at about 34%), so that the stage sits east of the opening.
       After global routing the 160 um channel read +0.027 ns (list write
       registers drawn into it) and 100 um +0.104 ns, with 26.98% and
       26.32% of the routing resources in use.
     - Flow comparison at placement and global route in the release 1.2
       run record; the floorplan check's channel width.
   * - DR-25
     - Left north of the upper SRAM, the stage's 210 list nets (128 capture
       outputs, 64 ``A_DIN``, address, enables and BIST) must cross the
       upper SRAM or go round it, more than the 145 of release 1.1 against
       about 140 TopMetal1 tracks.
     - serious
     - Same fix as DR-24. At placement in the 100 um channel the stage's
       registers lie east of the opening (median x 874 um), 17 of 967 in
       the channel.
     - Placement of the release 1.2 partition.
   * - DR-26
     - The floorplan check still expects both list SRAMs' pins to face
       north and looks only at the lower SRAM's registers, so it fails on
       the new floorplan.
     - minor
     - The check expects the lower SRAM's pins to face north and the upper
       one's south, and at least 90% of both SRAMs' capture registers in
       the channel. It fails on release 1.1's placement (pins, channel
       width, upper SRAM's registers).
     - Floorplan check script in CI.
   * - DR-27
     - The specification's floorplan table, the flow document and DR-13
       still describe the stacked SRAMs and an 80 um channel.
     - minor
     - Updated with the change and the channel's derivation.
     - This document and the flow document.
   * - DR-28
     - The floorplan settings gained ``max_wire_length``, which no
       committed script read yet.
     - minor
     - It lands with the placement and global-route repairs that read it.
     - Placement and global-route stage logs.

Scan test protocol
------------------

The scan test protocol and the plan of the pattern generator were read
against the RTL's test logic, the synchronizers, the SRAM macros, the chains
as stitched and the routed netlists before the generator was built. The
review stopped at five serious faults. It confirmed that the chains in the
routed netlists match the chain files position for position, that no chain
mixes the two clocks (so no lockup latch is needed), that every clock gate's
``SCE`` is on ``test_mode`` and every flop's ``SCE`` on ``scan_en``, that no
register drives a reset, and that ``A_DOUT`` reaches only registers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TP-1
     - A reset capture pulsed the resets at 5 to 15 ns and compared the
       outputs at 20 ns, after the reset, while the plan computed them from
       the loaded state. A pattern that loads 1 into the last register of
       chain 19 expects 1 on ``scan_out[19]`` and the netlist shows 0.
     - serious
     - The reset pulse lies at 25 to 35 ns, like a clock pulse, so every
       kind of capture compares its outputs before its pulse.
     - Validation of every reset capture on the routed netlists.
   * - TP-2
     - The plan proved a fault untestable as soon as one kind of capture
       could not show it, so the 5,534 faults that only an APB capture
       shows and every ``RESET_B`` stuck at 1 would have left the test
       coverage's denominator in the core pass.
     - serious
     - A fault is untestable only when its instance is unsatisfiable in
       every kind of capture.
     - The generation log of the working build: the 3,652 faults that the
       APB captures could not show were detected by the reset captures
       that follow.
   * - TP-3
     - A pin that reaches only SRAM inputs fitted both "unused" (untestable)
       and "behind an unknown", and the order of the checks decided which,
       about 2.5 points of test coverage.
     - serious
     - A fault whose paths all pass an SRAM, or that only an SRAM output
       activates, is "behind an unknown" and stays in the denominator;
       "unused" means no path to a compared point or an SRAM input. SRAM
       outputs are unknown in the SAT instances too.
     - The coverage report's classes, and the cross-check that simulates
       every fault proved untestable or blocked against the final
       patterns (none shown).
   * - TP-4
     - Forcing a cell's input pin in a simulator forces the whole net, so
       the injected sample would have tested stem faults in place of the
       branch faults that 43% to 52% of the pins carry.
     - serious
     - Each fault is injected through a multiplexer on the faulty pin alone,
       in a copy of the netlist.
     - Injected sample of the validation.
   * - TP-5
     - The event-driven simulation of the flat netlist takes 0.27 s a cycle,
       so one pattern of 1,143 cycles takes 5 minutes and the set days.
     - serious
     - The validation uses a compiled simulation of the same netlists and
       cell models.
     - Run time of ``make atpg-check``.
   * - TP-6
     - The protocol stated ``A_BIST_EN`` low in test, but it comes from a
       scan register at each SRAM and can change in any shift cycle.
     - minor
     - The protocol states it as built. The SRAM outputs are unknown in
       test, so no compared bit depends on it. Gating it with ``test_mode``
       is an RTL change of its own.
     - Specification, section *Scan test protocol*.
   * - TP-7
     - The chain test's clock class included the clock gates' ``GATE``
       pins and enable logic, which ``SCE`` high makes untestable.
     - minor
     - The class holds the clock ports, buffers, inverters, the gates'
       ``CLK`` and ``GCLK`` and the flops' ``CLK``.
     - The generator's fault classes.
   * - TP-8
     - The kit's models switch ``Q`` in zero time, and the partition's
       chains pass 84 times from root-gated to BIST-gated registers.
     - minor
     - The validation models the kit's registers with edge-triggered,
       nonblocking updates, and compares each converted cell with the
       kit's own model in Icarus before it starts.
     - Chain test and the cell comparison in the validation.
   * - TP-9
     - A fault that corrupts shift, such as ``test_mode`` stuck at 0 at a
       reset multiplexer, would be credited to a capture that assumes a
       clean load.
     - minor
     - Faults that can change a register's clock, reset, ``SCE`` or
       ``SCD`` in shift are credited only by a cycle-by-cycle simulation
       of the chain test and the first 64 patterns from an unknown
       power-up state, or by a capture's unload with the chain behind the
       register taken as unknown.
     - The generator's test on small netlists (a ``shifter`` case whose
       registers read their own chain).
   * - TP-10
     - Faults made untestable only by ``test_mode`` 1 and ``mbist_mode`` 0
       leave the test coverage's denominator unseen.
     - minor
     - They are counted apart in the coverage report.
     - Coverage report.
   * - TP-11
     - The partition's own patterns hold ``part_id`` at 0 and its edge
       inputs free, which matches no instance exactly.
     - minor
     - Figures for each instance come from the whole block's run.
     - Coverage report.
   * - TP-12
     - A partition port would count twice, as a port and as the top's pin
       of the instance.
     - minor
     - It is one fault site.
     - Coverage report.
   * - TP-13
     - The capture table listed units and left out some registers of each
       clock.
     - minor
     - The table names every register of the pulsed clock.
     - Specification, section *Scan test protocol*.
   * - TP-14
     - Found after the review, when captures of several pulses were
       added: the SRAM data sheet allows no access one cycle before or
       after ``A_BIST_EN`` changes, and ``A_BIST_EN`` comes from scan
       registers that can change at the load's last shift edge and at the
       first pulse. The kit's behavioral model does not enforce the rule,
       so a pattern could pass in simulation and fail on silicon.
     - serious
     - An SRAM whose ``A_BIST_EN`` is not known and steady from the last
       shift edge through every pulse is unknown for the whole capture,
       in the fault-free and in each faulty circuit, and the pattern
       searches load 0 into the registers that drive it. Test coverage
       fell from 98.48% to 98.15% on release 1.2's netlists.
     - The generator's unit check of the memory model (``atpg-rule``).
