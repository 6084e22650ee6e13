Runs
====

One line for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 220 ps setup uncertainty, in the func mode.
Placement rows use ideal clocks; later rows use the built tree and, after
routing, parasitics scaled as sign-off scales them. Hold is at the slow
corner unless marked. Area is the cell area, or the die where marked. A
dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - bench at 8 taps
     - top
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``bench-reset-edge.rst``
   * - synthesis at 6 to 12 taps
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 644,094 to 794,049
     - ``synthesis-taps.rst``
   * - mutants, first draw
     - top
     - RTL, as Yosys reads it
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutants-part-select.rst``
   * - trial placement
     - partition
     - global placement
     - +0.193
     - 0
     - not timed
     - not routed
     - \-
     - die 1,361,170 (1428.96 x 952.56)
     - ``placement-trial.rst``
   * - trial placement
     - top
     - global placement
     - -0.129
     - -0.582
     - not timed
     - not routed
     - \-
     - die 6,917,654 (5865.60 x 1179.36)
     - ``placement-trial.rst``
   * - back-end trial, earlier placement
     - partition
     - detailed route
     - -1.415
     - -7.302
     - +0.000 slow, -0.036 fast
     - not recorded
     - 0
     - \-
     - ``backend-first.rst``
   * - back end on the current placement
     - partition
     - GDS and views
     - +0.351
     - 0
     - +0.193 slow, +0.071 fast
     - 0
     - 0 (router), 0 antennas
     - 790,901 (59%)
     - ``backend-routed.rst``
   * - whole sign-off, earlier database
     - partition
     - sign-off
     - -0.023
     - -0.023
     - +0.069
     - 0
     - 0
     - 548,220
     - ``partition-eco.rst``
   * - frozen RTL, after detailed routing
     - partition
     - detailed route
     - -0.920
     - -1.205
     - +0.089 fast
     - 0
     - 0 (router)
     - 804,128 (59%)
     - ``partition-eco.rst``
   * - frozen RTL, two ECO rounds, whole sign-off
     - partition
     - sign-off
     - +0.078
     - 0
     - +0.092
     - 0
     - 0
     - 561,560
     - ``partition-eco.rst``
   * - top tree on the partitions' clock pins
     - top
     - clock tree (failed)
     - -3.149
     - -781.5
     - -1.761
     - \-
     - \-
     - \-
     - ``top-backend.rst``
   * - top, band of 158.76 um
     - top
     - global route (failed)
     - -0.190
     - -2.888
     - -0.423
     - 20,000 cells
     - \-
     - \-
     - ``top-backend.rst``
   * - top, band of 219.24 um
     - top
     - global route (failed)
     - \-
     - \-
     - \-
     - 110
     - \-
     - \-
     - ``top-backend.rst``
   * - top, strips beside the outer partitions
     - top
     - GDS
     - -0.110 (flow)
     - -0.494 (flow)
     - +0.091
     - 0
     - 0 (router)
     - die 7,390,950
     - ``top-backend.rst``
   * - whole sign-off, first top
     - top
     - sign-off
     - -0.110
     - -0.494
     - met
     - 0
     - 8 (TM2.bR)
     - \-
     - ``top-signoff.rst``
   * - whole sign-off, final top
     - top
     - sign-off
     - -0.060
     - -0.191
     - met
     - 0
     - 0
     - die 7,390,950
     - ``top-signoff.rst``
   * - project checks on the final databases
     - both
     - own checks
     - -0.049 (flat)
     - -0.147 (flat)
     - -0.010 (flat, shift)
     - \-
     - \-
     - \-
     - ``own-checks.rst``
   * - whole sign-off, partition of the closure pass
     - partition
     - sign-off
     - +0.085
     - 0
     - +0.090
     - 0
     - 0
     - die 1,382,573
     - ``closure-pass.rst``
   * - top of the closure pass, fence over every histogram-net cell
     - top
     - global route
     - \-
     - \-
     - \-
     - 36,192 (trial, 10 iterations)
     - \-
     - \-
     - ``closure-pass.rst``
   * - top, narrowed fence
     - top
     - global route, repair
     - -0.249 (before repair)
     - -5.221
     - -0.516
     - 0
     - \-
     - \-
     - ``closure-pass.rst``
   * - top, views without the limit on neighbor-driven pins
     - top
     - global route, repair
     - -3.681 (before repair)
     - -67.577
     - +0.116
     - 0
     - \-
     - \-
     - ``closure-pass.rst``
   * - top, no diodes on short wires
     - top
     - global route, repair
     - -1.282 (before repair)
     - -3.063
     - -0.464
     - 0
     - \-
     - \-
     - ``closure-pass.rst``
   * - top, nets between partitions kept from repair
     - top
     - global route, repair
     - +0.124 (after repair)
     - 0
     - +0.058
     - 0
     - \-
     - \-
     - ``closure-pass.rst``
   * - whole sign-off, top of the closure pass, first
     - top
     - sign-off
     - +0.030
     - 0
     - +0.094
     - 0
     - 0
     - die 7,390,995
     - ``closure-pass.rst``
   * - whole sign-off, top of the closure pass, second (recorded)
     - top
     - sign-off
     - +0.075
     - 0
     - +0.094
     - 0
     - 0
     - die 7,390,995
     - ``closure-pass.rst``
   * - top, strip of five rows
     - top
     - global route
     - -10.99
     - \-
     - \-
     - 0 (35 extra iterations)
     - \-
     - \-
     - ``port-strip.rst``
   * - top, two strip rows, band unchanged
     - top
     - global route
     - \-
     - \-
     - \-
     - 21
     - \-
     - \-
     - ``port-strip.rst``
   * - top, put-back strip row and taller band
     - top
     - sign-off
     - \-
     - \-
     - \-
     - 0
     - 4 shorts
     - \-
     - ``port-strip.rst``
   * - top, three strip rows and taller band, first ECO (two slew misses)
     - top
     - sign-off
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - ``port-strip.rst``
   * - whole sign-off, rebuilt top with repeaters (recorded)
     - top
     - sign-off
     - +0.278
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - die 7,502,979
     - ``port-strip.rst``
   * - whole sign-off, top rebuilt on the characterized partition views (recorded)
     - top
     - sign-off
     - +0.045
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - die 7,502,979
     - ``release-1.1.rst``
   * - top rebuilt on the characterized views, first ECO (band path, scan_in, A_MEN slew)
     - top
     - sign-off
     - -0.260
     - -1.462
     - +0.091 (fast)
     - 0
     - \-
     - \-
     - ``release-1.1.rst``
   * - clean ``make signoff`` of 8915cb7 (release 1.1)
     - top
     - sign-off
     - +0.045
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - die 7,502,979
     - ``release-1.1.rst``
   * - top's characterized Liberty views against the top's sign-off, by port
     - top
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-views.rst``
   * - list SRAMs stacked (release 1.1), flow of release 1.2
     - partition
     - detailed route
     - +0.190
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - \-
     - ``flow-closure.rst``
   * - list SRAMs facing, 160 um channel
     - partition
     - global route
     - +0.027
     - 0
     - +0.100 (fast)
     - 0
     - \-
     - \-
     - ``flow-closure.rst``
   * - list SRAMs facing, 100 um channel, 30 um clock clusters
     - partition
     - sign-off
     - +0.363
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 585,507
     - ``flow-closure.rst``
   * - facing, 100 um channel, 50 um clock clusters, before the ECO
     - partition
     - detailed route, sign-off timing
     - +0.321
     - 0
     - +0.043 (fast)
     - 0
     - 0
     - \-
     - ``flow-closure.rst``
   * - same, after the ECO
     - partition
     - sign-off
     - +0.319
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 568,510
     - ``flow-closure.rst``
   * - top on that partition, before the ECO
     - top
     - detailed route, sign-off timing
     - +0.117
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - \-
     - ``flow-closure.rst``
   * - top on that partition, after the ECO
     - top
     - sign-off timing
     - +0.118
     - 0
     - +0.081 (fast)
     - 0
     - \-
     - \-
     - ``flow-closure.rst``
   * - top setup attempt 1: global-route setup margin 0.2 ns
     - top
     - sign-off timing
     - -0.032
     - \-
     - +0.082 (fast)
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - top setup attempt 2: tree and global-route setup margins 0.2 ns
     - top
     - sign-off timing
     - -0.444
     - \-
     - +0.085 (fast)
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - top setup attempt 3: tree setup margin 0.2 ns
     - top
     - sign-off timing
     - +0.149
     - 0
     - +0.080 (fast)
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - top setup attempt 4: data edges limited to 0.727 ns at the tree and global route
     - top
     - sign-off timing
     - -0.040
     - \-
     - +0.082 (fast)
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - first clean ``make signoff`` of release 1.2 (a99428e); utilization check fails
     - partition
     - sign-off
     - +0.319
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 568,510
     - ``release-1.2.rst``
   * - first clean ``make signoff`` of release 1.2 (a99428e)
     - top
     - sign-off
     - +0.118
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - die 7,502,979
     - ``release-1.2.rst``
   * - kit's extra DRC rules on the GDS of release 1.2's first clean run
     - both
     - DRC
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.2.rst``
   * - hand-off check of release 1.2's first clean build (views, antenna figures, top views by port)
     - both
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - partition die grown to 1,445.76 x 963.90 um (``placed_growth`` 1.073); fails the die area bound and slew at two pins
     - partition
     - sign-off
     - +0.333
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 566,500
     - ``release-1.2.rst``
   * - partition placement repeaters at ``sg13g2_buf_4``, second electrical repair at global route; working build of 5223cbc, 56.44% placed
     - partition
     - sign-off
     - +0.164
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 566,849
     - ``release-1.2.rst``
   * - top on it, first build: an ``sg13g2_o21ai_1`` at 5.36 ns and 0.36 pF after the ECO
     - top
     - ECO
     - +0.112 (flow)
     - 0
     - +0.085 (fast, flow)
     - 0
     - 0
     - \-
     - ``release-1.2.rst``
   * - top, second electrical repair at global route (281 buffers, one moved 987 um); stopped in its incremental global route
     - top
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - top with the ECO's gate buffer; working build of 5223cbc
     - top
     - sign-off
     - +0.145
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 222,406
     - ``release-1.2.rst``
   * - clean ``make signoff`` of 5223cbc (release 1.2), exit 0
     - partition
     - sign-off
     - +0.164
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 566,849
     - ``release-1.2.rst``
   * - clean ``make signoff`` of 5223cbc (release 1.2), exit 0
     - top
     - sign-off
     - +0.145
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 222,406
     - ``release-1.2.rst``
   * - ``signoff run --release`` on that build
     - both
     - release
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.2.rst``
   * - kit's extra DRC rules on that build's GDS
     - both
     - DRC
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.2.rst``
   * - hand-off check of that build (views, antenna figures, top views by port)
     - both
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.2.rst``
   * - partition placement with delay cells barred from the placement repair (after release 1.2); floorplan check passes
     - partition
     - placement
     - +0.064
     - 0
     - -0.403
     - \-
     - \-
     - 526,318
     - ``release-1.2.rst``
   * - working build of main's flow with the ``capture`` mode and the top's ECO margin of 0.17 ns, routed before ECO
     - partition
     - detailed route
     - +0.268
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - \-
     - ``release-1.3.rst``
   * - the same build, routed before ECO
     - top
     - detailed route
     - +0.043
     - 0
     - -0.101 (fast)
     - 0
     - 0
     - \-
     - ``release-1.3.rst``
   * - sign-off of that build (``--record``)
     - partition
     - sign-off
     - +0.268
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 566,002
     - ``release-1.3.rst``
   * - sign-off of that build (``--record``)
     - top
     - sign-off
     - +0.187
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 222,030
     - ``release-1.3.rst``
   * - own checks, stuck-at patterns and their gate-level check, hand-off and its check on that build
     - both
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.3.rst``
   * - correlation tables of the flow against sign-off on that build, four modes
     - both
     - route, ECO
     - +0.268, +0.187
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.3.rst``
   * - clean ``make signoff`` of 1897a9a (release 1.3), exit 0, patterns and their check inside
     - partition
     - sign-off
     - +0.268
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 566,002
     - ``release-1.3.rst``
   * - clean ``make signoff`` of 1897a9a (release 1.3), exit 0, patterns and their check inside
     - top
     - sign-off
     - +0.187
     - 0
     - +0.087 (fast)
     - 0
     - 0
     - 222,030
     - ``release-1.3.rst``
   * - ``signoff run --release`` on that build
     - both
     - release
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.3.rst``
   * - kit's extra DRC rules on that build's GDS
     - both
     - DRC
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.3.rst``
   * - hand-off check of that build, four modes (views, antenna figures, top views by port)
     - both
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.3.rst``
   * - top trial, placement repeaters held to ``sg13g2_buf_4`` (release 1.3's partition views), stopped in the global-route timing repair
     - top
     - global route
     - -1.708
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``release-1.4.rst``
   * - top trial, ``repair_timing -recover_power 100`` at global route, stopped after 2,700 iterations
     - top
     - global route
     - +0.001
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``release-1.4.rst``
   * - first partition build, 40 spare clusters at 200 um, placed 55.05%, routed before ECO
     - partition
     - detailed route
     - +0.172
     - 0
     - +0.037 (fast)
     - 0
     - 0
     - \-
     - ``release-1.4.rst``
   * - working build of 47ccd71: ties shared, clock leaves at ``sg13g2_buf_4``, 86 spare clusters, placed 55.83%
     - partition
     - placement
     - -0.020
     - -0.234
     - \-
     - \-
     - \-
     - 518,087
     - ``release-1.4.rst``
   * - the same build, routed before ECO
     - partition
     - detailed route
     - +0.059
     - 0
     - -0.032 (fast)
     - 0
     - 0
     - \-
     - ``release-1.4.rst``
   * - the same build: ties shared, clock leaves at ``sg13g2_buf_4``, wire repair at 1,100 um, 54 spare clusters
     - top
     - placement
     - +0.158
     - 0
     - \-
     - \-
     - \-
     - 173,600
     - ``release-1.4.rst``
   * - the same build, global route
     - top
     - global route
     - +0.101
     - 0
     - +0.028 (fast)
     - 0
     - \-
     - \-
     - ``release-1.4.rst``
   * - the same build, routed before ECO
     - top
     - detailed route
     - -0.107
     - -0.114
     - -0.020 (fast)
     - 0
     - 0
     - \-
     - ``release-1.4.rst``
   * - sign-off of that build (``--record``)
     - partition
     - sign-off
     - +0.326
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 550,079
     - ``release-1.4.rst``
   * - sign-off of that build (``--record``)
     - top
     - sign-off
     - +0.177
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 201,418
     - ``release-1.4.rst``
   * - own checks, stuck-at patterns and their gate-level check on that build
     - both
     - checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.4.rst``
   * - ``signoff run --release`` and the kit's extra DRC rules on that build
     - both
     - release
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.4.rst``
   * - hand-off and its check on that build: FAIL, the top's hold views at ``scan_in[6]`` 0.033 ns above sign-off
     - both
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.4.rst``
   * - top's input port buffers brought to their pins (commit f1bf495)
     - top
     - placement
     - +0.158
     - 0
     - \-
     - \-
     - \-
     - 173,600
     - ``release-1.4.rst``
   * - the same build, global route
     - top
     - global route
     - +0.086
     - 0
     - +0.028 (fast)
     - 0
     - \-
     - \-
     - ``release-1.4.rst``
   * - the same build, routed before ECO
     - top
     - detailed route
     - +0.114
     - 0
     - -0.017 (fast)
     - 0
     - 0
     - \-
     - ``release-1.4.rst``
   * - sign-off of that build (``--record``, commit 2202f1d)
     - top
     - sign-off
     - +0.177
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 201,580
     - ``release-1.4.rst``
   * - the top's views against its sign-off, port by port, on that build: PASS, within 0.010 ns
     - top
     - hand-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.4.rst``
   * - clean ``make -j2 signoff`` of commit 2202f1d
     - partition
     - sign-off
     - +0.326
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 550,079
     - ``release-1.4.rst``
   * - the same clean run
     - top
     - sign-off
     - +0.177
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 201,580
     - ``release-1.4.rst``
   * - ``signoff run --release``, the kit's extra DRC rules and the hand-off check on the clean build
     - both
     - release
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.4.rst``
   * - working build of commit 13691a8 (release 1.5's RTL, die for 56% with 40 spare clusters)
     - partition
     - sign-off
     - +0.238
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 546,143
     - ``release-1.5.rst``
   * - the same build
     - top
     - sign-off
     - +0.173
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 203,097
     - ``release-1.5.rst``
   * - end message for a start beat held back by the drift bound (commit ac08608), reverted
     - top
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release-1.5.rst``
   * - clean ``make -j2 signoff`` of commit 28a71b6
     - partition
     - sign-off
     - +0.238
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 546,143
     - ``release-1.5.rst``
   * - the same clean run
     - top
     - sign-off
     - +0.173
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 203,097
     - ``release-1.5.rst``
   * - ``signoff run --release`` on the clean build; the kit's extra DRC rules and the hand-off check on the equal working build
     - both
     - release
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``release-1.5.rst``
   * - layout of commit a3b275c (first mend of DR-33 with the own-frame bound)
     - top
     - ECO
     - +0.024
     - 0
     - +0.086 (fast)
     - 0
     - \-
     - \-
     - ``release-1.6.rst``
   * - layout of commit 672bb15 (release 1.6's partition RTL)
     - top
     - ECO, second round; third round stopped on RSZ-0074
     - -0.037
     - -0.058
     - +0.089 (fast)
     - 0
     - \-
     - \-
     - ``release-1.6.rst``
   * - the same layout after the result FIFO's pop moved to the end (commit dc33f19)
     - top
     - ECO
     - +0.177
     - 0
     - +0.082 (fast)
     - 0
     - \-
     - \-
     - ``release-1.6.rst``
   * - working build of commit c8a1b74 (release 1.6, output buffers sized up in the partition's ECO)
     - partition
     - sign-off
     - +0.247
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 547,887
     - ``release-1.6.rst``
   * - the same build
     - top
     - sign-off
     - +0.191
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 200,032
     - ``release-1.6.rst``
   * - bench of release 1.6 against two faults from a mutation run outside sign-off's draw
     - top
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``port-timing-checks.rst``
   * - ``make -j2 signoff`` of commit 9ad87f8 (release 1.6's design, bench with the march length and wake checks) in an empty build folder
     - partition
     - sign-off
     - +0.247
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 547,887
     - ``port-timing-checks.rst``
   * - the same run
     - top
     - sign-off
     - +0.191
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 200,032
     - ``port-timing-checks.rst``
