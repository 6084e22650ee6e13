# Partition and top flow

STAGE = flow/stage.sh
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads 8 -no_init -exit
RTL = $(sort $(wildcard rtl/*.sv))
BUILD_ROOT = build
RESOLVER = $(BUILD_ROOT)/mrr_resolver
FLOW_SETUP = flow/scripts/load.tcl flow/layer_rc.tcl
TOP = $(BUILD_ROOT)/mrr_top

# Synthesize with ORFS and keep its netlist as synth.v
# The netlist is taken before ORFS loads it into OpenROAD, which at the top would need the partition's abstract.
define synthesize
sh -c '$(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=8 DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD_ROOT)/$(1)/synth) clean_synth $(abspath $(BUILD_ROOT)/$(1)/synth)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v && cp $(BUILD_ROOT)/$(1)/synth/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(BUILD_ROOT)/$(1)/synth.v && grep -E " cells$$|Chip area" $(BUILD_ROOT)/$(1)/synth/reports/ihp-sg13g2/$(1)/base/synth_stat.txt'
endef

# Run a stage script of the flow on one level
define openroad
env DESIGN=$(1) BUILD=$(BUILD_ROOT)/$(1) $(OPENROAD) flow/scripts/$(2).tcl
endef

.PHONY: synth-resolver floorplan-resolver pdn-resolver scan-resolver place-resolver check-floorplan-resolver
.PHONY: synth-top floorplan-top pdn-top scan-top place-top check-floorplan-top

# Resolver partition
synth-resolver:
	@$(STAGE) $@ $(RESOLVER)/logs/synth.log $(RESOLVER)/synth.v \
	  "$(RTL) flow/mrr_resolver/config.mk constraints/mrr_resolver.func.sdc" \
	  $(call synthesize,mrr_resolver)

floorplan-resolver: synth-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/floorplan.log $(RESOLVER)/floorplan.odb \
	  "$(RESOLVER)/synth.v $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/resolver_floorplan.tcl constraints/mrr_resolver.func.sdc" \
	  $(call openroad,mrr_resolver,resolver_floorplan)

pdn-resolver: floorplan-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/pdn.log $(RESOLVER)/pdn.odb \
	  "$(RESOLVER)/floorplan.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/resolver_pdn.tcl" \
	  $(call openroad,mrr_resolver,resolver_pdn)

scan-resolver: pdn-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/scan.log "$(RESOLVER)/scan.odb $(RESOLVER)/scan_chains.txt" \
	  "$(RESOLVER)/pdn.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/scan.tcl" \
	  $(call openroad,mrr_resolver,scan)

place-resolver: scan-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/place.log "$(RESOLVER)/placed.odb $(RESOLVER)/placed.png" \
	  "$(RESOLVER)/scan.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/place.tcl flow/scripts/area.tcl flow/scripts/picture.tcl constraints/mrr_resolver.func.sdc" \
	  sh -c '$(call openroad,mrr_resolver,place) && $(call openroad,mrr_resolver,picture)'

check-floorplan-resolver: place-resolver
	openroad -python -exit scripts/check_floorplan.py $(RESOLVER)/placed.odb flow/mrr_resolver/settings.tcl

# Top level
synth-top:
	@$(STAGE) $@ $(TOP)/logs/synth.log $(TOP)/synth.v \
	  "$(RTL) flow/mrr_top/config.mk constraints/mrr_top.func.sdc" \
	  $(call synthesize,mrr_top)

floorplan-top: synth-top views-resolver
	@$(STAGE) $@ $(TOP)/logs/floorplan.log $(TOP)/floorplan.odb \
	  "$(TOP)/synth.v $(RESOLVER)/abstract/mrr_resolver.lef $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/top_floorplan.tcl constraints/mrr_top.func.sdc" \
	  $(call openroad,mrr_top,top_floorplan)

pdn-top: floorplan-top
	@$(STAGE) $@ $(TOP)/logs/pdn.log $(TOP)/pdn.odb \
	  "$(TOP)/floorplan.odb $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/top_pdn.tcl" \
	  $(call openroad,mrr_top,top_pdn)

scan-top: pdn-top
	@$(STAGE) $@ $(TOP)/logs/scan.log "$(TOP)/scan.odb $(TOP)/scan_chains.txt" \
	  "$(TOP)/pdn.odb $(RESOLVER)/abstract/mrr_resolver_slow.lib $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/scan.tcl" \
	  $(call openroad,mrr_top,scan)

place-top: scan-top
	@$(STAGE) $@ $(TOP)/logs/place.log "$(TOP)/placed.odb $(TOP)/placed.png" \
	  "$(TOP)/scan.odb $(foreach corner,slow fast,$(RESOLVER)/abstract/mrr_resolver_$(corner).lib) $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/place.tcl flow/scripts/area.tcl flow/scripts/picture.tcl constraints/mrr_top.func.sdc" \
	  sh -c '$(call openroad,mrr_top,place) && $(call openroad,mrr_top,picture)'

check-floorplan-top: place-top
	openroad -python -exit scripts/check_floorplan.py $(TOP)/placed.odb flow/mrr_top/settings.tcl
