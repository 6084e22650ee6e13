Release 1.4
===========

Release 1.4 of Salzwedel-MRR recovers standard-cell area at both levels by
cause and spends part of it on spare cells for metal-only fixes. The RTL
and the testbench are those of release 1.3, and nothing here changes the
function.

Release 1.4 is the design of commit 2202f1d. ``make -j2 signoff`` on a
fresh clone of that commit, with an empty ``build/``, rebuilt both levels,
ended ``SIGNOFF PASS`` at both, passed every own check with the stuck-at
patterns and their gate-level check, and exited 0 (section *Clean run*).
On its build ``signoff run --release``, the kit's extra DRC rules and the
hand-off check passed at both levels (section *Release runs, extra rules
and hand-off of the release*).

The record first covers the working build of commit 47ccd71, which carries
the area recovery and the spare cells, and whose hand-off check failed on
the top's views at two scan inputs. Commit f1bf495 brings the top's input
port buffers back to their pins (section *The top's input port buffers*)
and commit 2202f1d renews the runs table; the partition is unchanged by
them, byte for byte. Figures in the tables of *Area by origin*, *Timing*
and *Power and drop* are the clean run's unless a column names another
build.

Where the area went in release 1.3
----------------------------------

``make area-table`` (``scripts/area_origin.py``) splits each level's cells
and area by origin from the stage databases and logs, and checks that the
rows add up to the databases and to the sign-off run's figures. The tables
of release 1.3 are in ``runs/area/release-1.3/``, those of the working
build in ``runs/area/working-47ccd71/`` and those of the clean run of
release 1.4 in ``runs/area/release-1.4/``. The largest origins beyond the RTL's own
logic were:

.. list-table::
   :header-rows: 1

   * - Level
     - Origin
     - Cells
     - Area, um2
     - Share
     - Cause
   * - partition
     - scan twins
     - (swap)
     - 66,276
     - 11.7%
     - mux-D scan on 4,566 registers; needed for the test coverage
   * - partition
     - tie cells
     - 4,381
     - 31,796
     - 5.6%
     - the floorplan's tie repair gives every constant pin its own tie:
       3,927 ``RESET_B`` pins of registers without reset and 454 other
       pins, mostly SRAM mask and BIST inputs
   * - partition
     - clock tree
     - 985
     - 23,146
     - 4.1%
     - the tree builder took ``sg13g2_buf_8`` for all 677 leaf buffers,
       each driving at most 8 registers within 50 um
   * - partition
     - fanout repair
     - 2,604
     - 20,768
     - 3.7%
     - the kit's fanout limit of 8 on ``scan_en``, the resets, the test
       and BIST controls; needed
   * - partition
     - hold repair
     - 629
     - 10,356
     - 1.8%
     - port inputs with a zero minimum budget and SRAM ``A_DIN`` hold;
       needed
   * - top
     - wire-length repeaters
     - 1,733
     - 39,986
     - 18.0%
     - ``sg13g2_buf_8`` repeaters at the 650 um spacing derived for
       ``sg13g2_buf_4``; ``sg13g2_buf_8`` keeps a 0.25 ns edge over 1,130 um
   * - top
     - scan twins
     - (swap)
     - 19,929
     - 9.0%
     - mux-D scan on 1,373 registers; needed
   * - top
     - tie cells
     - 1,241
     - 9,007
     - 4.1%
     - as in the partition: 813 ``RESET_B`` pins, 258 FIFO SRAM mask and
       delay pins, the unused partition inputs
   * - top
     - clock tree
     - 607
     - 11,893
     - 5.4%
     - 145 leaf buffers at ``sg13g2_buf_8``

The tie cells came to light in the place log, where they showed as one
``sg13g2_tiehi`` per register, and in the master count of the routed
partition (4,379 ``sg13g2_tiehi`` against 4,565 scan flops). The top's
repeaters came from comparing the wire-length derivation in the back-end
notes (section *Wire length*) with the masters that placement's wire repair
took: 1,620 of the top's 1,756 ``wire`` repeaters were ``sg13g2_buf_8``.

Recoveries
----------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Area (final)
     - Cost
   * - Ties shared: after a first global placement without timing, the loads
       of each tie master are gathered in squares of 50 um, split into
       groups of at most 8 (the kit's fanout limit), and each group keeps
       one tie at its centre (``share_ties`` in ``flow/scripts/area.tcl``)
     - a constant needs one driver per eight pins, not one per pin
     - partition 4,381 to 748 ties, -26,367 um2; top 1,241 to 223,
       -7,388 um2
     - none measured; the farthest load of a shared tie lies 87 um from it
       at the top
   * - Clock leaf buffers at ``sg13g2_buf_4`` at both levels
       (``-sink_clustering_buffer``)
     - a leaf drives at most 8 registers within 50 um
     - partition leaves -6,127 um2, top -1,214 um2
     - partition register skew 0.496 to 0.670 ns, port-register skew 0.313
       to 0.469 ns (sign-off's bound with macros is 0.5 ns); clock slew at
       typical 52.9 to 60.7 ps (partition), 59.6 to 94.6 ps (top), bound
       150 ps
   * - Top wire repair at 1,100 um, the ``sg13g2_buf_8`` figure rounded
       down, with any buffer allowed as before
     - the top's repair takes ``sg13g2_buf_8``, whose edge stays within
       0.25 ns over 1,130 um
     - -20,907 um2 (1,733 to 814 repeaters)
     - 209 more antenna diodes on the longer wires (+1,138 um2); top setup
       +0.187 to +0.177 ns
   * - The partition's global-route repairs of slew, capacitance and
       length bar ``sg13g2_buf_8`` and larger, as its placement repair did;
       timing repair may still use them
     - the limits need no larger repeater than the one the 650 um derives
       from
     - wire-length repeaters -1,090 um2
     - none measured

Three ideas were tried and left out:

- The top's placement repeaters held to ``sg13g2_buf_4`` at 650 um, as in
  the partition (on release 1.3's partition views). It saved about 11,000
  um2 at placement against the same flow with any repeater, but after the
  global-route repair 231 endpoints missed setup by up to 1.708 ns (184
  endpoints and 0.902 ns with that repair left free to take any buffer),
  against 20 endpoints and 0.920 ns in release 1.3, and timing repair had
  not converged after 20 minutes. Both runs were stopped.
- ``repair_timing -recover_power 100`` at the top's global route, to size
  down cells on paths with slack. After 2,700 iterations in about 7
  minutes it had resized 279 cells for under 0.05% of the area. The run was
  stopped.
- Tie sharing before any placement, on the scan stage's rough positions. In
  the partition it worked, but at the top the loads of one shared tie ended
  up to 1,090 um apart once placed. Sharing after the timing-driven
  placement crashed ``repair_design`` (signal 11 in
  ``dbNetwork::net``), so the flow now shares the ties after a first
  placement without timing, before the resizer first runs.

Area by origin, before and after
--------------------------------

Final standard-cell area in um2, as the sign-off run counts it, from the
tables in ``runs/area/``, each figure rounded on its own, so a column can
differ from its total by 2 um2.

.. list-table::
   :header-rows: 1

   * - Origin
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - synthesis
     - 394,950
     - 394,950
     - 103,697
     - 103,697
   * - scan twins
     - 66,276
     - 66,276
     - 19,929
     - 19,929
   * - tie cells
     - 31,796
     - 5,429
     - 9,007
     - 1,618
   * - placement repair: port and macro-output buffers
     - 5,109
     - 5,037
     - 6,068
     - 6,660
   * - placement repair: fanout
     - 20,768
     - 22,125
     - 6,343
     - 6,392
   * - placement repair: slew and capacitance
     - 4,623
     - 7,650
     - 9,827
     - 8,232
   * - placement repair: wire length
     - 6,804
     - 5,714
     - 39,986
     - 18,993
   * - clock tree
     - 23,146
     - 16,816
     - 11,893
     - 11,460
   * - hold repair
     - 10,242
     - 10,086
     - 7,508
     - 6,613
   * - antenna diodes
     - 1,796
     - 1,829
     - 2,504
     - 3,598
   * - other (partition drivers, timing repair, clock gates, ECO)
     - 492
     - 438
     - 5,269
     - 5,764
   * - **before spare cells**
     - **566,002**
     - **536,348** (-5.24%)
     - **222,030**
     - **192,958** (-13.09%)
   * - spare cells
     - 0
     - 13,731
     - 0
     - 8,622
   * - total
     - 566,002
     - 550,079
     - 222,030
     - 201,580

Both levels meet the aim of at least 3% less area before spare cells
(partition at most 549,000 um2, top at most 215,300 um2). The top's column
is the clean run's; in the working build of commit 47ccd71 the top held
192,796 um2 before spares (-13.17%). Bringing the input port buffers to
their pins (section *The top's input port buffers*) cost 162 um2 in all
(201,580 against 201,418 um2). The partition's
slew repair grew by 3,021 um2 and its fanout repair by 1,357 um2 with the
new placement; the tables do not tell which nets moved.

Spare cells
-----------

The specification's physical section (*Spare cells*) gives the contents of
a cluster and the reasons for each master. Each cluster holds 14 cells,
159.7 um2. Every input is tied but one: the register's clock pin hangs on
the register clock. With its clock tied, OpenSTA's ``check_setup`` counted
the 40 spare registers of the first trial as unclocked register pins, which
sign-off's ``constrained`` check does not accept, and neither case
analysis nor ``set_disable_timing`` on the register cleared it. ``scripts/spare_cells.py`` passed every check on both routed
databases: complete clusters, masters, inputs on ties of their own cluster
(the register's clock on ``core_clk``), outputs open, at most 8 loads per
tie, every cell ``FIRM``, and every cell with the master, place and
orientation it had at placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid, pitch
     - Clusters
     - Cells, area
     - Farthest cell from a spare of each kind
   * - partition
     - 12 by 8, 119.2 by 119.1 um
     - 86
     - 1,204, 13,731 um2
     - 124 to 129 um
   * - top (band)
     - 30 by 2, 195.5 by 117.2 um
     - 54
     - 756, 8,622 um2
     - 1,121 to 1,126 um, from the port strip's input buffers over the
       partitions

The first partition build put 40 clusters on a 200 um grid and placed at
55.05%, which reads 55% against the specification's 56%. The pitch of
130 um asked for (119.2 by 119.1 um on the core) brings the placed
utilization to 55.83%. The top's clusters stay at 200 um, as the top has
no utilization target and its band is where its logic sits.

The stuck-at fault list of the whole block counts the spare cells' 30,248
faults (23,334 collapsed) in a line of their own, 14,726 tied and 15,522
unused, all proved untestable. Test coverage is the same with and without
them; fault coverage is 92.36% with them and 95.42% without.

Utilization and outline
-----------------------

``make check-outline``: the partition places at 55.83% with its spare cells
(release 1.3: 56.44%) and 58.18% after routing (59.35%), on the same die of
1,440.00 by 960.12 um. This is below the bound of 56.20% and reads 56%
against the specification.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - setup, func at slow (sign-off)
     - +0.268 ns
     - +0.326 ns
     - +0.187 ns
     - +0.177 ns
   * - hold, at fast (sign-off)
     - +0.081 ns
     - +0.081 ns
     - +0.087 ns
     - +0.080 ns
   * - capture setup at slow
     - +20.829 ns
     - +20.457 ns
     - +13.843 ns
     - +13.737 ns
   * - register clock latency at slow
     - 2.156 ns
     - 2.066 ns
     - 4.183 ns
     - 4.329 ns
   * - port-register skew
     - 0.313 ns
     - 0.469 ns
     - 0.346 ns
     - 0.441 ns

``make functional-paths`` names each level's worst path in ``func`` on the
layout and parasitics of its sign-off run, and the worst one that neither
starts at a scan input nor ends at a scan output:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Worst path
     - Worst functional path
   * - top, setup at slow
     - ``u_fifo_west.in_ready[1]`` to ``u_fifo_west.write_data[24]``,
       +0.177 ns
     - the same
   * - top, hold at fast
     - ``u_fifo_east.write_data[43]`` to ``A_DIN[43]`` of the east FIFO
       SRAM, +0.080 ns
     - the same
   * - partition, setup at slow
     - ``A_DOUT[0]`` of ``u_hist_ram0`` to ``u_mbist.first_captured[0]``,
       +0.326 ns
     - the same
   * - partition, hold at fast
     - ``u_west_sender.out_data[32]`` to ``west_out_data[32]``, +0.081 ns
     - the same

These are the clean run's paths. In the working build of commit 47ccd71
the top's worst path was a scan path, ``scan_in[3]`` to
``u_part0/scan_in[3]`` at +0.177 ns, one endpoint above the worst
functional path (``A_DOUT[30]`` of the west FIFO SRAM to
``u_mbist.u_engine.first_captured[30]``, +0.182 ns). In the clean run no
scan path ranks above the worst functional path at either level. The
scan inputs are still timed at the functional period, because the scan
flop's setup check on its scan data input does not depend on the scan
enable; the partition's views were left as they are, so the top keeps
budgeting its scan inputs at 3.6 ns in every mode.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - full-load power (sign-off)
     - 48.82 mW
     - 45.47 mW
     - 207.27 mW
     - 194.25 mW
   * - of it, clock network
     - 15.92 mW
     - 12.07 mW
     - 6.01 mW
     - 6.07 mW
   * - static drop (sign-off)
     - 0.088%
     - 0.080%
     - 0.786%
     - 0.734%

Full-load power fell by 6.9% in the partition and 6.3% at the top, mostly
in the partition's clock leaves. ``make power`` (typical corner, activity
of the gate-level simulation) reads:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3, cells
     - 1.4, cells
     - 1.4, top's own cells
     - 1.4, ratio (limit)
   * - full load
     - 185.17 mW
     - 172.54 mW
     - 12.12 mW
     - \-
   * - partial load
     - 51.57 mW
     - 49.49 mW
     - 9.25 mW
     - 28.7% (35%)
   * - idle
     - 5.22 mW
     - 6.60 mW
     - 6.57 mW
     - 3.8% (15%)

The idle figure rose while every other one fell. It is almost all the top's
own clock. An OpenSTA session outside the flow loaded the power run's
netlists, parasitics and idle trace for both builds and summed the top's
instances by kind: the top's clock tree
drew 4.09 mW against 3.10 mW in release 1.3, its registers 2.03 mW against
2.02 mW, and its 54 spare registers on ``core_clk`` 0.40 mW. Two trials of the top's clock-tree stage on this build's placed top
separate the causes. With the spare registers taken off ``core_clk`` the
tree held 522 buffers (10,166 um2) against 652 (11,460 um2) in the build,
so reaching the 54 spare registers spread along the band costs 130 clock
buffers. With the tree builder's own leaf buffers instead of
``sg13g2_buf_4`` it held 653 buffers (12,862 um2). The partitions' spare
registers hang on the gated register clock and draw nothing in idle. A
third trial hung each of the top's spare registers on the clock of its
nearest register (29 on ``core_clk``, the rest on the FIFO, merge, APB and
BIST clocks) and built 620 buffers: most of the cost is the isolated sinks
themselves, one leaf or branch for each, whatever clock they take. Idle
stays at a quarter of its limit, and the build keeps the spare registers on
``core_clk``.

Sign-off and own checks
-----------------------

Each ran once on the working build, one after another, not inside one
``make signoff``:

- ``signoff run --record`` at both levels: ``SIGNOFF PASS mrr_resolver: 29
  passed`` and ``SIGNOFF PASS mrr_top: 30 passed``. ``equiv``, ``rtl``,
  ``structure``, ``gatesim`` and ``constrained`` pass with the spare cells
  in the netlists. The partition's first run failed only ``record``
  (cell area 5.5008e+05 and power 45.468 mW against the recorded
  release 1.3 figures), which ``--record`` renewed in ``runs/signoff.csv``.
- ``check-outline``, ``scan-shift-resolver``, ``scan-shift-top`` (86 and
  54 spare registers counted outside the chains), ``four-state``,
  ``power``, ``ir-maps``, ``sram-enable`` (26 of 26 rules), ``march``:
  PASS.
- ``flat-timing``: PASS, setup +0.168 ns from ``scan_in[3]`` into
  ``u_part0``'s ``separation_q[7]``, hold +0.080 ns. Its first run failed
  in every session: the list of unannotated drivers named the spare
  cells' open outputs, whose net OpenSTA gives as ``NULL``, and the script
  took that for a net. It now counts them as drivers without loads.
- ``make atpg``: 1,634 patterns (release 1.3: 1,670), 74.76 ms at 25 MHz.
  Test coverage of the whole block 98.31% (collapsed 97.96%), the
  partition alone 98.43% (98.10%), ``u_part0`` to ``u_part3`` 98.39% to
  98.46%, the top's own cells 96.84%.
- ``make atpg-check``: PASS. All 1,634 patterns pass on the routed
  netlists (29,103,784 compares); 200 of 200 sampled detected faults fail
  a pattern; 40 sampled untestable faults, 10 of them on spare cells,
  pass every pattern; one flipped expected bit gives one mismatch. The
  converted ``sg13g2_dfrbp_1`` model matched the kit's in 15,994
  compares.
- ``scripts/spare_cells.py`` on both routed databases: PASS.

Hand-off, release runs and extra rules on the working build
-----------------------------------------------------------

These ran on the working build of commit 47ccd71 ahead of the release,
each with its own output folder:

- ``signoff run --release``: ``SIGNOFF PASS mrr_resolver: 30 passed`` and
  ``SIGNOFF PASS mrr_top: 31 passed``.
- The kit's extra DRC rules (``--only drc``, the top with ``-D
  decks=extra``): PASS at both levels, partition in 1,029 s, top in
  1,784 s, with the SRAMs and partitions as black boxes and density not
  checked.
- ``VIEW_JOBS=4 make handoff handoff-check``: the hand-off, the spare-cell
  lists and reports included, was written, and its check **failed** on 8
  items. The partition's views read within 0.010 ns of flat timing in every
  mode, as in release 1.3, and the antenna figures pass. The top's own
  Liberty views read at most 0.010 ns above sign-off for setup, but for
  hold at ``scan_in[6]`` they read 0.033 ns above sign-off at slow and
  0.026 ns at typical in all four modes, against the check's bound of
  0.020 ns (0.017 ns at fast, within). At slow in ``func`` the two ports
  beyond the bound are ``scan_in[6]`` (view 1.625 ns, sign-off 1.593 ns)
  and ``scan_in[7]`` (1.698 and 1.666 ns); the next port reads 0.011 ns
  above.
  Release 1.3 read at most 0.012 ns. Both ports enter ``u_part1``, as its
  chains 2 and 3. The partition's wider clock spread, the first suspect,
  was not the cause; the next section gives it.

::

   ports func slow hold: the view reads +0.033 ns above sign-off at scan_in[6], and 2 ports beyond 0.020 ns
   ports func typ hold: the view reads +0.026 ns above sign-off at scan_in[6], and 2 ports beyond 0.020 ns
   FAIL hand-off check: 8 failed

The top's input port buffers
----------------------------

The hand-off check of the first working build (commit 47ccd71) failed on 8
items: the top's own Liberty views read hold at ``scan_in[6]`` and
``scan_in[7]`` 0.033 ns above sign-off at slow and 0.026 ns at typical in
all four modes, against the check's bound of 0.020 ns (``scan_in[6]`` at
slow in ``func``: view 1.625 ns, sign-off 1.593 ns).

The cause was the pin capacitance that the characterization wrote for these
inputs: ``scan_in[4]`` to ``scan_in[7]`` carried 0.101, 0.112, 0.174 and
0.173 pF (release 1.3: 0.008 to 0.016 pF; no other input of the build
above 0.05 pF beside the clock pins and ``test_mode``). Their buffers from
``buffer_ports`` sat 907 to 924 um from their pins, on the line to
``u_part1``, where release 1.3 had them 53 to 74 um away. The view gives
that wire as one lumped capacitance, so the harness's driver is timed into
all of it without the wire's resistance and reaches the pin later than in
sign-off, which is optimistic for hold. 45 of the top's 429 port buffers
lay more than 100 um from their pins (23 in release 1.3), 15 of them on
inputs.

The fix (commit f1bf495): after the timing-driven global placement, a level
that sets ``port_buffer_reach`` has each input's only buffer that lies
farther from its pin moved to the point of the core nearest the pin, and
detailed placement seats it; the top sets 100 um (*Back end*, section
*Port buffers*). 15 buffers moved, the farthest from 925 um. The
partition does not set it, and its placement was byte-identical. The top's
setup at global route read +0.086 ns (+0.101 ns before), with no overflow.
On the working build the top's sign-off run passed with setup +0.177 ns
and hold +0.080 ns, 201,580 um2 and 194.25 mW; ``record`` failed on
excepted endpoints (3,660 against 3,672 recorded) until ``--record``
renewed ``runs/signoff.csv`` (commit 2202f1d). In that build every input's
buffer lies within 99 um of its pin, ``scan_in[4]`` to ``scan_in[7]``
carry 0.0055 to 0.0062 pF, and ``handoff_check.py --ports-only`` passed:
the view read no port more than 0.010 ns above sign-off. Output buffers
were left where placement puts them (up to 735 um from the pin, at
``mbist_fail[9]``), since an output's arcs drive the wire to its pin.

Clean run
---------

The runs table (``runs/signoff.csv``) was committed first, with the top's
figures of ``signoff run --record`` on the working build after the fix
(commit 2202f1d). ``make -j2 signoff`` then ran on a fresh clone of commit
2202f1d with an empty ``build/`` folder, started at 01:51:03 UTC, and
nothing in the clone was edited while it ran. An earlier clean run of
commit f1bf495 was stopped during the top's routing, once the working
build's top sign-off had failed ``record`` on the old runs table.

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS outline: utilization 55.83% placed, 58.18% routed; die 1440.00 x 960.12 um (1.4998); channels 29.76 29.76 29.76 um
   PASS flat timing of mrr_top: setup WNS +0.177 ns (func slow), hold WNS +0.078 ns (func fast), 8 sessions
   four-state: PASS
   scan shift: PASS
   march: PASS
   atpg: wrote 1640 patterns to build/atpg/flat in 180.6 s
   atpg: wrote 1077 patterns to build/atpg/partition in 39.0 s
   atpg check: clean run: 1640 patterns, 1911257 cycles, 29225684 compares, 0 mismatches in 0 patterns, 451 s, 4236 cycles/s on 4 threads
   atpg check: flipped bit: scan_out[13] unload character 976 of pattern 920, 1 mismatch in pattern 920
   atpg check: detected sample: 200 faults (seed 1, stratified: detected_chain 50, detected_sim 150), 200 failed a pattern, 0 did not, 95 s
   atpg check: untestable sample: 40 faults (spare 10, untestable_redundant 10, untestable_tied 10, untestable_unused 10), [...] 40 passed, 0 failed, 333 s
   atpg check: PASS

   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   POWER PASS: full 172.54 mW, idle 3.8% (max 15), partial 28.7% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.082% (max 0.32), mrr_top 0.751% (max 1.28)
   make signoff exit 0 at 2026-12-27T05:27:24Z

Both levels ended ``SIGNOFF PASS``, the ``record`` check included, every
own check passed, the patterns were generated and checked on the routed
netlists, and ``make signoff`` exited 0, 216 minutes after the start.

The clean build equals the working build after the fix: every database of
both levels from synthesis to the final one, the final DEF, the
partition's abstract and views, and the top's hand-off Liberty views, LEF
and netlists compare byte for byte. The partition is also byte for byte
the one of the working build of commit 47ccd71.

Stuck-at patterns of the clean run: 1,640 patterns (1,634 in the working
build of commit 47ccd71, whose top netlist differed in its port buffers),
75.03 ms at 25 MHz. Test coverage of the whole block 98.31% (collapsed
97.96%), the partition alone 98.43% (98.10%), ``u_part0`` to ``u_part3``
98.41% to 98.43%, the top's own cells 96.81%. Fault coverage of the whole
block 92.36% (collapsed 90.56%) with the spare cells' faults and 95.42%
(94.09%) without them.

.. list-table:: Stage times of the clean run, with two make jobs, beside the working build's runs
   :header-rows: 1

   * - Stage
     - Partition, s
     - Top, s
   * - synthesis
     - 49
     - 17
   * - scan insertion
     - 92
     - 24
   * - placement
     - 158
     - 434
   * - clock tree
     - 90
     - 56
   * - global route
     - 239
     - 593
   * - routing
     - 1,311
     - 1,230
   * - ECO, three rounds
     - 840
     - 1,141
   * - views (extraction, abstract, characterization)
     - 272
     - \-

.. image:: img/release-1.4-partition-routed.png
   :width: 600

.. image:: img/release-1.4-top-routed.png
   :width: 900

The stage times ran long against release 1.3's clean run (routing 1,185
and 718 s) because the working build's top rebuild, its sign-off runs and
its hand-off views ran on the same machine at the same time, and from the
top's sign-off on the release runs, the extra rules and the hand-off views
below ran beside the own checks.

Release runs, extra rules and hand-off of the release
-----------------------------------------------------

Each of these ran on the clean run's build with its own output folder,
started once both of its sign-off runs had ended and beside the own checks
of ``make signoff``:

- ``signoff run signoff/mrr_resolver.toml --release --out
  build/release/mrr_resolver``, then the top's: ``SIGNOFF PASS
  mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels,
  faults`` and ``SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen,
  rebuilt, faults``. They note what they leave out, as in release 1.3: the
  kit's extra rules ("this is a release of over 10,000 cells"), density,
  the inside of the partition and of the kit's SRAMs, scan-chain paths in
  crossings and equivalence (``scan_en`` held at 0), and glitch power.
- ``signoff run signoff/mrr_resolver.toml --only drc --out
  build/drc-extra-resolver`` (a partition run that is not a release runs
  the extra rules with the main deck): ``PASS drc 3 of 3 items passed,
  2614 s``, with the kit's SRAMs as black boxes and density not checked.
- ``signoff run signoff/mrr_top.toml -D decks=extra --only drc --out
  build/drc-extra-top``: ``PASS drc 3 of 3 items passed, 4489 s``, with the partitions and the
  FIFO SRAMs as black boxes and density not checked.
- The hand-off views: ``VIEW_JOBS=3 make handoff-resolver`` once the
  partition's sign-off had ended, then ``VIEW_JOBS=3 make handoff-top``.
  The check, the command of ``make handoff-check`` with ``--jobs 4``
  (``scripts/handoff_check.py --handoff build/handoff --build build
  --signoff-out build/signoff --jobs 4``), ran on these views before the
  stuck-at patterns were copied into the hand-off, which the check does
  not read: ``PASS hand-off check: 0 failed``. The partition's views read
  no endpoint more than 0.009 ns above flat timing; the top's views read
  no port more than 0.010 ns above sign-off (``hist0_sof`` for setup and
  ``scan_out[2]`` for hold at slow in ``func``), where the working build of
  commit 47ccd71 had read 0.033 ns; the views that the top's flow and
  sign-off read are identical to the hand-off's; both abstracts match
  their GDS, and their antenna figures pass against each level's DEF.
  The stuck-at patterns and their reports were then copied into the
  hand-off by ``make handoff`` once ``make signoff`` had ended.

What remains open
-----------------

- The top's idle power grew from 2.8% to 3.8% of full load, and the
  partition's port-register skew to 0.469 ns (see *Power and drop* and
  *Timing*).
- Collapsed test coverage of the whole block stays at 97.96%, below 98%.
- The top's farthest cells lie 1.1 mm from a spare, in the port strip over
  the partitions, which holds only port buffers, ties and diodes.
- The scan inputs are still timed in ``func`` and ``mbist``.
- Only the top's input port buffers are brought back to their pins. The
  top's output buffers lie up to 735 um from their pins, and the
  partition's port buffers up to 315 um (inputs) and 520 um (outputs);
  their views are within the hand-off check's bounds.
- The top's global-route repair ran 20 minutes in trials on release 1.3's
  partition views against 3 minutes for release 1.3's own script; the
  cause was not found (593 s in the clean run).
