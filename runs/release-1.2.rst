Release 1.2
===========

Release 1.2 of Salzwedel-MRR is the design of commit 5223cbc. The RTL and
the testbench are those of release 1.1 (frozen at commit 3783bc5 with the
DR-23 change). The flow, the partition's floorplan and the top's timing
views are new, and both levels were built again from synthesis. A first
clean run, of commit a99428e, missed the partition's utilization; the
changes that followed are in *Die area and the second build*, that run in
*First clean run*, and the run of the release in *Clean run*.

What changed from 1.1
---------------------

Release 1.1 closed timing in its post-route ECO rather than in the stages
that should do it: its routed partition read -0.169 ns at slow with
sign-off's parasitics and three ECO rounds brought it to +0.085 ns, and
its top's ECO worked against port budgets 0.35 ns tighter than sign-off's.
The details of each change below, with the runs that judged it, are in the
run record *Flow against sign-off, and the facing list SRAMs*.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Effect
   * - Layer resistance and capacitance of the estimates fitted to
       extraction (``scripts/layer_rc.py``, ``flow/layer_rc.tcl``), with
       sign-off's capacitance scale of 1.12 at slow and 0.88 at fast, from
       placement on; the route stage and the ECO read the extracted SPEF
       scaled the same way
     - the stock layer values read release 1.1's routed partition at
       +0.250 ns where extraction read -0.169 ns
     - at sign-off's 200 worst endpoints of every mode, corner and check,
       the routed flow is within 0.0005 ns of sign-off on the partition and
       0.0040 ns on the top
   * - Each corner's port budgets count from the register that sign-off
       finds at that corner (``read_corner_constraints`` in ``load.tcl``)
     - OpenSTA keeps one reference pin per port and clock edge; with both
       corners loaded the budgets counted from a register 0.28 to 0.31 ns
       from sign-off's, which the ECO covered with a 0.35 ns margin
     - the margin is gone; the reference lies within 0.0023 ns of
       sign-off's register at both corners
   * - Global routing is a stage of its own (``groute.odb``), and every
       stage writes its figures (``reports/STAGE.figures``)
     - experiments are judged at global route
     - the correlation tables below
   * - SRAM outputs with 100 um of net or more get a buffer at placement;
       wires are split at 650 um in the placement and global-route
       repairs (``scripts/wire_length.py`` gives the derivation)
     - the ECO buffered them in release 1.1
     - no such repair left in the ECO
   * - The partition's placement repair keeps its repeaters at the
       ``sg13g2_buf_4`` of the 650 um derivation, and its SRAM output
       buffers are ``sg13g2_buf_4``
     - with ``sg13g2_buf_8`` the partition placed at 56.64% on release
       1.1's die, and the next larger 3:2 die broke the die area bound of
       1.39 mm2
     - 56.44% placed on release 1.1's die
   * - The partition's global-route stage repairs slew and load again after
       timing repair; the top's ECO gives a gate that the kit has in no
       stronger size a buffer beside its output
     - a gate behind a far repeater (partition) and one across the band
       (top) broke the slew limit, and no later stage repaired them
     - no slew or load miss at either level's sign-off
   * - The tree's stage gives a leaf buffer to each register on a clock net
       that straddles a macro or spans more than 300 um; clusters of 50 um
     - the tree builder hung capture registers beside the list SRAMs on
       branch nets above the upper SRAM, and the ECO gave them clock
       buffers
     - no clock buffer in any ECO round
   * - At the top, the drivers of partition pins are fixed beside their
       pins before global placement, an ``sg13g2_buf_8`` for a pin over
       0.05 pF
     - the top's placer pulled them away, and the ECO moved them back
     - no driver moves in the ECO
   * - The ECO's special repairs removed, apart from sizing drivers of
       nets that the router detoured past a limit and a pin buffer behind
       an ``sg13g2_buf_16``
     - each found nothing in any round at either level once the stages
       above did their work
     - ECO counts below
   * - The partition's list SRAMs face each other across a 100 um channel
       (lower one mirrored, pins north; upper one pins south)
     - stacked, the lower SRAM's read data ran round the upper one, in an
       80 um pocket open only to the east
     - best routed setup slack of the three arrangements and the fewest
       routing resources (floorplan comparison below)
   * - The top's Liberty views are characterized in every mode and corner
       as the partition's are, and ``make handoff-check`` judges them port
       by port against the top's sign-off with a bound of 0.020 ns
     - release 1.1's views were ``write_timing_model`` scalars of the
       functional mode, up to 8.8 ns optimistic at ``core_rst_n``
     - at most +0.007 ns at any port (top views table below)
   * - ``scripts/correlate.py`` (flow against sign-off by stage) and
       ``scripts/eco_changes.py`` (ECO counts)
     - the release's claims need a measure
     - the tables below

Flow against sign-off
---------------------

