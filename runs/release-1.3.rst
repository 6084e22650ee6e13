Release 1.3
===========

Release 1.3 of Salzwedel-MRR adds stuck-at test patterns for the whole
block, times their capture cycle in sign-off, and rebuilds both levels
from main's flow, which since release 1.2 bars delay cells from the
partition's placement repair and repairs the top's setup to a larger
margin. The RTL and the testbench are those of release 1.2.

Release 1.3 is commit 1897a9a. ``make -j4 signoff`` on a fresh clone of
it with an empty ``build/`` ended ``SIGNOFF PASS`` at both levels, with
every own check, the pattern generation and the pattern check passing
inside that run, and exited 0 (section *Clean run*). Its layouts, views
and patterns equal those of the working build that the sections before it
describe.

What changed from 1.2
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Effect
   * - The specification states the scan test protocol (section *Scan
       test protocol*): tester cycle, pin states in shift and capture,
       core, APB and reset captures, clock gates, reset bypass, SRAM
       masking, chain test
     - no pattern existed, and the capture cycle that stuck-at patterns
       rely on was timed in no mode
     - reviewed before the generator was built (``doc/design_review.rst``,
       section *Scan test protocol*, TP-1 to TP-14)
   * - Mode ``capture`` at both levels (``test_mode`` 1, ``scan_en`` 0,
       ``mbist_mode`` 0, 40 ns), with its SDC, sign-off mode, port budgets
       and the reset bypass's crossing entry; the partition's views, the
       hand-off, its check, flat timing and the correlation tables cover it
     - the locked limits name ``capture`` beside ``shift``
     - see *Capture mode*
   * - The project's pattern generator (``atpg/``, ``scripts/atpg*.py``,
       ``make atpg``), STIL writer and gate-level check (``make
       atpg-check``), both inside ``make signoff``; ``make handoff`` copies
       the STIL file
     - the integration notes listed "No test patterns are delivered"
     - see *Stuck-at patterns* and *Validation*
   * - The partition's placement repair bars ``sg13g2_dlygate4sd*`` as well
       as the larger buffers (commit 0fde371)
     - release 1.2's ``scan_en`` tree held four delay cells, which the CI
       floorplan check reports
     - every floorplan check passes, 56.44% placed
   * - The top's ECO repairs setup to a margin of 0.17 ns (0.05 ns before);
       the partition keeps 0.05 ns
     - release 1.2's top ended at +0.145 ns against the aim of +0.150 ns
     - top sign-off +0.187 ns
   * - The outline check allows plain repeaters in the end strips beside
       the outer partitions
     - this build's ``hist0_valid`` branch to the band runs down the west
       end strip with two ``sg13g2_buf_4``, the only place for a repeater
       between the port strip and the band, and the check failed on them
     - a NAND gate moved into the same strip still fails the check

Capture mode
------------

The flow times one SDC with ``scan_en`` and ``mbist_mode`` free and
``test_mode`` at 0. A capture differs from functional operation only in
``test_mode``, which selects the reset bypass (bounded from the ports, with
no hold check) and the clock gates' test enable, so the flow's hold repair
covers the capture cycle. Sign-off of the working build, slack in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Hold, fast
   * - partition
     - func, mbist
     - +0.268
     - +0.081
   * - partition
     - shift, capture
     - +20.829
     - +0.081
   * - top
     - func, mbist
     - +0.187
     - +0.087
   * - top
     - shift, capture
     - +13.843
     - +0.087

Flat timing of the top with the four partition netlists ran 8 sessions
(four modes at slow and fast) and passed at setup +0.177 ns and hold
+0.081 ns. In capture at fast it reads +0.151 ns of hold from the
histogram inputs into the partitions and +0.091 ns from the partitions
into the top. The partition's views carry ``scan_en`` arcs in shift only
(condition ``test_mode & scan_en & !mbist_mode``) and ``core_rst_n`` arcs
of the test modes apart from those of func and mbist.

Stuck-at patterns
-----------------

``make atpg`` ran on the routed netlists of the working build (seed 1,
4 threads). The faults are single stuck-at 0 and 1 on every cell pin and
every port of the final netlists, collapsed by equivalence.

.. list-table:: Fault classes, uncollapsed (collapsed)
   :header-rows: 1

   * - Class
     - Whole block
     - Partition alone
   * - detected by simulation
     - 684,722 (399,050)
     - 159,112 (94,645)
   * - detected by the chain test
     - 198,390 (161,198)
     - 45,657 (37,473)
   * - proved untestable, SAT
     - 1,720 (1,242)
     - 412 (299)
   * - proved untestable, tied
     - 38,580 (18,861)
     - 8,798 (4,393)
   * - proved untestable, unused
     - 2,008 (444)
     - 24 (24)
   * - not testable behind an SRAM
     - 11,294 (6,727)
     - 2,366 (1,475)
   * - aborted
     - 0
     - 0
   * - undetected
     - 5,696 (4,935)
     - 1,269 (1,102)
   * - all
     - 942,410 (592,457)
     - 217,638 (139,411)
   * - fault coverage
     - 93.71% (94.56%)
     - 94.09% (94.77%)
   * - test coverage
     - **98.11%** (97.96%)
     - **98.26%** (98.09%)

