Release 1.1
===========

Release 1.1 of Salzwedel-MRR is the design of commit 8915cb7. The RTL and
the partition's layout are those of release 1.0. The partition's timing
views and both abstracts are new, and the top was built again on them, so
its layout differs from release 1.0.

What changed from 1.0
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Effect
   * - The partition's Liberty views are characterized from the routed
       partition in every mode (``characterize.tcl``, ``view_liberty.py``)
     - ``write_timing_model``'s views read up to 1.83 ns above flat timing
       (shift) and 0.39 ns (func), because they dropped the derating, had
       scalar arcs, one delay arc per output and the functional mode only
     - the top on the views reads at most 0.011 ns above flat timing, in
       every mode at slow and fast
   * - Flat timing reads one SPEF that joins both levels
       (``merge_spef.py``), and takes a partition input's slack from the
       worst path through its loads
     - read apart, each net across a partition pin lost the other level's
       wires, and the pins' slack property read up to 0.32 ns high
     - a reference that the views can be judged against
   * - Both abstracts carry antenna figures (``lef_antenna.py``), which the
       hand-off check recomputes from each level's DEF
       (``antenna_check.py``)
     - ``write_abstract_lef`` writes none, so a chip's antenna check could
       not see a partition input
     - 574 partition pins and 434 top pins with figures, equal to the DEF's
   * - The top was rebuilt on the new views and abstract
     - the flow and sign-off read the partition's views
     - the top's sign-off now times ``scan_in`` into the partitions, which
       the old views left without arcs
   * - The top's ECO repairs port paths against budgets 0.35 ns tighter,
       puts repeaters on critical wires from 300 um, sizes up single-drive
       gates on nets over a limit, and skips pin swaps
     - on the rebuilt top, sign-off missed by 0.130 ns at ``scan_in[1]``
       into ``u_part0``, which the flow read as +0.176 ns, and by 0.260 ns
       on a band path whose pin swap repair judged on wire load models
     - sign-off setup +0.045 ns, hold +0.093 ns
   * - The hand-off check bounds the views at 0.020 ns above flat timing in
       every mode, and checks that the top was signed off with the
       handed-off views
     - the old tolerance of 0.30 ns exceeded the partition's setup margin,
       and shift was not judged
     - fails on release 1.0's views, passes on 1.1's
   * - Larger layout pictures and two zooms of the top
     - the old pictures were 480 pixels wide
     - ``runs/img``
   * - The histogram pins' layer
     - the back-end notes said Metal4, the pins are on Metal2, and
       ``hist_pin_layer`` was unused
     - setting removed, notes corrected

Partition views against flat timing
-----------------------------------

The causes of release 1.0's gap, and their sizes, are listed in the
back-end notes (section *Partition timing views*). Both tables come from
``scripts/handoff_check.py``, which times the top on the partition's
Liberty views and compares every endpoint with flat timing of the top with
four partition netlists on one joined SPEF. A column gives the view's slack
less flat slack: ``highest`` is the most optimistic endpoint, ``lowest`` the
most pessimistic, and the median is over the class. The classes are the
top's own endpoints, the partition inputs that the top drives, and the
neighbor inputs that another partition drives across a channel.

Before: release 1.0's hand-off views on release 1.0's layouts, judged
against the joined flat timing (the check failed, 1,039 items, among them
every signal pin of both abstracts for want of antenna figures). This run
came before the columns were renamed, so ``optimism`` stands for
``highest`` and ``pessimism`` for ``lowest``:

