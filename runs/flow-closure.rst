Flow against sign-off, and the facing list SRAMs
================================================

Release 1.1 closed timing in its ECO rather than in the stages that should
do it. Its routed partition read -0.169 ns at slow with sign-off's
parasitics, and three ECO rounds brought it to +0.085 ns. Its top read
-0.564 ns after routing and +0.045 ns after the ECO, whose port budgets
were 0.35 ns tighter than sign-off's. This record covers the runs that
moved closure back into the flow and rearranged the partition's list SRAMs.
The RTL and the testbench are unchanged.

Estimates against extraction
----------------------------

The flow's estimates used the platform's stock layer values for both
corners. On release 1.1's routed partition, the same netlist timed four
ways at slow (setup WNS):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS at slow
   * - route stage's extraction, scaled 1.12 (as sign-off)
     - -0.169 ns
   * - global-route estimate, stock layer values
     - +0.250 ns
   * - global-route estimate, fitted layer values
     - -0.306 ns
   * - placement estimate, fitted layer values
     - +0.078 ns

``scripts/layer_rc.py`` fitted each layer's resistance and capacitance to
46,211 routed nets of both levels. Against extraction, the fitted
global-route estimate reads nets under 0.002 pF about twice too heavy (the
route from a gcell's centre) and nets over 0.03 pF within 10%, where the
stock values read nets over 0.1 pF at 0.63 of their extracted capacitance.
At sign-off's 200 worst endpoints the fitted estimate is pessimistic by a
median 0.075 ns and the stock one optimistic on the critical paths by 0.2
to 0.5 ns. The flow takes the fitted values, since it then repairs what
sign-off will see and no more than a margin beyond it.

Port reference register
-----------------------

The first fix counted late budgets from the slow corner's sign-off register
and early ones from the fast corner's, by ``-add_delay``. Port paths then
read 0.0205 ns above sign-off at slow: OpenSTA keeps one reference pin for a
port and clock edge, and the early call's pin replaced the late one's::

   4.0000    6.3829 ^ input external delay     (sign-off, peak_bin[1][1]/CLK)
   4.0000    6.3623 ^ input external delay     (flow, list1_captured[44]/CLK)

The flow now takes the register whose arrival comes nearest sign-off's
register at both corners, and a clock buffer's input where no register
comes within 5 ps::

   Port reference core_clk: u_consistency.list0_captured[15]$_DFF_P_/CLK,
   +0.0001 ns from sign-off's register at slow and -0.0001 ns at fast

List SRAM floorplan
-------------------

Three arrangements ran the same flow to global routing, and two of them on
to detailed routing. Figures are the flow's, with the fitted estimates and,
after routing, the route stage's extraction scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - List SRAMs
     - Setup WNS after the tree
     - Setup WNS after global-route repair
     - Routing resources in use
     - Overflow
     - Setup WNS routed
     - Hold WNS at fast, routed
   * - stacked, both pins north, 80 um pocket (release 1.1)
     - +0.043 ns
     - +0.102 ns
     - 26.60%
     - 0
     - +0.190 ns
     - +0.039 ns
   * - facing, 160 um channel
     - +0.066 ns
     - +0.027 ns
     - 26.98%
     - 0
     - not routed
     - not routed
   * - facing, 100 um channel
     - +0.192 ns
     - +0.104 ns
     - 26.32%
     - 0
     - +0.218 ns
     - +0.040 ns

Global-route repair aims at +0.1 ns, so both the stacked and the 100 um
arrangement reach its target there. The 160 um channel drew the
consistency stage's list write registers into it, and its worst path
(``u_consistency.picked[2]`` to ``list_write_data[19]``) stayed 0.075 ns
short. The 100 um channel holds both SRAMs' capture registers (240 of 240)
and the BIST cells, with the stage's registers east of its opening (17 of
967 inside). It needed the least repair after the tree, the fewest routing
resources and gave the best routed slack, so the partition keeps it. The
busiest 20 um bin of the routed partition used 43% of its layers' tracks
with the stacked SRAMs, at the east end of the upper one, and 39% facing.

.. image:: img/mrr_resolver-list-stacked80-placed.png
   :width: 100%

.. image:: img/mrr_resolver-list-facing160-placed.png
   :width: 100%

