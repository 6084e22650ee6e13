# Salzwedel-MRR

Salzwedel-MRR is the multi-return resolver of a glass-aware automotive lidar
SoC, in IHP SG13G2 at 137.5 MHz. It takes one 512-bin photon histogram per
pixel on four streams, one for each quarter of the sensor's 256 columns, and
reports up to four returns per pixel with range, amplitude, width, a class
(window, rain or target) and a score that rewards agreement with the
neighboring pixels. Four copies of the hardened partition `mrr_resolver`
sit in a row in the top level `mrr_top`, which merges their results and
holds the APB register file, power control, memory BIST and test access.

![Placed partition mrr_resolver](runs/img/mrr_resolver-placed.png)

**Status: not signed off.** The design is at the trial-netlist stage: RTL,
reference model and testbench are complete, and both levels are placed at
full size with all 18 SRAMs. The partition has also been routed to a GDS
with timing views, meeting setup and hold at slow and fast in its own stage
reports (``runs/backend-routed.rst``); no sign-off check has read it yet.
The top is not routed, and no whole sign-off run has been made.

## Targets and results

Figures come from the runs named in `runs/runs.rst`, made on the RTL of
commit 302c61c (bench and mutants) and c041607 (synthesis and placement).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 128 cycles per pixel | 128.02 (first alignment after reset adds 8 cycles) | bench `test=workload` |
| Partition size | about 16,000 cells | 25,443 cells at first synthesis, `TAPS` = 6 | `runs/synthesis-taps.rst` |
| Top size | about 12,000 cells of its own | 5,997 cells at synthesis | `runs/placement-trial.rst` |
| Partition utilization | 56%, 3:2 | 56.1%, 1428.96 x 952.56 um | `runs/placement-trial.rst` |
| Placed WNS, slow corner | within 5% of 7.2727 ns (-0.36 ns) | partition +0.193 ns, top -0.129 ns | `runs/placement-trial.rst` |
| Channels | at most 30 um | 30 um | top floorplan settings |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `runs/mutants-part-select.rst` |
| Static IR drop | 2% at 1.25 x full load | not measured yet | |
| Idle power | 15% of full load | not measured yet | |
| Partial-load power | 35% of full load | not measured yet | |
| SRAM enables idle | none in idle cycles | not checked yet by a project script | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench `mrr_top_tb` |
| `model/` | the bit-exact Python reference model and scene generator |
| `tests/` | model unit tests, the vector generator `gen_cases.py`, and the vectors it writes in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the floorplan check and the CI driver |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, verification and flow |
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
    make place-resolver   # partition from RTL to global placement
    make place-top        # top level from RTL to global placement
    make ci               # what CI runs

The test command is `make ci`, which `.ci/run` calls.

## Open items

`signoff/pending` lists what a sign-off run is known to miss, with its
figure. The throughput figure misses its bound by the first alignment after
reset (128.02 against 128). The top's early run in CI has no Liberty of the
partition, since CI does not build its abstract, so paths into the
partitions are not judged there. Clock trees, routing, GDS, the whole
sign-off runs and the project's own power, IR, scan-shift, four-state and
flat-timing scripts are the next work.