::

   mode   corner check class     compared  view WNS  flat WNS  optimism  pessimism   median  most optimistic at
   func   slow   setup top           3752     0.278     0.200    +0.091     -0.001  +0.0000  u_mbist.low_seen[1]$_DFF_PN0_/D
   func   slow   setup pins           630     0.320     0.260    +0.130     +0.031  +0.0740  u_part1/res_ready
   func   slow   setup neighbors      474     2.162     1.935    +0.391     +0.127  +0.1752  u_part1/west_in_valid
   func   slow   hold  top           3742     0.161     0.162    +0.000     -0.087  +0.0000  u_frame.involved[3]$_DFFE_PN0P_/SCD
   func   slow   hold  pins           630     0.753     0.554    +0.249     +0.070  +0.2132  u_part0/cfg_coef[5]
   func   slow   hold  neighbors      474     0.737     0.677    +0.158     -0.057  +0.1242  u_part3/west_in_data[31]
   func   fast   setup top           3752     2.396     2.396    +0.016     -0.000  +0.0000  u_frame.frame_number_q[4]$_DFF_PN0_/D
   func   fast   setup pins           630     2.135     2.090    +0.067     +0.020  +0.0480  u_part0/res_ready
   func   fast   setup neighbors      474     5.351     5.264    +0.122     +0.047  +0.0607  u_part1/west_in_valid
   func   fast   hold  top           3742     0.037     0.037    +0.002     -0.019  +0.0000  hist2_ready
   func   fast   hold  pins           630     0.266     0.202    +0.081     +0.009  +0.0692  u_part0/cfg_coef[5]
   func   fast   hold  neighbors      474     0.254     0.223    +0.068     -0.000  +0.0563  u_part0/east_out_ready
   shift  slow   setup top           5126    14.037    14.037    +0.091     -0.001  +0.0000  u_mbist.low_seen[1]$_DFF_PN0_/D
   shift  slow   setup pins           630    15.923    14.098    +1.830     +0.031  +0.0740  u_part1/core_rst_n
   shift  slow   setup neighbors      474    34.889    34.663    +0.391     +0.127  +0.1752  u_part1/west_in_valid
   shift  slow   hold  top           4303     0.161     0.162    +0.000     -0.087  +0.0000  u_frame.involved[3]$_DFFE_PN0P_/SCD
   shift  slow   hold  pins           626     0.753     0.554    +0.249     +0.070  +0.2133  u_part0/cfg_coef[5]
   shift  slow   hold  neighbors      474     0.737     0.677    +0.158     -0.057  +0.1242  u_part3/west_in_data[31]
   shift  fast   setup top           5126    20.170    20.170    +0.016     -0.000  +0.0000  u_frame.frame_number_q[4]$_DFF_PN0_/D
   shift  fast   setup pins           630    20.928    20.170    +0.758     +0.020  +0.0480  u_part2/core_rst_n
   shift  fast   setup neighbors      474    38.079    37.991    +0.122     +0.047  +0.0608  u_part1/west_in_valid
   shift  fast   hold  top           4303     0.037     0.037    +0.002     -0.019  +0.0000  hist2_ready
   shift  fast   hold  pins           626     0.266     0.202    +0.081     +0.009  +0.0692  u_part0/cfg_coef[5]
   shift  fast   hold  neighbors      474     0.254     0.223    +0.068     -0.000  +0.0563  u_part0/east_out_ready
   mbist  slow   setup top           3741     0.410     0.410    +0.091     -0.001  +0.0000  u_mbist.low_seen[1]$_DFF_PN0_/D
   mbist  slow   setup pins           630     0.320     0.260    +0.130     +0.031  +0.0740  u_part1/res_ready
   mbist  slow   setup neighbors      474     2.162     1.935    +0.391     +0.127  +0.1752  u_part1/west_in_valid
   mbist  slow   hold  top           3731     0.161     0.162    +0.000     -0.087  +0.0000  u_frame.involved[3]$_DFFE_PN0P_/SCD
   mbist  slow   hold  pins           630     0.753     0.554    +0.249     +0.070  +0.2132  u_part0/cfg_coef[5]
   mbist  slow   hold  neighbors      474     0.737     0.677    +0.158     -0.057  +0.1242  u_part3/west_in_data[31]
   mbist  fast   setup top           3741     2.396     2.396    +0.016     -0.000  +0.0000  u_frame.frame_number_q[4]$_DFF_PN0_/D
   mbist  fast   setup pins           630     2.135     2.090    +0.067     +0.020  +0.0480  u_part0/res_ready
   mbist  fast   setup neighbors      474     5.351     5.264    +0.122     +0.047  +0.0607  u_part1/west_in_valid
   mbist  fast   hold  top           3731     0.037     0.037    +0.002     -0.019  +0.0000  hist2_ready
   mbist  fast   hold  pins           630     0.266     0.202    +0.081     +0.009  +0.0692  u_part0/cfg_coef[5]
   mbist  fast   hold  neighbors      474     0.254     0.223    +0.068     -0.000  +0.0563  u_part0/east_out_ready

