RTL freeze
==========

The RTL was frozen at commit 3783bc5, with the bench additions of commit
6c10a9d. The last changes came from the back-end trial, from scratch
scenarios in simulation and from reading the alignment rules against the
RTL.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Cost
   * - Edge-list receivers register valid, tag and data at the port and
       decode one cycle later
     - The plan registers every partition port; the tag was decoded before
       the slot registers
     - 156 flops per partition, no throughput (workload 128.02 before and
       after)
   * - The top registers each partition's ``frame_wait``,
       ``frame_number`` and ``frame_empty`` before the newest-frame compare
     - The top's worst placed path ran from a partition pin through 28
       levels of that compare (-0.129 ns)
     - 24 flops; alignment 3 to 5 cycles longer
   * - A second ``ENABLE`` change during an alignment restarts it
     - The top read ``ENABLE`` only when idle, and a scratch run with
       0x2, 0x3, 0x2 hung quarter 1
     - none
   * - A disabled partition that has sent its end message drops every
       edge message (DR-20)
     - Quarter 2 disabled at row 0 of a five-row frame hung quarter 1 at
       row 4
     - a few gates
   * - A disabled partition sends the end message of the newest frame that
       it started, even before any pixel of it reached the consistency
       stage (DR-21)
     - Quarter 2 disabled 11 beats after ``frame_go`` hung quarter 1 at
       row 1, column 63
     - one flop per partition
   * - The histogram input takes no beat behind a held ``hist_sof`` beat
     - The new ``single`` check found one extra beat accepted, against the
       interface page
     - none

Each hang was shown on the RTL before its fix by a scratch scenario, and
the ``single`` and ``sleep`` runs now cover them. The ``single`` run's
DR-20 and double ``ENABLE`` phases fail on the RTL before commit 3783bc5.
No RTL version has the DR-20 fix without the DR-21 fix, so the DR-21
phases were not seen to fail.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - At freeze
   * - Bench runs
     - 11, all pass, 6.6 s
     - 11, all pass, 11.7 s
   * - Coverage, top (lines, branches)
     - 99.3%, 98.0%
     - 99.3%, 98.0%
   * - Mutants, top (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Mutants, partition configuration (all, control)
     - not run
     - 23 of 30, 14 of 20 (fails the 26 of 30 bar)
   * - Cycles per pixel
     - 128.02
     - 128.02
   * - Partition cells at synthesis
     - 25,443
     - 25,739

Known weakness
--------------

A quarter that an ``ENABLE`` change stops in mid-frame, and that a further
change enables again before the alignment ends, stops dropping edge
messages when it is enabled again but consumes none while it waits for a
``hist_sof`` beat. Its neighbor can then block on its slots before reaching
its own frame start, and the alignment would not finish. This was found by
reading the RTL against the interface page and has not been simulated. It
stays open (DR-23).
