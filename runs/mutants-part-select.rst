Mutant check, first draw
========================

``signoff run signoff/mrr_top.toml --only mutants`` first stopped before
drawing any mutant, because the RTL as Yosys reads it failed the workload
with no mutant on::

    error run: with no mutant on, run test=workload of mrr_top_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL: 20 errors in test=workload, stopped, after: [2730.6 ns] ERROR quarter 2 frame 1 word 1:
    expected 8000620357401074, got 8000600000000000

The second return of each pixel had every field at 0. Each partition module
was then passed through Yosys (``read_slang``, ``proc``) alone and put back
among the other modules' RTL for a workload run. Two modules failed that
way, ``mrr_classifier`` and ``mrr_consistency``. Both wrote a slice of a
packed vector at an offset that is a signal times a constant, such as
``merged_range[feature_index * RANGE_BITS +: RANGE_BITS]``, and Yosys placed
the write at the wrong bits. Verilator read the same lines correctly. The
writes now go through a loop over the slots with constant offsets, and both
modules pass as Yosys reads them. Synthesis reads the RTL the same way, so
every netlist made before this fix was wrong in these two units.

With the fix the check drew its mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules, 30
     - 20 (66.7%)
     - 26 (85%)
   * - control logic, 20
     - 16 (80%)
     - 14 (70%)

The survivors over all modules are listed in ``signoff/pending`` and are
answered by better tests, never by changing the design.

Survivors answered
------------------

The bench then gained checks that follow the interface page: the merge's
alternation while both FIFOs hold words, every ``hist{q}_ready`` low in
``mbist_mode``, no throttling of a full-rate stream after the first frame,
and a sleeping quarter woken by its neighbor's list. The ``config`` and
``single`` scenarios were changed so that every score parameter alters some
words.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - all modules, 30
     - 20
     - 26 (86.7%)
     - 26
   * - control logic, 20
     - 16
     - 18 (90%)
     - 14

Survivors left, each with the reason it is not seen at the ports:

- 16, BIST read enable held during BIST writes: adds reads that nothing
  uses, and the march still passes.
- 17, the alignment target follows a new ``ENABLE`` during an alignment
  already running: shows only when a second change of ``ENABLE`` arrives
  during an alignment, which the interface page does not yet define.
- 18, a root clock gate that never stops: power only.
- 27, ``stop_sent`` never reset: the clock runs during a core reset and the
  registered ``frame_stop`` is 0, so the first edge of any reset of the
  stated length clears it.
- 103 (control), the penalty taken in every cycle: shows only with the
  stream backed up exactly at a frame boundary with a change of
  ``PENALTY``; no run arranges that yet.
- 112 (control), ``beat_count`` never reset: ``frame_stop`` and the
  alignment's ``frame_clear`` clear it before it reaches a port.
