Salzwedel-MRR verification
==========================

The testbench ``mrr_top_tb`` drives histogram beats into ``mrr_top`` and
compares every result word with the output of a Python reference model. The
model is written from the interface specification alone and follows its
result arithmetic bit for bit. Where the model and the RTL disagree, the
model is taken as the reference until the specification says otherwise.

Running the testbench
---------------------

The testbench is ``tb/mrr_top_tb.sv``. It instantiates ``mrr_top`` once as
``dut``. ``+test`` names the test to run, or several tests separated by
commas, which then run one after another in the same simulation. A test
that uses vectors reads them from ``tests/cases/<test>/``. ``+case`` names
another folder for the first test of a run and is ignored by the later ones.
You run every entry of the design file, on the RTL, with::

    signoff run signoff/mrr_top.toml --only design,bench

The partition is tested where it stands, as ``dut.u_part1``, by the same
runs. ``core_clk`` takes its period from ``+period_ns`` (7.2727 ns) and
``apb_pclk`` runs at 20 ns in every run. Both resets are asserted at the start
of every test and held for more than four cycles of their own clock. Before
each test after the first, the testbench also clears its own state, so a
test checks the same things wherever it stands in the list. Only the first
test of a run starts from the power-up values.

Each run prints a line for every step and for every frame whose words have
all been checked, and a line ``test=<test> done`` at the end of each test. A
failed check prints a line with ``ERROR``, the time and, for a result word,
the quarter, frame, expected word, word seen and both decoded. After 20
errors in a run, or when an enabled stream has not moved for 20,000 cycles
outside ``mbist_mode``, the run stops. The last line is ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run when one of its tests has run for 3 ms
of simulated time, 6 ms for ``frames``, ``resets`` and ``reenable``.

When you change a ``scenario.json``, generate the vectors again before you
run the testbench.

Runs
----

Sign-off accepts at most twelve runs for a design, so several runs hold more
than one test. The design file lists these runs, and the partition's design
file lists the same runs with ``reenable`` last:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - ``+test``
     - Other plusargs
   * - ``workload``
     -
   * - ``partial``
     -
   * - ``single,stop_edge``
     -
   * - ``reenable``
     - ``+case=single``
   * - ``idle``
     -
   * - ``backpressure,merge_order,drift``
     -
   * - ``resets``
     - ``+verilator+rand+reset+2 +seed=3``
   * - ``apb``
     -
   * - ``powerup,mbist``
     - ``+verilator+rand+reset+2 +verilator+seed+2``
   * - ``sleep``
     -
   * - ``frames,restart_hold,disable_behind,restart_pair,restart_cut,restart_random``
     -
   * - ``config``
     -

