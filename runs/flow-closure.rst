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
