Trial placement of both levels
==============================

Both levels were taken from RTL (``TAPS`` = 6) through the project's
floorplan, grid, scan and placement stages with ``make place-resolver`` and
``make place-top``, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``mrr_resolver``
     - Top ``mrr_top``
   * - Cells at synthesis
     - 25,446
     - 5,997 of its own, 1,350 flops
   * - Placed cell area, utilization
     - 510,000 um2, 56.1%
     - 152,000 um2 (no target)
   * - Die
     - 1428.96 x 952.56 um (3:2)
     - 5865.60 x 1179.36 um
   * - WNS, TNS (slow, func, ideal clocks)
     - +0.193 ns, 0
     - -0.129 ns, -0.582 ns
   * - Scan chains
     - 4 of 1,102 flops
     - 16 to 18 of 364 or 365 flops, 19 of 256 on ``apb_pclk``
   * - Time
     - about 12 minutes
     - about 7 minutes after synthesis

The tool's own lines at the end of each placement::

    mrr_resolver: worst slack max 0.193
                  Design area 753749 um^2 56% utilization.
    mrr_top:      tns max -0.582
                  wns max -0.129
                  Design area 5783393 um^2 89% utilization.

The top's percentage counts the four partitions as placed area.

Worst paths. In the partition the worst path runs from ``east_in_tag[9]``
to a slot register of the east edge receiver (15 cells): the receiver
decodes the tag before its slot registers, so the edge inputs are not
registered at the port as the plan asks, and the path meets only inside the
partition's 3.65 ns input budget. At the top the worst path runs from
``u_part3`` ``frame_number[2]`` to ``u_frame.frame_clear[0]`` (35 cells):
the newest-frame compare has about 28 levels after about 1 ns of wire from
the east partition to the middle of the band. Registering ``frame_number``
and ``frame_wait`` in the top before the compare would remove it. Both are
within the trial's bound of -0.36 ns and are left for the RTL freeze.

Faults met and fixed while the stages were written:

- The top failed legalisation until two cell rows were added over the
  partitions for the histogram port buffers.
- The first abstract of the partition showed a clock latency of 52 ns,
  since it was written with ideal clocks. The abstract session now builds a
  trial clock tree, which it does not save, and gives 1.6 to 2.0 ns.
- The top's supply ring lost its VSS sides at an offset of 2 um; it is now
  5 um.
- A tap cut could have joined VDD to VSS; it is fixed, and the floorplan
  check now tests for it.

The four faults that the flow must stop on were each planted in the placed
partition once and stopped it: an SDC port that matches nothing (read_sdc
warning turned into an error), a removed output delay (``check_setup``), a
macro moved onto cells (DPL-0033) and the grid under an SRAM deleted
(PSM-0069). The floorplan check failed, as it should, on a settings file
with 50% utilization and a 100 um list channel, and on a database with a
moved and mirrored histogram SRAM.

Not checked in this run: hold, routability, antennas, the top's IR drop and
grid strength (its taps feed only the ring, the channel columns and the
TopMetal2 straps, which makes it the likely weak point), and a shift
simulation of the chains.

Pictures: ``img/mrr_resolver-placed.png`` and ``img/mrr_top-placed.png``.