``+verilator+rand+reset+2`` starts the simulation from random register and
memory values, and ``+seed`` sets the testbench's own random seed (1 by
default). The ``powerup`` run pins the seed of the random values with
``+verilator+seed+2``, because the fault that it looks for shows only from
some starts (see Known weaknesses). ``powerup`` must stay first in its run.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - Test
     - Stimulus
     - Checks
     - Covers
   * - ``workload``
     - All four quarters, rain scene with four returns per pixel, three
       frames of 3, 2 and 3 rows back to back at full rate, ``res_ready``
       always high. ``ENABLE`` is committed first, and the core is then
       reset for the minimum length with every stream offering its first
       beat, so that the reload and the alignment follow the release.
       Nothing else runs, so its activity gives full-load power.
     - Every word. ``hist_ready`` never low for more than two pixel periods,
       and never low at all from beat 1 of the first pixel on, because the
       block never throttles a full-rate stream while its neighbors' streams
       keep pace with it. Prints
       ``FIGURE alignment_cycles``, the latency after a core reset as the
       interface page defines it, for the slowest quarter, and fails when it
       exceeds the bound given there. Prints ``FIGURE cycles_per_pixel``, the
       sustained rate of the interface page for the slowest quarter, which
       sign-off reads as the goal ``bench_cycles_per_pixel``.
     - DR-3, DR-18 throughput, alignment latency
   * - ``partial``
     - Quarter 1 alone, one frame of four rows of the rain scene, at the
       register values of ``workload`` (``PEAK_THR`` 0x00600) with
       ``ENABLE`` 0x2, so that every pixel gives four returns (1,024 words).
       Its activity gives partial-load power.
     - Every word, and the same ``hist_ready`` bound.
     - DR-1
   * - ``single``
     - Quarter 0 alone, then quarter 2, then quarter 3, four rows each, then
       quarters 1 and 2 together for three rows of the glass scene, whose
       window returns lie close enough for ``AGREE_TOL`` to count.
       ``ENABLE`` changes between the phases. Quarters 1 and 2 go on with
       these frames:

       - Frame 4 (narrow scene) starts in quarter 2 only after quarter 1's
         first pixel of frame 5 has passed its classifier, so quarter 1's
         last pixel of frame 4 waits for its list with the next frame's
         ``PENALTY`` behind it.
       - Frame 6 has five rows, and quarter 2 is disabled at row 0,
         column 10.
       - Frames 7 to 9 run on quarter 1 alone. ``ENABLE`` goes to 0x3 and
         back to 0x2 within frame 7. In frame 8 it goes to 0x3 while
         quarter 0 is offered beats without ``hist_sof``, and back to 0x2
         once quarter 1 has held its frame 9 start for 2,000 cycles.
       - Quarter 2 is disabled early in frames 10 to 13: 11 beats into
         frame 10 after alignment, after its frame 11 start beat alone, and
         60 beats into frame 13, which follows frame 12 back to back.
     - Every word, the ``hist_ready`` bound in each phase and for quarter 1
       after every disable of quarter 2. Quarter 1's last pixel of frame 4
       is still unresolved when quarter 2 starts. While the alignment waits
       for quarter 0, quarter 1 takes its ``hist_sof`` beat and no further
       beat, and quarter 0 accepts beats. ``hist0_ready`` is low once
       ``ENABLE`` is back at 0x2.
     - DR-1, DR-6, DR-20, DR-21, repeated ``ENABLE`` change
   * - ``stop_edge``
     - Quarter 2 alone, 18 frames of three pixels, one for each try. Each try
       commits ``ENABLE`` 0x4, lets quarter 2 take its frame up to a pause in
       pixel 1 and commits ``ENABLE`` 0 a fixed number of APB cycles after an
       APB edge that the next ``core_clk`` edge follows by half to three
       quarters of a core period, so that the stop reaches the core in the same
       cycle of every try. Try 0 leaves the stream paused at beat 60 and finds
       the cycle in which ``hist2_ready`` falls. The 17 later tries pause at
       beat 120 (248 beats of the frame taken) and release the stream one cycle
       later in each try, the first 18 cycles before that fall, so that the
       last beat of pixel 1 moves across the stop one cycle at a time.
     - Every word. Each try expects the words of every pixel whose 128
       beats were accepted at the port, and none of the pixel cut short.
       ``hist2_ready`` falls within 2,000 cycles of each commit. The test
       fails unless some try ends with exactly 256 beats taken, the last
       beat of pixel 1, and some try with 257.
     - DR-32
   * - ``reenable``
     - The vectors of ``single`` (``+case=single``) from frame 6 on.
       Quarters 1 and 2 start frame 6 of five rows together. ``ENABLE`` goes
       to 0x2 with quarter 2 at row 0, column 10. Once quarter 2 has
       resolved its ten pixels and sent its closing end message, ``ENABLE``
       goes back to 0x6 while quarter 1 is still in frame 6, and quarter 2 is
       offered its frame 10 start. Quarter 1 finishes frame 6 and holds frame
       7 against quarter 2's frame 10, so it drops frames 7 to 9. Both
       quarters then start frame 10 and run to the end of frame 12.

       Three more phases follow, each after a minimum core reset that brings
       both quarters back to frame 6. Quarter 1 pauses at row 0, column 5, and
       quarter 2's last beat of column 9 is timed from an APB edge. The first
       phase commits ``ENABLE`` 0x2 and 0x6 160 ns apart, so that the second
       change reaches quarter 2 while its last pixels are still in its
       pipeline. The second phase first stops quarter 2 alone to find where its
       closing end message falls, then repeats the frame with the second commit
       aimed at the cycle after that message, up to three tries. In these two,
       quarter 2 is offered its frame 10 start only after its last word of
       frame 6. The third phase repeats the first, but quarter 2 is offered its
       frame 10 start as soon as ``hist2_ready`` falls for the stop. Quarter 2
       then takes that beat when the second change raises ``hist2_ready`` and
       holds it while its last pixels drain, and its closing end message must
       still go out. In all three, quarter 1 then runs to the end of frame 10.
       ``+phase=after``, ``before``, ``at`` or ``early_start`` runs one phase
       alone.
     - Every word, and no word of quarter 1's frames 7 to 9. Quarter 1's
       ``hist_ready`` bound through the rest of frame 6. Quarter 2 takes no
       beat while it is stopped and takes its start beat once enabled
       again. The second change must arrive while at least three rows of
       quarter 1 follow, so that its lists can fill both of quarter 2's
       slots, and before quarter 1 takes its frame 7 start, without which
       the first alignment cannot end. A wait in which nothing moves stops
       the run and prints the state of every stream.

       In the three later phases, the cycle in which the stop reaches
       quarter 2 is read from the fall of ``hist2_ready`` in the same cycle,
       because a disabled partition stops accepting beats at once. The cycle
       of the second change is read from the rise of ``hist2_ready`` one
       cycle later, and that of the closing end message from quarter 2's
       last word of frame 6, which reaches ``res_data`` six cycles later.
       The first and the third fail unless the second change falls between
       the stop and the closing end message, the second unless it falls in
       the cycle after that message. The third also fails unless the
       handshake of quarter 2's ``hist_sof`` beat falls between the stop and
       the closing end message. The two lags are taken from the RTL. A
       change in either makes these phases fail rather than pass unchecked.
     - DR-23
   * - ``idle``
     - All quarters enabled, no beat offered, for 6,000 cycles after the
       configuration has settled. The window is printed for the power script.
     - No result word, and every ``hist_ready`` low once the partitions
       report idle.
     - idle power
   * - ``backpressure``
     - All four quarters, mixed scene (every return count from 0 to 4), two
       rows. Valid gaps of 20% to 50% per quarter. ``res_ready`` random at
       50%, then low for 6,000 cycles so that the FIFOs fill and the
       streams stall, then random at 30% and 90%.
     - Every word, ``res_valid`` and ``res_data`` held until accepted.
       After the long stall, consecutive words come from the two FIFOs in
       turn while both hold words (see below).
     - merge fairness
   * - ``merge_order``
     - Quarters 0 and 2, one on each FIFO, seven rows of the rain scene at
       the register values of ``workload`` with ``ENABLE`` 0x5. Six rounds,
       each with ``res_ready`` low until both streams have been held back
       for 1,500 cycles, then random at 50%. ``res_ready`` is then high to
       the last word. A wrong order shows in one round only for some
       ``res_ready`` patterns, hence six rounds.
     - Every word. In each round, consecutive words come from the two FIFOs
       in turn while both hold words (see below). The test fails unless
       both streams are held back in each of the six rounds.
     - merge fairness
   * - ``drift``
     - Quarters 1 and 2, ``ENABLE`` 0x6 and every other register at its
       reset value, in two phases. The first has 150 frames of two pixels
       each, the empty scene in quarter 1 and the rain scene in quarter 2.
       ``res_ready`` is high in 1% of cycles for 100,000 cycles and then
       always. Quarter 2 gives about four words per pixel to quarter 1's
       one, so it falls behind until the drift bound of the interface page
       holds quarter 1 back at its east side.

       Once every word of the first phase is out, 25 more frames follow with
       ``res_ready`` high. Quarter 1 gets two pixels of rain in each.
       Quarter 2 gets two empty pixels in every eighth frame and only the
       ``hist_sof`` beat in the others, so it runs ahead until the bound
       holds it back at its west side. Quarter 2 cannot have pixels in
       every frame, because each column 0 list that it sends waits in one
       of quarter 1's two slots until quarter 1 has passed that frame, and
       the full slots would hold quarter 2 back well before the bound.
       ``+phase=east`` or ``west`` runs one phase alone.
     - Every word (1,654), and no stream held still for 20,000 cycles. The
       first phase prints, but does not judge, the largest lead of quarter
       1 over quarter 2 in frame starts taken, sampled every 1,000 cycles.
       The second phase watches quarter 2's lead in every cycle. It fails
       when the lead exceeds 9 (7 frames by the bound and two start beats
       waiting in the input register), and when the lead never reaches 7,
       because the west bound would then go untested.
     - DR-31
   * - ``resets``
     - Core reset alone at beat 60 of column 20, minimum length, with the beat
       held. Core and APB reset together at a random beat, the core reset a
       random 0 to 50 ns after the APB reset. APB reset alone, swept over a
       configuration transfer on quarter 0: 108 points, the reset asserted 0
       to 35 core cycles after the ``COMMIT`` write at three phases of the
       core clock, each followed by an APB access in the first cycle after
       the release, then one point 200 cycles after the ``COMMIT``. The run
       starts from a random state (``+verilator+rand+reset+2``).
     - No result word until a frame after the core reset has started, exact
       words of that frame. After both resets every quarter stays disabled
       and ``ENABLE`` reads 0. In the sweep, every frame matches either the
       old or the new set as a whole, and the last point takes the new set.
     - DR-7, DR-9
   * - ``apb``
     - Register accesses with junk beats (no ``hist_sof``) offered on every
       quarter.
     - Reset values, writable bits, ``pslverr`` on writes to ``ID`` and on
       unmapped or unaligned addresses with nothing changed, no wait states,
       ``COMMIT`` reading 1 while a commit is in flight or held, no
       ``hist_ready`` before the commit, ``hist1_ready`` after it, staging
       registers at reset values after an APB reset between transfers and
       after one in an access phase, an access in the first cycle after each,
       and the core set kept through both.
     - DR-19
   * - ``powerup``
     - Both resets fall before the first clock edge with ``mbist_mode`` low
       and rise together 20 ``core_clk`` cycles later, when ``mbist_mode``
       rises. A one-cycle pulse on ``mbist_start`` 50 cycles later starts a
       march, and another pulse 50 cycles after it has ended starts a second
       one. Where the core reset synchronizer starts at 0, the synchronized
       reset never falls, so a register is cleared only at its own clock
       edges, and one whose clock is stopped during the reset keeps its
       random power-up value.
     - ``mbist_done`` is low 5 cycles after each start and rises within
       20,000 cycles, and ``mbist_fail`` is 0 after each march. Counted
       from the first edge at which ``mbist_mode`` and ``mbist_start`` are
       both high, ``mbist_done`` is low after each of the next 2,567 edges
       and high after the 2,568th, and the run prints the edge after which
       it rose.
     - BIST after power-up
   * - ``mbist``
     - ``mbist_mode`` high from the start of the test, reset, ``ENABLE``
       committed as 0xF, junk beats offered on every quarter throughout, 3,000
       idle cycles, then two marches. The first is started by a one-cycle pulse
       on ``mbist_start``. For the second, ``mbist_start`` stays high until
       3,000 cycles after ``mbist_done`` has risen.
     - ``mbist_done`` rises within 20,000 cycles of each start, ``mbist_fail``
       is 0, and both hold for 3,000 cycles and after ``mbist_start`` falls.
       ``mbist_done`` falls at the second start and at a core reset. Every
       ``hist_ready`` stays low. Each march has the length that
       ``powerup`` checks.
     - DR-8
   * - ``sleep``
     - Quarters 1, 2 and 3, frame 0 of three rows and frames 1 and 2 of one
       row. Quarter 2 pauses at row 0 column 20 of frame 0
       while quarter 1 finishes the row, and quarter 3 stops in the middle
       of its first pixel. Once quarter 2 sleeps, quarter 3 completes that
       pixel, so its column 0 list wakes quarter 2. Quarter 2 then pauses
       nine more times in row 1. Each of those pauses ends between four
       cycles before and four cycles after the cycle in which
       ``hist2_ready`` fell in the pause before it, which is the cycle in
       which the partition reports idle.
       In frame 1 all three quarters pause at beat 60 of column 5, and the
       core is reset in the pause. ``WINDOW`` is 96 bins and ``AGREE_TOL``
       4 bins, so that the third entry of some edge lists is a window
       return. Quarter 1 runs more than a row ahead of quarter 2, so quarter
       2 takes the west list for row 2 column 0 from its second slot. The
       first entry of that list lies exactly ``AGREE_TOL`` from a return of
       that pixel. They go on up to column 7 without
       ``hist_sof``, pause again, and then run to the end of frame 2.
       Before frame 1 the streams stand at the end of frame 0 for at least
       1,000 cycles after its last word.
     - Every word. ``hist2_ready`` falls in the first pause, in which
       quarter 2 holds nothing. Every ``hist_ready`` stays low for 2,000
       cycles after the core reset and for the last 1,000 cycles of the
       second pause, since the partitions hold nothing then. Frame 2 is
       exact. The first beat offered to quarters 1 to 3 after the end of
       frame 0, after the core reset and after the second pause is accepted
       no later than the seventh edge at which it is offered, because the
       partitions sleep then. The run prints each wait.
     - DR-2, DR-9, DR-17
   * - ``frames``
     - Quarter 1 alone for three frames, then all four for two (frames 3 and
       4). In frame 3 quarter 0 stops before column 63 of row 0 until
       quarter 1 has taken row 1 column 0 and 600 more cycles have passed.
       Frame 5: quarter 0 starts half a row late and restarts with
       ``hist_sof`` at beat 70 of column 40, while quarter 1 waits for its
       list. Frame 7: all quarters pause at column 40 and quarters 2 and 3
       are disabled in the pause. Frame 8 runs on quarters 0 and 1, and all
       four are enabled again from frame 9. In frame 9 quarter 1 pauses for
       150 cycles, and a core reset falls between the frame 10 starts of
       quarters 0 and 1.
     - Every word, row and column included. Quarter 1 gives no word of row 1
       column 0 of frame 3 while it waits for quarter 0's list, because the
       end message of frame 2 does not cover frame 3. Frame 10 is dropped in
       every quarter and frame 11 is exact.
     - DR-4, DR-5, DR-9, DR-14, DR-15, DR-16
   * - ``restart_hold``
     - Two phases of the rain scene. In the first, ``ENABLE`` is 0x6 and
       quarters 1 and 2 run frame 4, quarter 1 with four rows and quarter 2
       restarting with frame 5 after 74 pixels (row 1, column 10). ``ENABLE``
       0x7 is committed with quarter 1 at row 0, column 20, and quarter 0 is
       offered its frame 5 start. In the second, quarters 0 to 2 run frame 6,
       quarters 0 and 2 with four rows and quarter 1 restarting after 74
       pixels, and ``ENABLE`` 0xF is committed with quarter 0 at row 0, column
       20, with quarter 3 offered its frame 7 start. Each quarter is offered
       beats only up to its next frame start until the slowest quarter has
       finished its frame, so that a quarter that holds its start beat has no
       beat waiting and its legal wait does not trip the 20,000-cycle check.
       ``+phase=quarter2`` or ``quarter1`` runs one phase alone.
     - Every word. The neighbors of the restarted quarter must finish their
       frame although it holds its next start beat and never sends the
       lists of the rows that its frame did not have. The run stops at once
       when those words do not all arrive.
     - DR-29
   * - ``disable_behind``
     - Quarters 0 and 1, ``ENABLE`` 0x3, rain scene. In frame 6 quarter 1
       has four rows and quarter 0 restarts with frame 7 at beat 30 of
       pixel 69 (row 1, column 5). Quarter 0's frame 7 has two rows and is
       followed by frame 8. ``ENABLE`` 0x1 is committed once quarter 1 has
       taken three rows of frame 6, so quarter 1 stops while quarter 0 runs
       frame 7 ahead of it. Quarter 0 is offered the rest of frame 8 only
       after it has finished frame 7.
     - Quarter 1's words of frame 6 up to the last pixel that it had
       complete when it stopped, and no word of frame 7. Quarter 0's frames
       6 to 8 are exact. The run stops at once when quarter 0's frame 7 or
       quarter 1's frame 6 does not finish.
     - DR-30
   * - ``restart_pair``
     - Quarters 2 and 3, ``ENABLE`` 0xC, rain scene, both streams at full
       rate and ``res_ready`` always high. Frames 3 and 4 have one row each.
       Frames 5 to 11 end after their ``hist_sof`` beat and 0 to 126 more
       beats, so no pixel of them completes. The counts include 0 and 126
       and differ between the quarters in every frame. Frames 12 and 13 have
       one row each. Then 16 such restart frames follow, so that the frame
       number wraps, then two frames of two rows. Two more parts of the same
       form follow, with 15 and then 14 restart frames, and a last
       ``hist_sof`` beat ends the test. After 15 or 14 restart frames, a
       two-row frame has the number of a one-row frame 16 frames before it,
       whose row 0 edge lists no pixel took. The seeds of those frames are
       chosen so that the model gives other words for quarter 3's row 1,
       column 0 and quarter 2's row 1, column 63 when the old lists are used.
       ``+phase=seven`` runs the first part alone, and ``sixteen``,
       ``fifteen`` or ``fourteen`` starts the test at that part.
     - Every word, and none of the restart frames. After each run of restart
       frames both quarters must take column 16 of the next frame within
       8,000 cycles, or the run stops and names the frame and the stream
       position. Both quarters take the last ``hist_sof`` beat, and no word
       follows in the next 1,000 cycles.
     - DR-33
   * - ``restart_cut``
     - Rain scene at full rate, ``res_ready`` always high, in two phases. With
       ``ENABLE`` 0x6, quarter 1 takes 10 pixels and 40 beats of frame 3 and
       then restarts within the first pixel of frames 4 to 10, while quarter
       2 takes two rows of frame 3 and one row of each later frame. Both then
       run frames 11 and 12 of one row and end with a ``hist_sof`` beat. With
       ``ENABLE`` 0xF, quarter 2 is cut in the same way in frame 14 and
       restarts within the first pixel of the next nine frames, while
       quarters 0, 1 and 3 take two rows of frame 14 and one row of each later
       frame. ``+phase=quarter1`` or ``quarter2`` runs one phase alone.
     - Every word. The east neighbor of the cut quarter scores its row 1,
       column 0 against an empty west list (the model gives other words with
       a list). It must take row 1, column 16 within 14,000 cycles, or the
       run stops, and its ``hist_ready`` is never low for more than 256
       cycles. In the second
       phase quarter 1 scores its row 1, column 63 against quarter 2's
       column 0 list, which quarter 2 did resolve. Every quarter takes its
       last ``hist_sof`` beat, and no word follows.
     - DR-33
   * - ``restart_random``
     - Five phases with ``ENABLE`` 0xF, 0x6, 0xC, 0x3 and 0xB. The
       ``random`` key of the scenario gives the seed and the sets, and
       ``tests/gen_cases.py`` draws the frames. A phase has one or two
       stretches of one or two frames, each followed by a run of 1 to 20
       restart frames, then one more stretch and a lone ``hist_sof`` beat.
       In a stretch each quarter draws its own frame of one to three rows,
       whole, cut in mid-row at a random beat, or restarted within its first
       pixel. In a run every enabled quarter restarts within the first
       pixel, after its ``hist_sof`` beat and 0, 126 or a random number of
       further beats. Each frame takes the rain, glass, mixed or narrow
       scene. All quarters number the frames alike, and the next set is
       committed once every word of a phase is out, so every alignment finds
       the same frame in every quarter. ``res_ready`` is always high in
       phases 0, 2 and 4, and high in a random 10 to 70% of cycles in phases
       1 and 3 (``+seed``).
     - Every word of every quarter in order, and no other word. After a run
       of restart frames each quarter must take column 16 of the next frame
       within 40,000 cycles, and the words of every frame must arrive, or
       the run stops and names the quarter, frame and stream position. A
       stream counts as stuck only after 100,000 cycles, because a quarter
       7 frames ahead can wait out a three-row frame of its neighbor.
     - DR-31, DR-33
   * - ``config``
     - All four quarters, six frames of one row back to back, the mixed
       scene in quarters 0 and 2 and the noise scene in quarters 1 and 3.
       The thresholds sit near the noise level and the penalties below the
       noise totals, so that every field of every set changes some words,
       ``SEPARATION`` and ``PENALTY`` included. In mid-frame:
       ``PEAK_THR`` committed; ``COEF`` and ``WINDOW`` written without a
       commit; ``RAIN`` and ``SCORE`` written and all four committed once;
       ``PEAK_THR`` committed with ``WINDOW`` written in the next APB
       transfer; ``RAIN`` committed, then ``SCORE`` committed while that
       transfer is in flight, then a third commit.
     - Every word, so each frame shows exactly the set committed before its
       ``hist_sof``.
     - DR-6, DR-7, DR-19