Of the faults proved untestable, 187 in the whole block (36 in the
partition) are untestable only because the protocol holds ``test_mode``,
``mbist_mode`` and ``mbist_start`` (and ``part_id`` in the partition's own
run). 1,782 antenna diodes carry no fault.

.. list-table:: Each partition instance in the whole block
   :header-rows: 1

   * - Scope
     - Faults
     - Fault coverage
     - Test coverage
   * - top's own cells and ports
     - 71,858
     - 91.94%
     - 96.26%
   * - ``u_part0``
     - 217,638
     - 93.69%
     - 98.29%
   * - ``u_part1``
     - 217,638
     - 94.09%
     - 98.26%
   * - ``u_part2``
     - 217,638
     - 94.10%
     - 98.27%
   * - ``u_part3``
     - 217,638
     - 93.53%
     - 98.24%

The tester's set is the whole block's: 1,670 patterns (2 chain test, 1,593
core captures of which 16 take 3 pulses and 38 take 4, 63 APB, 12 reset)
on 20 chains, the longest 1,142 flops, 1,910,096 tester cycles or 76.40 ms
at 25 MHz. The partition's own set has 1,086 patterns (49.70 ms). The
generator took 175 s for the whole block and 38 s for the partition on 4
threads. Two runs with seed 1 and 4 threads gave byte-identical pattern and
fault files on release 1.2's netlists.

Coverage against the aim
~~~~~~~~~~~~~~~~~~~~~~~~

The aim is 98% test coverage at each level. Three approaches were taken in
turn, measured on release 1.2's routed netlists:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Whole block
     - Partition
     - Patterns (block)
   * - Captures of one pulse: random patterns, PODEM, SAT (CaDiCaL)
     - 95.90%
     - 96.21%
     - 1,613
   * - Scan enable faults followed through the chain test and the first 64
       capture patterns, cycle by cycle from an unknown power-up state
     - 96.29%
     - 96.58%
     - 1,613
   * - Core captures of two to four pulses that write an SRAM word and read
       it back, the SRAMs after the kit's behavioral model
     - 98.48%
     - 98.53%
     - 1,693
   * - The same with the SRAM data sheet's ``A_BIST_EN`` rule (TP-14)
     - 98.15%
     - 98.27%
     - 1,676

The third attempt recovered 19,661 faults of the SRAMs' shadow in the
whole block (8,576 that show only through an SRAM output, 6,399 that reach
only SRAM inputs, 3,384 SRAM input pins and 1,302 SRAM output pins).
The data sheet's rule then took back the credit of about 3,300 faults,
2,200 of them on the ``A_BIST_DIN`` pins, which only a write through the
BIST pins could show and which ``A_BIST_EN`` cannot hold steady for.

On the working build the whole block reaches 98.11% and the partition
98.26%, at the aim on the uncollapsed fault list. On the collapsed list the
whole block reads 97.96%, 0.04 points below it, and the top's own cells
reach 96.26%. The faults left, in the whole block:

.. list-table::
   :header-rows: 1

   * - Cause
     - Faults
     - What would recover them
   * - SRAM input pins (bit masks and their ties, enables, ``A_DLY``, BIST
       pins)
     - 6,755
     - an observation path from the SRAM inputs into the ``A_DOUT``
       registers in test mode (RTL), or for the mask bits two writes of
       opposite values to one word in a longer capture
   * - scan enable stuck at 0 at registers whose ``D`` holds their own
       value or reads their own chain
     - 5,671
     - a reset pulse ahead of the chain test, so that these registers start
       known, or following the faults through more patterns
   * - logic that reaches only SRAM inputs
     - 3,681
     - the same RTL observation path; two consecutive writes to the list
       SRAMs, which the search did not solve
   * - logic that shows only through an SRAM output
     - 858
     - longer captures through the list SRAMs
   * - other faults that change shifting
     - 25
     - none found

By unit, the most are in the top's FIFOs (1,093 west, 1,067 east) and in
each partition's SRAM wrappers (``u_list_ram0`` about 634, ``u_hist_ram0``
542, ``u_hist_ram1`` 497, ``u_list_ram1`` 492) and BIST engine (about 335).
The RTL change (a test-mode path into the ``A_DOUT`` registers, and
``A_BIST_EN`` gated by ``test_mode``, TP-6) is a job of its own with this
report as its reason and is not made here.

Validation
----------

``make atpg-check`` applied the whole block's STIL file to the routed
netlists of the working build (the top's and the partition's), on the
kit's cell models in Verilator through the top's ports alone, with the
whole protocol. Before any model was built it compared the three converted
cells with the kit's own models in Icarus. Its report:

