# Salzwedel-MRR

Salzwedel-MRR is the multi-return resolver of a glass-aware automotive lidar
SoC, in IHP SG13G2 at 137.5 MHz. It takes one 512-bin photon histogram per
pixel on four streams, one for each quarter of the sensor's 256 columns, and
reports up to four returns per pixel with range, amplitude, width, a class
(window, rain or target) and a score that rewards agreement with the
neighboring pixels. Four copies of the hardened partition `mrr_resolver`
sit in a row in the top level `mrr_top`, which merges their results and
holds the APB register file, power control, memory BIST and test access.

![Routed partition mrr_resolver, release 1.2](runs/img/release-1.2-partition-routed.png)

**Status: release 1.2, signed off at both levels with two listed misses.**
The current design is **release 1.2**, commit 5223cbc
(`runs/release-1.2.rst`). `make -j4 signoff` from a fresh clone of that
commit, with an empty `build/`, rebuilt both levels and ended `SIGNOFF
PASS` for `mrr_resolver` (30 checks) and for `mrr_top` (31 checks), every
own check passed inside that run, and it exited 0. `signoff run --release`
passed (`SIGNOFF PASS`) at both levels on its build, as did
`make handoff-check` and the kit's extra DRC rules at both levels. The top's setup slack, +0.145 ns, misses the
aim of +0.150 ns, and the top's routed database needs its ECO to meet
setup (see *Open items*).

Release 1.2 keeps the RTL and the testbench of release 1.1. It moves
timing closure from the ECO into the flow (layer parasitics fitted to
extraction with sign-off's corner scale from placement on, sign-off's port
reference registers, a clock tree whose registers need no later clock
buffer, SRAM outputs buffered at placement, wires split at 650 um (in the
partition's placement with repeaters of the size that the limit is derived
for), the top's partition
drivers fixed before placement), turns the partition's list SRAMs to face
each other across a 100 um channel, and characterizes the top's Liberty
views in every mode. The routed flow's slack at sign-off's 200 worst
endpoints of every mode, corner and check is within 0.0005 ns of
sign-off's on the partition and 0.0040 ns on the top, and the ECO's three
rounds add, resize or move 38 cells in the partition and 46 at the top,
against 80 and 251 in release 1.1. A first clean run of release 1.2, of
commit a99428e, placed the partition at 56.64% and exited 2; the second
build that followed is described in the release record.

**Main after release 1.2** adds stuck-at test patterns for the whole
block (the specification's *Scan test protocol*, the project's generator
in `atpg/`, a STIL file for the tester and a gate-level check of every
pattern on the routed netlists), times their capture cycle as the mode
`capture` at both levels, and builds both levels from main's flow, which
bars delay cells from the partition's placement repair and repairs the
top's setup to a 0.17 ns margin. Its working build ended `SIGNOFF PASS`
at both levels (partition +0.268 ns setup and +0.081 ns hold, top
+0.187 ns and +0.087 ns), every own check passed on it, and its patterns
reach 98.11% test coverage in the whole block and 98.26% in the partition
(`runs/release-1.3.rst`). `make handoff-check` passed on that build with
`capture` among the modes. It becomes release 1.3 once a clean
`make signoff` of one commit passes; that run has not been made.

**Release 1.1** is the design of commit 8915cb7 (`runs/release-1.1.rst`).
Its clean `make -j2 signoff` ended `SIGNOFF PASS` at both levels with every
own check passing, and it stays the commit that rebuilds release 1.1.

**Release 1.0** is the design of commit 854a2e8 (`runs/release-1.0.rst`).
Its clean run was not one unedited run, and commit 9a50fe1 later made the
IR maps wait for the power figures that they read. Commit 9610e04 holds the
same design with that fix, and a fresh clone of it rebuilt release 1.0 with
`make -j2 signoff` in one run that exited 0. The RTL is frozen at commit
3783bc5, with the DR-23 change of `runs/dr23-reenable.rst`.

![Routed top mrr_top, release 1.2](runs/img/release-1.2-top-routed.png)

## Targets and results