Checks at the ports
-------------------

These checks run in every test:

- ``res_valid`` stays high and ``res_data`` stays still until ``res_ready``.
- ``hist_ready`` and ``res_valid`` are low while ``core_rst_n`` is low and
  for two cycles after it rises, and no beat is accepted then.
- ``apb_pready`` is low while ``apb_presetn`` is low.
- ``hist{q}_ready`` is low from 300 cycles after a commit that leaves
  quarter ``q`` disabled, and after power-up until a commit enables it. After
  a core reset the last committed set counts, which is the reset set after
  an APB reset.
- Every APB transfer completes without a wait state, except within six APB
  cycles after ``apb_presetn`` rises.
- Every ``hist{q}_ready`` is low while ``mbist_mode`` is 1.

Merge fairness is checked at the end of the long ``res_ready`` stall in
``backpressure``. The testbench cannot see the FIFOs, so it takes every
pixel whose last beat was accepted 2,000 cycles before the release as
resolved. From those words, less the words already taken and the two that the
merge holds, it sets a lower bound on each FIFO's contents, capped at the
depth of 256 words. Starting with the third word after the release, two
consecutive words from the same FIFO are an error while both bounds are at
least 3. The run fails when either bound starts below 8, because the check
would then test nothing. ``merge_order`` makes the same check in each of its
rounds. Its streams have then been held back for 1,500 cycles, so it takes
every pixel complete at the port as resolved.

