First partition back end
========================

The back-end stages (``cts-resolver``, ``route-resolver``, ``final-resolver``,
``views-resolver`` in ``flow/back.mk``) were first run on an earlier
placement of the partition, made from the netlist before the part-select
fix (see ``mutants-part-select.rst``). The figures below are from those
trial runs and are not the design's; a run on the current placement was
still in detailed routing when this record was written.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow, ns
     - Setup TNS slow, ns
     - Hold WNS slow, ns
     - Hold WNS fast, ns
   * - after the tree, before repair
     - -0.198
     - -9.108
     - -0.601
     - -0.285
   * - after the tree and repair
     - +0.026
     - 0
     - +0.062
     - +0.049
   * - after global route and repair
     - -0.577
     - -17.401
     - -0.085
     - -0.052
   * - after detailed route
     - -1.415
     - -7.302
     - 0.000
     - -0.036

Detailed routing ended with no router violation and no antenna violation
after one round of repair::

    Router violations: 0, antenna violations: 0 after 1 rounds of repair

Causes found:

- With the SRAMs' Metal4 gaps open, detailed routing stalled at 338
  violations, shorts to VDD and VSS on Metal4 and Metal5 and TopMetal1
  spacing, all over ``u_list_ram1``. The route stage now blocks Metal4 over
  the SRAMs, which cleared them.
- The placer fills the 80 um channel between the list SRAMs with unrelated
  logic: about 190 flops and 640 gates, among them 70 of the BIST engine's
  flops, where only the lower list SRAM's capture registers belong. 174
  nets join the channel to cells north of the upper list SRAM, and since the
  channel opens only to the east they cross or go round that SRAM. Those
  detours gave 0.2 pF nets on small drivers and most of the -1.415 ns after
  routing, with SRAM input slews up to 2.0 ns. The next placement needs a
  fence or soft blockage that only the capture registers may enter, or the
  upper list SRAM turned so that its pins face the channel.
- The platform's TopMetal1 tracks lie 2.28 um apart, but the layer needs
  3.28 um for width and spacing, so the route stage derates TopMetal1 by
  half.

Not done yet: fill, GDS and the timing views on a routed database, and any
sign-off check.
