# Salzwedel-MRR

Salzwedel-MRR is the multi-return resolver of a glass-aware automotive lidar
SoC, in IHP SG13G2 at 137.5 MHz. It takes one 512-bin photon histogram per
pixel on four streams, one for each quarter of the sensor's 256 columns, and
reports up to four returns per pixel with range, amplitude, width, a class
(window, rain or target) and a score that rewards agreement with the
neighboring pixels. Four copies of the hardened partition `mrr_resolver`
sit in a row in the top level `mrr_top`, which merges their results and
holds the APB register file, power control, memory BIST and test access.

![Routed partition mrr_resolver, release 1.6](runs/img/release-1.6-partition-routed.png)

**Status: release 1.6, signed off at both levels.**
The current design is **release 1.6**, commit 47ea419
(`runs/release-1.6.rst`). `make -j2 signoff` from a fresh clone of that
commit, with an empty `build/`, rebuilt both levels and ended `SIGNOFF PASS`
for `mrr_resolver` (30 checks) and for `mrr_top` (31 checks), every own
check passed inside that run, the generation of the stuck-at patterns and
their gate-level check included, and it exited 0 after 101 minutes. `signoff
run --release` passed (`SIGNOFF PASS`) at both levels on its build. Its
routed databases and DEF equal those of the working build that wrote the
sign-off record, byte for byte. The kit's extra DRC rules and the hand-off
check were not run again for release 1.6.

Release 1.6 mends a hang of release 1.5 on legal input: frames that restart
within their first pixel sent no end message, so the drift bound between
neighbors stopped their streams for good (DR-33). A partition now sends the
end message of the frame before its input's as soon as no complete pixel of
an earlier frame is left, and holds a frame start until its own current
frame is within 7 frames while a neighbor runs. The bench's `restart_pair`,
`restart_cut` and `restart_random` fail on release 1.5's RTL and pass. For
closure with the new layout, the result FIFO lets the merge's pop select at
the end of its logic, and the partition's ECO sizes up output buffers over
100 um from their pins. No earlier release has an ECO script or metal-only
patch outside the flow, so none is kept.

**Release 1.5** is the design of commit 28a71b6 (`runs/release-1.5.rst`).
Its clean `make -j2 signoff` ended `SIGNOFF PASS` at both levels with every
own check, the patterns and their check passing, and its release runs,
hand-off check and extra DRC rules passed. It mended six faults of release
1.4's RTL and sized the partition's die for 56% with spare clusters on a
200 um grid.

**Release 1.4** is the design of commit 2202f1d (`runs/release-1.4.rst`).
Its clean `make -j2 signoff` ended `SIGNOFF PASS` at both levels with
every own check, the patterns and their check passing, and its release
runs, hand-off check and extra DRC rules passed. It recovered
standard-cell area by cause and spent part of it on spare cells.

**Release 1.3** is the design of commit 1897a9a (`runs/release-1.3.rst`).
Its clean `make -j4 signoff` ended `SIGNOFF PASS` at both levels with
every own check, the patterns and their check passing, and its release
runs, hand-off check and extra DRC rules passed.

Release 1.3 keeps the RTL and the testbench of release 1.2. It adds
stuck-at test patterns for the whole block: the specification's *Scan
test protocol*, the project's generator in `atpg/`, a STIL file for the
tester in the hand-off, and a gate-level check of every pattern on the
routed netlists through the top's ports. It times their capture cycle as
the mode `capture` at both levels, in sign-off, the partition's views,
the hand-off check and flat timing. Its flow bars delay cells from the
partition's placement repair, so that every scan flop hangs on `scan_en`
through buffers, and repairs the top's setup to a 0.17 ns margin: the
partition closes at +0.268 ns setup and +0.081 ns hold, the top at
+0.187 ns and +0.087 ns, and the top's routed database meets setup before
its ECO (+0.043 ns). The patterns reach 98.11% test coverage in the whole
block and 98.26% in the partition; on the collapsed fault list the whole
block reads 97.96% (see *Open items*).

**Release 1.2** is the design of commit 5223cbc (`runs/release-1.2.rst`),
and that commit stays the one that rebuilds it. Its clean `make -j4
signoff` ended `SIGNOFF PASS` at both levels with every own check passing;
its top's setup slack, +0.145 ns, missed the aim of +0.150 ns, and four
delay cells in its partition's scan-enable tree fail the floorplan check
that CI runs. Release 1.2 moved timing closure from the ECO into the flow
and characterized the top's Liberty views in every mode.

