# Stuck-at patterns for the tester and their check on the routed netlists

.PHONY: atpg-stil atpg-check

ATPG_FLAT ?= $(BUILD_ROOT)/atpg/flat
ATPG_STIL = $(ATPG_FLAT)/mrr_top.stil
ATPG_CHECK_WORK = $(BUILD_ROOT)/atpg/check
ATPG_CHECK_THREADS ?= 4
ATPG_CHECK_SEED ?= 1

# Write the flat patterns as STIL, naming the commit and the netlists that they came from
atpg-stil: $(ATPG_STIL)

$(ATPG_STIL): $(ATPG_FLAT)/patterns.jsonl $(POWER_BUILD)/netlist/mrr_top.v $(POWER_BUILD)/netlist/mrr_resolver.v \
  scripts/stil.py
	python3 scripts/stil.py $(ATPG_FLAT)/patterns.jsonl --netlist $(POWER_BUILD)/netlist/mrr_top.v \
	  --partition-netlist $(POWER_BUILD)/netlist/mrr_resolver.v --build "commit $$(git rev-parse --short HEAD)" --out $@

# Apply every pattern to the clean netlists, then to the sampled faults
atpg-check: $(ATPG_STIL) $(ATPG_FLAT)/faults.tsv $(POWER_BUILD)/netlist/mrr_top.v $(POWER_BUILD)/netlist/mrr_resolver.v
	python3 scripts/atpg_check.py $(ATPG_STIL) --top $(POWER_BUILD)/netlist/mrr_top.v \
	  --partition $(POWER_BUILD)/netlist/mrr_resolver.v --faults $(ATPG_FLAT)/faults.tsv --work $(ATPG_CHECK_WORK) \
	  --report $(ATPG_FLAT)/check.txt --threads $(ATPG_CHECK_THREADS) --seed $(ATPG_CHECK_SEED)