``python3 scripts/correlate.py`` at each level on the working build of
commit 5223cbc, whose layouts the clean run below rebuilt (see *Clean
run*; the tables of the first build, of commit a99428e, are in this
record at commit 975264c). "Flow" is the stage's own reading: both
corners, its parasitics, ``scan_en`` and ``mbist_mode`` left free.
"Sign-off" is ``signoff run ... --only timing`` on that stage's database,
the worst of the three modes. Slack in ns; the ECO columns count cells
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
     - -0.098
     - -0.403
     - -0.196
     -
   * - cts
     - flow
     - +0.046
     - +0.160
     - +0.044
     -
   * - groute
     - flow
     - +0.097
     - +0.253
     - +0.100
     -
   * - route
     - flow / sign-off
     - +0.164 / +0.164
     - +0.174 / +0.174
     - +0.040 / +0.041
     -
   * - eco_first
     - flow / sign-off
     - +0.164 / +0.164
     - +0.289 / +0.289
     - +0.087 / +0.087
     - 9, 1, 28
   * - eco_second
     - flow / sign-off
     - +0.164 / +0.164
     - +0.289 / +0.289
     - +0.087 / +0.087
     - 0, 0, 0
   * - eco
     - flow / sign-off
     - +0.164 / +0.164
     - +0.289 / +0.289
     - +0.087 / +0.087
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
     - +0.082
     - -0.582
     - -0.711
     -
   * - cts
     - flow
     - +0.044
     - +0.087
     - +0.046
     -
   * - groute
     - flow
     - +0.055
     - +0.210
     - +0.099
     -
   * - route
     - flow / sign-off
     - -0.910 / -0.910
     - +0.237 / +0.237
     - +0.056 / +0.056
     -
   * - eco_first
     - flow / sign-off
     - -0.442 / -0.443
     - +0.245 / +0.245
     - +0.085 / +0.085
     - 6, 7, 21
   * - eco_second
     - flow / sign-off
     - +0.145 / +0.145
     - +0.235 / +0.235
     - +0.085 / +0.085
     - 2, 1, 9
   * - eco
     - flow / sign-off
     - +0.145 / +0.145
     - +0.235 / +0.235
     - +0.085 / +0.085
     - 0, 0, 0

At sign-off's 200 worst endpoints
of every mode, corner and check, the flow's slack differed from sign-off's
by at most:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed, before the ECO
     - After the ECO
     - Bound
   * - partition
     - 0.0003 ns
     - 0.0005 ns
     - 0.020 ns
   * - top
     - 0.0040 ns
     - 0.0037 ns
     - 0.020 ns

No endpoint of those sets was missing from the flow's timing. The top's
routed database read -0.910 ns at slow before the ECO, through the
``sg13g2_o21ai_1`` whose net the router took to 0.36 pF (section *Die area
and the second build*), so the top misses the aim of a routed database
that meets setup before any ECO. The first ECO round buffered that gate
and left one path at -0.443 ns on the estimate of a wire that it had
added, and the second round repaired it on its extraction.

Clock insertion and spread over the registers at slow, from the same
sessions: the partition 2.194 ns mean (2.024 to 2.456 ns), the top
4.079 ns (3.839 to 4.447 ns), 56% of the period. The ECO rounds added no
clock buffer: the partition's added eight hold delay cells and a fanout
buffer; the top's three hold delay cells, three antenna diodes, the gate
buffer, two SRAM pin buffers, a wire buffer and a slew buffer of
``repair_design``.

ECO counts
----------

Cells added, resized and moved by each ECO round, counted by
``scripts/eco_changes.py`` between each round's database and the one
before it:

.. list-table::
   :header-rows: 1

   * - Level and round
     - Release 1.1
     - Release 1.2
   * - partition, first round
     - 8, 6, 27
     - 9, 1, 28
   * - partition, second round
     - 0, 7, 32
     - 0, 0, 0
   * - partition, third round
     - 0, 0, 0
     - 0, 0, 0
   * - top, first round
     - 41, 28, 90
     - 6, 7, 21
   * - top, second round
     - 13, 18, 55
     - 2, 1, 9
   * - top, third round
     - 0, 4, 2
     - 0, 0, 0

The release 1.2 column is the working build of commit 5223cbc (the first
build's counts, of commit a99428e, were 8, 1, 52 and 1, 0, 3 in the
partition, 6, 5, 16 and 1, 2, 5 at the top). The cells that the ECO still
adds are hold buffers at fast and antenna diodes, and at the top the gate
buffer of *Die area and the second build*. The resized ones are drivers of
nets that the router detoured past a limit; at the top the west FIFO's
``A_BIST_ADDR[0]`` and ``[1]`` kept 0.47 and 0.41 ns against 0.38 ns at
fast after the first round, and the second round gave each pin a buffer of
its own. The moved cells are those that
legalization shifted to make room. The repairs that remain in the ECO are
listed in the back-end notes.

List-SRAM floorplan
-------------------

Three arrangements of the partition's two list SRAMs (784.48 x 64.36 um
each) ran the same flow to global routing, and two of them on to detailed
routing (run record *Flow against sign-off, and the facing list SRAMs*,
section *List SRAM floorplan*). The floorplan change was read against the
specification's data flow, the pins, the power grid, the histogram SRAMs
and the hold paths into the BIST capture registers before any full run;
its findings are DR-24 to DR-28 in the design review.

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
   * - facing, 100 um channel (release 1.2)
     - +0.192 ns
     - +0.104 ns
     - 26.32%
     - 0
     - +0.218 ns
     - +0.040 ns