After: release 1.1's hand-off views on the build of the clean run below
(``make handoff-check``, which passed):

::

   mode   corner check class     compared  view WNS  flat WNS   highest     lowest   median  highest at
   func   slow   setup top           3752     0.101     0.101    +0.000     -0.012  +0.0000  u_mbist.low_seen[2]$_DFF_PN0_/D
   func   slow   setup pins           630     0.045     0.034    +0.011     +0.003  +0.0095  u_part1/cfg_coef[4]
   func   slow   setup neighbors      474     1.763     1.759    +0.007     -0.002  -0.0004  u_part2/east_in_valid
   func   slow   hold  top           3742     0.317     0.317    +0.011     -0.000  +0.0000  u_mbist.mbist_fail[1]$_DFF_PN0_/D
   func   slow   hold  pins           630     0.529     0.534    -0.005     -0.013  -0.0107  u_part2/hist_sof
   func   slow   hold  neighbors      474     0.472     0.474    -0.001     -0.007  -0.0021  u_part1/west_in_tag[4]
   func   fast   setup top           3752     2.167     2.167    +0.000     -0.014  +0.0000  u_mbist.low_seen[2]$_DFF_PN0_/D
   func   fast   setup pins           630     2.055     2.048    +0.008     +0.001  +0.0064  u_part1/cfg_coef[4]
   func   fast   setup neighbors      474     5.202     5.204    +0.004     -0.004  -0.0007  u_part2/east_in_valid
   func   fast   hold  top           3742     0.093     0.089    +0.011     -0.000  +0.0000  u_frame.frame_number_q[7]$_DFF_PN0_/D
   func   fast   hold  pins           630     0.224     0.228    -0.002     -0.009  -0.0072  u_part3/hist_sof
   func   fast   hold  neighbors      474     0.222     0.224    +0.002     -0.005  -0.0011  u_part3/west_in_data[62]
   shift  slow   setup top           5125    14.387    14.387    +0.000     -0.012  +0.0000  u_mbist.low_seen[2]$_DFF_PN0_/D
   shift  slow   setup pins           634    14.805    14.804    +0.011     +0.000  +0.0095  u_part1/cfg_coef[4]
   shift  slow   setup neighbors      474    34.490    34.487    +0.007     -0.002  -0.0004  u_part2/east_in_valid
   shift  slow   hold  top           4303     0.317     0.317    +0.011     -0.000  +0.0000  u_mbist.mbist_fail[1]$_DFF_PN0_/D
   shift  slow   hold  pins           630     0.529     0.534    -0.005     -0.013  -0.0107  u_part2/hist_sof
   shift  slow   hold  neighbors      474     0.472     0.474    -0.001     -0.007  -0.0021  u_part1/west_in_tag[4]
   shift  fast   setup top           5125    20.274    20.274    +0.000     -0.014  +0.0000  u_mbist.low_seen[2]$_DFF_PN0_/D
   shift  fast   setup pins           634    20.382    20.383    +0.008     -0.000  +0.0064  u_part1/cfg_coef[4]
   shift  fast   setup neighbors      474    37.930    37.932    +0.004     -0.004  -0.0007  u_part2/east_in_valid
   shift  fast   hold  top           4303     0.093     0.089    +0.011     -0.000  +0.0000  u_frame.frame_number_q[7]$_DFF_PN0_/D
   shift  fast   hold  pins           630     0.224     0.228    -0.002     -0.009  -0.0072  u_part3/hist_sof
   shift  fast   hold  neighbors      474     0.222     0.224    +0.002     -0.005  -0.0011  u_part3/west_in_data[62]
   mbist  slow   setup top           3741     0.101     0.101    +0.000     -0.012  +0.0000  u_mbist.low_seen[2]$_DFF_PN0_/D
   mbist  slow   setup pins           630     0.045     0.034    +0.011     +0.003  +0.0095  u_part1/cfg_coef[4]
   mbist  slow   setup neighbors      474     1.763     1.759    +0.007     -0.002  -0.0004  u_part2/east_in_valid
   mbist  slow   hold  top           3731     0.317     0.317    +0.011     -0.000  +0.0000  u_mbist.mbist_fail[1]$_DFF_PN0_/D
   mbist  slow   hold  pins           630     0.529     0.534    -0.005     -0.013  -0.0107  u_part2/hist_sof
   mbist  slow   hold  neighbors      474     0.472     0.474    -0.001     -0.007  -0.0021  u_part1/west_in_tag[4]
   mbist  fast   setup top           3741     2.167     2.167    +0.000     -0.014  +0.0000  u_mbist.low_seen[2]$_DFF_PN0_/D
   mbist  fast   setup pins           630     2.055     2.048    +0.008     +0.001  +0.0064  u_part1/cfg_coef[4]
   mbist  fast   setup neighbors      474     5.202     5.204    +0.004     -0.004  -0.0007  u_part2/east_in_valid
   mbist  fast   hold  top           3731     0.093     0.089    +0.011     -0.000  +0.0000  u_frame.frame_number_q[7]$_DFF_PN0_/D
   mbist  fast   hold  pins           630     0.224     0.228    -0.002     -0.009  -0.0072  u_part3/hist_sof
   mbist  fast   hold  neighbors      474     0.222     0.224    +0.002     -0.005  -0.0011  u_part3/west_in_data[62]