Expected results
----------------

Words are compared per quarter, in order, because the order across quarters
is free. A frame that the design drops by rule is marked ``"expect": false``
in the scenario and gives no words. The testbench applies four more rules:

- At a core reset, each quarter's expected words of every frame that has
  started are cut. Words already out before the reset must be a prefix of
  them. Expectations resume with the frame whose ``hist_sof`` the front end
  had not yet delivered.
- When a change of ``ENABLE`` stops a quarter in mid-frame (``stop_edge``,
  ``disable_behind``), the expected words of that frame are cut after the
  last pixel whose 128 beats were accepted at the port. Words already out
  beyond that point are an error.
- For a frame with an alternative register set, the first word chooses the
  set, and every later word of the frame must match that set.
- In ``frames``, the frame that quarter 1 holds after the reset (frame 10)
  is dropped, because the other quarters hold frame 11 by then. Frame 10 of
  quarters 0, 2 and 3 was in flight at the reset.

Not checked
-----------

The testbench sees only the top's ports, so these are left to assertions
in the RTL or to the project's scripts:

- edge-list handshakes while a partition's clock is stopped, and the
  ``pwr_clk_en`` of disabled partitions (DR-2, DR-10);
- ``pwr_clk_en`` high in ``mbist_mode`` (DR-8), beyond ``mbist_done``
  rising;
