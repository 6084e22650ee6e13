Release 1.5
===========

Release 1.5 of Salzwedel-MRR mends six faults of release 1.4's RTL, each on
legal input at the top's ports, and sizes the partition's die for the
specified 56% utilization with the spare grid that a metal-only fix needs.
It measures the partial-load power at the full-load settings. Both levels
are laid out again from the mended RTL.

Faults and mends
----------------

Each fault has a bench test, written from the interface page and the
failing case, that fails on release 1.4's RTL (commit 2202f1d) and passes
on the mended RTL. The lines below are the bench's own, on release 1.4's
RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Fault
     - Cause
     - Mend
     - Test, result on release 1.4
   * - A quarter that restarts and holds its next ``hist_sof`` for an
       ``ENABLE`` change hangs its neighbor (DR-29)
     - The end message of a frame went out only when the next frame's
       first pixel started or the partition stopped. A partition that holds
       its next start beat starts no pixel before ``frame_go``.
     - A partition that holds its start beat and has drained, or that is
       disabled, sends a closing end message (row field 1) and then drops
       every message until the slots are cleared. After it, the receiver
       uses an empty list for every list from that side.
     - ``restart_hold``: ``ERROR quarter 1: 3 words missing``,
       ``BENCH FAIL: frame 4 of quarters 1 and 2 never finished``
   * - A neighbor disabled behind a quarter that has restarted hangs that
       quarter (DR-30)
     - The stopped partition's end message covered only frames up to the
       newest that it had started, and the neighbor had run into the next.
     - The same closing end message, which covers every frame.
     - ``disable_behind``: ``ERROR quarter 0: 4 words missing``
   * - Neighbors whose frames are shorter than a row drift apart and hang
       (DR-31)
     - List tags are judged modulo 16, which holds only while neighbors
       stay within 7 frames. Short frames send nothing east, so result
       back-pressure let one quarter run 8 or more frames ahead.
     - A partition starts frame ``F`` only when each running neighbor has
       started ``F-7`` or later, as its latest end message shows.
     - ``drift``: ``ERROR hist2_ready low for 20000 cycles``,
       ``BENCH FAIL: quarter 2 stuck``, 8 of 8 seeds
   * - A quarter disabled at the end of a pixel loses that pixel (DR-32)
     - ``hist_ready`` stayed high in the first cycle of ``frame_stop``
       while the beat was masked, and the stop flushed a last beat still in
       the input register.
     - ``hist_ready`` falls with ``frame_stop``, and the stop writes a
       pixel's last beats from the input register before it flushes.
     - ``stop_edge``: ``ERROR try 8: quarter 2 took 257 beats ... 3 of
       their words never came``, and the same at 256 beats
   * - The merge takes two words in a row from one FIFO while both hold
       words
     - The merge chose by each FIFO's output valid, which drops while
       writes hold off the SRAM reads.
     - The turn follows the words each FIFO holds, and the merge waits for
       the chosen FIFO's word.
     - ``merge_order``: ``ERROR two words in a row from the west FIFO while
       the other holds words``, 24 of 24 seeds
   * - After a power-up the partition's BIST engine can start unreset and
       fail good SRAMs
     - The engine's clock gate was the one gate of the block shut during a
       core reset.
     - Its enable resets to 1, so the gate is open during a core reset.
     - ``powerup``: ``ERROR march 0 after power-up: mbist_fail 03000 with
       every SRAM good`` (seed 2)

The sign-off tool runs at most 12 bench runs, so the new tests share runs
with old ones (``+test=single,stop_edge`` and so on), each later test of a
run starting from both resets. ``reenable``'s window check, whose lags are
the RTL's, takes ``hist_ready``'s fall in the cycle of the stop; without
that it failed by one cycle on the mended RTL.

The power-up fault shows only for some random initial states: 19 of 100
Verilator seeds fail on release 1.4 and none of 100 on the mended RTL. The
run is pinned to seed 2, which fails on release 1.4. Any change to the RTL
or the bench moves the random values, so as a regression check the run
catches the fault only about one time in five.

The drift bound holds only neighbors together. Quarters 0 and 3 can still
drift up to 21 frames apart, and step 3 of the frame alignment compares all
enabled quarters at once, so the interface page leaves it to the front end
to bring to an alignment no ``hist_sof`` beat 8 or more frames behind
another enabled stream.

Partial-load power at the full-load settings
--------------------------------------------

