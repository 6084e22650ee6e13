Release 1.6
===========

Release 1.6 of Salzwedel-MRR mends a hang of release 1.5 on legal input:
frames that restart within their first pixel stopped neighboring
partitions for good (DR-33). Both levels are laid out again from the
mended RTL. Two changes for closure came with the new layout: the result
FIFO lets the merge's pop select at the end of its logic, and the
partition's ECO sizes up output buffers far from their pins. The interface
page and the specification also state the full-rate promise with the wait
for a neighbor's list.

Cause and mend
--------------

Release 1.5 held a frame start back until each enabled neighbor had
started frame ``F-7``, counted from the neighbor's end messages. A
partition sent the end message ``F-1`` only when its consistency stage
started the first pixel of frame ``F``. A frame in which no pixel
completes never reaches the consistency stage, so it sent nothing, and the
neighbor's count stopped while the stream ran on. After seven such frames
two neighbors each held their next start for the other (case a), or a
neighbor waited for good for the end message that covers a cut frame's
missing list (case b).

The consistency stage now follows its input. Once the input has started a
frame other than the stage's own and no complete pixel is left upstream,
the partition sends the end message of the frame before the input's at
once and takes the input's frame as its current frame (commit 7e4e79f).
End messages name only started frames, so the 7-frame bound and the
modulo-16 compares keep their margins.

The new tests found two more faults in that mend before any layout:

- With 14, 15 or 30 restart frames between two frames with pixels, the
  current frame moved 8 or more frames at once, and a receiver, which
  judges its slots modulo 16 at such a move, kept the list of the frame
  16 before under the new frame's number. Quarter 3 scored row 1, column 0
  against it. The drift bound now also holds a start until the
  partition's own current frame is within 7 frames, while a neighbor runs
  (commit a3b275c).
- The move to the input's frame wrote ``frame_current`` at the same edge
  as the receivers' ``frame_start`` pulse, so they judged their slots
  against the frame being left and kept its lists. Lists of rows that the
  partition's own frame lacked filled both slots, and the neighbor's end
  message could not get in (8 of 13 seeds of ``restart_random``). The
  pulse now follows the move by one cycle, as the pixel path's pulse does
  (commit 672bb15).