- SRAM enables in idle cycles, and power itself (see the project checks
  below);
- ``mbist_fail`` for a faulty SRAM, since no fault can be injected from the
  ports (the ``march`` check below sticks one cell);
- scan chains and ``test_mode``, which stay 0 in every run (scan shift is
  a project check below).

Known weaknesses
----------------

- ``powerup`` catches a register that keeps its power-up value through the
  reset only from some random starts. On RTL in which the partition's BIST
  clock gate stayed closed during a core reset, 19 of 100 seeds failed, so
  the run is pinned to ``+verilator+seed+2``, one of those that fail. The
  values drawn from a seed move with any change to the RTL or the testbench,
  so after such a change the run catches that fault only about one time in
  five, and a new fault of this kind only by chance.

Project checks beside sign-off
------------------------------

The sign-off command does not measure everything that the specification
asks for. The project's own checks below run after both sign-off runs, with
``make signoff`` or alone with ``make own-checks``. Each prints its progress
and a last line with ``PASS`` or ``FAIL`` and its figures, and fails when an
input is missing, a tool stops or a report cannot be read. A miss stands in
``signoff/pending`` under the target's name.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - What it does
     - How it was seen to fail
   * - ``scan-shift-resolver``, ``scan-shift-top``
     - Simulates the final netlist in Icarus with the kit's cell models,
       ``test_mode`` and ``scan_en`` high, both clocks at 40 ns, and shifts a
       walking one, a walking zero and random bits through every chain. The
       delay from ``scan_in`` to ``scan_out`` must equal the length in
       ``scan_chains.txt``, every bit must match, and every flop must be a
       scan flop on a chain. A spare register (named as a spare, ``D`` and
       ``RESET_B`` on low tie cells, no output connected) is counted apart.
       At the top the partitions' netlists are linked in, so chains 0 to 15
       run through them.
     - A netlist with one scan input cut (chain 2 failed, the others
       passed), a chain file one flop short, and chain files newer than the
       database. A plain register added beside the spares, and a spare
       register with its output wired or its reset on ``core_rst_n``.
   * - ``four-state``
     - Simulates the top's and the partition's final netlists in Icarus from
       unknown register values, holds both resets for four cycles of their
       own clocks, reads two registers, enables quarter 0 and streams 384
       beats. Every ``hist*_ready``, ``res_valid``, ``apb_pready``,
       ``apb_pslverr``, ``mbist_done`` and ``mbist_fail`` bit must be 0 or 1
       from the first sample on, and ``res_data`` must be known whenever
       ``res_valid`` is high. ``scan_out`` is reported only, because a chain
       can end on a data register without a reset.
     - A netlist in which the ``mbist_done`` register had its reset tied
       off.
   * - ``flat-timing``
     - Times the top with the four partitions' netlists linked in, on the
       netlists and parasitics of both sign-off runs, in every mode at the
       slow and the fast corner, one ``sta`` session each. It fails on any
       negative slack, an unlinked cell, a loaded net without parasitics, a
       warning while the SDC is read, or port budgets that count from
       another clock arrival than sign-off's. It lists the worst path of
       each session and the worst paths across the partition boundary.
     - A period cut to 4.0 ns, a SPEF cut short, a misspelt port in the SDC,
       a renamed partition module, an input delay of 7.0 ns on
       ``res_ready``, a sign-off record with the ``core_clk`` reference
       0.1 ns later, and a sign-off run without its timing records.
   * - ``check-outline``
     - Reads the placed and final partition and the final top: utilization
       at placement (56%), the 3:2 outline, the three channels (at most
       30 um) and that no cell sits in them, the band (the top's cells lie
       under the partitions, beside them only as ties of partition pins and
       as repeaters in the end strips west of ``u_part0`` and east of
       ``u_part3``), the FIFOs under their writers' boundary, and the pin
       edges.
     - A partition moved 5 um east, a die 10 um wider, 5% of the cells
       removed, and a NAND gate moved into the west end strip.
   * - ``power``
     - Simulates the routed netlists in Verilator with the kit's Liberty
       functions for the ``workload``, ``partial`` and ``idle`` runs, traces
       a window of each to VCD, and reports power in OpenSTA with
       parasitics at the typical corner. Idle must be at most 15% and
       partial load at most 35% of full-load standard-cell power.
     - A partial-load bound of 20%, and a window moved between the RTL and
       netlist runs.
   * - ``ir-maps``
     - Writes the static drop maps of each level for the three workloads,
       from the power of each run, and names the worst pin of each map. The
       sign-off command judges the full-load drop; these maps are the
       hand-off figures. A map that cannot be made fails the check, whatever
       its workload.
     - A missing database.
   * - ``sram-enable``
     - From the same simulations, checks that no ``A_MEN`` of the 18 SRAMs is
       high in a cycle in which its partition reports ``pwr_idle``, none in
       partitions 0, 2 and 3 during the partial run, and none while the
       partition's ``pwr_clk_en`` is low. Cycles in core reset are skipped,
       and every release of the reset starts the rules again. A reset that
       is unknown after its first release fails the check.
     - A copy of the idle trace with one ``A_MEN`` pulse added, and a copy
       of the workload trace with one pulse after its second core reset.
   * - ``march``
     - Simulates the routed netlists of the top and the partition in Icarus
       with the kit's cell and SRAM models, resets with ``mbist_mode`` high
       and pulses ``mbist_start``. ``mbist_done`` must rise within 4,000
       cycles of the start and hold for 100 cycles, and every SRAM must take
       five BIST writes and five reads of each word. The clean run must end
       with ``mbist_fail`` 0. A second run uses a copy of the kit's SRAM
       model in which one cell keeps a fixed value (by default word 37, bit
       50 of ``u_part2.u_list_ram1`` at 0) and must set exactly that SRAM's
       bit (11). The models carry no delays, so the BIST paths are timed
       only by sign-off.
     - A march bound of 1,000 cycles, a partition netlist with the list
       SRAM's ``A_BIST_MEN`` tied low, and a missing netlist.