The partial case (``tests/cases/partial``) ran at ``PEAK_THR`` 0x00800,
the value before the workload was lowered to 0x00600 for the 6-tap
filter. Its expected results held 970 words for 256 pixels (3.79 returns
per pixel, 482 words for the 128 pixels of the power window). It now runs
the workload's register set and scene with ``ENABLE`` 0x2: 1,024 words,
four returns for every pixel. ``make power`` on the routed netlists of the
working build:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells, mW
     - ``u_part1``, mW
     - Ratio (limit)
   * - full load
     - 171.90
     - 39.91
     - \-
   * - partial load
     - 49.27
     - 40.11
     - 28.7% (35%)
   * - idle
     - 6.54
     - 0.01
     - 3.8% (15%)

The streaming partition now draws what one quarter of full load draws
(40.11 against 39.91 mW). The ratio reads as before to one decimal, 28.7%,
because the extra returns add little to a partition whose power is mostly
its clock tree and registers.

Partition die and spare grid
----------------------------

Release 1.4 put the partition's spare clusters on a 119 um grid (86
clusters) so that its fixed die of 1,440.00 by 960.12 um read 56%; on the
200 um grid that a fix needs it placed at 55.05%. The floorplan now sizes
the die from the synthesized cell area with 3.6% for placement (6% before):
the placed cells of release 1.4 without spares were 2.3% over the
synthesized area, as placement shares the tie cells that the floorplan
counts one per load, and 40 clusters add 1.3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - die
     - 1,440.00 x 960.12 um (1.3826 mm2)
     - 1,434.72 x 956.34 um (1.3721 mm2)
   * - spare grid, clusters
     - 12 by 8 on 119.2 by 119.1 um, 86
     - 8 by 5 on 178.1 by 189.8 um, 40
   * - spare cells
     - 1,204, 13,731 um2
     - 560, 6,387 um2
   * - farthest cell from a spare of each kind
     - 124 to 129 um
     - 184 to 192 um
   * - utilization at placement (without spares)
     - 55.83% (54.83%)
     - 55.96% (55.49%)
   * - utilization after routing
     - 58.18%
     - 58.34%

The top's outline follows from the partition: 5,904.00 by 1,262.52 um
(7.4539 mm2, 7.503 mm2 before), with the band, strips and channels
unchanged.

Layout
------

Both levels ran from synthesis on the working build of commit 13691a8
(RTL of commit b530b6c, the release's RTL), with the flow unchanged but
for the partition's die and spare grid.

.. list-table:: Stage figures, setup at slow in ``func``, hold at fast
   :header-rows: 1

   * - Stage
     - Partition WNS, ns
     - Partition hold, ns
     - Top WNS, ns
     - Top hold, ns
   * - placement (ideal clocks)
     - +0.188
     - \-
     - +0.219
     - \-
   * - clock tree
     - +0.120
     - +0.048
     - +0.006
     - +0.040
   * - global route, after repair
     - -0.457 (2 endpoints)
     - -0.008
     - -0.107 (6 endpoints)
     - +0.053
   * - detailed route
     - -0.291 (1 endpoint)
     - -0.017
     - -0.028 (3 endpoints)
     - +0.050
   * - ECO, first round
     - +0.238
     - +0.085
     - -0.237 (1 endpoint)
     - +0.081
   * - ECO, last round
     - +0.238
     - +0.085
     - +0.173
     - +0.081

Global routing had no overflow at either level (26.75% and 18.62% of the
resources used). The partition's two endpoints at global route were
``u_consistency.entry[14]`` and ``entry[13]``, from ``u_consistency.row[0]``
through an ``sg13g2_o21ai_1`` that drove 0.100 pF (1.51 ns slew) after the
stage's last wire repair had split the net behind it; the first ECO round
resized it. The top's first ECO round left ``scan_in[3]`` into ``u_part0``
at -0.237 ns behind an ``sg13g2_buf_1`` that drove 0.124 pF; its second
round fixed it. No RTL mend shows among the worst paths: the FIFO paths
that the merge now reads sit at +0.178 ns after the first ECO round.

Sign-off and own checks on the working build
--------------------------------------------

- ``signoff run --record`` at both levels: ``SIGNOFF PASS mrr_resolver: 29
  passed`` and ``SIGNOFF PASS mrr_top: 30 passed``, which renewed
  ``runs/signoff.csv``. Setup +0.238 and +0.173 ns, hold +0.085 and
  +0.081 ns. The partition's port-register skew fell to 0.281 ns (0.469 ns
  in release 1.4, bound 0.5 ns).