The remaining optimism is the clock pin's. The top sees it as a lumped
0.116 pF, so the view's registers are clocked about 0.011 ns late, and
setup at the partition inputs reads a median 0.0095 ns above flat timing at
slow. The hold check of ``u_frame.frame_number_q[7]`` reads +0.011 ns at
fast for the same reason, on a path launched inside a partition. The views
cost at most 0.014 ns of pessimism at any endpoint.

Antenna figures
---------------

``lef_antenna.py`` wrote figures for all 574 signal pins of the partition's
abstract (322 gate areas, 562 diffusion areas, 1,750 metal and 1,176 cut
areas by layer) and all 434 of the top's. The twelve inputs
``cfg_coef[12]`` to ``cfg_coef[23]`` reach no gate inside the partition (six
taps leave them unused) and carry only their pin shape's metal. The largest
partition figures are the gate area of ``core_rst_n`` (0.7254 um2), the
diffusion area of ``test_mode`` (4.0308 um2, two diodes) and the metal of
``core_clk`` (442.21 um2, 355.36 of it on TopMetal1). The hand-off check
recomputed every figure from each level's DEF and found them equal:

::

   antenna_check: PASS build/handoff/mrr_resolver/mrr_resolver.lef: 574 signal pins, 0 failures, tolerance 0.01% or 0.0005 um2
   antenna_check: PASS build/handoff/mrr_top/mrr_top.lef: 434 signal pins, 0 failures, tolerance 0.01% or 0.0005 um2

On release 1.0's abstracts the same check failed on every signal pin (574
and 434 items), and on a copy of 1.1's partition abstract with the gate
area of ``cfg_agree_tol[0]`` changed from 0.1092 to 0.1192 um2 it failed on
that one figure.

The top rebuilt
---------------

With the new views the top's flow first placed and repaired against
``scan_in`` arcs into the partitions that the old views did not have, and
its layout changed from placement on. Its first ECO ended at -0.260 ns in
the flow on a band path from ``u_frame.frame_empty_q[0]`` to
``u_power.g_part[3]``: an ``sg13g2_o21ai_1`` drove 355 um with a 1.59 ns
edge, and ``repair_timing`` swapped two pins, judged the swapped net on wire
load models and took the path as met in all three rounds. Its first
sign-off also missed by 0.130 ns at ``scan_in[1]`` into ``u_part0``, which
the flow read as +0.176 ns, because the flow's port budgets counted from a
register 0.31 ns earlier at slow than sign-off's, and the east FIFO's
``A_MEN`` kept a 0.65 ns edge against 0.60 ns from an ``sg13g2_nand2_1``.
The ECO changes of the table above closed all three (back-end notes,
section *ECO on the routed database*).