Flat timing beside sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the top with each partition as a macro by its Liberty view.
The flat check links in the partitions' routed netlists and their sign-off
parasitics instead, so a path that crosses a partition pin is timed on the
cells and wires of both levels with the same derates. The other settings
follow the top's sign-off timing, and the two results should differ mainly
on paths through a partition.

The parasitics are read as one SPEF, which ``scripts/merge_spef.py`` joins
from the top's and the partition's. Each net that crosses a partition pin
becomes one net under the top's name, holding both levels' wires joined at
the pin, and coupling capacitors are grounded at their own node, as the
timer does by default. Read apart, the timer keeps only the part of the
level that drives such a net, which dropped the top's wire behind every
partition output and read hold up to 0.05 ns low there.

Port budgets count from the clock arrival at one register, the one nearest
the mean arrival at the registers, chosen afresh at each corner. Sign-off
leaves macros out of the mean, so at the top it averages the top's registers
and none inside a partition or an SRAM. Linked flat, the registers inside the
partitions would enter the mean too, although their clock arrives at other
times than the top's. The flat session therefore leaves out the registers
inside the partitions and the SRAMs, as sign-off does.

The flat session times the top's clock tree into each partition on the
partition's nets rather than on the view's pin, which moves the top's
registers by a few picoseconds. Its reference can therefore be another
register than sign-off's. The check reads the reference that sign-off
recorded for the same mode and corner and fails when the two arrivals, each
taken midway between early and late, differ by more than 20 ps. You find
both registers and arrivals in the table of references that
``make flat-timing`` prints.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Sign-off of the top
     - Flat check
   * - Partitions
     - Liberty view of the corner
     - Routed netlist and the partition's sign-off SPEF, in each of the four
       instances
   * - Top
     - Layout database, parasitics extracted in the run
     - The netlist and the same SPEF, as the sign-off run wrote them
   * - Corners
     - Slow, typical and fast
     - Slow and fast
   * - Constraints
     - The mode's SDC, clocks propagated, on-chip variation, recovery,
       removal and clock-gating checks
     - The same
   * - Port budgets
     - Register nearest the mean arrival of the top's registers
     - The same registers, compared with sign-off's reference
   * - Judged
     - Setup, hold, recovery, removal, gating, pulse width, slew,
       capacitance, fanout, unconstrained endpoints, clock and SDC rules
     - Setup, hold, recovery, removal, gating and unconstrained endpoints

Sign-off reads the top's SPEF again after the SDC, because a load set after
the first arrival would otherwise be timed wrongly. The flat session reads
the parasitics before the SDC, and every SDC of the top sets its loads
before it asks for an arrival, so one reading is enough.

Coverage and mutants
--------------------

Sign-off also measures how much of the RTL the runs reach and how many
injected faults they catch. Together the runs must reach 90% of the lines and
of the branches, counting every module once however many instances it has.
They must also catch 26 of 30 mutants drawn over all modules and 14 of 20
drawn from the control logic. CI runs these checks on every landing:

.. code-block:: sh

    signoff run signoff/mrr_resolver.toml --only coverage
    signoff run signoff/mrr_top.toml --only coverage
    signoff run signoff/mrr_top.toml --only mutants

The partition configuration replays the same twelve runs but counts only the
partition's modules, so the top's own logic does not enter its figure.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants
   * - ``mrr_resolver``
     - 99.3% (1,135 of 1,143)
     - 98.4% (425 of 432)
     - 28 of 30, and 16 of 20 in control
   * - ``mrr_top``
     - 99.5% (1,468 of 1,476)
     - 98.3% (572 of 582)
     - 26 of 30, and 20 of 20 in control

Two faults outside these draws change nothing at the ports but the timing,
and a timing check of the bench catches each. The wake check of the
``sleep`` run catches an idle lock in ``mrr_resolver`` that counts
``pwr_run`` low while it is high, which delays the first wake after a core
reset by one cycle. The march length check of the ``powerup`` and ``mbist``
runs catches a BIST engine that raises its done whenever its wait counter
reads 2, as it does through every march after the settle.

