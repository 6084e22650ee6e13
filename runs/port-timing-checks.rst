Two faults seen only in port timing
===================================

A mutation run outside sign-off's draw, on release 1.6 (commit 0af13da),
found two one-line faults that passed all twelve bench runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Fault
   * - ``mrr_resolver``, idle lock
     - ``run_seen_low`` is set when ``!(lock_held && !pwr_run_q)`` instead
       of ``lock_held && !pwr_run_q``
   * - ``mrr_mbist_engine``, done
     - ``mbist_done`` is set when ``mbist_mode && state == DRAIN ||
       wait_count == 2'd2`` instead of when all three hold

Both were applied to copies of the RTL and the twelve runs were traced at
the ports of ``mrr_top`` against the unchanged RTL.

The lock fault leaves every word and every transfer as it was. It only makes the
first wake of a sleeping partition after a core reset one cycle later,
because the partition then counts ``pwr_run`` low only once it has seen it
high. Of the 60 beats that the runs offered to a sleeping partition, the
unchanged RTL took every one after exactly 6 cycles of waiting, the limit
that the interface page gives, and the faulty copy took 18 after 7 cycles.
A trace of the power controller showed that these 18 are exactly the offers
to a partition that had not been in RUN since the last core reset. No run
checked that limit.

The BIST fault raises ``mbist_done`` while the march still runs, because
the engine's wait counter leaves the settle state at 2 and keeps that value
through the march. The runs waited for ``mbist_done`` and then found
``mbist_fail`` at 0, so they passed::

    [563.6 ns] march 0 done after 7 cycles, mbist_fail 00000

Fix
---

The RTL is unchanged. The interface page now gives the length of a march
(2,568 ``core_clk`` cycles, derived step by step) and says when an enabled
partition has gone to sleep (1,000 cycles in which it held nothing and saw
no valid). The bench gained two checks from those sentences:

* every march, in the ``powerup`` and ``mbist`` runs, must keep
  ``mbist_done`` low through edge 2,567 after its start and high after
  edge 2,568;
* in the ``sleep`` run, the first beat offered to quarters 1 to 3 after the
  end of frame 0, after the core reset and after the second pause must be
  taken no later than the seventh edge at which it is offered.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=powerup,mbist``
     - ``test=sleep``
     - Other ten runs
   * - unchanged
     - PASS, four marches of 2,568 cycles
     - PASS, nine waits of 6 cycles
     - PASS
   * - lock fault
     - PASS
     - FAIL, three waits of 7 cycles after the core reset
     - PASS
   * - BIST fault
     - FAIL, ``mbist_done`` high after edge 6 of all four marches
     - PASS
     - PASS

The failing lines::

    ERROR hist1_ready still low at edge 7 of a beat offered after the sleep, more than 6 cycles
    ERROR march 0: mbist_done high after edge 6 of the march, low expected through edge 2567

The unchanged RTL waits exactly the 6 cycles that the interface allows at
each of the nine armed offers, so the wake check has no margin. The lock
fault gives the unchanged timing at the other two armed points, because by
then the partition has passed through RUN once since the reset.

Sign-off with the new bench
---------------------------

``make -j2 signoff`` ran on this checkout in an empty build folder. The
bench file had its final content before either sign-off run started. It
exited 0 after about 124 minutes::

    SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 clean run
     - This run
   * - Setup / hold, partition
     - +0.247 / +0.082 ns
     - +0.247 / +0.082 ns
   * - Setup / hold, top
     - +0.191 / +0.081 ns
     - +0.191 / +0.081 ns
   * - Flat setup / hold
     - +0.180 / +0.081 ns
     - +0.180 / +0.081 ns
   * - Idle, partial
     - 3.7%, 28.7%
     - 3.7%, 28.7%
   * - IR, partition / top
     - 0.074% / 0.723%
     - 0.074% / 0.723%
   * - Mutants, partition
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Mutants, top
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - Patterns applied at gate level
     - 1,608, 28,711,568 compares, 0 mismatches
     - 1,608, 28,711,568 compares, 0 mismatches

The draws of sign-off's mutant check do not include the two faults, so its
figures do not move. The scan shift, four-state, SRAM enable, march and
outline checks passed as before. Local CI (``.ci/run`` on a fresh clone of
commit 9ad87f8, empty HOME and build folder) passed 13 of 13 steps. The
kit's extra DRC rules and the hand-off views were not run again, because the
layout inputs are those of release 1.6.
