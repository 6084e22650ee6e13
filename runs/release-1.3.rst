Release 1.3
===========

Release 1.3 of Salzwedel-MRR adds stuck-at test patterns for the whole
block, times their capture cycle in sign-off, and rebuilds both levels
from main's flow, which since release 1.2 bars delay cells from the
partition's placement repair and repairs the top's setup to a larger
margin. The RTL and the testbench are those of release 1.2.

This record covers the working build of main's flow. The clean run of the
release (``make signoff`` on a fresh clone with an empty ``build/``), its
hand-off and release runs have not been made yet, so release 1.2 (commit
5223cbc) remains the released design until they pass.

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

What remains open
-----------------

- The clean run of the release, and the hand-off, its check, the release
  runs and the kit's extra DRC rules on that run's build, have not been
  run. Until they pass, release 1.2 is the released design.
- Test coverage meets 98% on the uncollapsed fault list at both levels, but
  the whole block's collapsed figure is 97.96% and the top's own cells
  reach 96.26%. The remaining faults and what would recover them are listed
  above. The RTL changes that would recover most of them are not made.
- The correlation tables of the flow against sign-off, which now take
  ``capture`` too, were started on this build and stopped after three of
  the partition's sign-off timing runs, for time. No figure of them is
  given here.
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
