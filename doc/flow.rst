Physical flow
=============

The resolver partition ``mrr_resolver`` is hardened on its own and placed
four times in ``mrr_top``. ORFS synthesizes both levels. The team's own Tcl
stages in ``flow/scripts`` then take each level through floorplan, power
grid, scan insertion and global placement, and write one OpenROAD database
per stage under ``build/mrr_resolver`` or ``build/mrr_top``. The top reads
the views of the routed partition (LEF and Liberty), which the back end
writes (see the back-end page).

Running the flow
----------------

The targets live in ``flow/flow.mk``. Each one runs the stages before it.

.. list-table::
   :header-rows: 1

   * - Target
     - Output
     - Reads
   * - ``synth-resolver``, ``synth-top``
     - ``synth.v``
     - ``rtl/*.sv``, ``flow/LEVEL/config.mk``, the functional SDC
   * - ``floorplan-resolver``, ``floorplan-top``
     - ``floorplan.odb``
     - the netlist, ``flow/LEVEL/settings.tcl``, the functional SDC
   * - ``pdn-resolver``, ``pdn-top``
     - ``pdn.odb``
     - the floorplan
   * - ``scan-resolver``, ``scan-top``
     - ``scan.odb``, ``scan_chains.txt``
     - the power grid
   * - ``place-resolver``, ``place-top``
     - ``placed.odb``, ``placed.png``, ``reports/place_setup.rpt``
     - the scan database, the functional SDC
   * - ``check-floorplan-resolver``, ``check-floorplan-top``
     - a pass or fail line for each target
     - the placed database and the settings

A stage runs again only when the content of one of its inputs, or its
command, has changed. ``flow/stage.sh`` keeps a SHA-256 of them beside the
stage's log in ``build/LEVEL/logs``, so that a new date alone, or a netlist
that synthesis wrote again unchanged, reruns nothing. Delete a stage's
``.sha256`` file to force it. Every OpenROAD run uses 8 threads and ORFS
gets ``NUM_CORES=8``. Run one flow at a time.

The partition flow from RTL to ``check-floorplan-resolver`` takes about
10 minutes on 8 threads: synthesis 1, scan 4, placement 4 to 5. The top's
stages after its synthesis take about 12 minutes, most of it placement.

Stages
------

Synthesis
   ORFS maps at the slow corner with ABC's area script, which maps for delay
   on this kit and gives the faster netlist. The flow keeps ``1_2_yosys.v``
   as ``synth.v``. At the top the partition is a black box.

Floorplan
   ABC's buffers are removed and tie cells are split. The outline is sized
   from the cell area (below), macros are found by their master, placed and
   fixed, keep-outs are drawn as placement blockages, and every pin is
   placed by name.

Power grid
   The partition has Metal1 rails, TopMetal1 straps that are its supply pins,
   and Metal5 straps over each SRAM that cross its Metal4 supply pins. The
   top adds a ring (TopMetal2 along the north and south edges, TopMetal1
   along the west and east edges), TopMetal1 column pairs in the channels and
   over the band, TopMetal2 straps across the whole block, and a macro grid
   that joins the partitions' TopMetal1 pins from TopMetal2. The top's only
   supply pins are five taps per rail, alternately on the north and south
   edges. Each tap runs on across both ring sides to the nearest strap of its
   rail over the partitions, through gaps in the other rail's shapes. The
   back-end page derives the grid.

Scan
   Every flop becomes its scan twin, its scan enable goes to ``scan_en``, and
   every clock gate is an ``sg13g2_slgcp_1`` whose test enable is
   ``test_mode``. A rough placement gives locations. Each clock's flops are
   then cut into strips by x, one chain per strip, and each chain runs up the
   west half of its strip and down the east half in 20 um bands, so that it
   starts and ends near the south pins. No chain ends on the first stage of a
   synchronizer. ``scan_chains.txt`` lists every chain in shift order.

Placement
   Ports are buffered, the design is placed timing-driven from the scan
   stage's positions, then repaired, sized for setup and legalized. The
   stages read the functional SDC but leave ``scan_en`` free, so that shift
   paths are timed and repaired too. The capture cycle of a test pattern
   differs from functional operation only in ``test_mode``, which selects
   the reset bypass (timed from the reset ports with no hold check) and the
   clock gates' test enable (a static pin), so it adds no hold path that
   these stages do not repair. The correlation tables compare the flow's
   slack with sign-off's in ``capture`` as in the other modes. The timing
   report at the end is in functional mode, with ideal clocks, at the slow
   corner.

What stops the flow
-------------------

The flow stops with an error on any of these, at the stage named:

- a warning while the SDC is read, which includes a name that matches
  nothing (every stage that reads it);
- an unconstrained endpoint or an unclocked register (``check_setup`` at
  placement);
- an overlap or an illegal macro or cell placement (``check_placement``);
- a supply pin on no net, or a grid shape or macro supply pin that does not
  reach the grid (``check_power_grid`` in the power grid and placement
  stages);
- a flop without a scan twin, or a clock that cannot be traced to a port.

The partition floorplan
-----------------------

The partition is a 3:2 die at 56% utilization, counting standard cells and
macros over the core at placement. The floorplan stage sums the cell area
after ABC's buffers are removed, counts every flop at its scan twin's area,
and adds 3.6% for the cells that the placement stage brings: port buffers,
repairs and the spare clusters, which add about 1.3%. The figure is smaller
than these cells alone, because placement shares the tie cells that the
floorplan counts one per load.
The four SRAMs take 242,678 um2. With a core margin of 4.80 um in x and
3.78 um in y, a 3:2 die needs a core height h that solves
1.5 h^2 + 1.74 h = A, where A is the core area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area after synthesis, scan twins counted
     - 493,662 um2 (4,573 flops)
   * - expected cell area at placement
     - 511,434 um2
   * - core area at 56%
     - 1,346,629 um2
   * - core
     - 1,425.12 x 948.78 um
   * - die
     - 1,434.72 x 956.34 um
   * - utilization at placement
     - 55.8%

The histogram SRAMs (596.48 x 118.78 um) sit side by side in the north
corners, pins facing south. With 10 um keep-outs on the channel side the
north band needs a core at least 2 x 596.48 + 2 x 10 = 1,212.96 um wide,
which holds while the cell area at placement is at least about 305,800 um2.
The input channel between them is the core width less both SRAMs, 232.16 um
for the outline above.
The list SRAMs (784.48 x 64.36 um) sit in the south-west corner with their
pin edges facing each other across a 100 um channel: the lower one flush
with the corner, pins facing north, and the upper one above the channel,
pins facing south. With 10 um keep-outs on both pin edges, 80 um (20 rows)
remain for the capture registers of both SRAMs, the ties of their pins and
the BIST cells beside them, about 20,000 um2 at 34% of the rows. The
consistency stage, which reads one SRAM and writes the other in every row,
sits east of the channel's opening, where its nets to both SRAMs, to the
classifier and to the result output meet. The histogram SRAMs' pin edges
keep a 7.56 um keep-out (two rows) for pin access. The channel is open to
every cell, since a fence that kept a channel for the list SRAMs' own cells
overflowed global routing over them (``runs/closure-pass.rst``).

The channel is sized for the cells at the pins and not for the stage. The
160 um channel that was tried first drew the stage's list write registers
into it and left 90% of the tracks at its opening in use, and 100 um read
0.075 ns better after global routing (run record *Flow against sign-off,
and the facing list SRAMs*). Release 1.1
stacked both SRAMs with their pins facing north, so that the lower one's
nets left an 80 um pocket and ran over or round the upper one.

``hist_*`` pins lie over the input channel, ``west_*`` on the west edge,
``east_*`` on the east edge and all others on the south edge, east of the
list SRAMs. Each ``east_out_*`` pin has the height of the ``west_in_*`` pin
of the same name, and each ``east_in_*`` pin that of ``west_out_*``, so that
the wires across a channel are straight.

The top floorplan
-----------------

The four partitions sit in a row at the north of the core, ``u_part0`` to
the west. A 7.68 um strip of rows beside each outer partition holds the
ties and diodes of its unused neighbor inputs, which otherwise sat in the
port strip with their wires down the margin inside the ring. Channels are 29.76 um, the widest on the 0.48 um
site grid that does not exceed 30 um, which keeps the partitions' pins on
tracks. The band under the partitions is the FIFO SRAM height (118.78 um)
plus a 7.56 um pin keep-out plus 105.84 um of rows for the FIFO and writer
logic, rounded up to rows: 234.36 um. About 370 nets run along the band,
and beside each FIFO SRAM only these rows and Metal5 over the SRAM carry
them. With 30.24 um of rows global routing overflowed there and spilled
over the partitions, and at 90.72 um it still overflowed east of the west
FIFO in some placements (``runs/port-strip.rst``). Three rows (11.34 um)
over the partitions hold the buffers of the histogram ports. ``cut_rows``
takes away the row that touches the partitions' north edge, whose supply
rail would lie on their obstructions, so two rows remain. These rows are a fence (an
exclusive region) for the buffers, delay cells and diodes on histogram
nets, the buffers that drive only such cells, and the ties of partition
pins on the partitions' north edge, so that repair buffers and diodes of
other nets that run over a partition are legalized into the band. Logic and
registers that read a histogram net, such as the power controller's
``hist_pending`` registers, stay in the band: in the fence they pulled their
clock and scan nets 1 mm north across the partitions, and a tie of a FIFO
SRAM pin drawn into it did the same to its net.
The global placer does not accept a fence that shares its rows with the
rest of the core (GPL-0301 counts most of its area as fixed), so the scan
and placement stages take the fences off for global placement and put them
back for legalization. Every stage that adds cells adds those on a fence's
nets to it, and moves members that lie outside it opposite the macro pin
that they serve, before it legalizes.

Every net that reaches two or more partitions (the configuration bus, the
test and BIST controls, the core reset and the clock) gets one
``sg13g2_buf_2`` for each partition, driving that partition's pins alone,
or an ``sg13g2_buf_8`` where the pins present over 0.05 pF (``core_clk``
and ``test_mode``, about 0.12 pF each, as the partition's view gives them). Before this, a repair buffer in the band drove one
configuration bit into two partitions and carried 347 fF against its
300 fF limit. The floorplan fixes the drivers in the row under each
partition, each as near the middle of its pins as its neighbors allow,
before global placement: left free, the global placer pulled the one for
``u_part3``'s ``test_mode`` 1.4 mm away, and its wire gave a 0.59 ns edge
at slow. Each FIFO SRAM lies under the
boundary of the two partitions that write it, pins facing north. The supply
ring fills a 30.24 um margin on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core width
     - 4 x 1,434.72 + 3 x 29.76 + 2 x 7.68 = 5,843.52 um
   * - core height
     - 234.36 + 956.34 + 11.34 = 1,202.04 um
   * - die
     - 5,904.00 x 1,262.52 um

Each ``hist{q}_*`` pin sits on the north edge straight above the partition
pin it feeds. Results, clock, resets, APB, scan and BIST pins are spread
over the middle 1,200 um of the south edge, between the two FIFOs.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, so that clock
latency cancels. A path that crosses a boundary may use one period less the
220 ps setup uncertainty, 7.05 ns. The budgets below are the time left
outside the partition, given as its input or output delay.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside delay
     - Left inside
     - How the sum is kept
   * - ``hist_*`` in and out
     - 3.40 ns
     - 3.65 ns
     - 2.90 ns at the top's port plus 0.50 ns through the top's north margin
   * - ``west_*``, ``east_*`` in and out
     - 3.65 ns
     - 3.40 ns
     - both partitions' inside shares plus 0.25 ns across the channel make 7.05 ns
   * - ``res_*``, ``cfg_*``, ``frame_*``, ``pwr_run``, ``pwr_idle``,
       ``part_id``, ``west_en``, ``east_en``, test and BIST
     - 4.00 ns
     - 3.05 ns
     - up to 4.00 ns for the top's registers and wires in the band, up to
       about 2 mm away for a central register
   * - ``core_rst_n``
     - 3.00 ns
     - 4.05 ns
     - room for the reset tree inside the partition
   * - ``pwr_clk_en``
     - 2.00 ns
     - 5.05 ns
     - the top's enable flop sits beside the clock pin, and the root clock
       gate inside has an early clock

Every minimum delay is 0. In scan shift every port gets 16 ns of the 40 ns
period outside. At the top the specification's budgets apply: histogram
ports 2.9 ns, result ports 3.6 ns and APB ports 9 ns. Clock-domain crossings
and the asynchronous resets are bounded by one period of the capturing
clock with ``set_max_delay -ignore_clock_latency`` and have no hold check.

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14
in a file whose unit is the picofarad, which stops ``repair_design``. The
flow reads a copy under ``build/LEVEL/views`` with 0.064 pF, the last point
of the pin's load table, and the SDC sets the same limit on those pins.

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` holds the placed database and the settings
to the targets:

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py build/mrr_resolver/placed.odb flow/mrr_resolver/settings.tcl

It checks utilization (56% +- 2), the 3:2 outline, that every instance is
placed and no cell sits on a macro or keep-out, the SRAM pin sides and
corners, the north band floor, the input channel and list channel widths
and keep-outs, that at least 90% of the lower list SRAM's registers lie in
its channel, the pin edges and the paired edge heights, every scan flop and
clock gate and their enables, every chain from ``scan_in`` to ``scan_out``,
the balance of the chains of each clock, the chain ends, and the routing and
supply pin layers. On the top it checks the partition row, the channels and
their keep-outs, the band, each FIFO under the boundary of its writers, the
histogram pins straight above the partition pins, every other pin on the
south edge, and five taps per rail alternating between the north and south
edges, with the same scan and layer checks. It prints one line per check and
exits with 1 if any fails.

The spare registers (``sg13g2_dfrbp_1``) are kept out of the chains on
purpose and are counted apart. A register without scan passes only when it
is named as a spare, its ``D`` and ``RESET_B`` sit on a low tie cell, its
``CLK`` traces back to a chain clock and neither output is connected. Any
other register without scan fails the scan check.

IR maps
-------

``make ir-maps`` solves the static drop of both levels for the workload,
partial and idle runs on the routed databases, with the power of each run's
window. ``make ir-grid`` solves the top's power grid database alone at the
workload's full-load power, so that you can judge a grid before placement.
It stands in for the top's own cells, which have no place yet, with loads
spread over the rows south of the partitions, and fails above the top's
limit.

Both feed and load the grid as sign-off does. Each net is fed from its pin
shapes on its highest layer (the 57 TopMetal1 rectangles of each rail in the
partition, the five taps of each rail at the top), and every pin shape on a
lower layer becomes a plain wire. Each partition at the top gets its power
as instance power. Before solving, the maps set the layer resistances of
the technology LEF, because the flow's stages leave the platform's
extraction values in the database (Metal1 ten times higher, vias ten times
lower). With the database's values the partition read 0.597% instead of
0.128%. On the signed-off layouts the maps read:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Sign-off
   * - partition
     - 46.40 mW
     - 0.082% (0.99 mV)
     - 0.075% (0.91 mV)
     - 45.3 mW, 0.97 mV and 0.88 mV
   * - top
     - 198.0 mW
     - 0.428% (5.13 mV)
     - 0.724% (8.69 mV)
     - 193.7 mW, 5.01 mV and 8.49 mV

The maps take the power of the workload run's window, which is 2.2% to 2.4%
above sign-off's whole-run figure, and their drops are 1% to 3% higher. A
map that cannot run (a missing database, trace or power figure, a net
without pin shapes, or a grid that does not reach every instance) fails,
for the partial and idle runs as well.

``build/power/ir.txt`` names the worst point of each map: the instance pin
with the largest drop, its location and its pin layer. The solver gives
Metal1 for every instance pin, so the layer of a macro's pin is taken from
its LEF view instead. The maps read ``build/mrr_resolver/final.odb`` and
``build/mrr_top/final.odb``, and you can point them at another routed
database with ``--partition-odb`` and ``--top-odb``.