::

   cell model sg13g2_sdfrbpq_1: 4000 steps (1197 rising CLK edges, 74 RESET_B pulses), 7997 compares, 0 mismatches
   cell model sg13g2_sdfrbpq_2: 4000 steps (1183 rising CLK edges, 86 RESET_B pulses), 7998 compares, 0 mismatches
   cell model sg13g2_slgcp_1: 4000 steps (1202 rising CLK edges), 8000 compares, 0 mismatches
   clean run: 1670 patterns, 1945499 cycles, 29757334 compares, 0 mismatches in 0 patterns, 545 s, 3570 cycles/s on 4 threads
   flipped bit: scan_out[9] unload character 349 of pattern 252, 1 mismatch in pattern 252
   detected sample: 200 faults (seed 1, stratified: detected_chain 50, detected_sim 150), 200 failed a pattern, 0 did not, 75 s
   untestable sample: 30 faults (untestable_redundant 10, untestable_tied 10, untestable_unused 10), each through the chain test and up to 6 apb, up to 6 core, up to 6 reset captures, 30 passed, 0 failed, 197 s
   total 1341 s on 4 threads
   PASS

Every pattern, the chain test and the 54 captures of several pulses
included, passed on the fault-free netlists. Each of the 200 sampled
detected faults, injected through a multiplexer on its pin alone, failed
the pattern that the fault list names for it. The 30 faults proved
untestable passed the patterns that they ran, which are a subset (the
chain test and up to six patterns of each capture kind), not the whole
set. The check ran beside the hand-off and reused the fault-free model
that an earlier check on the same netlists had built. That earlier check,
of the generator's set before the ``A_BIST_EN`` rule (1,699 patterns),
built both models from an empty folder and took 976 s, and passed the same
way. ``make atpg`` takes about 5 minutes before it (the generator 175 s for
the whole block and 38 s for the partition, and compiling the generator),
within the 30 minutes set for both.

The self-check of the cell comparison fails as it must: with the converted
register's reset polarity inverted the two flops gave 3,516 and 3,916
mismatches, and with the latch enable inverted the clock gate gave 715.
A missing STIL file stops the check before any build.

Working build
-------------