- ``flat-timing``: PASS, setup +0.173 ns, hold +0.074 ns. Its first run
  started beside the partition's sign-off run, found the parasitics folder
  emptied and failed; run again after both sign-off runs it passed.
- ``check-outline``, both ``scan-shift`` checks, ``four-state``, ``power``,
  ``ir-maps`` (0.082% and 0.724%), ``sram-enable`` (26 of 26 rules),
  ``march``: PASS.
- ``make atpg`` first failed to compile: this machine lacked Debian's
  ``libcadical-dev``, which ``.ci/run`` installs. Installed, it ran:
  1,600 patterns (1,640 in release 1.4), 1,833,336 tester cycles (73.33 ms
  at 25 MHz, longest chain 1,144 flops). Test coverage of the whole block 98.25% (collapsed 97.84%),
  the partition alone 98.38% (98.00%), ``u_part0`` to ``u_part3`` 98.33%
  to 98.40%, the top's own cells 96.72%. The spare cells' faults
  (16,264, all tied or unused) stand in a line of their own.
- ``make atpg-check``: PASS. All 1,600 patterns pass on the routed
  netlists (28,552,071 compares, in 32 ranges whose own loads make
  1,868,801 cycles), 200 of 200 sampled detected faults fail
  a pattern, 40 sampled untestable faults pass, and one flipped expected
  bit gives one mismatch.

Mutants
-------

On the working build the partition's draw over all modules caught 27 of
30 (90%) and the top's 26 of 30 (86.7%, bound 85%). One survivor came from
the mends: the drift
bound stuck at 0 for the west side alone. The ``drift`` test then made only
quarter 1 run ahead of its east neighbor, so only the east side's bound
was ever needed. A second phase with the fast quarter east of the slow one
now fails on a copy of the RTL without the west side's bound, as the first
phase fails without the east side's, and in the clean run the partition's
draw caught 28 of 30 (93.3%):

::

   west bound removed: ERROR quarter 2 took 10 frame starts more than quarter 1, with quarter 1 at frame 8 row 0 column 0 beat 11
   east bound removed: ERROR hist2_ready low for 20000 cycles with a beat offered, stream at beat 15618, 297 words checked
   release 1.4:        ERROR hist2_ready low for 20000 cycles with a beat offered, stream at beat 15874, 301 words checked

The other survivors are explained in *Salzwedel-MRR verification*,
section *Coverage and mutants*. One of them, bit 2 of ``u_part3``'s
``frame_rain_width`` stuck at 1, can be shown at the ports (quarter 3 with
a ``RAIN_WIDTH`` whose bit 2 is 0) and still needs a better test.

A frame without a complete pixel
--------------------------------

Reading the drift bound against frames in which no pixel completes gave a
hang (DR-33): quarters 1 and 2 stream one row of frame 0, then frames 1 to
9 restarted at beat 1 of their first pixel, then frame 10. No pixel of
frames 1 to 7 reaches a consistency stage, so neither partition sends an
end message, each still counts the other at frame 0, and both hold back
their frame 8 start for good. The case ran outside the bench:

::

   ERROR hist1_ready low for 20000 cycles with a beat offered, stream at beat 8201, 142 words checked
   BENCH FAIL: quarter 1 stuck in test=drift

Commit ac08608 tried a fix: a partition whose start beat the bound holds
back sends the end message of the frame before it once every earlier
pixel is resolved. The case then ran to its end, but the drift test's new
west phase hung. The end message named a frame that its sender had not
started, so quarter 1 counted quarter 2, truly 7 frames ahead, as 9 ahead
modulo 16, and both held their starts (quarter 1 at frame 10, quarter 2 at
frame 18):

::

   [8185000] P2 sends end 0 row 0 west 1 east 0 state 0 skip 1
   [9174000] P1 sends end 9 row 0 west 0 east 1 state 0 skip 1
   [9210000] P2 sends end 1 row 0 west 1 east 0 state 0 skip 1

The fix was reverted (commit 93e6746) before any layout of it was signed
off. A sound one needs the bound at 6 frames, so that the extra frame of
such an end message still leaves the modulo-16 compare exact, and
receivers that judge list tags against more than the consistency stage's
frame, which frames without a pixel leave behind. The interface page
states the limit, and the case stays open.

Clean run
---------

