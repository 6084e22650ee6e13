Back end
========

The back end takes each placed level, with its scan chains and power grid,
through the clock tree, routing, an ECO on the routed database, and fill to
a GDS. For the partition it also writes the views that the top reads. Each
stage is an OpenROAD script of the team's own that starts from the database
that the stage before it saved in ``build/mrr_resolver`` or
``build/mrr_top``. The partition must be finished before the top's
floorplan, which reads its abstract.

Running the back end
--------------------

The targets are in ``flow/back.mk``. Each one runs the stages before it,
placement included, and a stage runs again only when the content of one of
its inputs has changed, as described in the physical flow page.

.. code-block:: sh

   make views-resolver
   make final-top

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``cts-resolver``
     - ``resolver_cts.tcl``
     - ``cts.odb``, ``reports/cts_setup.rpt``, ``reports/cts_hold.rpt``
   * - ``route-resolver``
     - ``resolver_route.tcl``
     - ``route.odb``, ``reports/route_drc.rpt``, the congestion, antenna and
       timing reports
   * - ``eco-resolver``
     - ``eco.tcl``
     - ``eco.odb``, ``reports/eco_setup.rpt``, ``reports/eco_hold.rpt``
   * - ``final-resolver``
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.gds``
   * - ``views-resolver``
     - ``resolver_views.tcl``
     - ``abstract/mrr_resolver.lef``, ``abstract/mrr_resolver.v``,
       ``abstract/mrr_resolver_{slow,typ,fast}.lib``
   * - ``cts-top``, ``route-top``, ``eco-top``, ``final-top``
     - ``top_cts.tcl``, ``top_route.tcl``, ``eco.tcl``, ``finish.tcl``
     - the same files in ``build/mrr_top``

Every stage uses 8 threads. On the current placement the clock tree took
about 2 minutes, routing about 25 (most of it in detailed routing), fill
and GDS under a minute, and the three views about 1.5.

The clock-tree and route stages write their slack at the slow and the fast
corner to the stage's log in ``build/mrr_resolver/logs``, as lines that begin
with ``Timing``. The clock-tree stage also gives the clock arrival at every
SRAM beside the mean over the registers, the route stage the router's
violation and antenna counts, and the views stage the slack that each view
was written with.

Clock tree
----------

The clock enters at ``core_clk`` and passes the root gate ``u_root_gate``
(an ``sg13g2_slgcp_1``), which sits beside the clock pin. The tree is built
from the gate's output, so every register and all eight SRAM clock pins are
on the gated tree. ``u_bist_gate`` gets a tree of its own, fed from the
main tree.

Before the tree is built, the SRAMs' ``A_CLK`` and ``A_BIST_CLK`` pins are
taken off the clock net. Left on it, the tree builder would give the SRAMs
a short macro tree of their own and clock them well ahead of the registers
that capture ``A_DOUT``. Once the register tree stands, each SRAM gets a
clock buffer of its own, fed from the branch above the leaf buffer nearest
its pins, so that it is as deep in the tree as those registers.

The SDC is then read again with ``clock_tree_built`` set, so that the port
budgets count from the register nearest the mean clock arrival, and setup
and hold are repaired at the slow and the fast corner together before the
cells are legalized.

Routing
-------

An ``sg13g2_antennanp`` diode is placed beside every gate that an input port
drives. The partition's abstract carries no antenna figures, so the top
cannot see the wire that it brings to these gates. The stage then stops
unless the slow-corner setup slack is at least -0.3 ns, because a detailed
route is not worth running on a design that misses by more.

Metal4 is blocked over the four SRAMs. Their own Metal4 obstructions leave
gaps between their supply pins, and the router threads wires through them
that it cannot clear of the pins and the grid's vias. The blockages are
removed again before fill, so that they do not reach the GDS.

After global routing, slew, capacitance, setup and hold are repaired on the
estimated routes, and the changed nets are routed globally again. Antennas
are repaired on the global routes and again after detailed routing, which
runs once more after each repair, at most three times. The stage fails if
global routing leaves any overflow, or if the router leaves any violation or
antenna.

ECO on the routed database
--------------------------

Sign-off times the slow corner with 1.12 times the capacitance that the
platform's extraction rules give, and the fast corner with 0.88 times. The
route stage repairs on nominal parasitics, so the routed partition met setup
there by 0.35 ns and missed it at sign-off by 0.02 ns. The ECO stage reads
the route stage's SPEF through copies whose capacitance unit is scaled in
the same way, and its timing then equals sign-off's to the picosecond.

The stage first gives a clock buffer of its own to each register whose
clock slew at slow exceeds 0.17 ns, most of them left by the tree builder
on branch nets or on long leaf nets. Sign-off allows 150 ps of clock slew
at the typical corner, which is about 0.18 ns at slow. It then puts an
``sg13g2_buf_8`` at each macro output whose net breaks a slew or load
limit, because the resizer neither sizes nor buffers a net that a macro
drives (a partition output at the top, an SRAM read pin in the partition).
It then repairs slew, capacitance, setup and hold
with margins of 10%, 0.05 ns and 0.08 ns, legalizes, removes the wires of
every net whose cells were added, resized or moved, and routes them again.
Incremental global routing must start before the first edit, because a net
made earlier gets no guides and stays unrouted. The stage fails on any
router violation, antenna or unrouted net.