The partition's mutants are not run in CI. You run them, in about six
minutes on four cores, with::

    signoff run signoff/mrr_resolver.toml --only mutants -j 4

Four mutants of the top's draw over all modules survive, and its draw from
the control logic leaves none. A better test must catch one of them, bit 2 of the frame
copy of ``RAIN_WIDTH`` in ``u_part3`` stuck at 1, which labels as targets the
rain returns of quarter 3 that are ``RAIN_WIDTH`` to ``RAIN_WIDTH`` + 3 bins
wide whenever bit 2 of ``RAIN_WIDTH`` is 0 (16, for example), a value that no
run gives quarter 3. The other three change nothing at the ports that the
interface fixes, so no run can catch them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - ``mrr_sram_256x48`` in ``u_part2.u_hist_ram1``, BIST read strobe
       held high during BIST writes
     - The macro then writes through to its read register, but the march
       compares only data that a read operation returned.
   * - ``mrr_clock_gate`` in ``u_part3.u_root_gate``, test enable stuck
       at 1
     - Partition 3's clock then also runs while the partition sleeps or is
       off. No transfer can complete into it in those states, and the frame
       alignment wakes it around each pulse, so besides power the mutant can
       only make it act a few cycles sooner on a level that changed while it
       slept (``frame_stop`` at the start of an alignment, for example). The
       interface allows either timing.
   * - ``mrr_consistency`` in ``u_part2``, ``stop_sent`` never reset
     - The clock runs during a core reset while the registered
       ``frame_stop`` and ``stop_held`` are 0, so the first clock edge of a
       reset of the stated length clears it.

Two survivors of the partition's draw over all modules change nothing at the
ports either:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - ``mrr_feature_extractor``, ``alive_left`` never reset
     - Every candidate's reads start with its peak word, which loads
       ``alive_left`` before any word left of the peak uses it. A core reset
       clears the read pipeline's valid bits, so the first word after it is
       again a peak word.
   * - ``mrr_sram_256x48`` in ``u_hist_ram1``, read strobe high during
       writes
     - Each write then also loads the written beat into the read register.
       The feature extractor rereads a bank only while the bank holds a
       complete pixel, and the histogram buffer writes a new pixel into it
       only after the extractor has released it, so no reread ever returns
       that beat.

All four survivors of the partition's control draw are of the same kind:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - ``mrr_resolver``, ``lock_held`` never reset
     - ``lock_held`` copies ``lock`` in each cycle, and the core reset sets
       ``lock`` while the root clock gate is open. The first clock edge
       of a reset of the stated length therefore sets ``lock_held`` as the
       reset would.
   * - ``mrr_classifier``, ``first`` of the pixel descriptor (bit 77 of
       ``feature_info``) stuck at 0
     - The consistency stage then finds a new frame only by a new frame
       number, or because it knows no frame since a core reset or an
       alignment. The number repeats only when 15 frames in a row bring no
       pixel to the stage, and such frames send no end message, so while a
       neighbor is enabled the drift bound stops the partition no more than
       14 frames past the last one that did. Without an enabled neighbor the
       new frame would only free edge-list slots, which are empty then.
   * - ``mrr_sram_256x48`` in ``u_hist_ram1``, BIST write strobe high
       during BIST reads
     - Each BIST read then also writes its word with the march's data, which
       during a read is the value that the read expects. A fault-free macro
       already holds that value and returns it through its write-through
       path, so the march compares the same data, and the function port
       ignores the BIST pins outside ``mbist_mode``.
   * - ``mrr_feature_extractor``, divisor loaded in each cycle
     - The divisor then follows the hold register, which changes only when
       the last word of the next candidate arrives. A candidate's 16 reads
       issue in consecutive cycles, and only a pixel's last return can stall
       in the output register, so the divider takes each candidate in the
       cycle after it arrives and ends its ten steps before the next one
       arrives.

The file ``coverage/uncovered.txt`` in the output folder lists every point
that no run reaches. No exclusion is configured, because both figures pass
without one. The points left on this RTL are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Why no run reaches it
   * - ``mrr_consistency``, ``default`` arm of the pixel sequence
     - Unused state code. No input leads to it.
   * - ``mrr_feature_extractor``, ``default`` arm of the divider
     - Unused state code. No input leads to it.
   * - ``mrr_feature_extractor``, ``divide_empty`` set
     - No input leads to it. A peak needs ``f[p] > 0``, so a raw bin inside
       the window is nonzero. That bin lies in the region when ``x[p]`` is 0,
       because ``half`` is then 0, and otherwise ``x[p]`` itself is, so
       ``S`` is never 0.
   * - ``mrr_power_ctrl``, SLEEP while the quarter is disabled
     - The frame alignment wakes every partition that it is about to
       disable, so ``part_enable`` never falls in SLEEP.
   * - ``mrr_power_ctrl``, WAKE held with ``wake_count`` at 2
     - WAKE always moves on once ``wake_count`` is 2.
   * - ``mrr_test_ctrl``, ``test_mode`` arms of the reset bypass
     - Reachable, but ``test_mode`` is 0 in every run (see Not checked).
   * - ``mrr_feature_extractor``, divider result waiting for the output
       register
     - Probably unreachable. Only a pixel's last return can stall in the
       output register, and the extractor takes the next pixel only after
       that return has left.
   * - ``mrr_consistency``, frame start waiting for the edge-list sender
     - Reachable. It needs a frame start while the last list of the frame
       before still waits for a free slot in a neighbor, which no run does.
   * - ``mrr_hist_buffer``, ``hist_sof`` beat with no bank free
     - Reachable. No run starts a frame while both banks are occupied.
   * - ``mrr_peak_finder``, more than four peaks pass
     - Reachable. It needs five peaks at or above ``PEAK_THR``, one of them at
       bin 511, which no scene generates.

Reference model
---------------

The model is ``model/mrr_model.py``. It resolves each frame in every quarter
that streams it, row by row across the quarters, and keeps the resolved list
of every pixel, so that the consistency stage of a later pixel in the same or
a neighboring quarter can read it. ``TAPS`` is a parameter of the model and may be set from 6 to
12. The design itself is built with 6 taps.

Synthetic scenes come from ``model/scene.py``. Every histogram is made from
integers and a seed by a counter hash, so a scenario gives the same vectors on
every machine and numpy version.

