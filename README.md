# Salzwedel-MRR

Salzwedel-MRR is the multi-return resolver of a glass-aware automotive lidar
SoC, in IHP SG13G2 at 137.5 MHz. It takes one 512-bin photon histogram per
pixel on four streams, one for each quarter of the sensor's 256 columns, and
reports up to four returns per pixel with range, amplitude, width, a class
(window, rain or target) and a score that rewards agreement with the
neighboring pixels. Four copies of the hardened partition `mrr_resolver`
sit in a row in the top level `mrr_top`, which merges their results and
holds the APB register file, power control, memory BIST and test access.

![Routed partition mrr_resolver](runs/img/mrr_resolver-routed.png)

**Status: not signed off.** The partition `mrr_resolver` ends its whole
`signoff run` with `SIGNOFF PASS` (30 checks passed, `runs/closure-pass.rst`).
The top `mrr_top` has not yet been rebuilt to GDS on the final partition and
this pass's flow: its placed design now routes globally without overflow,
but the incremental global routes after timing repair do not converge yet.
Its last whole sign-off run predates this pass (`runs/top-signoff.rst`).
No `make signoff` from a clean checkout has been run on this flow.

Both levels have been built from RTL to GDS with all 18 SRAMs before, and
each has had a whole `signoff run` in all three modes (`func`, `shift`,
`mbist`). The RTL is frozen at commit 3783bc5, with the DR-23 change of
`runs/dr23-reenable.rst`. The open items are listed under `signoff/pending`
and below.

## Targets and results

Figures come from the runs named in `runs/runs.rst` on the frozen RTL.
Sign-off figures are from `signoff run` of each level (`runs/signoff.csv`);
power ratios are estimates where marked.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 128 cycles per pixel | 128.00 sustained, from the second pixel to the last; alignment after reset 23 cycles against a bound of 49 | bench `test=workload` |
| Partition size | about 16,000 cells | 25,739 cells at synthesis, `TAPS` = 6 | sign-off `size` |
| Top size | about 12,000 cells of its own | 6,072 cells at synthesis; 11,589 placed with the ECO buffers, port buffers and 1,499 antenna diodes | sign-off `size` |
| Partition utilization and outline | 56%, 3:2 | 56.2% at placement (59% after routing), 1,440.00 x 960.12 um | `runs/partition-eco.rst` |
| Top outline | four partitions in a row | 5,925.12 x 1,247.40 um (7.39 mm2) | `runs/top-backend.rst` |
| Channels | at most 30 um | 29.76 um | `check-outline` |
| Setup and hold, slow and fast, every mode | no negative slack | partition setup +0.085 ns, hold +0.090 ns; top: last whole run (before this pass) -0.060 ns, not rebuilt yet | sign-off `slack` |
| Static IR drop | 2% at 1.25 x full load (0.32% partition, 1.28% top at full load) | partition passes sign-off; top grid map before placement VDD 0.598%, VSS 0.703%, not yet judged by sign-off | sign-off `ir`, `make ir-grid` |
| Idle power | 15% of full load | 2.8% (5.19 of 185.0 mW of standard cells), routed netlists | `make power`, `runs/own-checks.rst` |
| Partial-load power | 35% of full load | 27.8% (51.5 mW), routed netlists | `make power` |
| SRAM enables | none in idle cycles or idle partitions | none: 26 of 26 rules hold on the RTL and on the gate-level netlists | `make sram-enable` |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 19 of 20; partition 27 of 30 and 15 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.3% and 98.0% | sign-off `coverage` |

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
| `doc/` | specification, interface, design review, verification, physical flow and back end |
| `runs/` | run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with Verilator, Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-
scripts (`$FLOW_HOME`), KLayout, Python 3 with NumPy and pytest, and the IHP
SG13G2 kit in `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff run` counts as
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
    make ci               # what CI runs

The test command is `make ci`, which `.ci/run` calls. `make signoff` takes
about three hours on 15 cores: the partition about 70 minutes to GDS and 45
to sign off, the top about 50 and 20, and the own checks about an hour,
most of it building the gate-level power simulation. The hand-off views are
in `build/mrr_resolver/abstract/` (LEF, Liberty at slow, typical and fast,
netlist), the GDS of each level in `build/LEVEL/final.gds`, and the
netlists and SPEF of each level in `build/signoff/LEVEL/layout/` and
`parasitics/` after its sign-off run.

## Open items

`signoff/pending` lists every miss of the last sign-off runs with its
figure and what this pass changed against it. In short:

- The top's routing after repair does not converge on this pass's flow.
  Four causes were found and fixed in turn (an over-wide port-strip fence,
  the views' slew limit on pins that a neighbor partition drives, and 660
  antenna diodes crowding the port strip); the last run still left a
  repair buffer 979 um from where repair put it and the incremental global
  route congested. Until the top is rebuilt, its misses from before this
  pass stand as listed: setup -0.060 ns (FIFO SRAM to BIST capture), IR
  drop VDD 1.41% and VSS 2.20% against 1.28%, the `mbist_mode` slew and
  one 347 fF repair buffer. Each has a fix in the flow that no top
  sign-off run has judged yet.
- The partition's list-SRAM channel is open to the placer's choice of
  cells. Three fences were tried (`runs/closure-pass.rst`); the best
  figure is the open channel's -0.169 ns before the ECO and +0.085 ns
  after it.
- `check-outline` and `flat-timing` have not been run on a routed top of
  this pass; their last figures are in `signoff/pending`.
- The `make signoff` run from a clean checkout is still to be made, once
  the top's figures are recorded.
- DR-23 is fixed in the RTL and covered by the `reenable` run
  (`runs/dr23-reenable.rst`).
