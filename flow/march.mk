# Memory BIST march on the routed netlists

.PHONY: march

MARCH_BUILD = $(BUILD_ROOT)/march

# Run the march clean and with one SRAM cell stuck
march: power-netlists
	python3 scripts/march.py $(POWER_BUILD)/netlist/mrr_top.v $(POWER_BUILD)/netlist/mrr_resolver.v --work $(MARCH_BUILD)