**Release 1.1** is the design of commit 8915cb7 (`runs/release-1.1.rst`).
Its clean `make -j2 signoff` ended `SIGNOFF PASS` at both levels with every
own check passing, and it stays the commit that rebuilds release 1.1.

**Release 1.0** is the design of commit 854a2e8 (`runs/release-1.0.rst`).
Its clean run was not one unedited run, and commit 9a50fe1 later made the
IR maps wait for the power figures that they read. Commit 9610e04 holds the
same design with that fix, and a fresh clone of it rebuilt release 1.0 with
`make -j2 signoff` in one run that exited 0. The RTL is frozen at commit
3783bc5, with the DR-23 change of `runs/dr23-reenable.rst`.

![Routed top mrr_top, release 1.6](runs/img/release-1.6-top-routed.png)

## Targets and results

Figures come from the clean `make -j2 signoff` run of release 1.6, commit
47ea419 (`runs/release-1.6.rst`, section *Clean run*), from its sign-off
reports (`runs/signoff.csv`) and from its own checks, all of which ran and
passed inside that run. Release 1.5's figures are in `runs/release-1.5.rst`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 128 cycles per pixel | 128.00 sustained, from the second pixel to the last; alignment after reset 23 cycles against a bound of 49 | bench `test=workload` |
| Partition size | 25,690 cells planned from the trial synthesis (first estimate 16,000) | 25,963 at synthesis, 29,632 placed, 31,806 after routing, spare cells included, `TAPS` = 6 | sign-off `size` |
| Top size | 6,072 cells of its own planned (first estimate 12,000) | 6,152 at synthesis, 11,796 after routing with the wire and port buffers, partition drivers, spare cells and antenna diodes | sign-off `size` |
| Standard-cell area before spare cells (release 1.4's aim) | at least 3% below release 1.3: partition at most 549,000 um2, top at most 215,300 um2 | partition 541,500 um2 (-4.33%), top 191,410 um2 (-13.79%), with the spare cells of release 1.5's grid, which is unchanged | sign-off `size` less the spare cells |
| Spare cells | clusters on a grid of at most 200 um at both levels | partition 40 clusters on 178.1 x 189.8 um, 560 cells, 6,387 um2, every cell within 192 um of each kind; top 54 clusters in the band on 194.8 x 117.2 um, 756 cells, 8,622 um2, the port strip's buffers up to 1,124 um away | `scripts/spare_cells.py` in `make handoff` |
| Partition utilization and outline | 56%, 3:2 | 56.07% at placement with the spare cells (58.47% after routing) on 1,434.72 x 956.34 um (1.372 mm2), within the partition's die area bound of 1.39 mm2; outline 3:2 within one site | `check-outline`, sign-off `goals` |
| Top outline | four partitions in a row | 5,904.00 x 1,262.52 um (7.45 mm2) | sign-off `size` |
| Channels | at most 30 um | 29.76 um | `check-outline` |
| Setup and hold, slow and fast, every mode (`func`, `shift`, `capture`, `mbist`) | no negative slack | partition setup +0.247 ns, hold +0.082 ns; top setup +0.191 ns, hold +0.081 ns | sign-off `slack` |
| Setup and hold margins (release 1.2's aim) | setup +0.150 ns, hold +0.050 ns at both levels | met at both levels; the top's worst path in `func` is the scan input `scan_in[12]` into `u_part3` (+0.191 ns), its worst functional path `res_ready` into `u_merge.res_data[36]` (+0.301 ns) | sign-off `slack`, `make functional-paths` |
| Capture cycle of the stuck-at patterns | timed at both levels | partition setup +20.881 ns, hold +0.082 ns; top setup +18.968 ns, hold +0.081 ns | sign-off `slack` in mode `capture` |
| Flat timing of the top with four partitions | no negative slack | setup +0.180 ns, hold +0.081 ns in four modes | `flat-timing` |
| Static IR drop | 2% at 1.25 x full load (0.32% partition, 1.28% top at full load) | partition 0.073%, top 0.707% (the project's maps 0.074% and 0.723%) | sign-off `ir`, `make ir-maps` |
| Full-load power | reported | sign-off: partition 45.29 mW, top 193.67 mW; `make power`: 171.93 mW of standard cells | sign-off `power`, `make power` |
| Idle power | 15% of full load | 3.7% (6.42 of 171.93 mW of standard cells) on the routed netlists | `make power` |
| Partial-load power | 35% of full load, one quarter streaming the full-load scene | 28.7% (49.37 mW) on the routed netlists, quarter 1 at the workload's register set, four returns per pixel | `make power` |
| SRAM enables | none in idle cycles or idle partitions | none: 26 of 26 rules hold on the gate-level traces | `make sram-enable` |
| Memory BIST on the routed netlists | all 18 SRAMs pass, a stuck cell is reported | all 18 pass on the routed netlists, `mbist_done` seen 2,569 cycles after the start is driven (2,568 after the edge that samples it, as the interface counts); a stuck cell in `u_part2.u_list_ram1` sets exactly its fail bit 11 | `make march` |
| Stuck-at test coverage (release 1.3's aim) | 98% at each level | whole block 98.34% (97.98% of collapsed faults), partition alone 98.52% (98.19%), instances `u_part0` to `u_part3` 98.45 to 98.52%, the top's own cells 96.45%; the spare cells' faults in a line of their own; 1,608 patterns, longest chain 1,144 flops, 73.70 ms at 25 MHz | `make atpg`, `runs/release-1.6.rst` |
| Patterns on the routed netlists | every pattern passes; sampled detected faults fail | all 1,608 pass (28,711,568 compares); 200 of 200 sampled detected faults fail their pattern; 40 sampled untestable faults, 10 of them on spare cells, pass; one flipped expected bit gives one mismatch | `make atpg-check` |
| Mutants | 85% of 30, 70% of 20 in control | top 86.7% and 100% in control; partition 93.3% and 80% | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.5% and 98.3%; partition 99.3% and 98.4% | sign-off `coverage` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench `mrr_top_tb` |
| `model/` | the bit-exact Python reference model and scene generator |
| `tests/` | model unit tests, the vector generator `gen_cases.py`, and the vectors it writes in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings, the project's Tcl stages and the make files of the checks |
| `scripts/` | the project's own checks, the floorplan check and the CI driver |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes, design review, verification, physical flow and back end |
| `runs/` | run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Verilator, Icarus Verilog, Yosys (with `read_slang`),
OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Python 3 with NumPy
and pytest, g++ with the CaDiCaL SAT library (Debian's `libcadical-dev`,
which `.ci/run` installs) for the pattern generator, and the IHP SG13G2 kit
in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run` counts as
signed off.

## Building and testing

Make `build/` a link to a folder outside the checkout, then:

    make model-test       # reference model unit tests
    make vectors          # regenerate tests/cases from the model
    make bench            # signoff run --only lock,design,bench at both levels
    make views-resolver   # partition from RTL to GDS and its views for the top
    make final-top        # top level to GDS, after the partition
    make signoff          # both levels to GDS, signoff run at each, then every own check
    make own-checks       # the project's own checks alone, on built databases
    make march            # memory BIST on the routed netlists, clean and with a stuck cell
    make atpg             # stuck-at patterns of the whole block and of the partition
    make atpg-check       # STIL file, and every pattern simulated on the routed netlists
    make handoff          # hand-off views of both levels into build/handoff/
    make handoff-check    # read the views back, time them, compare with flat timing
    make ci               # what CI runs

The test command is `make ci`, which `.ci/run` calls. In the clean run of
release 1.6, `make -j2 signoff` took 101 minutes on 15 cores beside a CI
run, the release runs and own checks of a working build. In the clean run of
release 1.5, it took 92 minutes on 15 cores beside a CI
run and the release runs. In the clean run of release 1.4 it took 216
minutes beside a rebuild of the top, its hand-off views, the release runs
and the extra DRC rules on the same machine. `make -j4 signoff`
took 141 minutes on 15 cores in the clean run of release 1.3: the
partition 47 minutes to GDS and its views, the top 39 minutes to GDS
beside the partition's sign-off, and the own checks, the patterns and
their gate-level check 41 minutes after the top's sign-off. `make
handoff` and `make handoff-check` took 83 minutes on that build, beside
the release runs, most of it
characterizing the partition and timing the top flat with the path through
every partition input. `make handoff` writes into
`build/handoff/mrr_resolver/` and `build/handoff/mrr_top/` the GDS, the LEF
abstract with antenna figures, Liberty at slow, typical and fast, netlists
with and without supply pins, SPEF at each extraction corner, a
stand-alone SDC for each mode and corner and the checked list of spare
cells with its report, and into the top's folder the
STIL file of the stuck-at patterns with the generator's report and the
pattern check. How to use them is described in the integration notes
(`doc/integration.rst`).

## Open items

`signoff/pending` is empty: no limit is listed as pending. These remain:

- **Frames of quarters that are not neighbors.** The bound holds only
  neighbors together, so quarters 0 and 3 can drift up to 21 frames apart,
  and step 3 of the frame alignment compares all enabled quarters at once.
  The interface page leaves it to the front end to bring to an alignment
  no `hist_sof` beat 8 or more frames behind another enabled stream.
- **Bench weaknesses.** A mutant of the top (bit 2 of `u_part3`'s
  `frame_rain_width` stuck at 1) survives, although quarter 3 with a
  `RAIN_WIDTH` whose bit 2 is 0 would show it; it needs a better test. The
  `powerup` run catches the BIST engine's power-up fault for about one
  random start in five and is pinned to a seed that shows it on release
  1.4. The `single` run fails if a quarter takes a beat behind its held
  `hist_sof` beat, which the interface page allows. The `drift` run's
  first phase reports the lead between its quarters but does not judge it.
  `restart_random` changes `ENABLE` only between its phases, never in
  mid-frame, its random `res_ready` (10 to 70%) never throttles the
  pipeline, and it ends after about 2.1 ms against its 3 ms watchdog (one
  of 95 other scenario seeds ran into the watchdog while still resolving).
  `restart_pair` sees a wrong list only where the data makes it change the
  words, which the model confirmed for its later frames alone.
- **The top's idle power** stays at 3.7% of full load (release 1.6), mostly in the
  top's clock tree reaching the 54 spare registers along the band
  (`runs/release-1.4.rst`, section *Power and drop*).
- **Spare reach at the top.** The top's clusters sit in the band; the port
  strip over the partitions lies up to 1.1 mm from the nearest spare.
- **Output port buffers.** Only the top's input port buffers are brought
  back to their pins. Its output buffers, and the partition's port
  buffers, stay where placement puts them (in release 1.4 up to 735 um
  from the top's pins and up to 520 um from the partition's). The
  partition's ECO sizes its output buffers that sit over 100 um from their
  pins up to `sg13g2_buf_4` (59 in release 1.6, up to 415 um away).
- **Scan inputs in `func`.** The partition's views give the scan inputs
  setup arcs in every mode, so the top still times them at the functional
  period in `func` and `mbist`.
- **Test coverage.** The whole block's 98.34% and the partition's 98.52%
  meet the aim on the uncollapsed fault list, but the whole block reads
  97.98% on the collapsed list, and the top's own cells reach 96.45%. Most
  faults left sit at the SRAM inputs and at scan enables of registers
  that hold their own value (`runs/release-1.3.rst`, section *Coverage
  against the aim*).
- **No transition-fault (at-speed) patterns.** Only stuck-at patterns at
  the 40 ns tester clock exist; capture at the functional clock is not
  constrained.
- **Pattern check models.** The gate-level check runs the kit's registers
  and clock-gate latch as converted edge-triggered models, compared with
  the kit's own models cell by cell in Icarus, because Verilator does not
  run the kit's sequential primitives as they are. The partition's own
  pattern set is not simulated at gate level; the tester's set, the whole
  block's, is. The generator leaves `test_mode` stuck at 0 at the top's
  port undetected, which the simulation shows failing the chain test.
- **Utilization reading.** The outline check compares the placed figure
  with the specification's 56% after rounding to a whole percent. The
  partition places at 55.96% with its spare cells and 55.49% without them.
- The partition's timing views read up to 0.014 ns above flat timing, at
  partition inputs and at hold launched inside a partition, and the top's
  own Liberty views at most 0.011 ns above the top's sign-off at any port
  (hand-off check of the release, bound 0.020 ns). Both were judged only in
  OpenSTA.
- DR-23 is fixed in the RTL and covered by the `reenable` run
  (`runs/dr23-reenable.rst`).