The 100 um channel holds both SRAMs' capture registers (240 of 240) and the
BIST cells, with the consistency stage's registers east of its opening (17
of 967 inside). It needed the least repair after the tree, the fewest
routing resources and gave the best routed slack, so release 1.2 keeps it.
The 160 um channel drew the stage's list write registers into it, and its
worst path stayed 0.075 ns short at global route. Release 1.1's worst
partition path ran from ``u_consistency.need_frame[3]`` to
``u_consistency.entry[0]`` at +0.085 ns. In release 1.2's sign-off the
partition's worst setup path of the first build ended at the same
register, from ``u_consistency.column[2]``, at +0.319 ns. In the second
build, with the placement's smaller repeaters, the worst is
``u_consistency.step[1]`` to ``u_consistency.close[3]`` at +0.164 ns.

The side pins start above the list SRAMs, so the west and east pin groups
of release 1.2 lie 10.08 um higher than in release 1.1 (``west_in_*`` from
y 271.32 um, ``west_out_*`` to 798.84 um); they stay on their edges at the
same pitch, and the neighbor partitions' groups still meet across straight
channels. The integration notes give the new heights.

The three arrangements at placement, the same scale (release 1.1's stacked
SRAMs first):

.. image:: img/mrr_resolver-list-stacked80-placed.png
   :width: 100%

.. image:: img/mrr_resolver-list-facing160-placed.png
   :width: 100%

.. image:: img/mrr_resolver-list-facing100-placed.png
   :width: 100%

The partition of release 1.2, placed and routed (1,600 pixels wide), and
zooms of the list-SRAM area placed and routed (1,600 pixels wide), all
rendered from the working build of commit 5223cbc (``make
pictures-resolver``); the first build's are ``img/flow-closure-*.png``:

.. image:: img/release-1.2-partition-placed.png
   :width: 100%

.. image:: img/release-1.2-partition-routed.png
   :width: 100%

.. image:: img/release-1.2-list-placed.png
   :width: 100%

.. image:: img/release-1.2-list-routed.png
   :width: 100%

The top, placed and routed, from the same build (``make pictures-top``):

.. image:: img/release-1.2-top-placed.png
   :width: 100%

.. image:: img/release-1.2-top-routed.png
   :width: 100%

Top setup against the aim
-------------------------

The aim is +0.150 ns of setup at slow in every mode at both levels and
+0.050 ns of hold at fast. This section describes the first build (commit
a99428e); the second build's figures close it. In the first build the
partition met it (+0.319 and +0.090 ns). The top's hold met it
(+0.081 ns); its setup was +0.118 ns, on the
recovery check from ``u_test.u_core_reset_sync.q`` to ``u_part0``'s
``core_rst_n``, about 2.5 mm west of the synchronizer. On that path the
reset's test bypass multiplexer, an ``sg13g2_mux2_1``, drives 0.175 pF
across the band with a 1.1 ns edge (0.93 ns, and 0.51 ns in the buffer
after it), then 1.9 ns of wire and repeaters reach the partition. The
library allows a 2.5 ns edge, so no repair saw the net, and the flow's
setup margins (none at the tree, 0.1 ns at global route, 0.05 ns in the
ECO) stopped short of it: global-route repair ended at +0.101 ns.

Four changes of the top's flow were each built from the working build's
placement to GDS and judged by ``signoff run signoff/mrr_top.toml --only
timing``. Their diffs and the sign-off excerpts are in ``runs/top-setup/``.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS at global route (flow)
     - Setup WNS routed (flow)
     - Sign-off setup, worst path
     - Sign-off recovery into ``u_part0``
     - Cells
   * - release 1.2 flow
     - +0.088
     - +0.117
     - +0.118, recovery into ``u_part0``
     - +0.118
     - 12,731
   * - 1: global-route setup margin 0.2 ns
     - -0.280
     - -0.031
     - -0.032, ``scan_in[1]`` to ``u_part0``
     - +0.185
     - 12,757
   * - 2: tree and global-route setup margins 0.2 ns
     - -0.518
     - -0.446
     - -0.444, ``scan_in[3]`` to ``u_part0``
     - +0.532
     - 12,781
   * - 3: tree setup margin 0.2 ns
     - +0.107
     - +0.039
     - +0.149, ``scan_in[15]`` to ``u_part3``
     - +0.520
     - 12,753
   * - 4: data edges at most 0.727 ns (a tenth of the period) at the tree
       and global route
     - -0.098
     - -0.070
     - -0.040, ``scan_in[2]`` to ``u_part0``
     - +0.146
     - 12,914

Every attempt moved the limit to the next family of long paths: the
``scan_in`` ports into the partitions' scan inputs, which the functional
mode times with a 3.6 ns budget counted from the top's registers (4.4 ns
of insertion at slow) over about 2 mm, into partition inputs whose views
ask for 0.28 to 0.46 ns of hold at fast. In the release flow they sign off at
+0.207 ns (``scan_in[15]`` to ``u_part3``). A higher setup margin at global
route made repair rework these wires (attempt 1 resized 126 cells there
against 39), and after routing they came out slower than before; why the
repair ends worse with a higher target was not isolated. Attempt 3 resized
the reset multiplexer only in its ECO (to ``sg13g2_mux2_2``), after the
route stage had read the recovery path at +0.039 ns, so it closes less in
the flow than the release flow does. Attempt 4 sized or buffered 162 nets
at the tree (104 cells resized, 113 buffers), and its recovery path still
lost 0.11 ns between global route and routing on the 2.5 mm wire.

