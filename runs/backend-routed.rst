Partition back end on the current placement
===========================================

The back-end stages ran with ``make views-resolver`` on the placement made
from the netlist after the part-select fix (core 1,419.36 x 945.00 um). They
reached GDS and all three timing views. Slack comes from the stage scripts
at the slow and the fast corner, with 5% OCV and 220 ps setup uncertainty:
after the tree on placement estimates, after global routing on route
estimates, after detailed routing on parasitics extracted with the
platform's rules.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow, ns
     - Setup TNS slow, ns
     - Hold WNS slow, ns
     - Setup WNS fast, ns
     - Hold WNS fast, ns
   * - after the tree, before repair
     - -0.429
     - -58.234
     - -0.774
     - +1.535
     - -0.333
   * - after the tree and repair
     - +0.016
     - 0
     - +0.055
     - +1.780
     - +0.049
   * - after global route, before repair
     - -0.208
     - -1.829
     - -0.158
     - +1.806
     - -0.070
   * - after global route and repair
     - +0.267
     - 0
     - +0.332
     - +1.823
     - +0.141
   * - after detailed route
     - +0.351
     - 0
     - +0.193
     - +1.934
     - +0.071

Global routing left no overflow. Detailed routing converged in five
iterations, and again after one round of antenna repair::

    Router violations: 0, antenna violations: 0 after 1 rounds of repair

The cell area after routing is 790,901 um2 (59%). Clock arrival at the
registers spreads from 1.826 to 2.149 ns at slow (mean 2.076 ns), and the
SRAM clock pins lie within 0.06 ns of the mean at both corners.

Cause and fix. On an earlier placement the same stages gave -1.415 ns at
slow after routing, against +0.026 ns after the tree. The placer fills the
channel between the list SRAMs with logic that does not belong there, and
174 nets join the channel to cells north of the upper list SRAM. They go
round its east end, and the route estimate reads such nets about 20% light
against extraction, some by half, while it reads short nets about twice too
heavy. The route stage now repairs on the global routes with margins of 40%
on slew and capacitance, 0.3 ns on setup and 0.15 ns on hold.

.. list-table::
   :header-rows: 1

   * - Repair on the global routes
     - Setup WNS slow after routing, ns
     - Hold WNS slow after routing, ns
     - Electrical misses after routing
   * - none (earlier placement)
     - -1.415
     - 0.000
     - 94 slews, up to 2.0 ns against 0.6 ns at SRAM inputs, 2
       capacitances
   * - no margins (earlier placement)
     - -1.153
     - +0.015
     - 28 slews, 2 capacitances
   * - slew 20%, setup 0.3 ns, hold 0.1 ns (earlier placement)
     - +0.041
     - -0.037
     - 1 slew, 2 capacitances at ``A_DOUT``
   * - slew and capacitance 40%, setup 0.3 ns, hold 0.15 ns (current)
     - +0.351
     - +0.193
     - none

The only line in the final electrical report is a fanout of 9 on one net,
two of whose loads are antenna diodes, which sign-off does not count.

Not checked: no ``signoff`` run reads these files yet (the partition's
sign-off configuration still names ``6_final.odb`` and ``6_final.gds``),
so DRC, LVS, antennas by the kit's deck, IR drop and timing on sign-off's
extraction were not run. The views' own timing agrees with the route stage
to 0.05 ns.