Top clock tree
--------------

The top's registers are balanced with the partitions' registers, not with
their clock pins (DR-22). The partitions' ``core_clk`` pins stay on the
clock net, and the tree builder clocks each one early by the latency that
the partition's Liberty view gives as its minimum and maximum clock-tree
paths. The FIFO SRAMs' clock pins are taken off before the tree is built
and hung on the gated trees of their FIFOs afterwards, as in the partition.
The stage prints, for each partition, its clock pin's arrival, the estimated
arrival at its registers and the top's mean.

Top routing
-----------

An ``sg13g2_antennanp`` diode is placed beside every gate that a top input
port drives, beside every partition input that the top drives, and beside
every top gate that a partition output drives, because the abstract has no
antenna figures. Nets between two partitions cross a plain channel and rely
on the diodes inside the receiving partition. The TopMetal2 adjustment is
0.3, since the grid's straps take much of that layer. The kit's rule
TM2.bR asks 5 um of space beside a TopMetal2 line wider than 2.5 um over a
parallel run of 50 um, which the router's rules leave out, so every wide
TopMetal2 supply shape gets a routing obstruction 3 um wider on each side.
The other settings are the partition's.

Finish and views
----------------

Only the plain fillers ``sg13g2_fill_{8,4,2,1}`` fill the rows. At the top
the stream merges the partition's GDS. Decap cells
placed after routing can break Metal1 spacing to the wires. The GDS is
streamed by KLayout with ORFS's ``def2stream.py``, from a copy of the
platform's ``sg13g2.lyt`` whose LEF paths are made relative to
``build/mrr_resolver``, the DEF's folder. KLayout reads them from there, and
with a wrong path the GDS loses its vias with no more than a warning, so
the stage fails on any warning in the stream log other than the kit's empty
SRAM bit cells and the placement blockages.

Each Liberty view is written in an OpenROAD session with only its own corner
loaded, on parasitics extracted with the platform's rules, and from the
functional SDC without its driving cells. With several corners loaded the
fast view would get the slow clock-to-output, and ``write_timing_model``
would count the driver's delay into every arc. The arcs keep the tree's
internal latency. The netlist leaves out fillers and antenna diodes.

Settings
--------

The settings are set in the stage scripts, next to their first use.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Setting
     - Value
     - Reason
   * - sink cluster size
     - 8
     - The kit's Liberty limits every net, clock nets included, to a fanout
       of 8.
   * - sink cluster diameter
     - 50 um
     - Keeps leaf wires short. Every cluster of 8 fits within it at this
       density (CTS-0204).
   * - distance between tree buffers
     - 100 um
     - Repeats the trunk from the root gate to the far corners of a
       1,457 um die.
   * - tree buffers
     - ``sg13g2_buf_2``, ``_4``, ``_8``
     - Without a list the tree builder takes ``sg13g2_buf_16`` for every
       buffer.
   * - dummy loads
     - off
     - With two corners loaded the tree builder finds no master for them
       (CTS-0118).
   * - hold margin after the tree
     - 0.05 ns
     - Small, to add no delay cells that the routed design does not need.
       Hold is repaired again on the global routes.
   * - global route adjustment
     - Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15
     - Metal2 carries most pin access, and crowding it slows detailed routing
       most.
   * - TopMetal1 adjustment
     - 0.5
     - Its tracks lie 2.28 um apart, but a wire needs 1.64 um and 1.64 um
       of spacing, so only about half of them can be used.
   * - slew and capacitance margin on the global routes
     - 40%
     - Against extraction, the estimate reads nets above 0.05 pF about 20%
       light, and some by half.
   * - setup margin on the global routes
     - 0.3 ns
     - Covers the same gap on the long nets.
   * - hold margin on the global routes
     - 0.15 ns
     - The estimate reads short nets about twice too heavy, so hold paths
       are faster once routed.
   * - antenna repair
     - ratio margin 30, 5 rounds on the global routes, 3 after detailed
       routing
     - Repairs to 30% below the limit, which covers the difference between
       global and detailed routes. The round limit ends the loop if the
       router keeps making new violations.
   * - detailed routing iterations
     - 20
     - A run that has not converged by then does not converge. One that
       stalled over the list SRAMs held 338 violations from its fourth
       iteration on.
   * - detailed routing threads
     - 8
     - The same limit as every other stage of the flow.

Known limits
------------

The placer fills the channel between the list SRAMs with logic that does
not belong there, and about 170 nets then join the channel to cells north
of the upper list SRAM. The channel opens only to the east, so these nets go
round the SRAM and are far longer than placement estimates. The margins on
the global routes and the ECO cover this (one such net cost 0.92 ns after
detailed routing of the frozen partition, which the ECO repaired), but the
nets remain the slowest in the partition until the placement keeps other
logic out of the channel.

The abstract LEF has no antenna figures. The inputs are protected inside
the partition, and the top places diodes beside the gates that the
partition's outputs drive. The kit's antenna deck in sign-off does not see
these either.