.. list-table:: Bench results by RTL (Verilator, the bench's settings)
   :header-rows: 1

   * - Test
     - Release 1.5
     - 7e4e79f
     - a3b275c
     - Release 1.6
   * - ``restart_pair``
     - hang after the first restart run
     - 15- and 14-frame parts: wrong words
     - pass
     - pass
   * - ``restart_cut``
     - hang at row 1, column 0 of frame 3
     - pass
     - pass
     - pass
   * - ``restart_random`` (scenario seed 2400)
     - hang
     - hang
     - hang
     - pass

Lines of the bench on release 1.5's RTL:

::

   ERROR column 16 of frame 12 after its restart frames: quarter 2 still at frame 12 row 0 column 0 beat 2 after 8000 cycles
   ERROR hist2_ready low for more than 256 cycles
   ERROR column 16 of frame 7 after its restart frames: quarter 2 still at frame 4 row 0 column 0 beat 2 after 40000 cycles   (a3b275c)

Outside the bench, on the final RTL with simulation-only checks that no
pixel reaches the consistency stage behind its current frame while a
neighbor runs and that no receiver slot holds a list behind it:

- ``restart_pair`` structure with 1 to 40 restart frames between two-row
  frames, two beat patterns each: 80 of 80 pass (5 fail on 7e4e79f);
- ``restart_random`` at 95 more scenario seeds: 94 pass, and one stops at
  the test's 3 ms watchdog while still resolving its last phase;
- the 13 scenario seeds of the first probe and every run of the bench:
  pass, with no check firing.

Closure with the new layout
---------------------------

The first layout of the mended RTL (commit a3b275c) closed the partition at
+0.168 ns and the top at +0.024 ns, on ``scan_in[0]`` into ``u_part0``. The
layout of commit 672bb15 closed the partition at +0.229 ns, but the top's
path from the east FIFO's occupancy through the merge's choice into the
west FIFO read -0.104 ns after routing and -0.037 ns after two ECO rounds,
and the third round stopped on an OpenROAD error in its incremental global
route:

::

   u_fifo_east.stored[2] -> ... -> u_fifo_west.read_pointer[7]   -0.037 (VIOLATED)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_4924_/Y' and net '_1238_' at grid (4266000, 219600): found route to 1 pins, expected 3

The tail of that path in the west FIFO was an 8-bit ripple increment of
``read_pointer`` with ``ram_read`` as its carry-in, behind the read
decision that the merge's ``pop`` feeds. The FIFO now forms each result
that ``pop`` decides (read decision, pointer, occupancy, queue head load)
for both of its values and selects at the end (commit dc33f19). Yosys
(``equiv_simple``, ``equiv_induct``) proves the new module equivalent to
the old one with the SRAM as a black box. The top then closed at
+0.177 ns, but its ECO left one slew violation on a net between two
partitions, which it may not repair:

::

   u_part1/east_in_valid                   1.00    1.08   -0.08 (VIOLATED)

``u_part2``'s ``west_out_valid`` buffer, an ``sg13g2_buf_1``, sat 290 um
from its pin, and 59 of the partition's output buffers sat 114 to 415 um
from theirs. The partition's ECO now sizes each output buffer over 100 um
from its pin up to ``sg13g2_buf_4`` before its repair (commit c8a1b74).

Layout
------

Both levels ran on the working build of commit c8a1b74, the partition from
its ECO and the top from its floorplan, on the stage databases of commit
672bb15's run before them.

.. list-table:: Stage figures, setup at slow in ``func``, hold at fast
   :header-rows: 1

   * - Stage
     - Partition WNS, ns
     - Partition hold, ns
     - Top WNS, ns
     - Top hold, ns
   * - placement (ideal clocks)
     - -0.184 (1 endpoint)
     - \-
     - +0.429
     - \-
   * - clock tree
     - -0.009 (8 endpoints)
     - +0.053
     - +0.029
     - +0.049
   * - global route, after repair
     - +0.108
     - -0.043
     - +0.094
     - +0.085
   * - detailed route
     - +0.230
     - -0.047
     - +0.114
     - -0.074
   * - ECO, first round
     - +0.235
     - +0.053
     - +0.189
     - +0.081
   * - ECO, last round
     - +0.234
     - +0.083
     - +0.191
     - +0.081

Global routing had no overflow at either level (27.21% and 18.32% of the
resources used). The partition's ECO sized up the 59 output buffers in its
first round; its cell count and die are those of release 1.5 within a few
dozen cells.

Sign-off and own checks on the working build
--------------------------------------------

- ``signoff run --record`` at both levels: ``SIGNOFF PASS mrr_resolver: 29
  passed`` and ``SIGNOFF PASS mrr_top: 30 passed``, which renewed
  ``runs/signoff.csv`` (commit 47ea419). Setup +0.247 and +0.191 ns, hold
  +0.082 and +0.081 ns. The partition's worst setup path is the drift
  bound's own loop, ``u_hist_buffer.slot0_frame[0]`` back to itself
  through the start decision. The top's worst is the scan input
  ``scan_in[12]`` into ``u_part3``; its worst functional path, ``res_ready``
  into ``u_merge.res_data[36]``, reads +0.301 ns (``make
  functional-paths``), and the FIFO path of the section above no longer
  leads.
- ``flat-timing``: PASS, setup +0.180 ns, hold +0.081 ns.
- ``check-outline``: PASS, 56.07% placed, 58.47% routed, channels
  29.76 um.
- Both ``scan-shift`` checks, ``four-state``, ``march``: PASS.
- ``power``: full load 171.93 mW of standard cells, idle 3.7%, partial
  28.7% (49.37 mW). ``ir-maps``: 0.074% and 0.723%. ``sram-enable``: 26 of
  26 rules.
- ``make atpg``: 1,608 patterns (1,600 in release 1.5), 1,842,451 tester
  cycles, 73.70 ms at 25 MHz. Test coverage of the whole block 98.34%
  (collapsed 97.98%), the partition alone 98.52% (98.19%), ``u_part0`` to
  ``u_part3`` 98.45% to 98.52%, the top's own cells 96.45%.
- ``make atpg-check``: PASS. All 1,608 patterns pass on the routed
  netlists (28,711,568 compares), 200 of 200 sampled detected faults fail
  a pattern, 40 sampled untestable faults pass, and one flipped expected
  bit gives one mismatch.

Mutants
-------

The partition's draw caught 28 of 30 over all modules and 16 of 20 in the
control logic, as in release 1.5. The top's caught 26 of 30 and 20 of 20.
No survivor lies in the logic that this release adds. The top's four
survivors are bit 2 of ``u_part3``'s ``frame_rain_width`` stuck at 1, which
still needs a better test, and three that no port shows (*Salzwedel-MRR
verification*, section *Coverage and mutants*).

Clean run
---------

``make -j2 signoff`` on a fresh clone of commit 47ea419 with an empty
``build/`` began at 22:02:55Z and ended at 23:44:12Z, 101
minutes, beside the working build's own checks in its first half hour, a
CI run and, from the top's sign-off on, the release runs. Its own lines:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS outline: utilization 56.07% placed, 58.47% routed; die 1434.72 x 956.34 um (1.5002); channels 29.76 29.76 29.76 um
   scan shift: PASS
   PASS flat timing of mrr_top: setup WNS +0.180 ns (func slow), hold WNS +0.081 ns (func fast), 8 sessions
   four-state: PASS
   scan shift: PASS
   march: PASS
   atpg: wrote 1084 patterns to build/atpg/partition in 15.8 s
   atpg: wrote 1608 patterns to build/atpg/flat in 69.2 s
   atpg check: clean run: 1608 patterns, 1877916 cycles, 28711568 compares, 0 mismatches in 0 patterns, 184 s, 10183 cycles/s on 4 threads
   atpg check: PASS
   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   POWER PASS: full 171.93 mW, idle 3.7% (max 15), partial 28.7% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.074% (max 0.32), mrr_top 0.723% (max 1.28)
   make signoff exit 0 at 2026-12-27T23:44:12Z

The ``record`` check passed at both levels against the figures that
``--record`` wrote from the working build. The final databases and DEF of
both levels equal the working build's byte for byte.

.. list-table:: Stage times of the clean run, with two make jobs
   :header-rows: 1

   * - Stage
     - Partition, s
     - Top, s
   * - synthesis
     - 23
     - 6
   * - scan insertion
     - 54
     - 8
   * - placement
     - 85
     - 221
   * - clock tree
     - 39
     - 33
   * - global route
     - 103
     - 101
   * - routing
     - 643
     - 415
   * - ECO, three rounds
     - 821
     - 325
   * - views (extraction, abstract, characterization)
     - 159
     - \-

.. image:: img/release-1.6-partition-routed.png
   :width: 600

.. image:: img/release-1.6-top-routed.png
   :width: 900

Release runs and what was not run
---------------------------------

- ``signoff run --release`` on the clean build, each with its own output
  folder (``build/release/mrr_resolver``, ``build/release/mrr_top``):
  ``SIGNOFF PASS mrr_resolver: 30 passed`` and ``SIGNOFF PASS mrr_top: 31
  passed``.
- Local CI (``.ci/run`` in a fresh clone of commit 47ea419 with an empty
  ``HOME`` and ``build/``): 13 passed, 0 failed. Later commits change only
  documents, run records and pictures.
- Not run for release 1.6: the kit's extra DRC rules at either level and
  the hand-off views with their check. The integration notes keep release
  1.5's figures for the views and say so.

What remains open
-----------------

- Quarters that are not neighbors can still drift up to 21 frames apart,
  so the interface page leaves it to the front end to keep the held frames
  of an alignment within 7 of each other.
- The top's mutant with bit 2 of ``u_part3``'s ``frame_rain_width`` stuck
  at 1 survives and needs a better test. ``restart_random`` changes
  ``ENABLE`` only between phases, its back-pressure never throttles the
  pipeline, and it ends after about 2.1 ms against its 3 ms watchdog.
- The open items of release 1.4 that this release does not touch: the
  top's idle power (3.7%), spare reach over the top's port strip, the port
  buffers (the partition's far output buffers are now sized up, not
  moved), scan inputs timed in ``func``, collapsed coverage of the whole
  block (97.98%), no at-speed patterns.