Figures come from the clean `make -j4 signoff` run of release 1.2, commit
5223cbc (`runs/release-1.2.rst`, section *Clean run*), from its sign-off
reports (`runs/signoff.csv`) and from its own checks, all of which ran and
passed inside that run. Release 1.1's figures are in
`runs/release-1.1.rst`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 128 cycles per pixel | 128.00 sustained, from the second pixel to the last; alignment after reset 23 cycles against a bound of 49 | bench `test=workload` |
| Partition size | 25,690 cells planned from the trial synthesis (first estimate 16,000) | 25,690 at synthesis, 31,959 placed, 34,162 after routing, `TAPS` = 6 | sign-off `size`, `check-outline` |
| Top size | 6,072 cells of its own planned (first estimate 12,000) | 6,072 at synthesis, 12,816 placed with the wire and port buffers, partition drivers and antenna diodes | sign-off `size` |
| Partition utilization and outline | 56%, 3:2 | 56.44% at placement (59.41% after routing) on 1,440.00 x 960.12 um, within the partition's die area bound of 1.39 mm2; outline 3:2 within one site | `check-outline`, sign-off `goals` |
| Top outline | four partitions in a row | 5,925.12 x 1,266.30 um (7.50 mm2) | sign-off `size`, `runs/port-strip.rst` |
| Channels | at most 30 um | 29.76 um | `check-outline` |
| Setup and hold, slow and fast, every mode | no negative slack | partition setup +0.164 ns, hold +0.087 ns; top setup +0.145 ns, hold +0.085 ns | sign-off `slack` |
| Setup and hold margins (release 1.2's aim) | setup +0.150 ns, hold +0.050 ns at both levels | partition met; top hold met, top setup **missed** at +0.145 ns | sign-off `slack`, `runs/release-1.2.rst` |
| Flat timing of the top with four partitions | no negative slack | setup +0.145 ns, hold +0.085 ns | `flat-timing` |
| Static IR drop | 2% at 1.25 x full load (0.32% partition, 1.28% top at full load) | partition 0.088%, top 0.786% (the project's maps 0.089% and 0.802%) | sign-off `ir`, `make ir-maps` |
| Idle power | 15% of full load | 2.9% (5.45 of 185.17 mW of standard cells) on the routed netlists | `make power` |
| Partial-load power | 35% of full load | 27.9% (51.71 mW) on the routed netlists | `make power` |
| SRAM enables | none in idle cycles or idle partitions | none: 26 of 26 rules hold on the gate-level traces | `make sram-enable` |
| Memory BIST on the routed netlists | all 18 SRAMs pass, a stuck cell is reported | all 18 pass in 2,569 cycles on the routed netlists; a stuck cell in `u_part2.u_list_ram1` sets exactly its fail bit 11 | `make march` |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 95% in control; partition 90% and 80% | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 98.0%; partition 99.3% and 98.3% | sign-off `coverage` |
| Stuck-at test coverage (release 1.3's aim) | 98% at each level | release 1.2 has no patterns. Working build of main: whole block 98.11% (97.96% of collapsed faults), partition 98.26%, 1,670 patterns, 76.40 ms at 25 MHz; every pattern passes on the routed netlists | `make atpg atpg-check`, `runs/release-1.3.rst` |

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

The test command is `make ci`, which `.ci/run` calls. `make -j4 signoff`
took 138 minutes on 15 cores in the clean run of release 1.2: the
partition 49 minutes to GDS and its views, the top 47 minutes to GDS
beside the partition's sign-off, and the own checks about 25 minutes after
the top's sign-off. `make handoff` and `make
handoff-check` take about 62 minutes, most of it characterizing the
partition and timing the top flat with the path through every partition
input. `make handoff` writes into
`build/handoff/mrr_resolver/` and `build/handoff/mrr_top/` the GDS, the LEF
abstract with antenna figures, Liberty at slow, typical and fast, netlists with and without
supply pins, SPEF at each extraction corner and a stand-alone SDC for each
mode and corner. How to use them is described in the integration notes
(`doc/integration.rst`).

## Open items

`signoff/pending` is empty: no limit is listed as pending. These remain:

- **Release 1.3 not yet released.** Main's working build is signed off
  and passes every own check, but the clean run, the hand-off, the release
  runs and the extra DRC rules of release 1.3 have not been made, so the
  items below that name release 1.2 still hold for the released design.
- **Test coverage.** The whole block's 98.11% meets the aim on the
  uncollapsed fault list, but reads 97.96% on the collapsed list, and the
  top's own cells reach 96.26%. Most faults left sit at the SRAM inputs
  and at scan enables of registers that hold their own value. An RTL path
  from the SRAM inputs into the `A_DOUT` registers in test mode, and
  `A_BIST_EN` gated by `test_mode`, would recover most; they are not made.
  No transition-fault patterns exist. The gate-level check runs the kit's
  registers and clock-gate latch as converted models, compared with the
  kit's own cell by cell (`runs/release-1.3.rst`).
- **Top setup aim.** Met on main's working build (+0.187 ns). In release
  1.2 the top's setup slack is +0.145 ns against the aim of
  +0.150 ns, on a path from the east FIFO's `dout_valid` to the west
  FIFO's queue registers across the band. In the first build of release
  1.2 the limit was the core reset's recovery into `u_part0` (+0.118 ns);
  four changes of the top's flow reached at best +0.149 ns there and
  otherwise moved the limit to the `scan_in` ports' paths into the
  partitions (`runs/release-1.2.rst`, section *Top setup against the
  aim*). The flow was not changed for the FIFO path.
- **Top routed before the ECO.** Met on main's working build (+0.043 ns
  before the ECO). In release 1.2 the top's routed database reads
  -0.910 ns of setup at slow before its ECO, through an `sg13g2_o21ai_1`
  whose net the router took across the band to 0.36 pF with a 5.36 ns
  edge. The kit has no stronger `o21ai`, and a second electrical repair at
  the top's global route (as the partition has) put 281 buffers on 177
  nets and did not finish its incremental global route, so the top's ECO
  gives such a gate a buffer beside its output, and its second round ends
  at +0.145 ns.
- **Delay cells on the partition's scan enable.** In release 1.2's
  partition the placement repair, with the larger buffers barred, built
  part of `scan_en`'s fanout tree from four `sg13g2_dlygate4sd3_1` delay
  cells (117 scan flops behind them). Sign-off, the scan shift simulation
  and the release runs pass with them, but the floorplan check of CI
  counts only buffers and failed on 5223cbc. The flow after the release
  bars the delay cells in that repair too: the partition then places at
  56.44% with every scan flop on `scan_en` through buffers and every
  floorplan check passing. That flow's working build is signed off, but
  its clean run has not been made, so release 1.2 remains commit 5223cbc.
- **Partition utilization margin.** The partition places at 56.44% of
  release 1.1's core, 0.06 points below the figure at which the outline
  check's whole-percent reading turns to 57%. The partition's limits
  bound its die at 1.39 mm2, and the next larger 3:2 die on the row grid
  (1,445.76 x 963.90 um) is 1.394 mm2, so the placed cells must stay
  within about 800 um2 of their present area
  (`runs/release-1.2.rst`, section *Die area and the second build*).
- The top's ECO still sizes drivers of nets that the router detours past
  a limit, and gives such an SRAM pin a buffer of its own (the west FIFO's
  `A_BIST_ADDR[0]` and `[1]`).
- The partition's timing views read up to 0.011 ns above flat timing, at
  the partition inputs' setup and at hold launched inside a partition,
  because the top's driver sees the partition's clock pin as a lumped
  capacitance (`runs/release-1.1.rst`). The top's own Liberty views read
  at most 0.010 ns above the top's sign-off timing at any port of the
  clean build, for a likely reason of the same kind (`runs/release-1.2.rst`,
  section *Release runs, extra rules and hand-off of the release*). Both
  were judged only in OpenSTA.
- DR-23 is fixed in the RTL and covered by the `reenable` run
  (`runs/dr23-reenable.rst`).