``make -j2 signoff`` on a fresh clone of commit 28a71b6 with an empty
``build/``, on an otherwise quiet machine but for a CI run, began at
16:05:05Z and ended at 17:37:11Z, 92 minutes. Its own lines:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS outline: utilization 55.96% placed, 58.34% routed; die 1434.72 x 956.34 um (1.5002); channels 29.76 29.76 29.76 um
   scan shift: PASS
   scan shift: PASS
   PASS flat timing of mrr_top: setup WNS +0.173 ns (func slow), hold WNS +0.074 ns (func fast), 8 sessions
   four-state: PASS
   march: PASS
   atpg: wrote 1600 patterns to build/atpg/flat in 57.6 s
   atpg: wrote 1070 patterns to build/atpg/partition in 11.2 s
   atpg check: clean run: 1600 patterns, 1868801 cycles, 28552071 compares, 0 mismatches in 0 patterns, 164 s, 11396 cycles/s on 4 threads
   atpg check: PASS
   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   POWER PASS: full 171.90 mW, idle 3.8% (max 15), partial 28.7% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.082% (max 0.32), mrr_top 0.724% (max 1.28)
   make signoff exit 0 at 2026-12-27T17:37:11Z

The ``record`` check passed at both levels against the figures that
``--record`` wrote from the working build. The final databases and DEF of
both levels equal the working build's byte for byte, and so do the
sign-off figures, the power and drop figures and the patterns. The
partition's mutant draw over all modules caught 28 of 30, one more than on
the working build, because the drift test's second phase came after it.

.. list-table:: Stage times of the clean run, with two make jobs
   :header-rows: 1

   * - Stage
     - Partition, s
     - Top, s
   * - synthesis
     - 23
     - 5
   * - scan insertion
     - 57
     - 12
   * - placement
     - 87
     - 172
   * - clock tree
     - 41
     - 35
   * - global route
     - 115
     - 382
   * - routing
     - 538
     - 406
   * - ECO, three rounds
     - 432
     - 423
   * - views (extraction, abstract, characterization)
     - 161
     - \-

.. image:: img/release-1.5-partition-routed.png
   :width: 600

.. image:: img/release-1.5-top-routed.png
   :width: 900

Release runs, extra rules and hand-off
--------------------------------------

- ``signoff run --release`` on the clean build, each with its own output
  folder (``build/release/mrr_resolver``, ``build/release/mrr_top``):
  ``SIGNOFF PASS mrr_resolver: 30 passed`` and ``SIGNOFF PASS mrr_top: 31
  passed``.
- The kit's extra DRC rules ran on the working build, whose routed
  databases and DEF equal the clean run's: ``--only drc`` at the
  partition (``PASS drc 3 of 3 items passed, 622 s``) and ``-D
  decks=extra --only drc`` at the top (``PASS drc 3 of 3 items passed,
  1033 s``), with the SRAMs and partitions as black boxes and density not
  checked.
- The hand-off views (``VIEW_JOBS=3 make handoff-resolver handoff-top``)
  and their check (``scripts/handoff_check.py`` with ``--jobs 4``) ran on
  the same working build: ``PASS hand-off check: 0 failed``. The
  partition's views read at most 0.014 ns above flat timing (0.009 ns in
  release 1.4), at ``u_part2/pwr_clk_en``, and the top's own views at most
  0.011 ns above its sign-off, against the check's bound of 0.020 ns.
- Local CI (``.ci/run`` in a fresh clone of commit 6a66e67 with an empty
  ``HOME`` and ``build/``): 13 passed, 0 failed. Commit 6a66e67 differs
  from 28a71b6 only in documents and run records.

What remains open
-----------------

- The hang of DR-33, on frames without a complete pixel (section *A frame
  without a complete pixel*).
- Quarters that are not neighbors can drift up to 21 frames apart, so the
  interface page leaves it to the front end to keep the held frames of an
  alignment within 7 of each other.
- The top's mutant with bit 2 of ``u_part3``'s ``frame_rain_width`` stuck
  at 1 survives and needs a better test. The ``powerup`` run shows its
  fault for about one random start in five. The ``single`` run is stricter
  than the interface page about a beat behind a held ``hist_sof``. The
  ``drift`` run's first phase does not judge the lead it reports.
- The top's worst setup path now runs from the east FIFO's occupancy
  through the merge's choice into the west FIFO's output queue
  (``u_fifo_east.queue_count[1]`` to ``u_fifo_west.queue_head[63]``,
  +0.173 ns), 3 mm across the band; it meets the margin.
- The open items of release 1.4 that this release does not touch: the
  top's idle power (3.8%), spare reach over the top's port strip, the port
  buffers, scan inputs timed in ``func``, collapsed coverage of the whole
  block (97.84%), no at-speed patterns.