.. image:: img/mrr_resolver-list-facing100-placed.png
   :width: 100%

.. image:: img/mrr_resolver-usage-stacked80.png
   :width: 49%

.. image:: img/mrr_resolver-usage-facing100.png
   :width: 49%

Clock edges round the upper SRAM
--------------------------------

On the facing arrangement the ECO's first round still gave six registers a
clock buffer of their own. The tree builder had hung capture registers in
the channel on branch nets whose drivers sat above the upper SRAM::

   clknet_8_33__leaf_clk_regs  driver clkbuf_8_33__f_clk_regs at (555.4, 241.9)
     u_consistency.list1_captured[44] at (553.0, 128.5)   wire 878 um, 0.205 ns at slow

Sign-off read 152.9 ps at typical on one of them against 150. Neither a
smaller cluster nor ``-obstruction_aware`` changed the topology (seven
clock nets with registers still straddled an SRAM). The tree's own stage
now gives each register on a clock net that straddles a macro or spans
more than 300 um a leaf buffer before timing is repaired: 10 on the
partition, and no clock buffer in the ECO.

Leaf clusters of 30 and 50 um
-----------------------------

The first build of the facing floorplan built the tree with 30 um
clusters. With the leaf buffers above, the same partition built with
50 um clusters needed 717 fewer cells and routed better:

.. list-table::
   :header-rows: 1

   * - Clusters
     - Leaf buffers of the tree's stage
     - Mean insertion at slow (tree estimate)
     - Cells after routing
     - Setup WNS routed (flow)
     - Hold WNS at fast, routed
     - Clock buffers added by the ECO
   * - 30 um
     - 10
     - 2.271 ns
     - 34,827
     - +0.231 ns
     - +0.044 ns
     - none
   * - 50 um
     - 6
     - 2.192 ns
     - 34,110
     - +0.247 ns
     - +0.043 ns
     - none

The 30 um partition passed sign-off at 56.91 mW against release 1.1's
48.64 mW, with 1,698 clock cells (39,906 um2) against 970 (22,836 um2).
The flow keeps 50 um.

Flow against sign-off, stage by stage
-------------------------------------

``python3 scripts/correlate.py mrr_resolver mrr_top`` on the working build
of the flow as committed (50 um clusters, facing list SRAMs). "Flow" is
the stage's own reading: both corners, its parasitics, ``scan_en`` and
``mbist_mode`` left free. "Sign-off" is ``signoff run ... --only timing``
on that stage's database, the worst of the three modes. Slack in ns.

.. list-table:: Partition
   :header-rows: 1

   * - Stage
     - Read by
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - Slew misses
     - ECO added, resized, moved
   * - place
     - flow
     - +0.064
     - -0.403
     - -0.196
     - 0
     -
   * - cts
     - flow
     - +0.107
     - +0.146
     - +0.044
     - 0
     -
   * - groute
     - flow
     - +0.081
     - +0.300
     - +0.100
     - 0
     -
   * - route
     - flow / sign-off
     - +0.247 / +0.321
     - +0.214 / +0.214
     - +0.043 / +0.043
     - 1
     -
   * - eco_first
     - flow / sign-off
     - +0.247 / +0.320
     - +0.279 / +0.279
     - +0.072 / +0.073
     - 0
     - 8, 1, 52
   * - eco_second
     - flow / sign-off
     - +0.246 / +0.319
     - +0.278 / +0.278
     - +0.090 / +0.090
     - 0
     - 1, 0, 3
   * - eco
     - flow / sign-off
     - +0.246 / +0.319
     - +0.278 / +0.278
     - +0.090 / +0.090
     - 0
     - 0, 0, 0

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - Read by
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - Slew and load misses
     - ECO added, resized, moved
   * - place
     - flow
     - -0.059
     - -0.584
     - -0.701
     - 0
     -
   * - cts
     - flow
     - +0.011
     - +0.124
     - +0.039
     - 0
     -
   * - groute
     - flow
     - +0.088
     - +0.225
     - +0.096
     - 3
     -
   * - route
     - flow / sign-off
     - +0.117 / +0.117
     - +0.204 / +0.204
     - +0.068 / +0.068
     - 7
     -
   * - eco_first
     - flow / sign-off
     - -0.364 / -0.363
     - +0.205 / +0.205
     - +0.081 / +0.081
     - 3
     - 6, 5, 16
   * - eco_second
     - flow / sign-off
     - +0.118 / +0.118
     - +0.203 / +0.203
     - +0.081 / +0.081
     - 0
     - 1, 2, 5
   * - eco
     - flow / sign-off
     - +0.118 / +0.118
     - +0.203 / +0.203
     - +0.081 / +0.081
     - 0
     - 0, 0, 0

