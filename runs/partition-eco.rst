Partition back end at RTL freeze, and the ECO stage
===================================================

The frozen partition (commit 3783bc5, 25,739 cells at synthesis) was built
from a clean ``build/`` with ``make views-resolver``. Its die is 1,440.00 x
960.12 um (1.383 mm2), its core 1,430.40 x 952.56 um, and placement
utilization 56.2%.

The first whole sign-off run of the partition, on the database of the
previous session, passed DRC, LVS, IR, power, gate-level simulation,
routing and antennas, and failed on timing by small amounts::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.023486 ns ... u_consistency.step[1] to u_consistency.match[1]
    FAIL  electrical   slew u_hist_ram1.u_macro/A_DIN[5] 0.5989 ns (at most 0.5952); capacitance place13932/X 308.6 fF (at most 300)
    FAIL  clocks       slew/func/typ_1p20V_25C: 195.89 ps (at most 150), u_mbist.mbist_done/CLK

Cause
-----

The flow's route stage read +0.351 ns on the same path. Sign-off extracts
with the same rules and via resistances as the platform, but times the slow
corner with 1.12 times the capacitance and the fast corner with 0.88 times
(``*C_UNIT 1.12 PF`` in its SPEF). Reading the route stage's SPEF with the
same scaled unit gave -0.023 ns in OpenROAD, equal to sign-off. The slow
clock edge belongs to a register that the tree builder left on a branch net
driving five buffers over 430 um.

Fix
---

A new stage, ``eco.tcl``, runs twice on the routed database. It reads the
stage before's SPEF at both corners with the scaled unit, gives a clock
buffer of its own to each register on a branch net whose clock slew at slow
exceeds 0.17 ns, repairs with margins of 10% (slew, capacitance), 0.05 ns
(setup) and 0.08 ns (hold), and routes again only the nets whose cells were
added, resized or moved. The second round repairs, on extracted wires, what
the first round's own buffers broke. Three faults in the first versions of
the stage were found on the way:

- Extracting inside the stage before routing changed the wires that the
  router then read (DRT-1010 on 18 nets); the stage now reads the earlier
  stage's SPEF.
- Nets made before ``global_route -start_incremental`` got no guides, and
  ten clock-leaf nets stayed unrouted; sign-off's parasitics check found
  them. The stage now starts incremental routing first and fails on any
  unrouted net.
- A leaf buffer on every register of a branch net (16) moved their clocks
  by up to 0.2 ns and left a 1 ps hold miss on a scan path; only registers
  with a slow edge get one now (5).

.. list-table::
   :header-rows: 1

   * - Point, frozen partition
     - Setup WNS slow, ns
     - Hold WNS slow, ns
     - Hold WNS fast, ns
     - Electrical misses
   * - after detailed routing, nominal parasitics
     - +0.270
     - +0.370
     - +0.144
     - not read
   * - after detailed routing, sign-off's scaling
     - -0.920
     - +0.223
     - +0.089
     - 6 slews, 5 capacitances
   * - after the first ECO round
     - +0.078
     - +0.213
     - +0.066
     - 1 slew (1.65 ns at ``u_hist_ram1`` ``A_DIN[35]``), 1 capacitance
   * - after the second ECO round
     - +0.078
     - +0.234
     - +0.092
     - 1 capacitance: ``u_hist_ram0`` ``A_DOUT[46]``, 80 fF against 64

The -0.920 ns path ran from ``u_consistency.row[0]`` through an
``sg13g2_nand2b_1`` that drove 0.224 pF with a 2.1 ns slew: a net from the
list-SRAM channel that detailed routing took round the SRAM's east end. The
first round sized it up.

Left open
---------

The remaining capacitance miss is an SRAM output that feeds its
``A_DOUT`` register beside the pins and a BIST capture register 225 um
away. ``repair_design`` does not buffer it. A buffer at the pin for the far
load would clear it; that change to the ECO was not made in this pass,
because the top had already been built on these views. The cell area after
routing is 804,262 um2 (59% of the core).
