Re-enable during an alignment (DR-23)
=====================================

Review finding DR-23 was found by reading the RTL: a quarter that an
``ENABLE`` change stops in mid-frame, and that a second change enables again
before the alignment ends, stops dropping its neighbors' edge lists too
early. The frozen RTL (3783bc5) was changed at the cause, with this finding
as the reason.

The failing case
----------------

The bench run ``reenable`` (vectors of the ``single`` run, frames 6 to 12)
was written first, from the interface page. ``ENABLE`` goes from 0x6 to 0x2
with quarter 2 at row 0, column 10 of a five-row frame, and back to 0x6
about 900 cycles later, while quarter 1 still has four rows of frame 6
left. On the frozen RTL it hung:

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Event
   * - 1446
     - the first change starts an alignment to 0010; ``frame_stop`` is 1101
   * - 1496
     - quarter 2 sends the end message of frame 6 and starts to drop edge
       lists
   * - 2392
     - the second change restarts the alignment to 0110; ``frame_stop`` of
       quarter 2 falls, so it stops dropping, and it gets no
       ``frame_clear`` because it is still in the applied set
   * - 8425, 16617
     - quarter 1's frame-6 lists of rows 0 and 1 fill quarter 2's west
       slots, which no pixel of quarter 2 will read
   * - 24792
     - quarter 1's sender holds its row 2 list, and its consistency stage
       blocks at row 3, column 63
   * - 53260
     - the bench's time-out ends the run; the alignment waits in its drain
       step for quarter 1's frame 7 start

First fix and its review
------------------------

The first fix kept ``stopped``, which makes both edge receivers drop
incoming lists, from the stop until the next ``frame_clear``. With it the
``reenable`` run passed. The change was then reviewed against the
specification and the patch alone. The review swept the delay between the
two ``ENABLE`` commits from 0 to 600 ns in 10 ns steps in a scratch copy of
the bench and found two more hangs of the same finding:

.. list-table::
   :header-rows: 1

   * - Delay between the commits
     - Frozen RTL
     - First fix
     - Cause
   * - 0 to 530 ns
     - hangs
     - hangs
     - the second change reaches quarter 2 before it sends its end message,
       and the end message is gated by ``frame_stop``, so it never goes
   * - 540 and 550 ns
     - hangs
     - hangs
     - ``frame_stop`` falls at the edge where ``stop_sent`` rises, so the
       first fix never held the dropping
   * - 560 to 600 ns
     - hangs
     - passes
     - the case of the first ``reenable`` phase

Fix
---

In ``mrr_consistency`` a stop of a frame that the partition has started
(``frame_stop`` with ``input_known``) stays in force until the next
``frame_clear``, whatever ``frame_stop`` does in between. The stop's end
message therefore still goes out, and the receivers drop from then on. In
``mrr_resolver`` a start beat that the input holds for the next frame no
longer counts as upstream work, because with the stop gone the input holds
quarter 2's frame 10 start, and the end message of frame 6 waited for it.
The alignment sends the clear to every partition involved just before it
releases the new set, so no list of the stopped frame can stay in a slot.
The cost is one flop and a gate per partition.

Result
------

With the fix every one of the 61 delays of the sweep passes, and all twelve
bench runs pass on the RTL (``signoff run --only lock,design,bench``). The
sweep ran on the review's scratch copy of the bench. A scratch variant with
the second change at row 3 also hung the frozen RTL, in yet another way:
quarter 1 held its frame 7 start but its last-row list stayed in its
sender. That variant was not run on the changed RTL. Coverage, mutants and
the gate-level runs are counted by the whole sign-off runs of both levels
that follow the rebuild.
