# Power, IR drop and SRAM enables on the routed design

.PHONY: power-netlists power-sim-rtl power-sim power ir-maps ir-grid sram-enable sram-enable-rtl power-figures

POWER_BUILD = $(BUILD_ROOT)/power
POWER_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads 3 -no_init -exit

# Targets from the specification's Power section
POWER_IDLE_PCT = 15
POWER_PARTIAL_PCT = 35

# Write the routed netlists and their parasitics
define power_views
env DESIGN=$(1) BUILD=$(BUILD_ROOT)/$(1) POWER_BUILD=$(POWER_BUILD)/netlist $(POWER_OPENROAD) scripts/power_views.tcl
endef

power-netlists: final-resolver final-top
	@$(STAGE) power-netlist-resolver $(POWER_BUILD)/logs/netlist-resolver.log \
	  "$(POWER_BUILD)/netlist/mrr_resolver.v $(POWER_BUILD)/netlist/mrr_resolver.spef" \
	  "$(RESOLVER)/final.odb scripts/power_views.tcl" \
	  $(call power_views,mrr_resolver)
	@$(STAGE) power-netlist-top $(POWER_BUILD)/logs/netlist-top.log \
	  "$(POWER_BUILD)/netlist/mrr_top.v $(POWER_BUILD)/netlist/mrr_top.spef" \
	  "$(TOP)/final.odb scripts/power_views.tcl" \
	  $(call power_views,mrr_top)

# Run the workload, partial and idle tests on RTL, then on the routed netlists
power-sim-rtl:
	python3 scripts/power_sim.py rtl --build $(POWER_BUILD)

power-sim: power-netlists power-sim-rtl
	python3 scripts/power_sim.py gate --build $(POWER_BUILD) \
	  --partition $(POWER_BUILD)/netlist/mrr_resolver.v --top $(POWER_BUILD)/netlist/mrr_top.v

power: power-sim
	python3 scripts/power.py --build $(POWER_BUILD) --idle-max $(POWER_IDLE_PCT) --partial-max $(POWER_PARTIAL_PCT)

# Take each partition's power from the power target
# The maps read power.json, so they wait for the power target: under make -j2 they had started beside it and could
# not run. A failing power ratio now stops them too.
ir-maps: power
	python3 scripts/ir_maps.py --build $(POWER_BUILD) --partition-odb $(RESOLVER)/final.odb --top-odb $(TOP)/final.odb

# Map the top's power grid alone, before placement, at the full-load power of the last power run
ir-grid: pdn-top
	python3 scripts/ir_maps.py --build $(POWER_BUILD) --grid $(TOP)/pdn.odb

sram-enable: power-sim
	python3 scripts/sram_enable.py $(POWER_BUILD)/sim/gate --report $(POWER_BUILD)/sram_enable.txt

sram-enable-rtl: power-sim-rtl
	python3 scripts/sram_enable.py $(POWER_BUILD)/sim/rtl --report $(POWER_BUILD)/sram_enable_rtl.txt

# Gather the figures for the run record
power-figures:
	cat $(POWER_BUILD)/power.txt $(POWER_BUILD)/ir.txt $(POWER_BUILD)/sram_enable.txt > $(POWER_BUILD)/figures.txt
	@echo "Figures written to $(POWER_BUILD)/figures.txt"
