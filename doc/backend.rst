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
   * - ``groute-resolver``
     - ``resolver_groute.tcl``
     - ``groute.odb``, the congestion reports and ``reports/global_route_setup.rpt``
   * - ``route-resolver``
     - ``route.tcl``
     - ``route.odb``, ``reports/route.spef``, ``reports/route_drc.rpt``, the
       antenna and timing reports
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
   * - ``cts-top``, ``groute-top``, ``route-top``, ``eco-top``, ``final-top``
     - ``top_cts.tcl``, ``top_groute.tcl``, ``route.tcl``, ``eco.tcl``, ``finish.tcl``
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

Timing in the flow
------------------

From placement on, every stage times with the parasitics that sign-off
uses. The estimates of placement and global routing take each layer's
resistance and capacitance from ``flow/layer_rc.tcl``, which
``scripts/layer_rc.py`` fitted to the extraction of release 1.1's routed
databases (46,211 nets of both levels, the route stage's nominal SPEF), by
least squares over each net's wire length per layer and via count. The
capacitance carries sign-off's scale of each corner, 1.12 at slow and 0.88
at fast, and the resistance is the same at both. The stock values that the
flow used before read Metal5 at 0.086 fF/um against 0.203 fitted and every
layer at five times the fitted resistance. The route stage and the ECO read
their own extraction with the same scale.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance, nominal (fF/um)
     - Share of the wire
   * - Metal2
     - 0.440
     - 0.131
     - 18.4%
   * - Metal3
     - 0.440
     - 0.175
     - 35.7%
   * - Metal4
     - 0.432
     - 0.127
     - 9.5%
   * - Metal5
     - 0.440
     - 0.203
     - 35.8%
   * - TopMetal1
     - 0.0055
     - 0.049
     - 0.4%
   * - TopMetal2
     - 0.0050
     - 0.095
     - 0.3%

On the routed partition of release 1.1, the global-route estimate with the
stock values read +0.250 ns where extraction read -0.169 ns. With the
fitted values it read -0.306 ns: a net within one gcell still reads up to
twice its extracted capacitance, and nets over 0.03 pF read within 10%.

Sign-off times one corner at a time, and ``at_mean_arrival`` then counts
the port budgets from the register nearest that corner's mean clock
arrival. The flow loads both corners, and OpenSTA keeps one reference pin
for each port and clock edge, whatever the early and late budgets say: a
second ``-add_delay`` with another pin replaces the first. So
``read_corner_constraints`` in ``flow/scripts/load.tcl`` finds sign-off's
register at each corner and then takes the register whose arrival comes
nearest both of them, and the stage log gives its distance from each
(``Port reference core_clk: ...``). On the partition it lies within 0.1 ps
of sign-off's at both corners. The SDC is read once the parasitics that
set these arrivals are in place: after the tree's estimate at the clock
tree, after the placement estimate at global routing, and after the
extraction at the route stage and in the ECO, which then read the SPEF
again so that the SDC's loads reach the timer. Before, the flow took the
register nearest both means, 0.28 to 0.31 ns from sign-off's at slow on
the top, and the ECO read the top's ``-max`` budgets 0.35 ns tighter to
cover it.

Every stage writes its slack, its violating endpoints and its slew and
capacitance misses to ``reports/STAGE.figures``. ``scripts/correlate.py``
gathers them into a table per level, times every routed database with
sign-off's timing group (``signoff run ... -D database=route --only
timing``), and compares the flow's slack with sign-off's at sign-off's
worst 200 endpoints of every mode, corner and check. The flow's side is
``flow/scripts/correlate.tcl`` with both corners loaded, the stage's SPEF
and the port references above. After detailed routing the two must agree
within 0.020 ns.

.. code-block:: sh

   python3 scripts/correlate.py mrr_resolver mrr_top

Wire length
~~~~~~~~~~~

Placement and global-route repair split every wire longer than 650 um.
``scripts/wire_length.py`` reads the slow corner's Liberty and finds, for
each buffer, the longest wire whose far end keeps a 0.25 ns edge, taking
the driver's edge from its transition table and the wire's own from
2.2 times its Elmore delay, added as the root of the sum of squares, with
the fitted 0.44 ohm/um and 0.21 fF/um at slow.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Drive (kohm)
     - Input (fF)
     - Longest wire at a 0.25 ns edge (um)
   * - ``sg13g2_buf_2``
     - 2.29
     - 2.45
     - 340
   * - ``sg13g2_buf_4``
     - 1.20
     - 3.46
     - 670
   * - ``sg13g2_buf_8``
     - 0.59
     - 8.00
     - 1,130
   * - ``sg13g2_buf_16``
     - 0.30
     - 15.92
     - 1,360

