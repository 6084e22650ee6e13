Closure pass on both levels
===========================

This pass took both levels from the misses of the first sign-off runs
(``top-signoff.rst``) through a rebuild from synthesis, with the RTL change
of ``dr23-reenable.rst``, the flow changes below and the new top grid. Each
change was made at the cause that a report named.

Changes by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Cause
     - Change
   * - Top IR drop
     - Five taps per rail reached the straps over the partitions only
       through the ring, and the VSS channel columns stopped 4.4 um short of
       the north ring, so the north VSS taps fed the grid only through the
       ring's far ends.
     - Each tap runs on TopMetal2 to the nearest strap of its rail; the
       VSS columns join the ring (derivation in the back-end page).
   * - Electrical, ``mbist_mode``
     - The flow read the functional SDC, which holds ``mbist_mode`` at 0,
       so its 4.5 mm fan-out was never repaired.
     - The flow leaves ``mbist_mode`` free and removes only its setup
       paths, since every mode holds it constant.
   * - Electrical, shared nets
     - A repair buffer in the band drove ``cfg_separation[5]`` into two
       partitions (347 fF).
     - One ``sg13g2_buf_2`` per partition under its pins on every net that
       reaches two or more partitions (108 nets).
   * - Electrical, routed wires of the ECO
     - The ECO judged its own new wires on estimates.
     - A third ECO round, and driver sizing on the routed parasitics for
       nets over a limit and for reset paths that miss recovery.
   * - Top setup, FIFO to BIST
     - The east FIFO SRAM was clocked 1.2 ns after the BIST registers that
       capture its read data.
     - Each FIFO SRAM clock pin hangs on the branch whose arrival, plus a
       buffer, meets its earliest capture register.
   * - Port strip
     - Repair buffers and diodes of other nets were legalized into the
       strip over the partitions.
     - The strip is a fence for the histogram nets' cells and the ties of
       partition pins.
   * - View accuracy
     - The partition's Liberty arcs are scalars, and a pin driven with a
       0.63 ns edge timed 0.24 ns worse flat than against its view.
     - The views limit the input slew of every data pin to 0.20 ns.

List-SRAM channel
-----------------

The channel between the list SRAMs was made a fence for the lower SRAM's
own cells. The tables give global-route overflow and slow-corner setup
after detailed routing, with sign-off's parasitic scaling.

.. list-table::
   :header-rows: 1

   * - Partition
     - Global-route overflow
     - Setup after detailed routing
   * - frozen, channel open (``partition-eco.rst``)
     - 0
     - -0.920 ns (a net from the channel round the upper SRAM)
   * - fence with the SRAM's whole fan-out, members left where the global
       placer put them
     - 515, at the channel's mouth
     - not routed
   * - the same, members moved opposite their SRAM pins
     - 140, over the upper SRAM
     - not routed
   * - fence with the SRAM's input-side and wrapper cells only (scratch run)
     - 0
     - -0.177 ns on the global routes after repair, not routed in detail
   * - channel open (this build)
     - 0
     - -0.169 ns

The read-data registers of the lower SRAM feed the consistency stage north
of the upper SRAM. Kept in the channel, all their outputs must cross the
upper SRAM, where only TopMetal1 runs north. The partition was built with
the channel open. The input-side fence routes globally and is the next
candidate, but it was not taken through detailed routing and sign-off.

Partition sign-off
------------------

The partition was rebuilt from synthesis with the DR-23 change and this
pass's flow. Its whole ``signoff run --record`` passed 28 checks (DRC, LVS,
IR, slack, electrical items, gatesim, equivalence, mutants, coverage and
the rest). Its one failed item was a stale pending row for the old
``A_DOUT`` load miss, under which nothing fails any more, and the row is
removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - This pass
   * - setup, slow
     - +0.078 ns
     - +0.085 ns
   * - hold
     - +0.092 ns
     - +0.090 ns
   * - electrical misses
     - 1 (80.5 fF at ``A_DOUT[46]``)
     - 0
   * - setup after detailed routing, before the ECO
     - -0.920 ns
     - -0.169 ns
   * - cycles per pixel (sustained)
     - 128.02 (with the alignment)
     - 128.00, alignment 23 cycles against 49

The first rebuild left ``A_DIN[18]`` of both list SRAMs with a 0.89 ns edge
against 0.595 ns, from an ``sg13g2_buf_1`` whose net runs round the upper
SRAM; the ECO now sizes up such drivers on the routed parasitics.

Top level
---------

The top's first rebuild on this pass's flow reached detailed routing's
global route, which had not converged after 50 minutes of extra iterations.
The south taps' TopMetal2 runs across the band cut every TopMetal2 track
along it, so the south taps now end on their ring side again, and only the
north taps run to the straps. The project's map on that grid reads VDD
0.598% and VSS 0.703% at full load against 1.28%. The top's rebuild from
its grid was started on this flow; its sign-off is not part of this record.