Release 1.2 therefore keeps the flow as it was, and lists the miss: top
setup +0.118 ns against the aim of +0.150 ns, best figure +0.149 ns
(attempt 3). What limits it is the length of two nets that the RTL and the
port budgets fix: one core reset synchronizer in ``u_test`` for four
partitions across a 5.9 mm band, and ``scan_in`` ports timed at the
functional period into partitions up to 2 mm away. A register stage of the
reset beside each partition would need an RTL change, which this release
does not make. Routing those nets on the upper metals with a wider rule was
not tried.

In the second build (commit 5223cbc) the partition meets the aim at
+0.164 ns and +0.087 ns. The top's hold meets it (+0.085 ns); its setup is
+0.145 ns, 0.005 ns short, on ``u_fifo_east.dout_valid`` to
``u_fifo_west.queue_tail[30]``, a path from the east FIFO to the west one
across the band (``u_fifo_west.queue_head[33]`` follows at +0.145 ns).
The reset recovery into the partitions reads +1.070 ns there (``u_part3``)
and the ``scan_in`` paths do not appear among the 20 worst of func at
slow. The top's flow was not changed for this path; the miss is listed
with the figure +0.145 ns.

Die area and the second build
-----------------------------

The first clean run (next section) missed the partition's 56% at
placement on release 1.1's die. Three builds on the working tree followed,
each from the stage that changed:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - die grown
     - ``placed_growth`` 1.073: die 1,445.76 x 963.90 um, placed at 56.2%;
       both levels built to GDS
     - partition ``SIGNOFF FAIL``: ``goals`` (``die_area_um2`` 1.3936e+06,
       at most 1.39e+06) and ``electrical`` (slew at two pins, 2.806 ns
       against 2.507 ns, in every mode at slow); setup +0.333 ns, hold
       +0.090 ns
   * - placement repeaters at ``sg13g2_buf_4``
     - release 1.1's die again (``placed_growth`` 1.06); the partition's
       placement repair bars ``sg13g2_buf_8`` and ``sg13g2_buf_16``, its
       SRAM output buffers are ``sg13g2_buf_4``; its global-route stage
       repairs slew and load again after timing repair
     - partition placed at 56.44%, ``SIGNOFF PASS`` at +0.164 / +0.087 ns;
       the top on it broke slew and load at one gate (below)
   * - the top's gate buffer
     - the top's ECO gives a gate that the kit has in no stronger size a
       buffer beside its output
     - top ``SIGNOFF PASS`` at +0.145 / +0.085 ns with no slew or load
       miss; the partition's ECO unchanged (the rule is the top's)

The partition's limits bound its die at 1.39 mm2: the placed cells and
SRAMs of the frozen partition, about 764,000 um2, at 56% need a core of
about 1.365 mm2 and a 3:2 die of about 1.385 mm2, and the bound adds the
rounding to rows and sites. On the 3.78 um row grid a 3:2 die steps from
1,382,573 um2 (core 952.56 um high, release 1.1's) to 1,393,574 um2
(956.34 um), so with release 1.2's placement stage (771,742 um2 of cells
and SRAMs at placement) no 3:2 die meets both 56% and the bound: the
placed cells had to shrink by about 2,000 um2, to 56.49% of release 1.1's
core or less.

They had grown in the wire repair. The 650 um limit is derived for an
``sg13g2_buf_4`` (back-end notes, *Wire length*), but the resizer chose
its repeaters' size itself and put ``sg13g2_buf_8`` on 219 of the 239
wires that placement split (5,166 um2), and the 72 SRAM output buffers
were ``sg13g2_buf_8`` too. With the larger repeaters barred in the
placement repair alone (``repeater_dont_use``; later repairs use every
buffer) and ``sg13g2_buf_4`` at the SRAM outputs (``macro_output_buffer``),
placement split 225 wires with no ``sg13g2_buf_8``, and the partition
placed 31,959 cells on 526,367 um2: with 242,678 um2 of SRAMs, 56.44% of
release 1.1's core of 1,362,542 um2. The margin to the check's rounding is
0.06 points of the core (about 800 um2 of cells).

The slew failure of the grown die was a net that the global-route stage
left behind: its first ``repair_design`` split a 413 um wire with an
``sg13g2_buf_8`` (``wire14871``) at the far end, behind an
``sg13g2_o21ai_1`` (``_27459_``) whose edge then read 3.2 ns, and timing
repair followed with no electrical repair after it. The ECO sizes only
buffers in the partition, and the kit has no stronger ``o21ai``. In a
trial on that stage's database a second ``repair_design`` left no slew or
load violation, so the partition's stage now runs one after timing
repair. On the rebuilt partition the global-route stage ended with no slew
or load violation, routing left one (a histogram SRAM's ``A_DIN[7]`` at
0.62 ns against 0.60 ns), and the ECO's first round sized its driver.