The limit is the ``sg13g2_buf_4`` figure, rounded down. The resizer
chooses its repeaters' size itself: left free, it put ``sg13g2_buf_8`` on
219 of the partition's 239 wires that placement split. The partition's
placement repair therefore bars ``sg13g2_buf_8`` and ``sg13g2_buf_16``
(``repeater_dont_use`` in its settings), which keeps its repeaters at the
size of the derivation and its placed cell area inside the die that 56%
utilization and the die area bound allow; the later repairs may use every
buffer. The top leaves its placement repair free, and since that repair
then takes ``sg13g2_buf_8``, the top splits its wires at 1,100 um, the
``sg13g2_buf_8`` figure rounded down (release 1.3 split them at 650 um and
spent 40,000 um2 on 1,733 repeaters). The partition's global-route repair
of slew, capacitance and length bars the larger buffers too. The wire's
resistance is low here, so the spacing that gives the least delay per
length (about 1.7 mm for every buffer) lies far beyond the point where the
edge slows the next gate. On the top of release 1.1 an ``sg13g2_buf_16``
drove 1.5 mm with a 0.5 ns edge at the far end, which slowed the next cell
by 0.3 ns.

Macro outputs
~~~~~~~~~~~~~

The resizer neither sizes nor buffers a net that a macro drives. After
global placement, every SRAM read pin and, at the top, every partition
output whose net spans 100 um or more gets a buffer at the pin
(``macro_output_buffer``: ``sg13g2_buf_4`` in the partition, whose input
loads the SRAM's pin with 3.46 fF, and ``sg13g2_buf_8`` at the top), and
repair then splits the net further. A read pin whose only load is
its capture register beside the SRAM keeps its plain wire.

Port buffers
~~~~~~~~~~~~

``buffer_ports`` puts a buffer behind every input port and in front of
every output port before the timing-driven placement, and global placement
may leave such a buffer anywhere on the line from the pin to its loads.
The wire from an input pin to its buffer is then part of the port's own
load, which a level's timing view can only give as a lumped pin
capacitance: the driver outside is timed into the whole capacitance,
without the wire's resistance, and reads a later, slower edge than in
sign-off. At the top of the first build of release 1.4 the buffers of
``scan_in[4]`` to ``scan_in[7]`` sat 907 to 924 um from their pins, each
pin carried 0.10 to 0.17 pF, and the top's view read hold at
``scan_in[6]`` 0.033 ns above sign-off. A level that sets
``port_buffer_reach`` (the top: 100 um) has, after the timing-driven
placement, each input's only buffer that lies farther from its pin moved
to the point of the core nearest the pin; detailed placement seats it and
the wire repair splits the buffer's own net. The partition leaves its port
buffers where placement puts them; its views are judged against flat
timing of the top. Output buffers stay where placement puts them at both
levels, since an output's arcs drive the wire to the pin.

Ties and spare cells
~~~~~~~~~~~~~~~~~~~~

The floorplan's tie repair gives every constant pin a tie cell of its own,
so each register without reset had one on its ``RESET_B``. Placement
spreads the cells once without timing, then ``share_ties``
(``flow/scripts/area.tcl``) gathers each tie master's loads in squares of
50 um, splits them into groups of at most 8, keeps one tie per group at
the group's centre and removes the rest, before the resizer first runs.
The spare clusters are placed before that, fixed and do-not-touch, on the
grid that the specification's *Spare cells* section gives; their
registers become do-not-touch once the clock tree has taken them.

Area by origin
~~~~~~~~~~~~~~

``make area-table`` writes, for each level, the cells and area by origin
(synthesis by unit, scan swap, ties, spares, each repair by reason, clock
tree, hold, diodes, ECO) from the stage databases and logs, and fails
unless every table adds up to its databases and to the sign-off run's
``placed_cells`` and ``cell_area_um2``. Give it another build with
``BUILD_ROOT`` and ``AREA_OUT``.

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

Leaf clusters hold at most 8 sinks within 50 um. Clusters of 30 um were
tried, and they added about 700 clock buffers and 8 mW at full load to the
partition without a better edge once routed.

The tree builder takes no account of macros as it joins sinks. On the
facing list SRAMs it hung capture registers in the channel on branch nets
whose drivers sat above the upper SRAM, and once routed their wires ran up
to 880 um round it, to edges of 0.24 ns at slow (152.9 ps at typical on
one, against sign-off's 150 ps). Once the tree is built, every register on
a clock net whose pins lie on both sides of a macro, or that spans more
than 300 um, gets an ``sg13g2_buf_2`` of its own beside it (6 on the
partition). This happens before the SDC is read again and timing is
repaired, so hold repair sees the buffer's delay, and the ECO adds no clock
buffer.

The SDC is then read again with ``clock_tree_built`` set, so that the port
budgets count from the register nearest the mean clock arrival, and setup
and hold are repaired at the slow and the fast corner together before the
cells are legalized.

Routing
-------

An ``sg13g2_antennanp`` diode is placed beside every gate that an input port
drives. The top's own check sees only the partition pin's figures, not the
wire that the top brings to these gates. The stage then stops
unless the slow-corner setup slack is at least -0.3 ns, because a detailed
route is not worth running on a design that misses by more.

Metal4 is blocked over the four SRAMs. Their own Metal4 obstructions leave
gaps between their supply pins, and the router threads wires through them
that it cannot clear of the pins and the grid's vias. The blockages are
removed again before fill, so that they do not reach the GDS.

After global routing, slew, capacitance, setup and hold are repaired on the
estimated routes, with margins of 20%, 0.1 ns and 0.1 ns for the wires
that the repair adds or moves, and the changed nets are routed globally
again. In the partition, slew and capacitance are then repaired once more:
the first pass can leave a weak driver behind the repeater that it puts at
a wire's far end (an ``sg13g2_o21ai_1`` read 3.2 ns against the 2.5 ns
limit, and no later stage repaired it). Antennas are repaired on the global routes, and the stage saves
``groute.odb`` with the guides. The route stage routes in detail, repairs
the antennas that are left and routes again, at most three times, then
extracts. It fails on any router violation and hands remaining antenna
violations to the ECO.

ECO on the routed database
--------------------------

The ECO finishes what routing leaves: hold at fast after the route's own
detours, antennas, and the few nets whose routed wire breaks a slew or
load limit. It reads the route stage's SPEF through copies scaled as
sign-off scales them, reads the SDC on those parasitics, and its timing
then equals sign-off's.

In the partition the stage first sizes up to ``sg13g2_buf_4`` every output
buffer that sits more than 100 um from its pin. Global placement leaves
such buffers, all ``sg13g2_buf_1``, up to 415 um from their pins, and a
partition's output reaches the neighbor's input, which accepts 1.0 ns,
through a channel that the top cannot repair (``u_part2``'s
``west_out_valid`` gave 1.08 ns at ``u_part1/east_in_valid``).

The stage sizes up the driver of each net that breaks a limit once routed,
since ``repair_design`` judges a net on an estimate of its wire and misses
a detour of the router: a buffer goes up to ``sg13g2_buf_8`` and an
``sg13g2_buf_8`` to ``sg13g2_buf_16``, and at the top a single-drive gate
to its ``_2`` form; a top gate that the kit has in no stronger size gets an
``sg13g2_buf_8`` beside its output that takes its loads (an
``sg13g2_o21ai_1`` drove 0.36 pF across the band with a 5.36 ns edge). A
second electrical repair at the top's global route, as the partition's
stage has, was tried for that net: it put 281 buffers on 177 nets,
legalization moved one of them 987 um, and the incremental global route
after it had not ended 12 minutes later. A histogram SRAM's ``A_DIN`` ended at its 0.60 ns
limit on the partition, and at the top the east FIFO's ``A_BIST_WEN`` read
0.66 ns behind an ``sg13g2_buf_8`` whose 383 um of pins took 1,484 um of
wire. The nets that join only partition pins are kept from repair, at the
global-route stage and here: they cross plain channels, where no cell may
sit. It then repairs slew, capacitance, setup and hold with margins of 10%
(20% at the top), 0.05 ns and 0.08 ns, legalizes (at the top within
1,000 um, since repair can drop a buffer on a wire that runs up a channel),
removes the wires of every net whose cells were added, resized or moved,
and routes them again. Incremental global routing must start before the
first edit, because a net made earlier gets no guides and stays unrouted.
The stage fails on any router violation, antenna or unrouted net. Antenna
repair legalizes its own diodes, so the fences are lifted around it.

The stage runs three rounds, each on the database and the extracted
parasitics of the round before, and counts the cells that it adds, resizes
and moves. Release 1.1's ECO also moved partition drivers back to their
pins, gave registers with slow clock edges a buffer of their own, buffered
macro outputs, put repeaters on long critical wires, sized reset buffers
and read the top's port budgets 0.35 ns tighter. On release 1.2's flow
none of these found anything to do in any round at either level, because
the floorplan fixes the drivers, the tree's stage splits long clock nets,
placement buffers macro outputs, placement and global-route repair split
wires at 650 um, the estimates read long nets as extraction does, and the
port budgets count from sign-off's reference registers. They were removed.

Top clock tree
--------------

The top's registers are balanced with the partitions' registers, not with
their clock pins (DR-22). The partitions' ``core_clk`` pins stay on the
clock net, and the tree builder clocks each one early by the latency that
the partition's Liberty view gives as its minimum and maximum clock-tree
paths. The FIFO SRAMs' clock pins are taken off before the tree is built
and hung on the gated trees of their FIFOs afterwards. Each pin goes on the
branch of its FIFO's gate whose arrival, plus one buffer, comes nearest the
earliest register that captures the SRAM's read data. The BIST capture
registers under ``u_bist_gate`` sit about 1.2 ns higher in the tree than
the FIFO's own registers, and an SRAM hung as deep as the FIFO's registers
missed setup into them by 0.06 ns, since its read access takes 5.5 ns of
the 7.27 ns cycle at slow.
The stage prints, for each partition, its clock pin's arrival, the estimated
arrival at its registers and the top's mean.

Top routing
-----------

An ``sg13g2_antennanp`` diode is placed beside every gate that a top input
port drives, beside every partition input that the top drives, and beside
every top gate that a partition output drives. These diodes were placed
while the abstract had no antenna figures, and they stay. Nets between two partitions cross a plain channel and rely
on the diodes inside the receiving partition. A port whose only gate lies
within 50 um, and a partition pin that one cell within 50 um drives alone,
get no diode: such a wire has at most about 10 um2 of metal, a ratio of 55
on the smallest gate (0.18 um2) against the kit's cumulative 200, and each
partition input has the partition's own diode at its gate. This leaves out
912 of 1,524 diodes, most of them in the port strip, whose cells they had
displaced by up to 800 um. The TopMetal2 adjustment is
0.3, since the grid's straps take much of that layer. The kit's rule
TM2.bR asks 5 um of space beside a TopMetal2 line wider than 2.5 um over a
parallel run of 50 um, which the router's rules leave out, so every wide
TopMetal2 supply shape gets a routing obstruction 3 um wider on each side.
The other settings are the partition's.

Top-level power grid
--------------------

The top's grid carries the current of the four partitions and the band from
five taps per rail to the partitions' TopMetal1 supply pins. It has a ring
(TopMetal2 along the north and south edges, TopMetal1 along the west and
east edges), a TopMetal1 column pair in each channel, TopMetal1 columns over
the band, and 10 um TopMetal2 straps at 60 um that cross every partition
pin. Each rail has its five taps alternately on the north and south edges:
VDD three on the north edge and two on the south, VSS two and three. A north
tap runs on TopMetal2, 20 um wide like the tap itself, from the die edge
across both ring sides to the nearest strap of its own rail over the
partitions. Where it crosses the other rail's ring side or straps, these
get a gap of 5 um on each side (rule TM2.bR). A south tap ends on its own
ring side, for the reason given under Routing room. The tap pin itself
stays between the die edge and its own ring side.

Load and budget
~~~~~~~~~~~~~~~

Sign-off puts the top at 193.7 mW at full load: 45.3 mW for each partition
and 12.4 mW for the top's own cells and FIFO SRAMs. At 1.2 V each rail
carries 161.4 mA, of which each partition draws 37.8 mA, and the five taps
of a rail carry 32.3 mA each on average. The top's share of the drop is
1.28% (15.4 mV). The grid is designed for 1.0% (12 mV), so the path from a
tap to the partition it feeds may have about 0.37 ohm.

The resistances are those of the platform's technology LEF, which sign-off
also uses. The kit's typical extraction figures are lower, so the design
has some margin against them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Technology LEF
     - Kit's typical extraction
   * - Metal1
     - 0.135 ohm/sq
     - 0.110 ohm/sq
   * - Metal2 to Metal5
     - 0.103 ohm/sq
     - 0.088 ohm/sq
   * - TopMetal1
     - 0.021 ohm/sq
     - 0.018 ohm/sq
   * - TopMetal2
     - 0.0145 ohm/sq
     - 0.011 ohm/sq
   * - Via1 to Via4, one cut
     - 20 ohm
     - 9 ohm
   * - TopVia1, one cut
     - 4 ohm
     - 2.2 ohm
   * - TopVia2, one cut
     - 2.2 ohm
     - 1.1 ohm

Note that the flow's databases hold other values, because the platform's
extraction settings (``set_layer_rc``) overwrite the layer resistances when
a stage reads its constraints. Metal1 then reads 1.37 ohm/sq and the vias
a tenth of the figures above. The IR maps set the LEF's figures back before
they solve.

Paths from a tap
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Layer and width
     - Length
     - Resistance
   * - north VSS tap to the strap at y 1,195.24 um
     - TopMetal2, 20 um
     - 67 um
     - 0.05 ohm
   * - north VDD tap to the strap at y 1,210.24 um
     - TopMetal2, 20 um
     - 52 um
     - 0.04 ohm
   * - south tap to its ring side (VDD at y 10.24 um, VSS at y 25.24 um)
     - TopMetal2, 20 um
     - 10 to 25 um
     - 0.01 to 0.02 ohm
   * - strap into the pins it crosses, both ways from the tap
     - TopMetal2, 10 um, with a five-cut TopVia2 (0.44 ohm) every 75.6 um
     - ladder
     - 0.11 ohm
   * - ring side from the north VSS tap at x 1,771.20 um to channel 1
     - TopMetal2, 10 um
     - 284 um
     - 0.41 ohm
   * - ring side from the same tap to the ring's west side
     - TopMetal2, 10 um
     - 1,751 um
     - 2.54 ohm
   * - channel column from the ring down to the middle of a partition
     - TopMetal1, 6 um
     - 500 um
     - 1.75 ohm
   * - strap from channel 1 to the middle of ``u_part1``
     - TopMetal2, 10 um
     - 732 um
     - 1.06 ohm
   * - partition pin from its edge to its middle
     - TopMetal1, 2.2 um, 19 in parallel
     - 478 um
     - 0.24 ohm

Each north tap therefore reaches the pins of the partition at its x
through 0.15 to 0.16 ohm, which is below the 0.37 ohm target even before the
ring, columns and other straps share the current. A south tap reaches the
partitions only through the south ring side, the channel and band columns
and the ring's west and east sides, each 0.4 ohm or more in series, so the
south taps carry less of the load than the north ones. The taps at x 590.40,
1,771.20, 4,132.80 and 5,313.60 um lie over ``u_part0`` to ``u_part3``. The
north VDD tap at x 2,952.00 um lies over channel 2 and feeds ``u_part1``
and ``u_part2``, which are farthest from the die's ends.

The first grid, on an earlier outline, ended every tap at its ring side.
From there the current reached the straps only through the three channel
columns and the ring's west and east sides, and every such path had 0.4 to
2.6 ohm in series. With that layout's 35 mA per tap each of them would have
dropped 14 mV or more, and only their number kept the drop at that layout's
sign-off figures of 1.41% (VDD) and 2.20% (VSS). VSS dropped more because
pdngen stopped the inner ring's columns at the last Metal1 rail, 4.4 um
short of the ring's north side, while the VDD columns reached both sides of
the outer ring. The two north VSS taps lay over ``u_part1`` and ``u_part2``
but reached the straps only along the ring to its west and east sides
(2.55 ohm and more). In a solve of that signed-off layout they carried
11 mA of the 163 mA that the partitions drew, so the three south VSS taps
fed the block from the south ring, 230 um below the partitions. The three
north VDD taps carried 48 mA, the one over channel 2 (then at x 2,962.56 um)
straight down that channel's column. The power grid stage now also joins
the VSS columns in channels 1 and 3 to the ring's north side. In channel 2
the north VDD tap crosses that side.

Results
~~~~~~~

You can judge a grid with ``make ir-grid``, which maps the power grid
stage's database at the full-load power of the last power run and fails
above the top's limit. The partitions get their power as instance power.
The top's own cells have no legal place yet, so their power is spread evenly
over stand-in loads every 20 um on the rows south of the partitions, and the
two FIFO SRAMs share theirs. The grids below were mapped on an earlier
outline at 211.0 mW, of which the top's own cells took 11.2 mW and the FIFO
SRAMs 0.3 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - taps end at the ring (first grid)
     - 1.483%
     - 2.275%
   * - VSS columns joined to the ring
     - 1.483%
     - 1.592%
   * - taps run to the straps on the north edge only, trial
     - 0.598%
     - 0.689%
   * - taps run to the straps on both edges, trial
     - 0.438%
     - 0.435%
   * - that grid with 15 um straps, trial
     - 0.365%
     - 0.340%
   * - north taps run to the straps, south taps end on the ring, VSS
       columns joined (this grid)
     - 0.598%
     - 0.703%

The last row is ``make ir-grid`` on this grid's power grid database of
that time. VSS drops more than VDD in it because VSS has only two taps that
run straight to the straps (VDD has three), and its three south taps feed
the partitions through the ring and the columns. On the first grid's
signed-off layout the same map read 1.44% and 2.24% against sign-off's
1.41% and 2.20%, the difference being the workload window's 1.8% higher
power. The straps stay at 10 um. Wider ones gain little and would take
TopMetal2 tracks from the band.

OpenROAD ties every supply pin rectangle of a partition to one terminal
node with almost no resistance, so the top's analysis treats each partition
as a single node per rail. Current can cross a partition through that node
rather than along its pins, and widening the partition's TopMetal1 straps
from 2.2 um to 6.6 um lowered the top's VSS drop only from 2.17% to 2.10%
on the first grid's signed-off layout. To check the
grid without that node, each partition was replaced by 304 loads per rail,
one on every 60 um piece of its pins, with no conduction between the
pieces. This grid then dropped 0.63% (VDD) and 0.68% (VSS), against 1.55%
and 2.57% for the first grid. Feeding the partitions from one edge only
gave 1.03% on VSS in that check. The south taps nevertheless end on the
ring, since their runs could not be routed round (below), and in the map
of that time the grid kept a margin of 0.58 points on VSS against the limit
with them there.

Routing room
~~~~~~~~~~~~

The tap runs use TopMetal2 only, so the histogram, result and APB pins
(all on Metal2) are reached as before, and lower layers pass
under the runs. North of the partitions the runs cross the port strip. A
grid whose south taps also ran across the band to the straps (0.438% and
0.435% in the trial above) cut every TopMetal2 track along the band at the
five tap positions, two of them over the FIFO SRAMs; detailed routing's
global route on it had not converged after 50 minutes of extra iterations,
so the south taps end on their ring side. Each run, like every wide
TopMetal2 supply shape, gets the router's 3 um obstruction on both sides. The straps keep their width and
pitch, so the TopMetal2 tracks over the partitions and the band are
unchanged.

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

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
and ``scripts/lef_antenna.py`` then adds the antenna figures of every signal
pin from the routed database (see Antenna figures below). The netlist leaves
out fillers and antenna diodes.

Partition timing views
----------------------

The partition's Liberty views are characterized from the routed partition
rather than written by ``write_timing_model``. ``resolver_views.tcl``
extracts the parasitics with the platform's rules, which gives the same
SPEF as sign-off's extraction, and writes a copy scaled for each corner.
``timing_views.sh`` then runs ``characterize.tcl`` once for each mode and
corner, nine sessions with one corner loaded each, and
``scripts/view_liberty.py`` writes one Liberty file a corner from the three
modes' tables. The hand-off views are written the same way from sign-off's
parasitics and come out identical.

Each session reads the mode's SDC without drivers, keeps its case analysis
and derates, removes the clock uncertainty, and sets every input and output
delay to 0 against the clock port's edge, so that the slack at a pin turns
into the figure of its arc:

.. list-table::
   :header-rows: 1

   * - Arc
     - Figure
     - Table index
   * - setup or recovery at an input
     - period less the pin's worst setup slack, derated as the partition is
     - clock edge 0.05 to 0.60 ns, data edge 0.01 to 1.0 ns
   * - hold or removal at an input
     - minus the pin's worst hold slack, derated
     - the same
   * - clock to output, late and early
     - arrival at the port, without derating, since the top derates the
       view's delay arcs as cell delays
     - clock edge, load 0.001 to 0.30 pF added at the port
   * - output edge, late and early
     - slew at the port
     - the same
   * - clock tree path
     - earliest and latest register clock arrival from an ideal edge
     - scalar

An input takes recovery and removal arcs where its worst paths end on reset
pins (``core_rst_n``). Liberty has no early-only delay arc, so each output
whose earliest path differs from its latest gets two ``rising_edge`` arcs,
told apart by the conditions ``core_clk`` and ``!core_clk``. No mode holds
the clock constant, so a timer keeps both and takes the later for setup and
the earlier for hold. An output's capacitance is 0, since its arcs already
drive the partition's own wire to the pin. An input's capacitance is the
whole net behind it. The timer keeps each net's reduced model until the SPEF
is read again, so the session reads it again after each change of load.

The four modes give the same tables within 1 ps at all pins but two. In
shift, ``scan_en`` is free and gets arcs, which capture, with ``scan_en``
held at 0, does not have. In shift and capture the top bypasses its reset
synchronizer and bounds ``core_rst_n`` from its port with ``set_max_delay
-ignore_clock_latency``. Those sessions time ``core_rst_n`` under the same
exception, so its recovery arc leaves the partition's own clock latency
out. These two pins carry arcs for each group of modes, selected by
``when`` conditions on ``test_mode``, ``scan_en`` and ``mbist_mode``. The
top holds ``test_mode`` and ``mbist_mode`` constant in every mode and
``scan_en`` in all but shift, where the timer applies the arcs of both test
modes at ``core_rst_n``, which are the same. A pin whose arcs have
conditions needs them on every arc, since the timer drops an unconditional
arc beside conditional ones of the same pin.

Every data input that the top drives keeps a 0.20 ns edge limit
(``max_transition``), as before. The neighbor inputs (``west_in_*``,
``east_in_*``, ``west_out_ready``, ``east_out_ready``) and the clock pin are
limited to the end of their tables, 1.0 ns and 0.60 ns, so no figure is
extrapolated.

The views that ``write_timing_model`` wrote for release 1.0 read up to
1.83 ns above flat timing. The causes, found from the worst endpoints of
each class, and their sizes at slow:

.. list-table::
   :header-rows: 1

   * - Cause
     - Size
   * - Setup and hold checks taken without the 5% derating of the partition's
       clock latency (1.63 to 2.03 ns) and of the data path behind the pin
     - 0.15 ns of hold at ``cfg_coef[5]`` (0.566 against 0.717 ns)
   * - Scalar checks from ideal edges: the top's partition clock driver gives
       a 0.38 ns edge at the clock pin, and a data edge of 0.35 ns moves a
       setup check by 0.13 to 0.17 ns from a sharp one
     - 0.04 to 0.10 ns for the clock edge, up to 0.17 ns for the data edge
   * - One delay arc per output, taken from the latest path, so hold at the
       top saw no faster path (84 of 240 outputs differ by over 0.05 ns)
     - up to 0.18 ns
   * - Views written in the functional mode only: ``scan_en`` had no arcs, and
       ``core_rst_n`` in shift kept the clock latency that the top's
       exception leaves out
     - 1.83 ns at ``core_rst_n`` in shift
   * - Flat timing itself read the two levels' SPEFs apart, so each net across
       a partition pin kept only the wires of the level that drives it
     - 0.05 ns of hold at ``scan_out[8]`` and the neighbor inputs
   * - Flat timing took a partition input's slack from its loads' slack
       property, which read more than the worst path through them
     - 0.32 ns at ``u_part2/west_out_ready``

The last two were faults of the reference. ``scripts/merge_spef.py`` now
joins the top's SPEF and the partition's into one flat SPEF, whose nets
across the partition pins hold the wires of both sides, named as the top
names them, and flat timing takes each partition input's slack from the
worst path through its loads.

One cause remains. The top sees the partition's clock pin as a lumped
0.116 pF, so its driver reads about 0.011 ns slower than on the distributed
wire, and the view's registers are clocked that much late. Setup at the
partition inputs reads a median 0.009 ns above flat timing at slow, and no
endpoint more than 0.012 ns (run record *Release 1.1*).

Top timing views
----------------

The top's Liberty views are characterized like the partition's, by
``timing_views.sh`` with ``characterize.tcl`` and ``view_liberty.py``, from
the routed top and sign-off's parasitics. Each session reads the partition's
hand-off view of its corner. The top differs from the partition in four
ways:

- It has two clocks. Each input is launched by the clock of its budget in
  the mode's SDC, and each of its arcs is related to the clock whose
  registers capture it (``core_clk``, or ``apb_pclk`` for the APB ports and
  ``scan_in[19]``). Each output's arcs are related to its launching clock,
  which must be the clock of its budget, or the session stops.
- ``scan_en`` reaches registers of both clocks in shift. Its slack property
  mixes them, so its figures are taken from the worst path toward each
  clock, and the APB arc is timed under the SDC's bound on crossings.
- The SDC bounds both resets with ``set_max_delay -ignore_clock_latency`` in
  every mode and checks no hold on them. The session keeps these exceptions,
  so the recovery arcs leave the top's clock latency out and there is no
  removal arc. A setup figure is the period less slack, so the session
  stops if a maximum delay other than the capturing clock's period bounds
  an input.
- The SDC sets its drivers unconditionally, so ``set_driving_cell`` does
  nothing while the session reads it.

The modes differ at four pins: ``core_rst_n`` and ``apb_presetn``, whose
synchronizers are bypassed in shift and capture, ``scan_en``, which is free
only in shift, and ``mbist_start``, which is held by case analysis outside
mbist. Their arcs carry the conditions ``!test_mode & !scan_en &
!mbist_mode`` (func), ``!test_mode & !scan_en & mbist_mode`` (mbist),
``test_mode & scan_en & !mbist_mode`` (shift) and ``test_mode & !scan_en &
!mbist_mode`` (capture), joined where modes share an arc. The outputs agree within 1 ps in every mode. The
inputs are limited to the ends of their tables (1.0 ns), since no neighbor
of the top is known.

``VIEW_JOBS`` limits the sessions that ``timing_views.sh`` runs at once. By
default it runs every session of its call together, three for each corner.
A session of the top takes about 2 minutes, and one of the partition
about 4.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their ``final.odb``
and the parasitics of their last sign-off run, one folder per level under
``build/handoff``. Run sign-off on a level first. Every step stops if
sign-off's copy of the layout differs from ``final.odb``, since its
parasitics would then belong to another layout.

.. code-block:: sh

   make -j2 handoff
   make handoff-check

.. list-table::
   :header-rows: 1

   * - File
     - Written by
   * - ``LEVEL.gds``
     - a copy of ``final.gds``
   * - ``LEVEL.lef``
     - ``handoff_abstract.tcl``, with ``write_abstract_lef -bloat_occupied_layers``
       and ``lef_antenna.py``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - ``handoff_abstract.tcl``, without and with supply pins, fillers left out
   * - ``mrr_resolver_{slow,typ,fast}.lib``
     - ``timing_views.sh``, from sign-off's parasitics (see Partition timing views)
   * - ``mrr_top_{slow,typ,fast}.lib``
     - ``timing_views.sh``, from sign-off's parasitics (see Top timing views)
   * - ``LEVEL_{slow,typ,fast}.spef``
     - copies of sign-off's parasitics
   * - ``LEVEL.{func,shift,mbist}.{slow,typ,fast}.sdc``
     - ``handoff_sdc.tcl``, one session per mode and corner
   * - ``LEVEL_spares.txt``, ``LEVEL_spares_report.txt``
     - ``spare_cells.py``, from ``final.odb`` against ``placed.odb``

The spare-cell list and report come from ``scripts/spare_cells.py``, which
runs in ``openroad -python``. It finds the spare cells by name
(``spare_<cluster>_<kind>_<n>``) and fails unless every cluster is
complete and on its masters, every input sits on a tie cell of its own
cluster (the register's ``CLK`` on ``core_clk`` through the tree), every
output of a logic cell is unconnected, every tie feeds its own cluster alone
with at most 8 loads, every cell is ``FIRM``, no net of a cluster shares its
name with an instance, and every spare has the master, location and
orientation that it had in ``placed.odb``. The last check shows that no
repair sized, moved or removed one. A spare that a metal-only change puts to
use fails the check until the change renames it. You can run it on any
database:

.. code-block:: sh

   openroad -python -exit scripts/spare_cells.py build/mrr_resolver/final.odb \
     --start build/mrr_resolver/placed.odb --list spares.txt --report spares_report.txt

The top's views are timed with the partition's hand-off view of the same
corner, which is identical to the one in ``build/mrr_resolver/abstract``.
The netlists keep the antenna diodes, because the parasitics name their
pins.

The SDC of each mode reads without the sign-off command's helper, so each
port budget becomes a plain number against the clock's edge at its port.
That number depends on the corner, and there is one SDC for each mode and
corner. An input delay with a reference pin starts at that register's late
clock arrival for ``-max`` and at its early one for ``-min``, and an output
delay is required against the same arrivals. The script reads the mode's
SDC as sign-off does, measures both arrivals at the register that
``at_mean_arrival`` chose, adds them to input budgets and subtracts them
from output budgets. It stops unless that register and its arrival match
the ``reference`` line of sign-off's timing record. The clocks are
propagated with on-chip variation in the written SDC.

``make handoff-check`` reads the views back as a user would and writes its
results to ``build/handoff/check.txt``:

- the LEF and GDS of each level must have the same outline (the DIEAREA
  layer), the same pin shapes on every layer, and every pin label inside
  the LEF pin of its name;
- a fresh ``sta`` session reads each netlist with its SPEF and SDC in every
  mode and corner, and must find every loaded net annotated, no warning
  while reading the SDC and no unconstrained endpoint. It reports the worst
  setup and hold slack and compares every endpoint with sign-off's record,
  which it must match to 1 ps;
- the antenna figures of both abstracts are recomputed from each level's
  DEF;
- the top timed with the partition's Liberty is compared endpoint by
  endpoint with flat timing (``scripts/flat_timing.py --endpoints``) at slow
  and fast;
- the top's own view is compared port by port with the top's sign-off
  timing in every mode and corner (``scripts/port_timing.tcl``).

To compare one LEF with a GDS alone, for example a changed copy, run
``$PYTHON_EXE scripts/handoff_check.py --compare LEF GDS``.

The check applies one bound in every mode (func, shift and mbist) at slow
and fast: at no endpoint of the top, partition input or neighbor input may
the top timed on the views read more than 0.020 ns above flat timing. It
reports the most optimistic and the most pessimistic endpoint and the median
difference for each mode, corner, check and class, so the margin that the
views cost is known. It also checks that the views in
``build/mrr_resolver/abstract``, which the top's flow and sign-off read, are
identical to the hand-off views. On the views of release 1.0 the check
fails (run record *Release 1.1*).

The port comparison times the top's view in a harness, a netlist that holds
one instance of ``mrr_top`` and a port for each of its ports, with the
hand-off SDC of the mode and corner, so that the budgets, drivers and loads
are those that sign-off applied. The reference is the routed top with
sign-off's parasitics and the mode's own SDC, read as sign-off reads them.
At no port may the view's worst setup (or recovery) or hold (or removal)
slack exceed the reference's by more than 0.020 ns, and every port that the
reference times must be timed through the view. The check reports the worst
and the median pessimism of each mode, corner and check. To judge other
views of the top, such as a changed copy, run ``$PYTHON_EXE
scripts/handoff_check.py --ports-only --top-views FOLDER``. On the views of
release 1.1 the comparison fails (run record *Top timing views*).

Antenna figures
~~~~~~~~~~~~~~~

``scripts/lef_antenna.py`` gives every signal pin of both abstracts the
figures that LEF defines for a macro pin, from the routed database: the
gate area and the diffusion area connected to the pin inside the level (a
partition input's own diode counts, and at the top a partition pin's own
figures), and the partial metal and cut areas of the level's own wires,
pads and pin shapes by layer. Gate and diffusion areas carry no layer, so a
gate reached only through a higher layer counts on every layer. The hand-off
check recomputes the figures from each level's DEF with
``scripts/antenna_check.py`` and fails on a signal pin without them or on a
figure off by more than 0.01% (or 0.0005 um2).

The top's obstructions start 0.24 um inside its west
edge and end 0.24 um inside its east edge, where the tool's bounding box of
the used layers ends.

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
   * - leaf buffer
     - ``sg13g2_buf_4``
     - Drives a cluster of 8 within 50 um. Left to choose, the tree builder
       took ``sg13g2_buf_8`` for all 677 leaves of release 1.3, 6,100 um2
       more in the partition.
   * - distance between tree buffers
     - 100 um
     - Repeats the trunk from the root gate to the far corners of a
       die 1,434.72 um wide.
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
not belong there, and nets then join the channel to cells north of the
upper list SRAM. The channel opens only to the east, so these nets go round
the SRAM and are far longer than placement estimates. One such net cost
0.92 ns after detailed routing of the frozen partition, which the ECO
repaired. A fence that kept the channel for the lower SRAM's own cells
overflowed global routing over the upper SRAM, because the capture
registers' outputs must then cross it on TopMetal1 alone, so the channel is
open again (``runs/closure-pass.rst``).

The abstract LEF carries the antenna figures of its pins (see Antenna
figures). The inputs are protected inside the partition, and the top places
diodes beside the gates that the partition's outputs drive.