The partition's flow reads its worst setup path on ``scan_en``, which the
flow leaves free and sign-off holds at 0 in func and mbist and times at
40 ns in shift, so the flow's figure lies below sign-off's there. At the
top the two agree.

At sign-off's 200 worst endpoints of every mode, corner and check, the
flow's slack differed from sign-off's by at most 0.0001 ns on the routed
partition and after its ECO, and by at most 0.0038 ns on the routed top and
0.0090 ns after its ECO, against a bound of 0.020 ns. The first version of
the port references failed the same comparison on the routed partition::

   func   slow   setup  200  0  0.2182  +0.0205  +0.0205
   mrr_resolver route: 3 of 12 rows beyond 0.02 ns or with endpoints the flow did not time
   correlation: the routed flow timing differs from sign-off's by more than the bound

Clock insertion and spread over the registers at slow, from the same
sessions on the final databases: the partition 2.160 ns mean (1.993 to
2.444 ns), the top 4.168 ns (3.942 to 4.461 ns), 57% of the period.

ECO counts
----------

Counted by ``scripts/eco_changes.py`` between each round's database and the
one before; release 1.1's on its clean run's databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1: added, resized, moved
     - This build: added, resized, moved
   * - partition, first round
     - 8, 6, 27
     - 8, 1, 52
   * - partition, second round
     - 0, 7, 32
     - 1, 0, 3
   * - partition, third round
     - 0, 0, 0
     - 0, 0, 0
   * - top, first round
     - 41, 28, 90
     - 6, 5, 16
   * - top, second round
     - 13, 18, 55
     - 1, 2, 5
   * - top, third round
     - 0, 4, 2
     - 0, 0, 0

The cells that the ECO still adds are hold buffers at fast and antenna
diodes, and the resized ones are drivers of nets that the router detoured
past a limit. At the top one such net, the east FIFO's ``A_BIST_MEN``,
kept 0.40 ns against 0.38 ns at fast behind an ``sg13g2_buf_16`` with
1,669 um of wire for 397 um of pins, and the second round gave the pin a
buffer of its own. The first round's repairs of the top left one setup
path at -0.363 ns on the estimate of a new wire, which the second round
repaired on its extraction.

Results of this build
---------------------

``signoff run`` on the working build: the partition ``SIGNOFF PASS`` (29
checks) with setup +0.319 ns, hold +0.090 ns and 48.82 mW, and the top
``SIGNOFF PASS`` (30 checks) with setup +0.118 ns, hold +0.081 ns and
207.24 mW (release 1.1: 48.64 and 206.29 mW). Both runs wrote their figures
to ``runs/signoff.csv``. The partition meets the aim of +0.150 ns of setup
and +0.050 ns of hold. The top's setup is +0.118 ns, below the aim, on the
recovery path from the core reset synchronizer in the band's middle to
``u_part0``'s ``core_rst_n``, about 2.5 mm west. No further attempt was
made at the top in this build.

Not run
-------

This build is not a clean run: stages were restamped where a script
changed without changing what it did (the floorplan script after the
facing arrangement replaced the switch, the partition's stages after the
port references gained a fallback that a register within 5 ps never
reaches, the partition's ECO after rules that apply only to an
``sg13g2_buf_16`` driver were added), and its flat
timing, scan shift, four-state, march, SRAM-enable, power and IR-map
checks, the hand-off and its check, the release runs and the kit's extra
DRC rules were not run on it.

Pictures of this build
----------------------

.. image:: img/flow-closure-partition-placed.png
   :width: 100%

.. image:: img/flow-closure-partition-routed.png
   :width: 100%

.. image:: img/flow-closure-list-routed.png
   :width: 100%

.. image:: img/flow-closure-top-routed.png
   :width: 100%