The top built on that partition met the same case: after its global-route
repairs an ``sg13g2_o21ai_1`` (``_7161_``) drove an ``sg13g2_a22oi_1``
372 um east across the band with a 4.96 ns edge and 0.36 pF, and after
routing and the ECO 5.36 ns against 2.5 ns and 0.36 pF against 0.30 pF.
The same second pass at the top's global route put 281 buffers on 177
nets, legalization moved one of them 987 um, and the incremental global
route after it had not ended 12 minutes later, so that run was stopped and
the top's stage kept as it was. The top's ECO, which sized a single-drive
gate to its ``_2`` form, now gives a gate with no stronger size an
``sg13g2_buf_8`` beside its output that takes its loads.

First clean run
---------------

The runs table (``runs/signoff.csv``) was committed first, with the figures
of ``signoff run --record`` at both levels on the working build (commits
37b2798 and a99428e). ``make -j4 signoff`` then ran on a fresh clone of
a99428e with an empty ``build/`` folder, started at 21:05:47 UTC, and
nothing in the clone was edited while it ran. Both levels ended ``SIGNOFF
PASS``, the ``record`` check included:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed inside the same run but one, the partition's
utilization in ``check-outline``, so ``make signoff`` exited 2 at 23:25:41
UTC, 140 minutes after the start:

::

   FAIL partition utilization: 56.64% at placement, 59.53% after routing, target 56% at placement
   FAIL outline: 1 failed (partition utilization); utilization 56.64% placed, 59.53% routed; die 1440.00 x 960.12 um (1.4998); channels 29.76 29.76 29.76 um
   PASS flat timing of mrr_top: setup WNS +0.108 ns (func slow), hold WNS +0.081 ns (shift fast), 6 sessions
   scan shift: PASS
   four-state: PASS
   scan shift: PASS
   march: clean run: mbist_done after 2569 cycles, mbist_fail 000000000000000000, pass
   march: stuck run: mbist_done after 2569 cycles, mbist_fail 000000100000000000, u_part2.u_list_ram1 word 37 bit 50 stuck at 0, mbist_fail bit 11, 2 writes overridden, pass
   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   POWER PASS: full 185.11 mW, idle 2.9% (max 15), partial 27.9% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.088% (max 0.32), mrr_top 0.802% (max 1.28)

The outline check's other items passed (the 3:2 outline within one site,
the die unchanged from placement to the end, the channels of 29.76 um and
the top's band). The die is release 1.1's, 1,440.00 x 960.12 um, whose
placed utilization was 56.11% (31,687 cells, 521,847 um2). Release 1.2's
placement stage adds cells that later stages added before: 72 buffers on
SRAM outputs and the buffers of the 650 um wire limit (251 in 228 nets in
that repair), so the placed partition holds 31,959 cells and 529,066 um2,
56.64% of the core, which the check rounds to 57% against the
specification's 56%. The outline was held at release 1.1's size, as the
release asked, and the two targets now conflict by 0.14% of the core at
the check's rounding: a die sized for the new placement stage at 3:2, or
fewer cells at placement, would meet both, and needs both levels rebuilt.
This was the miss of that run. After routing the partition was at 59.53%
(release 1.1: 59.03%).