.. list-table::
   :header-rows: 1

   * - Scene
     - Content of each pixel
   * - ``rain``
     - a window return near the sensor, two broad weak rain returns and one
       strong target, all well apart, so that four returns pass the default
       threshold
   * - ``narrow``
     - up to three narrow, strong targets, some only 3 bins wide
   * - ``glass``
     - a strong window return within the first bins and a target behind it
   * - ``fog``
     - one broad hump about 200 bins wide under noise
   * - ``noise``
     - background counts only
   * - ``empty``
     - every bin 0
   * - ``mixed``
     - each pixel takes one of the kinds above at random

The unit tests check the model against cases worked out by hand. You run
them with::

    python3 -m pytest tests/test_model.py

Vector generator
----------------

Each run of the testbench has a folder ``tests/cases/<run>/`` that holds a
``scenario.json`` written by hand. You generate the vector files beside it
with::

    python3 tests/gen_cases.py tests/cases/workload
    python3 tests/gen_cases.py            # every folder under tests/cases

Every generated file starts with a comment line naming the generator, so
``$readmemh`` skips it.

Vector formats
--------------

Scenario
~~~~~~~~

``scenario.json`` holds one object with these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``test``
     - name of the testbench run
   * - ``taps``
     - number of filter taps, 8 when omitted
   * - ``registers``
     - named register sets, in order. Each set maps register names
       (``ENABLE``, ``COEF``, ``PEAK_THR``, ``WINDOW``, ``RAIN``,
       ``SCORE``) to values, as integers or hex strings. A register that a
       set omits keeps its reset value. The sets are numbered from 0 in the
       order given, at most 16 of them.
   * - ``quarters``
     - a list of four lists, one for each quarter, of the frames that the
       front end streams into that quarter, in order. An empty list means
       that the quarter gets no beats.
   * - ``random``
     - replaces ``registers`` and ``quarters`` with a mix that the generator
       draws: ``seed``, ``first_frame``, ``enables`` (one phase for each
       ``ENABLE`` value), ``runs`` (at most this many runs of 1 to 20
       restart frames in a phase) and ``pixel_frames`` (at most this many
       frames with pixels before each run)

A frame is an object with these keys:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``frame``
     - frame number, 0 to 15, driven on ``hist{q}_frame``
   * - ``rows``
     - rows in the frame, 1 to 256, each of 64 pixels
   * - ``scene``, ``seed``
     - scene kind and its seed, ``rain`` and 0 when omitted. The quarter
       number is mixed into the seed, so the same entry gives different
       pixels in each quarter.
   * - ``regs``
     - name of the register set in force for the frame, the first set when
       omitted
   * - ``alt_regs``
     - optional name of a second register set that the design may use for
       this frame instead
   * - ``expect``
     - ``false`` when the design drops the whole frame by rule, so that it
       gives no result, ``true`` when omitted
   * - ``sequence``
     - optional place of the frame in the front end's sequence, which pairs
       it with the neighbors' frames of the same place. When omitted, the
       ``k``-th frame numbered ``F`` is paired as below.
   * - ``restart``
     - optional ``{"pixel": P, "beat": B}``. The stream of this frame ends
       after beat ``B - 1`` of pixel ``P`` (pixels counted from 0 in the
       frame), and the next frame of the list starts there with
       ``hist_sof``. Pixel ``P`` is dropped and pixels 0 to ``P-1`` are
       resolved. On the last frame of a list, the stream just ends there.

The front end must number the frames of every quarter alike. The model
pairs the ``k``-th frame numbered ``F`` in the list of quarter ``q`` with the
``k``-th frame numbered ``F`` in the lists of quarters ``q-1`` and ``q+1``.
Column 0 of quarter ``q`` reads the above-left list from column 63 of
quarter ``q-1``, and column 63 reads the above-right list from column 0 of
quarter ``q+1``. A neighbor's list is used only when that quarter is enabled
in the ``ENABLE`` value of the frame's register set and it resolved the pixel
in the paired frame. Otherwise the list is empty. A frame with
``expect: false`` resolves no pixel.

The model has no notion of time. Where the pixels that a frame completes
depend on the cycle of an event, such as a core reset or a disable in
mid-frame, the testbench must either place the event at a known beat and
describe it with ``restart``, or leave that frame unchecked.

Files
~~~~~

The generator writes these files into the run's folder. All numbers are
hexadecimal without a prefix, one word to a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``q<q>.hist``
     - one beat of quarter ``q``, 14 digits: bit 52 ``sof``, bits 51:48
       frame number, bits 47:0 ``data``. The frame number is written on every
       beat of the frame.
   * - ``q<q>.exp``
     - one expected 64-bit result word of quarter ``q``, 16 digits, in
       output order
   * - ``q<q>.alt``
     - the words of every frame with ``alt_regs``, computed with that set,
       in the same form and order. The file is written for every quarter and
       is empty when no frame has an alternative.
   * - ``frames.hex``
     - one 128-bit line for each frame of each quarter, quarter 0 first, in
       stream order (see below)
   * - ``regs.hex``
     - one 64-bit line for each APB write: bits 63:56 register set, bits
       43:32 byte address, bits 31:0 data. Each set gives six writes, to
       ``ENABLE``, ``COEF``, ``PEAK_THR``, ``WINDOW``, ``RAIN`` and
       ``SCORE`` in that order. The ``COMMIT`` write is left to the
       testbench.

A line of ``frames.hex`` has 32 digits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - quarter
   * - 123:120
     - frame number
   * - 119:116
     - register set
   * - 115:112
     - alternative register set, equal to bits 119:116 when there is none
   * - 111:108
     - flags: bit 108 expected, bit 109 has an alternative, bit 110 ends by
       ``restart``
   * - 107:96
     - rows
   * - 95:64
     - beats of the frame in ``q<q>.hist``
   * - 63:32
     - words of the frame in ``q<q>.exp``
   * - 31:0
     - words of the frame in ``q<q>.alt``

The frames follow each other in the files without gaps, so you find where a
frame starts by adding up the counts of the frames before it.

The alternative words assume that every quarter with ``alt_regs`` on the
same frame uses its alternative set. If quarters can make different choices
in one frame, the words of columns 0 and 63 depend on the mix, because their
neighbor lists come from the other quarter. Keep such a run to one quarter,
or to quarters that take the set at the same ``hist_sof``.