The partition was rebuilt from its placement (commit 0fde371's flow) and
the top from its floorplan, with 8 threads. Stage figures at slow, hold at
fast:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup, ns
     - Hold, ns
     - Cells
   * - partition
     - placement (ideal clocks)
     - +0.064
     - -0.196
     - 31,963
   * - partition
     - clock tree
     - +0.103
     - +0.044
     - 33,349
   * - partition
     - global route
     - +0.106
     - +0.100
     - 34,117
   * - partition
     - detailed route
     - +0.268
     - +0.041
     - 34,119
   * - partition
     - ECO (three rounds)
     - +0.268
     - +0.081
     - 34,126
   * - top
     - placement (ideal clocks)
     - +0.158
     - -0.680
     - 10,719
   * - top
     - clock tree
     - +0.038
     - +0.044
     - 11,613
   * - top
     - global route
     - +0.078
     - -0.082
     - 12,830
   * - top
     - detailed route
     - +0.043
     - -0.101
     - 12,840
   * - top
     - ECO (three rounds)
     - +0.183
     - +0.087
     - 12,856

The partition's ECO added 7, resized 1 and moved 28 cells in its first
round and nothing after. The top's added 12, 1 and 1, resized 4, 4 and 0,
and moved 21, 13 and 5 cells in its three rounds. The top's routed
database now meets setup before its ECO (+0.043 ns, against -0.910 ns in
release 1.2), and the ECO's hold repair clears one endpoint at -0.101 ns.

``signoff run --record`` at both levels:

::

   SIGNOFF PASS mrr_resolver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks on the same build, one run each:

::

   PASS outline: utilization 56.44% placed, 59.35% routed; die 1440.00 x 960.12 um (1.4998); channels 29.76 29.76 29.76 um
   four-state: PASS
   scan shift: PASS (both levels)
   PASS flat timing of mrr_top: setup WNS +0.177 ns (func slow), hold WNS +0.081 ns (func fast), 8 sessions
   march: PASS
   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   POWER PASS: full 185.17 mW, idle 2.8% (max 15), partial 27.8% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.089% (max 0.32), mrr_top 0.802% (max 1.28)

The outline check first failed on the two repeaters in the west end strip
(``FAIL band: ... 2 beside them other than ties of partition pins wire7699
wire8635``) and passed after the change above.

.. image:: img/release-1.3-partition-routed.png
   :width: 600

.. image:: img/release-1.3-top-routed.png
   :width: 900

Flow against sign-off
---------------------

``python3 scripts/correlate.py mrr_resolver mrr_top --jobs 3`` on the
working build, in 46 minutes. "Flow" is the stage's own reading: both
corners, its parasitics, ``scan_en`` and ``mbist_mode`` left free.
"Sign-off" is ``signoff run ... --only timing`` on that stage's database,
the worst of the four modes. Slack in ns; the ECO column counts cells
added, resized and moved by ``scripts/eco_changes.py``.

.. list-table:: Partition
   :header-rows: 1

   * - Stage
     - Read by
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - ECO added, resized, moved
   * - place
     - flow
     - +0.064
     - -0.403
     - -0.196
     -
   * - cts
     - flow
     - +0.103
     - +0.160
     - +0.044
     -
   * - groute
     - flow
     - +0.106
     - +0.287
     - +0.100
     -
   * - route
     - flow / sign-off
     - +0.268 / +0.268
     - +0.165 / +0.165
     - +0.041 / +0.041
     -
   * - eco_first
     - flow / sign-off
     - +0.268 / +0.268
     - +0.277 / +0.277
     - +0.081 / +0.081
     - 7, 1, 28
   * - eco_second
     - flow / sign-off
     - +0.268 / +0.268
     - +0.277 / +0.277
     - +0.081 / +0.081
     - 0, 0, 0
   * - eco
     - flow / sign-off
     - +0.268 / +0.268
     - +0.277 / +0.277
     - +0.081 / +0.081
     - 0, 0, 0

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - Read by
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - ECO added, resized, moved
   * - place
     - flow
     - +0.158
     - -0.582
     - -0.680
     -
   * - cts
     - flow
     - +0.038
     - +0.090
     - +0.044
     -
   * - groute
     - flow
     - +0.078
     - +0.068
     - -0.082
     -
   * - route
     - flow / sign-off
     - +0.043 / +0.040
     - +0.050 / +0.050
     - -0.101 / -0.101
     -
   * - eco_first
     - flow / sign-off
     - +0.153 / +0.149
     - +0.245 / +0.245
     - +0.087 / +0.087
     - 12, 4, 21
   * - eco_second
     - flow / sign-off
     - +0.184 / +0.187
     - +0.244 / +0.244
     - +0.079 / +0.079
     - 1, 4, 13
   * - eco
     - flow / sign-off
     - +0.183 / +0.187
     - +0.244 / +0.244
     - +0.087 / +0.087
     - 1, 0, 5

At sign-off's 200 worst endpoints of every mode (``capture`` among them),
corner and check, the flow's slack differed from sign-off's by at most
0.0003 ns (routed) and 0.0002 ns (after the ECO) on the partition, and
0.0025 ns and 0.0032 ns on the top, against a bound of 0.020 ns. No
endpoint of those sets was missing from the flow's timing. In ``capture``
sign-off's worst slack equals that of ``shift`` at every corner and check
at both levels (setup +20.829 ns in the partition and +13.843 ns at the
top at slow after the ECO), and so do the flow's differences, apart from
the sign of the top's routed hold difference at slow (+0.0022 ns in
``capture``, -0.0022 ns in ``shift``). The top's worst reading before the
ECO is a hold miss of -0.101 ns at fast on one endpoint, which the ECO's
first round repairs.

Clock insertion over the registers at slow after the ECO: the partition
2.156 ns mean (1.974 to 2.470 ns), the top 4.184 ns (3.975 to 4.530 ns).

Hand-off of the working build
-----------------------------

``VIEW_JOBS=4 make handoff handoff-check`` on the working build wrote the
views of both levels in all four modes, with the STIL file, the generator's
report and the pattern check in the top's folder, and passed:

::

   capture fast   hold  pins           626     0.144     0.151    -0.002     -0.008  -0.0070  u_part0/hist_sof
   capture slow   setup pins           630    14.383    14.384    +0.010     -0.000  +0.0089  u_part1/frame_hold
   capture slow   hold    426        0.351     0.356   +0.012     0.013  0.0126  scan_out[0]
   PASS hand-off check: 0 failed

The top timed on the partition's views read no endpoint more than
0.010 ns above flat timing in any mode, capture included, and the top's
views read no port more than 0.012 ns above the top's sign-off (bound
0.020 ns for both). The hand-off SDC of each mode and corner gave
sign-off's slack at both levels.

Clean run
---------