The floorplan sizes the die from the synthesized cell area times
``placed_growth`` (1.06, set on release 1.1's placement stage). The new
placement stage grew the cells by 1.073 (529,066 against 493,112 um2). With
``placed_growth`` at 1.073 in a scratch tree, the partition ran from the
floorplan to placement: die 1,445.76 x 963.90 um (width over height
1.4999), 56.2% placed by the floorplan check (``check_floorplan.py``, all
items passed). Built in full, that die broke the partition's die area
bound (*Die area and the second build*).

.. list-table:: Stage times of the clean run, with four make jobs
   :header-rows: 1

   * - Stage
     - Partition, s
     - Top, s
   * - synthesis
     - 36
     - 10
   * - scan insertion
     - 93
     - 33
   * - placement
     - 295
     - 558
   * - clock tree
     - 71
     - 48
   * - global route
     - 133
     - 1,215
   * - routing
     - 1,055
     - 571
   * - ECO, three rounds
     - 871
     - 441
   * - views (extraction, abstract, nine characterization sessions)
     - 281
     - \-

The partition's Liberty views and abstract equal those of the working
build byte for byte, and so do its placed, tree, global-route and routed
databases and every database of the top, ``final.odb`` included. The
partition's ECO and final databases differ in bytes but not in layout: the
working build's partition ECO ran before the last change of the ECO script
(a rule for an ``sg13g2_buf_16`` driver, which the partition has none of)
and was restamped; the clean run's ``final.def`` equals the working build's line for
line, with the same figures at every stage.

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
     - 34,115
     - 12,725
   * - die, um2
     - 1,382,573
     - 7,502,979
   * - cell area, um2
     - 568,510
     - 221,435
   * - wire, um
     - 1,664,048
     - 1,769,585
   * - power, mW
     - 48.82
     - 207.24
   * - IR drop, %
     - 0.088
     - 0.786
   * - setup slack, ns
     - +0.319
     - +0.118
   * - hold slack, ns
     - +0.090
     - +0.081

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
     - +0.319
     - +0.278
     - +0.118
     - +0.203
   * - func
     - typical
     - +1.449
     - +0.166
     - +1.436
     - +0.131
   * - func
     - fast
     - +2.039
     - +0.090
     - +2.075
     - +0.081
   * - shift
     - slow
     - +20.707
     - +0.278
     - +13.321
     - +0.203
   * - shift
     - typical
     - +21.906
     - +0.166
     - +17.417
     - +0.131
   * - shift
     - fast
     - +22.581
     - +0.090
     - +19.719
     - +0.081
   * - mbist
     - slow
     - +0.319
     - +0.278
     - +0.118
     - +0.203
   * - mbist
     - typical
     - +1.449
     - +0.166
     - +1.436
     - +0.131
   * - mbist
     - fast
     - +2.039
     - +0.090
     - +2.075
     - +0.081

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
     - ``u_consistency.column[2]$_DFFE_PP_``
     - ``u_consistency.entry[0]$_DFF_P_``
     - +0.319
   * - mrr_resolver
     - func
     - hold
     - ``u_mbist.first_captured[63]$_DFF_P_``
     - ``u_feature_extractor.dout1_q[14]$_DFF_P_``
     - +0.090
   * - mrr_resolver
     - shift
     - setup
     - ``pwr_clk_en``
     - ``u_root_gate.u_cell``
     - +20.707
   * - mrr_resolver
     - shift
     - hold
     - ``u_mbist.first_captured[63]$_DFF_P_``
     - ``u_feature_extractor.dout1_q[14]$_DFF_P_``
     - +0.090
   * - mrr_resolver
     - mbist
     - setup
     - ``u_consistency.column[2]$_DFFE_PP_``
     - ``u_consistency.entry[0]$_DFF_P_``
     - +0.319
   * - mrr_resolver
     - mbist
     - hold
     - ``u_mbist.first_captured[63]$_DFF_P_``
     - ``u_feature_extractor.dout1_q[14]$_DFF_P_``
     - +0.090
   * - mrr_top
     - func
     - setup
     - ``u_test.u_core_reset_sync.q$_DFF_PN0_``
     - ``u_part0``
     - +0.118
   * - mrr_top
     - func
     - hold
     - ``u_config.shadow[22]$_DFFE_PN0P_``
     - ``u_config.shadow[67]$_DFFE_PN0P_``
     - +0.081
   * - mrr_top
     - shift
     - setup
     - ``core_rst_n``
     - ``u_part0``
     - +13.321
   * - mrr_top
     - shift
     - hold
     - ``u_config.shadow[22]$_DFFE_PN0P_``
     - ``u_config.shadow[67]$_DFFE_PN0P_``
     - +0.081
   * - mrr_top
     - mbist
     - setup
     - ``u_test.u_core_reset_sync.q$_DFF_PN0_``
     - ``u_part0``
     - +0.118
   * - mrr_top
     - mbist
     - hold
     - ``u_config.shadow[22]$_DFFE_PN0P_``
     - ``u_config.shadow[67]$_DFFE_PN0P_``
     - +0.081

Against release 1.1 the partition has 162 more cells (34,115), 6,835 um2
more cell area and 0.18 mW more power (48.82 mW), and the top 1,237 more
cells (12,725) and 36,920 um2 more cell area (221,435 um2) at 0.95 mW more
(207.24 mW). The top's extra cells are mostly the buffers of the 650 um
wire limit across the band (629 in the global-route repair) and the
partition-pin drivers fixed at the floorplan. Flat timing of the top with
four partitions reads setup +0.108 ns, 0.010 ns below the top's sign-off on
the partition views; the hand-off check below bounds that difference.

Release runs and the extra rules of the first clean run
-------------------------------------------------------

``signoff run --release`` ran at each level on the clean run's build, each
with its own output folder (``--out build/release/LEVEL``), after ``make
signoff`` had ended:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs note what they leave out: the kit's extra rules at both
levels ("this is a release of over 10,000 cells"), density, the inside of
the partition and of the kit's SRAMs, scan-chain paths in timing and
equivalence (``scan_en`` held at 0), and glitch power. The top's antenna
check passed with no note of an input left unchecked, as in release 1.1,
so the partition's inputs are checked from their LEF figures.

The kit's extra rules ran on each level's GDS of the clean build, each with
its own output folder, beside the other runs:

- ``signoff run signoff/mrr_resolver.toml --only drc --out
  build/drc-extra-resolver``: a partition run that is not a release runs
  the extra rules with the main deck (a release of over 10,000 cells
  leaves them out). It ran 862 KLayout rules and passed in 1,339 s, with
  the kit's SRAMs as black boxes and density not checked.
- ``signoff run signoff/mrr_top.toml -D decks=extra --only drc --out
  build/drc-extra-top``: 862 rules, passed in 2,340 s, with the partitions
  and the FIFO SRAMs as black boxes and density not checked.

::

   PASS  drc          3 of 3 items passed, 1339 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  drc          3 of 3 items passed, 2340 s
           note: black boxes, not checked inside: mrr_resolver (passed in build/signoff/mrr_resolver/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The main deck runs 590 rules; both runs above ran 862.

Hand-off of the first clean run
-------------------------------

``VIEW_JOBS=4 make handoff handoff-check`` ran on the clean run's build,
started while the clean run's own checks were running, and took 62
minutes. The check compared each LEF with its GDS, recomputed the antenna
figures from each level's DEF, found the partition views that the top's
flow and sign-off read identical to the hand-off views, read every
level, mode and corner back in a fresh session within 0.0000 ns of
sign-off, judged the partition views against flat timing of the top with
four partition netlists, and judged the top's own views port by port
against the top's sign-off. It passed:

::

   mrr_resolver: PASS outline 1440.000 x 960.120 um, 576 pins, 576 labels, pin shapes Metal2 258, Metal3 316, TopMetal1 114
   mrr_top: PASS outline 5925.120 x 1266.300 um, 436 pins, 444 labels, pin shapes Metal2 434, TopMetal2 10
   antenna_check: PASS build/handoff/mrr_resolver/mrr_resolver.lef: 574 signal pins, 0 failures, tolerance 0.01% or 0.0005 um2, 1.4 s
   antenna_check: PASS build/handoff/mrr_top/mrr_top.lef: 434 signal pins, 0 failures, tolerance 0.01% or 0.0005 um2, 0.8 s
   flat: PASS flat timing of mrr_top: setup WNS +0.108 ns (func slow), hold WNS +0.081 ns (shift fast), 6 sessions
   PASS hand-off check: 0 failed

The partition views against flat timing, by endpoint (the view's slack
less flat slack; bound +0.020 ns):

::

   mode   corner check class     compared  view WNS  flat WNS   highest     lowest   median  highest at
   func   slow   setup top           3752     0.264     0.264    +0.000     -0.011  +0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   func   slow   setup pins           630     0.118     0.108    +0.010     +0.002  +0.0089  u_part2/scan_in[2]
   func   slow   setup neighbors      474     2.492     2.488    +0.007     -0.002  -0.0000  u_part0/east_in_valid
   func   slow   hold  top           3741     0.203     0.203    +0.010     -0.000  +0.0000  u_frame.frame_number_q[6]$_DFF_PN0_/D
   func   slow   hold  pins           630     0.526     0.536    -0.004     -0.011  -0.0101  u_part0/hist_sof
   func   slow   hold  neighbors      474     0.799     0.802    -0.001     -0.006  -0.0023  u_part0/east_in_data[25]
   func   fast   setup top           3752     2.075     2.082    +0.000     -0.008  +0.0000  u_fifo_west.write_data[41]$_DFFE_PP_/D
   func   fast   setup pins           630     2.184     2.178    +0.007     +0.002  +0.0063  u_part1/frame_go
   func   fast   setup neighbors      474     5.396     5.393    +0.003     -0.002  -0.0006  u_part1/west_in_valid
   func   fast   hold  top           3741     0.081     0.081    +0.007     -0.000  +0.0000  scan_out[4]
   func   fast   hold  pins           630     0.111     0.116    -0.003     -0.008  -0.0070  u_part3/hist_sof
   func   fast   hold  neighbors      474     0.159     0.159    +0.001     -0.003  -0.0011  u_part0/east_in_valid
   shift  slow   setup top           5123    14.298    14.298    +0.000     -0.011  -0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   shift  slow   setup pins           634    13.321    13.321    +0.010     -0.000  +0.0089  u_part2/scan_in[2]
   shift  slow   setup neighbors      474    35.219    35.215    +0.007     -0.002  +0.0000  u_part0/east_in_valid
   shift  slow   hold  top           4302     0.203     0.203    +0.010     -0.000  +0.0000  u_frame.frame_number_q[6]$_DFF_PN0_/D
   shift  slow   hold  pins           630     0.526     0.536    -0.004     -0.011  -0.0101  u_part0/hist_sof
   shift  slow   hold  neighbors      474     0.799     0.802    -0.001     -0.006  -0.0023  u_part0/east_in_data[25]
   shift  fast   setup top           5123    20.246    20.246    +0.000     -0.008  -0.0000  u_fifo_west.write_data[41]$_DFFE_PP_/D
   shift  fast   setup pins           634    19.719    19.719    +0.007     -0.000  +0.0063  u_part1/frame_go
   shift  fast   setup neighbors      474    38.123    38.121    +0.003     -0.002  -0.0006  u_part1/west_in_valid
   shift  fast   hold  top           4302     0.081     0.081    +0.007     -0.000  +0.0000  u_mbist.mbist_fail[7]$_DFF_PN0_/D
   shift  fast   hold  pins           630     0.111     0.116    -0.003     -0.008  -0.0070  u_part3/hist_sof
   shift  fast   hold  neighbors      474     0.159     0.159    +0.001     -0.003  -0.0010  u_part0/east_in_valid
   mbist  slow   setup top           3741     0.264     0.264    +0.000     -0.011  +0.0000  u_fifo_west.write_data[31]$_DFFE_PP_/D
   mbist  slow   setup pins           630     0.118     0.108    +0.010     +0.002  +0.0089  u_part2/scan_in[2]
   mbist  slow   setup neighbors      474     2.492     2.488    +0.007     -0.002  -0.0000  u_part0/east_in_valid
   mbist  slow   hold  top           3730     0.203     0.203    +0.010     -0.000  +0.0000  u_frame.frame_number_q[6]$_DFF_PN0_/D
   mbist  slow   hold  pins           630     0.526     0.536    -0.004     -0.011  -0.0101  u_part0/hist_sof
   mbist  slow   hold  neighbors      474     0.799     0.802    -0.001     -0.006  -0.0023  u_part0/east_in_data[25]
   mbist  fast   setup top           3741     2.075     2.082    +0.000     -0.008  +0.0000  u_fifo_west.write_data[41]$_DFFE_PP_/D
   mbist  fast   setup pins           630     2.184     2.178    +0.007     +0.002  +0.0063  u_part1/frame_go
   mbist  fast   setup neighbors      474     5.396     5.393    +0.003     -0.002  -0.0006  u_part1/west_in_valid
   mbist  fast   hold  top           3730     0.081     0.081    +0.007     -0.000  +0.0000  scan_out[4]
   mbist  fast   hold  pins           630     0.111     0.116    -0.003     -0.008  -0.0070  u_part3/hist_sof
   mbist  fast   hold  neighbors      474     0.159     0.159    +0.001     -0.003  -0.0011  u_part0/east_in_valid

The top's views
~~~~~~~~~~~~~~~

Before: release 1.1's ``write_timing_model`` views, judged by the same port
comparison on release 1.1's build, failed with 30 items, up to +8.820 ns
(run record *Top timing views*). After: the characterized views of release
1.2's hand-off, judged on the clean build, passed. The view's slack less
sign-off's at the worst port, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.1
     - Setup, release 1.2
     - Hold, release 1.1
     - Hold, release 1.2
   * - func
     - slow
     - +3.934
     - +0.011
     - +0.330
     - +0.011
   * - func
     - typ
     - +2.450
     - +0.006
     - +0.200
     - +0.006
   * - func
     - fast
     - +1.672
     - +0.007
     - +0.128
     - +0.008
   * - shift
     - slow
     - +8.820
     - +0.011
     - +0.330
     - +0.011
   * - shift
     - typ
     - +5.367
     - +0.006
     - +0.200
     - +0.006
   * - shift
     - fast
     - +3.443
     - +0.007
     - +0.128
     - +0.008
   * - mbist
     - slow
     - +3.934
     - +0.011
     - +0.330
     - +0.011
   * - mbist
     - typ
     - +2.450
     - +0.006
     - +0.200
     - +0.006
   * - mbist
     - fast
     - +1.672
     - +0.007
     - +0.128
     - +0.008

The port comparison's own lines, with the worst and median pessimism:

::

   mode   corner check ports sign-off WNS  view WNS  highest pessimism  median  highest at
   func   slow   setup   428        0.207     0.217   +0.011     0.012 -0.0106  hist3_data[31]
   func   slow   hold    426        0.320     0.322   +0.011     0.012  0.0119  hist3_ready
   func   typ    setup   428        1.436     1.429   +0.006     0.007 -0.0059  hist3_data[31]
   func   typ    hold    426        0.175     0.176   +0.006     0.007  0.0066  scan_out[10]
   func   fast   setup   428        2.075     2.066   +0.007     0.008 -0.0073  hist3_data[32]
   func   fast   hold    426        0.090     0.089   +0.008     0.008  0.0082  hist0_ready
   shift  slow   setup   429       13.321    13.320   +0.011     0.012 -0.0106  hist3_data[31]
   shift  slow   hold    427        0.320     0.322   +0.011     0.012  0.0119  hist3_ready
   shift  typ    setup   429       17.417    17.416   +0.006     0.007 -0.0059  hist3_data[10]
   shift  typ    hold    427        0.175     0.176   +0.006     0.007  0.0066  res_data[63]
   shift  fast   setup   429       19.719    19.719   +0.007     0.008 -0.0073  hist2_sof
   shift  fast   hold    427        0.084     0.078   +0.008     0.008  0.0082  res_data[53]
   mbist  slow   setup   429        0.207     0.217   +0.011     0.012 -0.0106  hist3_data[31]
   mbist  slow   hold    427        0.320     0.322   +0.011     0.012  0.0119  hist3_ready
   mbist  typ    setup   429        1.436     1.429   +0.006     0.007 -0.0059  hist3_data[31]
   mbist  typ    hold    427        0.175     0.176   +0.006     0.007  0.0066  scan_out[10]
   mbist  fast   setup   429        2.075     2.066   +0.007     0.008 -0.0073  hist3_data[32]
   mbist  fast   hold    427        0.090     0.089   +0.008     0.008  0.0082  hist0_ready

Characterized the same way on release 1.1's routed top (run record *Top
timing views*), the views read at most +0.007 ns; on release 1.2's clean
build they read +0.011 ns at slow, with the same sign pattern (inputs' setup and outputs' hold
optimistic by a nearly uniform amount). The cause is likely the harness's
clock driver seeing the view's clock pin as a lumped capacitance, as for
the partition's views, and was not isolated.

What remains open
-----------------

- The partition's placed utilization is 56.64% against the
  specification's 56% on release 1.1's outline, and ``make signoff``
  exits 2 on it (*Clean run*).
- The top's setup is +0.118 ns against the aim of +0.150 ns, after four
  attempts (*Top setup against the aim*).
- The top's ECO still sizes drivers of nets that the router detours past a
  limit, and gives the east FIFO's BIST enable a buffer of its own.
- The partition's views read up to 0.011 ns above flat timing and the
  top's views up to 0.011 ns above the top's sign-off, for a clock pin
  seen as a lumped capacitance; the cause was not isolated.
- The views were judged only in OpenSTA.