.. list-table::
   :header-rows: 1

   * - Top figure
     - Release 1.0
     - Release 1.1
   * - setup, worst of all modes and corners
     - +0.278 ns
     - +0.045 ns (func and mbist, slow, ``scan_in[0]`` to ``u_part0``)
   * - hold, worst of all modes and corners
     - +0.037 ns
     - +0.093 ns (fast)
   * - flat timing with four partitions
     - +0.085 ns, +0.037 ns
     - +0.034 ns, +0.089 ns
   * - placed cells
     - 11,443
     - 11,488
   * - power at full load
     - 206.12 mW
     - 206.29 mW
   * - IR drop at full load
     - 0.784%
     - 0.785%

The setup margin fell because the top's sign-off now times ``scan_in``
into the partitions' scan flops at the functional period, which the old
views left without arcs. Flat timing of release 1.0's layouts times them
too, worst at +0.260 ns (``scan_in[12]`` into ``u_part3``, in the hand-off
check of release 1.0's views above).

The partition's layout is that of release 1.0. Its ``final.odb``
(sha256 ``b5e596ab...``) is the one that release 1.0 signed off, and the
clean run below rebuilt it byte for byte. The top's ``final.odb`` differs
from release 1.0's (``c1a438b5...`` against ``e1fec724...``, the latter
taken from an identical rebuild of release 1.0's top). A rebuild of the top
in a working tree before the clean run gave the same ``final.odb`` as the
clean run, and a GDS that differs only in its time stamps (KLayout's
``LayoutDiff`` found the two identical).

Release runs and the extra rules
--------------------------------

``signoff run --release`` ran at each level on the clean run's build, each
with its own output folder (``--out build/release/LEVEL``):

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

For release 1.0 the top's release run noted at its antenna check "not
checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
mrr_resolver". For release 1.1 that check carries no note and found 0 nets
breaking an antenna rule, so the partition's inputs are now checked from
the top. The release runs still note what they leave out: the kit's extra
rules at the top ("this is a release of over 10,000 cells"), density at
both levels, the inside of the partition and the kit's SRAMs at the top,
scan-chain paths in timing and equivalence (``scan_en`` held at 0), and
glitch power.

The kit's extra rules ran once on the top's GDS, through ``signoff run
signoff/mrr_top.toml -D decks=extra --only drc --out build/drc-extra`` on
one core beside the other runs. The GDS was that of the working tree's
rebuild, which equals the release GDS but for time stamps (above). It ran
862 rules and passed in 3,167 s (52.8 minutes), with the partitions and the
FIFO SRAMs as black boxes and density not checked:

::

   PASS  drc          3 of 3 items passed, 3167 s
           note: black boxes, not checked inside: mrr_resolver (passed in build/signoff/mrr_resolver/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Clean run
---------

The runs table (``runs/signoff.csv``) was committed first, with the figures
of ``signoff run --record`` on the top rebuilt in a working tree (commit
8915cb7). ``make -j2 signoff`` then ran on a fresh clone of 8915cb7 with an
empty ``build/`` folder, started at 09:56:32 UTC, and nothing in the clone
was edited while it ran. Both levels ended ``SIGNOFF PASS``, the top's
``record`` check included:

::

   SIGNOFF PASS mrr_resolver: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Partition, s
     - Top, s
   * - synthesis
     - 38
     - 8
   * - scan insertion
     - 90
     - 50
   * - placement
     - 439
     - 703
   * - clock tree
     - 117
     - 61
   * - routing
     - 1,466
     - 909
   * - ECO, three rounds
     - 1,119
     - 954
   * - views (extraction, abstract, nine characterization sessions)
     - 365
     - \-

The partition's ``final.odb``, its abstract and its three Liberty views
equal those of the working tree byte for byte, and so does the top's
``final.odb``.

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
     - 33,953
     - 11,488
   * - die, um2
     - 1,382,573
     - 7,502,979
   * - cell area, um2
     - 561,675
     - 184,515
   * - wire, um
     - 1,655,212
     - 1,627,797
   * - power, mW
     - 48.64
     - 206.29
   * - IR drop, %
     - 0.070
     - 0.785
   * - setup slack, ns
     - +0.085
     - +0.045
   * - hold slack, ns
     - +0.090
     - +0.093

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
     - +0.085
     - +0.305
     - +0.045
     - +0.317
   * - func
     - typical
     - +1.511
     - +0.182
     - +1.372
     - +0.182
   * - func
     - fast
     - +2.074
     - +0.090
     - +2.055
     - +0.093
   * - shift
     - slow
     - +20.814
     - +0.305
     - +14.387
     - +0.317
   * - shift
     - typical
     - +21.974
     - +0.182
     - +18.162
     - +0.182
   * - shift
     - fast
     - +22.627
     - +0.090
     - +20.274
     - +0.093
   * - mbist
     - slow
     - +0.085
     - +0.305
     - +0.045
     - +0.317
   * - mbist
     - typical
     - +1.511
     - +0.182
     - +1.372
     - +0.182
   * - mbist
     - fast
     - +2.074
     - +0.090
     - +2.055
     - +0.093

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
     - ``u_consistency.need_frame[3]$_DFFE_PP_``
     - ``u_consistency.entry[0]$_DFF_P_``
     - +0.085
   * - mrr_resolver
     - func
     - hold
     - ``u_mbist.second_captured[94]$_DFF_P_``
     - ``u_consistency.list1_captured[29]$_DFF_P_``
     - +0.090
   * - mrr_resolver
     - shift
     - setup
     - ``pwr_clk_en``
     - ``u_root_gate.u_cell``
     - +20.814
   * - mrr_resolver
     - shift
     - hold
     - ``u_mbist.second_captured[94]$_DFF_P_``
     - ``u_consistency.list1_captured[29]$_DFF_P_``
     - +0.090
   * - mrr_resolver
     - mbist
     - setup
     - ``u_consistency.need_frame[3]$_DFFE_PP_``
     - ``u_consistency.entry[0]$_DFF_P_``
     - +0.085
   * - mrr_resolver
     - mbist
     - hold
     - ``u_mbist.second_captured[94]$_DFF_P_``
     - ``u_consistency.list1_captured[29]$_DFF_P_``
     - +0.090
   * - mrr_top
     - func
     - setup
     - ``scan_in[0]``
     - ``u_part0``
     - +0.045
   * - mrr_top
     - func
     - hold
     - ``u_fifo_west.queue_head[29]$_DFFE_PP_``
     - ``u_merge.res_valid$_DFFE_PN0P_``
     - +0.093
   * - mrr_top
     - shift
     - setup
     - ``core_rst_n``
     - ``u_merge.res_data[22]$_DFFE_PN0P_``
     - +14.387
   * - mrr_top
     - shift
     - hold
     - ``u_fifo_west.queue_head[29]$_DFFE_PP_``
     - ``u_merge.res_valid$_DFFE_PN0P_``
     - +0.093
   * - mrr_top
     - mbist
     - setup
     - ``scan_in[0]``
     - ``u_part0``
     - +0.045
   * - mrr_top
     - mbist
     - hold
     - ``u_fifo_west.queue_head[29]$_DFFE_PP_``
     - ``u_merge.res_valid$_DFFE_PN0P_``
     - +0.093

Every own check then passed inside the same run, and ``make signoff``
exited 0 at 13:09:56 UTC, 193 minutes after the start (the run shared the
machine with the hand-off and release runs below from its top sign-off
on):

::

   PASS outline: utilization 56.11% placed, 59.03% routed; die 1440.00 x 960.12 um (1.4998); channels 29.76 29.76 29.76 um
   PASS flat timing of mrr_top: setup WNS +0.034 ns (func slow), hold WNS +0.089 ns (func fast), 6 sessions
   scan shift: PASS
   four-state: PASS
   scan shift: PASS
   march: clean run: mbist_done after 2569 cycles, mbist_fail 000000000000000000, pass
   march: stuck run: mbist_done after 2569 cycles, mbist_fail 000000100000000000, u_part2.u_list_ram1 word 37 bit 50 stuck at 0, mbist_fail bit 11, 2 writes overridden, pass
   SRAM ENABLE PASS: 26 of 26 rules hold, 6793 idle cycles and 33238 partial-load cycles checked
   POWER PASS: full 184.19 mW, idle 2.9% (max 15), partial 27.9% (max 35)
   IR MAPS PASS: full load mrr_resolver 0.070% (max 0.32), mrr_top 0.800% (max 1.28)

The IR maps of the three workloads at the top read 0.078% and 0.089%
(idle), 0.203% and 0.244% (partial) and 0.481% and 0.800% (full load) on
VDD and VSS; ``runs/img/mrr_top-ir-*.png`` are their pictures.

Pictures
--------

``make pictures-top pictures-resolver`` rendered these from the rebuilt
top's ``final.odb`` and ``placed.odb`` in the working tree, whose
``final.odb`` equals the clean run's:

- ``runs/img/mrr_top-routed.png`` and ``mrr_top-placed.png``, 3,000 pixels
  wide;
- ``runs/img/mrr_top-zoom-channel.png``, the channel between ``u_part1``
  and ``u_part2`` at 0.05 um a pixel, with its TopMetal1 supply columns and
  the edge-list wires across it (TopMetal2 hidden);
- ``runs/img/mrr_top-zoom-south.png``, the south strip from 799 to 5,910 um
  at 0.8 um a pixel, with both FIFO SRAMs, the rows of the configuration
  drivers under the partitions' south pins, the TopMetal1 columns, the
  TopMetal2 straps and the south ring (the drivers cannot be told from
  other cells at this scale);
- ``runs/img/mrr_resolver-routed.png``, 1,600 pixels wide.

Hand-off
--------

``make handoff handoff-check`` ran on the clean run's build. The check
compared each LEF with its GDS, recomputed the antenna figures from each
level's DEF, found the partition views in ``build/mrr_resolver/abstract``
identical to the hand-off views, matched every endpoint of each level, mode
and corner to sign-off's record within 0.1 ps, and judged the views against
flat timing as in the table above.

::

   mrr_resolver: PASS outline 1440.000 x 960.120 um, 576 pins, 576 labels, pin shapes Metal2 258, Metal3 316, TopMetal1 114
   mrr_top: PASS outline 5925.120 x 1266.300 um, 436 pins, 444 labels, pin shapes Metal2 434, TopMetal2 10
   antenna_check: PASS build/handoff/mrr_resolver/mrr_resolver.lef: 574 signal pins, 0 failures, tolerance 0.01% or 0.0005 um2
   antenna_check: PASS build/handoff/mrr_top/mrr_top.lef: 434 signal pins, 0 failures, tolerance 0.01% or 0.0005 um2
   flat: PASS flat timing of mrr_top: setup WNS +0.034 ns (func slow), hold WNS +0.089 ns (func fast), 6 sessions
   PASS hand-off check: 0 failed

Its table of views against flat timing is the *After* table above, equal
line for line to that of the same check on the working tree's build. The
views and the check took 75 minutes beside the clean run's own checks.

Items still open
----------------

``signoff/pending`` is empty. These items stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - clock pin of the partition views
     - up to +0.011 ns above flat timing
     - the top sees the clock pin as a lumped 0.116 pF, and Liberty gives a
       pin one capacitance
   * - the top's Liberty views
     - scalar arcs from ``write_timing_model``
     - only the partition's views were characterized
   * - flow's port reference
     - 0.31 ns earlier at slow than sign-off's on this top (0.28 ns later on
       release 1.0's)
     - the flow loads both corners at once; the top's ECO repairs port
       paths against budgets 0.35 ns tighter
   * - list-SRAM channel of the partition
     - open to any cell; -0.169 ns before the ECO, +0.085 ns after it
     - three fences overflowed global routing or missed timing
       (``runs/closure-pass.rst``)
   * - antenna figures by layer
     - gate and diffusion areas carry no layer
     - a gate that a level reaches only through a higher layer counts on
       every layer
   * - density and metal fill
     - not checked at either level, no fill in the GDS
     - sign-off's decks leave density out