The runs table (``runs/signoff.csv``) was committed first, with the figures
of ``signoff run --record`` at both levels on the working build. ``make -j4
signoff`` then ran on a fresh clone of commit 1897a9a with an empty
``build/`` folder, started at 13:28:05 UTC, and nothing in the clone was
edited while it ran. Both levels ended ``SIGNOFF PASS``, the ``record``
check included, every own check passed, the patterns were generated and
checked on the routed netlists, and ``make signoff`` exited 0 at 15:49:12
UTC, 141 minutes after the start:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS partition utilization: 56.44% at placement, 59.35% after routing, target 56% at placement
   PASS outline: utilization 56.44% placed, 59.35% routed; die 1440.00 x 960.12 um (1.4998); channels 29.76 29.76 29.76 um
   four-state: scan_out       data, 6 of 20 bits unknown in some cycle after release, 5 at the end
   four-state: PASS
   scan shift: PASS
   PASS flat timing of mrr_top: setup WNS +0.177 ns (func slow), hold WNS +0.081 ns (func fast), 8 sessions
   march: clean run: mbist_done after 2569 cycles, mbist_fail 000000000000000000, pass
   march: stuck run: mbist_done after 2569 cycles, mbist_fail 000000100000000000, u_part2.u_list_ram1 word 37 bit 50 stuck at 0, mbist_fail bit 11, 2 writes overridden, pass
   atpg: mrr_top: 170965 nodes, 20 chains (longest 1142), 942410 faults, 592457 collapsed
   atpg: wrote 1670 patterns to build/atpg/flat in 150.9 s
   atpg: wrote 1086 patterns to build/atpg/partition in 40.2 s
   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   atpg check: clean run: 1670 patterns, 1945499 cycles, 29757334 compares, 0 mismatches in 0 patterns, 429 s, 4535 cycles/s on 4 threads
   atpg check: flipped bit: scan_out[9] unload character 349 of pattern 252, 1 mismatch in pattern 252
   atpg check: detected sample: 200 faults (seed 1, stratified: detected_chain 50, detected_sim 150), 200 failed a pattern, 0 did not, 62 s
   atpg check: untestable sample: 30 faults (untestable_redundant 10, untestable_tied 10, untestable_unused 10), [...] 30 passed, 0 failed, 188 s
   atpg check: PASS
   POWER PASS: full 185.17 mW, idle 2.8% (max 15), partial 27.8% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.089% (max 0.32), mrr_top 0.802% (max 1.28)
   make signoff exit 0 at 2026-12-26T15:49:12Z

The clean build equals the working build: every database of both levels
from synthesis to the final one, the partition's views and abstract and
the top's views byte for byte, and the GDS of each level record for record
apart from the library and structure time stamps (3,863,969 records in the
partition, 6,035,882 at the top). The pattern files and fault lists of both
levels are byte-identical too, so the coverage, pattern count and test
time of section *Stuck-at patterns* are the clean run's, and the STIL file
differs only in the commit that its header names. The pattern check built
both simulation models from an empty folder, side by side (619 s and
588 s), and took 1,337 s in all, 22 minutes.

.. list-table:: Stage times of the clean run, with four make jobs
   :header-rows: 1

   * - Stage
     - Partition, s
     - Top, s
   * - synthesis
     - 40
     - 11
   * - scan insertion
     - 83
     - 27
   * - placement
     - 301
     - 458
   * - clock tree
     - 100
     - 68
   * - global route
     - 237
     - 225
   * - routing
     - 1,185
     - 718
   * - ECO, three rounds
     - 588
     - 798
   * - views (extraction, abstract, nine characterization sessions)
     - 276
     - \-

