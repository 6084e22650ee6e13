# Salzwedel-MRR build

.PHONY: all vectors model-test bench bench-resolver bench-top early ci signoff signoff-resolver signoff-top own-checks atpg-signoff clean

all: place-resolver

include flow/flow.mk
include flow/back.mk
include flow/checks.mk
include flow/signoff_checks.mk
include flow/power.mk
include flow/march.mk
include flow/atpg.mk
include flow/atpg_check.mk
include flow/handoff.mk
include flow/area.mk

# Generate the bench's vectors from the reference model
vectors:
	python3 tests/gen_cases.py

# Unit tests of the reference model
model-test:
	python3 -m pytest -q tests/test_model.py

# Bench on the RTL at both levels
bench-resolver:
	signoff run signoff/mrr_resolver.toml --only lock,design,bench

bench-top:
	signoff run signoff/mrr_top.toml --only lock,design,bench

bench: bench-resolver bench-top

# Both levels to GDS, the sign-off command at each level, then the project's own checks
# The partition's run must end before the top's, whose check 'levels' reads its report.
signoff-resolver: views-resolver
	signoff run signoff/mrr_resolver.toml

signoff-top: final-top signoff-resolver
	signoff run signoff/mrr_top.toml

# The project's own checks run after both sign-off runs, whatever their verdicts, and each one is reported
signoff: signoff-resolver signoff-top
	$(MAKE) --no-print-directory -k own-checks

own-checks: flat-timing check-outline scan-shift-resolver scan-shift-top four-state power ir-maps sram-enable march \
  atpg-signoff

# Generate the stuck-at patterns on the routed netlists, then apply them in simulation
atpg-signoff: atpg
	$(MAKE) --no-print-directory atpg-check

# Constraints and taps before routing
early: place-resolver
	signoff run signoff/mrr_resolver.toml --early build/mrr_resolver/placed.odb
	signoff run signoff/mrr_top.toml --early build/mrr_top/synth.v

# Continuous integration
ci:
	python3 scripts/ci.py

clean:
	rm -rf build/mrr_resolver build/mrr_top build/signoff