The partition reached its GDS 43 minutes after the start and its views
4 minutes later. Its sign-off (28 minutes) ran beside the top's flow, which
reached GDS 39 minutes after the partition's views. The top's sign-off
took 14 minutes, and the own checks, the patterns (11 minutes) and their
check (22 minutes) the last 41 minutes, partly side by side.
Generated by ``scripts/run_tables.py`` from the two sign-off runs' reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - mrr_resolver
     - mrr_top
   * - verdict
     - PASS
     - PASS
   * - placed cells
     - 34,122
     - 12,850
   * - die, um2
     - 1,382,573
     - 7,502,979
   * - cell area, um2
     - 566,002
     - 222,030
   * - wire, um
     - 1,661,677
     - 1,739,606
   * - power, mW
     - 48.82
     - 207.27
   * - IR drop, %
     - 0.088
     - 0.786
   * - setup slack, ns
     - +0.268
     - +0.187
   * - hold slack, ns
     - +0.081
     - +0.087

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - mrr_resolver setup, ns
     - mrr_resolver hold, ns
     - mrr_top setup, ns
     - mrr_top hold, ns
   * - func
     - slow
     - +0.268
     - +0.277
     - +0.187
     - +0.244
   * - func
     - typical
     - +1.486
     - +0.165
     - +1.410
     - +0.146
   * - func
     - fast
     - +2.055
     - +0.081
     - +2.086
     - +0.087
   * - shift
     - slow
     - +20.829
     - +0.277
     - +13.843
     - +0.244
   * - shift
     - typical
     - +21.984
     - +0.165
     - +17.783
     - +0.146
   * - shift
     - fast
     - +22.623
     - +0.081
     - +19.995
     - +0.087
   * - capture
     - slow
     - +20.829
     - +0.277
     - +13.843
     - +0.244
   * - capture
     - typical
     - +21.984
     - +0.165
     - +17.783
     - +0.146
   * - capture
     - fast
     - +22.623
     - +0.081
     - +19.995
     - +0.087
   * - mbist
     - slow
     - +0.268
     - +0.277
     - +0.187
     - +0.244
   * - mbist
     - typical
     - +1.486
     - +0.165
     - +1.410
     - +0.146
   * - mbist
     - fast
     - +2.055
     - +0.081
     - +2.086
     - +0.087

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Startpoint
     - Endpoint
     - Slack, ns
   * - mrr_resolver
     - func
     - setup
     - ``u_consistency.need_frame[0]$_DFFE_PP_``
     - ``u_consistency.entry[0]$_DFF_P_``
     - +0.268
   * - mrr_resolver
     - func
     - hold
     - ``u_consistency.list1_captured[60]$_DFF_P_``
     - ``u_mbist.second_captured[124]$_DFF_P_``
     - +0.081
   * - mrr_resolver
     - shift
     - setup
     - ``pwr_clk_en``
     - ``u_root_gate.u_cell``
     - +20.829
   * - mrr_resolver
     - shift
     - hold
     - ``u_consistency.list1_captured[60]$_DFF_P_``
     - ``u_mbist.second_captured[124]$_DFF_P_``
     - +0.081
   * - mrr_resolver
     - capture
     - setup
     - ``pwr_clk_en``
     - ``u_root_gate.u_cell``
     - +20.829
   * - mrr_resolver
     - capture
     - hold
     - ``u_consistency.list1_captured[60]$_DFF_P_``
     - ``u_mbist.second_captured[124]$_DFF_P_``
     - +0.081
   * - mrr_resolver
     - mbist
     - setup
     - ``u_consistency.need_frame[0]$_DFFE_PP_``
     - ``u_consistency.entry[0]$_DFF_P_``
     - +0.268
   * - mrr_resolver
     - mbist
     - hold
     - ``u_consistency.list1_captured[60]$_DFF_P_``
     - ``u_mbist.second_captured[124]$_DFF_P_``
     - +0.081
   * - mrr_top
     - func
     - setup
     - ``scan_in[15]``
     - ``u_part3``
     - +0.187
   * - mrr_top
     - func
     - hold
     - ``u_fifo_east.write_data[3]$_DFFE_PP_``
     - ``u_fifo_east.u_ram.u_macro``
     - +0.087
   * - mrr_top
     - shift
     - setup
     - ``core_rst_n``
     - ``u_fifo_east.write_pointer[6]$_DFF_PN0_``
     - +13.843
   * - mrr_top
     - shift
     - hold
     - ``u_fifo_east.write_data[3]$_DFFE_PP_``
     - ``u_fifo_east.u_ram.u_macro``
     - +0.087
   * - mrr_top
     - capture
     - setup
     - ``core_rst_n``
     - ``u_fifo_east.write_pointer[6]$_DFF_PN0_``
     - +13.843
   * - mrr_top
     - capture
     - hold
     - ``u_fifo_east.write_data[3]$_DFFE_PP_``
     - ``u_fifo_east.u_ram.u_macro``
     - +0.087
   * - mrr_top
     - mbist
     - setup
     - ``scan_in[15]``
     - ``u_part3``
     - +0.187
   * - mrr_top
     - mbist
     - hold
     - ``u_fifo_east.write_data[3]$_DFFE_PP_``
     - ``u_fifo_east.u_ram.u_macro``
     - +0.087

The figures equal those of the working build's sign-off, which
``runs/signoff.csv`` records. Against release 1.2's clean run the partition
gains setup (+0.268 against +0.164 ns) and gives up 6 ps of hold (+0.081
against +0.087 ns), with 40 fewer cells (34,122) and 847 um2 less cell area
(566,002 um2); the top's setup rises to +0.187 ns (+0.145) with 34 more
cells (12,850) and 376 um2 less cell area (222,030 um2) at 207.27 mW
(207.28). The top's worst setup path is now a scan input into ``u_part3``
at the functional period, and its worst hold the east FIFO's write data
into its SRAM.

Release runs, extra rules and hand-off of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran at each level on the clean run's build after
``make signoff`` had ended, each with its own output folder (``--out
build/release/LEVEL``), the top's after the partition's:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs note what they leave out, as in release 1.2: the kit's
extra rules at both levels ("this is a release of over 10,000 cells"),
density, the inside of the partition and of the kit's SRAMs, scan-chain
paths in crossings and equivalence (``scan_en`` held at 0), and glitch
power. The antenna check passed at both levels with no note.

The kit's extra rules ran on each level's GDS of the clean build, each with
its own output folder, beside the release runs and the hand-off:

- ``signoff run signoff/mrr_resolver.toml --only drc --out
  build/drc-extra-resolver`` (a partition run that is not a release runs
  the extra rules with the main deck): 862 KLayout rules, 0 violations,
  passed in 1,952 s, with the kit's SRAMs as black boxes and density not
  checked.
- ``signoff run signoff/mrr_top.toml -D decks=extra --only drc --out
  build/drc-extra-top``: 862 rules, 0 violations, passed in 3,176 s, with
  the partitions and the FIFO SRAMs as black boxes and density not checked.

::

   PASS  drc          3 of 3 items passed, 1952 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  drc          3 of 3 items passed, 3176 s
           note: black boxes, not checked inside: mrr_resolver (passed in build/signoff/mrr_resolver/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

``VIEW_JOBS=4 make handoff handoff-check`` ran on the clean run's build,
beside the release runs and the extra rules, and passed in 83 minutes. Its
report equals that of the same check on the working build line for line,
apart from the times of its steps. The LEFs match their GDS, the antenna
figures of both abstracts match each level's DEF (0 failures), the
partition views that the top's flow and sign-off read are identical to the
hand-off views, and every level, mode and corner read back in a fresh
session gave its sign-off slack. The hand-off files equal those of the
working build, apart from the GDS time stamps, the SPEF date lines and the
commit that the STIL file's header names.

The top timed on the partition's views, against flat timing of the top with
four partition netlists, by endpoint ("pins" are the partition's inputs,
"neighbors" the paths between partitions, "top" the top's own registers):

::

   View against flat timing, by endpoint: the view's slack less flat slack, at most 0.020 ns
   mode   corner check class     compared  view WNS  flat WNS   highest     lowest   median  highest at
   func   slow   setup top           3751     0.189     0.189    +0.000     -0.011  +0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   func   slow   setup pins           630     0.187     0.177    +0.010     +0.002  +0.0089  u_part1/frame_hold
   func   slow   setup neighbors      474     2.167     2.161    +0.006     -0.002  +0.0000  u_part2/east_in_valid
   func   slow   hold  top           3741     0.244     0.244    +0.010     -0.000  +0.0000  u_mbist.mbist_fail[6]$_DFF_PN0_/D
   func   slow   hold  pins           630     0.560     0.570    -0.003     -0.011  -0.0101  u_part0/hist_sof
   func   slow   hold  neighbors      474     0.922     0.925    -0.000     -0.006  -0.0024  u_part0/east_in_tag[5]
   func   fast   setup top           3751     2.180     2.187    +0.000     -0.008  +0.0000  u_fifo_west.write_data[46]$_DFFE_PP_/D
   func   fast   setup pins           630     2.086     2.080    +0.007     +0.001  +0.0063  u_part1/frame_go
   func   fast   setup neighbors      474     5.218     5.218    +0.002     -0.002  -0.0005  u_part1/west_in_valid
   func   fast   hold  top           3741     0.087     0.087    +0.007     -0.000  +0.0000  u_mbist.mbist_fail[7]$_DFF_PN0_/D
   func   fast   hold  pins           630     0.144     0.151    -0.002     -0.008  -0.0070  u_part0/hist_sof
   func   fast   hold  neighbors      474     0.245     0.245    +0.000     -0.003  -0.0011  u_part0/east_in_data[6]
   shift  slow   setup top           5122    13.843    13.843    +0.000     -0.011  +0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   shift  slow   setup pins           634    14.383    14.384    +0.010     -0.000  +0.0089  u_part1/frame_hold
   shift  slow   setup neighbors      474    34.894    34.888    +0.006     -0.002  +0.0000  u_part2/east_in_valid
   shift  slow   hold  top           4302     0.244     0.244    +0.010     -0.000  +0.0000  u_mbist.mbist_fail[6]$_DFF_PN0_/D
   shift  slow   hold  pins           630     0.560     0.570    -0.003     -0.011  -0.0101  u_part0/hist_sof
   shift  slow   hold  neighbors      474     0.922     0.925    -0.000     -0.006  -0.0023  u_part0/east_in_tag[5]
   shift  fast   setup top           5122    19.995    19.995    +0.000     -0.008  -0.0000  u_fifo_west.write_data[46]$_DFFE_PP_/D
   shift  fast   setup pins           634    20.167    20.167    +0.007     -0.000  +0.0062  u_part1/frame_go
   shift  fast   setup neighbors      474    37.945    37.945    +0.002     -0.002  -0.0005  u_part1/west_in_valid
   shift  fast   hold  top           4302     0.087     0.087    +0.007     -0.000  +0.0000  u_mbist.mbist_fail[7]$_DFF_PN0_/D
   shift  fast   hold  pins           630     0.144     0.151    -0.002     -0.008  -0.0070  u_part0/hist_sof
   shift  fast   hold  neighbors      474     0.245     0.245    +0.000     -0.003  -0.0011  u_part0/east_in_data[6]
   capture slow   setup top           3749    13.843    13.843    +0.000     -0.011  +0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   capture slow   setup pins           630    14.383    14.384    +0.010     -0.000  +0.0089  u_part1/frame_hold
   capture slow   setup neighbors      474    34.894    34.888    +0.006     -0.002  +0.0000  u_part2/east_in_valid
   capture slow   hold  top           3185     0.244     0.244    +0.010     -0.000  +0.0000  u_mbist.mbist_fail[6]$_DFF_PN0_/D
   capture slow   hold  pins           626     0.560     0.570    -0.003     -0.011  -0.0101  u_part0/hist_sof
   capture slow   hold  neighbors      474     0.922     0.925    -0.000     -0.006  -0.0024  u_part0/east_in_tag[5]
   capture fast   setup top           3749    19.995    19.995    +0.000     -0.008  +0.0000  u_fifo_west.write_data[46]$_DFFE_PP_/D
   capture fast   setup pins           630    20.167    20.167    +0.007     -0.000  +0.0062  u_part1/frame_go
   capture fast   setup neighbors      474    37.945    37.945    +0.002     -0.002  -0.0006  u_part1/west_in_valid
   capture fast   hold  top           3185     0.087     0.087    +0.007     -0.000  +0.0000  u_mbist.mbist_fail[7]$_DFF_PN0_/D
   capture fast   hold  pins           626     0.144     0.151    -0.002     -0.008  -0.0070  u_part0/hist_sof
   capture fast   hold  neighbors      474     0.245     0.245    +0.000     -0.003  -0.0011  u_part0/east_in_data[6]
   mbist  slow   setup top           3740     0.189     0.189    +0.000     -0.011  +0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   mbist  slow   setup pins           630     0.187     0.177    +0.010     +0.002  +0.0089  u_part1/frame_hold
   mbist  slow   setup neighbors      474     2.167     2.161    +0.006     -0.002  +0.0000  u_part2/east_in_valid
   mbist  slow   hold  top           3730     0.244     0.244    +0.010     -0.000  +0.0000  u_mbist.mbist_fail[6]$_DFF_PN0_/D
   mbist  slow   hold  pins           630     0.560     0.570    -0.003     -0.011  -0.0101  u_part0/hist_sof
   mbist  slow   hold  neighbors      474     0.922     0.925    -0.000     -0.006  -0.0024  u_part0/east_in_tag[5]
   mbist  fast   setup top           3740     2.180     2.187    +0.000     -0.008  +0.0000  u_fifo_west.write_data[46]$_DFFE_PP_/D
   mbist  fast   setup pins           630     2.086     2.080    +0.007     +0.001  +0.0063  u_part1/frame_go
   mbist  fast   setup neighbors      474     5.218     5.218    +0.002     -0.002  -0.0005  u_part1/west_in_valid
   mbist  fast   hold  top           3730     0.087     0.087    +0.007     -0.000  +0.0000  u_mbist.mbist_fail[7]$_DFF_PN0_/D
   mbist  fast   hold  pins           630     0.144     0.151    -0.002     -0.008  -0.0070  u_part0/hist_sof
   mbist  fast   hold  neighbors      474     0.245     0.245    +0.000     -0.003  -0.0011  u_part0/east_in_data[6]

No endpoint read more than 0.010 ns above flat timing in any mode, capture
included (bound 0.020 ns). The top's own views read no port more than
0.012 ns above the top's sign-off (``hist3_data[33]`` setup and
``scan_out[0]`` hold at slow, bound 0.020 ns):

::

   capture slow   setup   428       13.843    13.845   +0.011     0.013 -0.0112  hist3_data[33]
   capture slow   hold    426        0.351     0.356   +0.012     0.013  0.0126  scan_out[0]
   PASS hand-off check: 0 failed


What remains open
-----------------

- Test coverage meets 98% on the uncollapsed fault list at both levels, but
  the whole block's collapsed figure is 97.96% and the top's own cells
  reach 96.26%. The remaining faults and what would recover them are listed
  above. The RTL changes that would recover most of them are not made.
- Transition-fault (at-speed) patterns are not part of this release.
  Capture at the functional clock is not constrained.
- Each SRAM's ``A_BIST_EN`` comes from a scan register and can change in
  any shift cycle (TP-6). The patterns keep it steady where they read an
  SRAM, and contents are unknown otherwise.
- The gate-level check runs the kit's cell models with the registers and
  the clock gates' latch replaced by edge-triggered models, compared with
  the kit's own models cell by cell, because Verilator does not run the
  kit's sequential primitives as they are and an event-driven simulator
  needs days for the pattern set.
- The generator leaves ``test_mode`` stuck at 0 at the top's port
  undetected, which the gate-level simulation shows failing in the chain
  test. The generator errs toward not detected there.
- The partition's own patterns were not simulated at gate level. The
  tester's patterns are the whole block's, which were.
- Density was checked at neither level, and the GDS holds no metal fill.
  The extra rules treat the partitions and the kit's SRAMs as black boxes.
- The partition places at 56.44%, 0.06 points below the figure at which the
  outline check's whole-percent reading turns to 57%, as in release 1.2.
