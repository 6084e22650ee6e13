# Back end

.PHONY: cts-resolver groute-resolver route-resolver eco-resolver final-resolver views-resolver

RESOLVER_VIEWS = $(RESOLVER)/abstract/mrr_resolver.lef $(RESOLVER)/abstract/mrr_resolver.v \
  $(foreach corner,slow typ fast,$(RESOLVER)/abstract/mrr_resolver_$(corner).lib)

cts-resolver: place-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/cts.log $(RESOLVER)/cts.odb \
	  "$(RESOLVER)/placed.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/resolver_cts.tcl flow/scripts/area.tcl constraints/mrr_resolver.func.sdc" \
	  $(call openroad,mrr_resolver,resolver_cts)

groute-resolver: cts-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/groute.log $(RESOLVER)/groute.odb \
	  "$(RESOLVER)/cts.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/resolver_groute.tcl constraints/mrr_resolver.func.sdc" \
	  $(call openroad,mrr_resolver,resolver_groute)

route-resolver: groute-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/route.log "$(RESOLVER)/route.odb $(RESOLVER)/reports/route.spef" \
	  "$(RESOLVER)/groute.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/route.tcl constraints/mrr_resolver.func.sdc" \
	  $(call openroad,mrr_resolver,route)

# Repair what the slow corner's wider wires break, on the routed database, in three rounds
# Each round repairs on the routed parasitics of the wires that the round before added.
eco-resolver: route-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/eco.log $(RESOLVER)/eco.odb \
	  "$(RESOLVER)/route.odb $(RESOLVER)/reports/route.spef $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/eco.tcl constraints/mrr_resolver.func.sdc" \
	  sh -c 'ECO_FROM=route ECO_TO=eco_first $(call openroad,mrr_resolver,eco) && ECO_FROM=eco_first ECO_TO=eco_second $(call openroad,mrr_resolver,eco) && ECO_FROM=eco_second ECO_TO=eco $(call openroad,mrr_resolver,eco)'

final-resolver: eco-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/final.log "$(RESOLVER)/final.odb $(RESOLVER)/final.def $(RESOLVER)/final.gds" \
	  "$(RESOLVER)/eco.odb $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/finish.tcl" \
	  $(call openroad,mrr_resolver,finish)

# Write the abstract, the netlist and the parasitics, then characterize every mode and corner
VIEW_INPUTS = $(FLOW_SETUP) flow/mrr_resolver/settings.tcl flow/scripts/characterize.tcl \
  flow/scripts/timing_views.sh scripts/view_liberty.py $(foreach mode,func shift capture mbist,constraints/mrr_resolver.$(mode).sdc)

views-resolver: final-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/views.log "$(RESOLVER_VIEWS)" \
	  "$(RESOLVER)/final.odb $(VIEW_INPUTS) flow/scripts/resolver_views.tcl scripts/lef_antenna.py" \
	  sh -c '$(call openroad,mrr_resolver,resolver_views) && flow/scripts/timing_views.sh mrr_resolver \
	  $(RESOLVER)/final.odb $(RESOLVER)/abstract $(RESOLVER)/characterize \
	  $(foreach corner,slow typ fast,$(corner)=$(RESOLVER)/reports/views_$(corner).spef)'

# Top level
.PHONY: cts-top groute-top route-top eco-top final-top

cts-top: place-top
	@$(STAGE) $@ $(TOP)/logs/cts.log $(TOP)/cts.odb \
	  "$(TOP)/placed.odb $(RESOLVER_VIEWS) $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/top_cts.tcl flow/scripts/area.tcl constraints/mrr_top.func.sdc" \
	  $(call openroad,mrr_top,top_cts)

groute-top: cts-top
	@$(STAGE) $@ $(TOP)/logs/groute.log $(TOP)/groute.odb \
	  "$(TOP)/cts.odb $(RESOLVER_VIEWS) $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/top_groute.tcl constraints/mrr_top.func.sdc" \
	  $(call openroad,mrr_top,top_groute)

route-top: groute-top
	@$(STAGE) $@ $(TOP)/logs/route.log "$(TOP)/route.odb $(TOP)/reports/route.spef" \
	  "$(TOP)/groute.odb $(RESOLVER_VIEWS) $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/route.tcl constraints/mrr_top.func.sdc" \
	  $(call openroad,mrr_top,route)

eco-top: route-top
	@$(STAGE) $@ $(TOP)/logs/eco.log $(TOP)/eco.odb \
	  "$(TOP)/route.odb $(TOP)/reports/route.spef $(RESOLVER_VIEWS) $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/eco.tcl constraints/mrr_top.func.sdc" \
	  sh -c 'ECO_FROM=route ECO_TO=eco_first $(call openroad,mrr_top,eco) && ECO_FROM=eco_first ECO_TO=eco_second $(call openroad,mrr_top,eco) && ECO_FROM=eco_second ECO_TO=eco $(call openroad,mrr_top,eco)'

final-top: eco-top
	@$(STAGE) $@ $(TOP)/logs/final.log "$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds" \
	  "$(TOP)/eco.odb $(RESOLVER)/final.gds $(RESOLVER)/abstract/mrr_resolver.lef $(FLOW_SETUP) flow/mrr_top/settings.tcl flow/scripts/finish.tcl" \
	  $(call openroad,mrr_top,finish)

# Pictures for the run records: the placed and routed layouts, zooms of the top and a map of routing usage
# OpenROAD loads one database per session, so the placed and the routed pictures take a session each.
.PHONY: pictures-resolver pictures-top

pictures-resolver pictures-top: pictures-%:
	PICTURES_FROM=placed $(call openroad,mrr_$*,layout_picture)
	PICTURES_FROM=final $(call openroad,mrr_$*,layout_picture)
	$(or $(PYTHON_EXE),python3) scripts/reduce_colors.py $(addprefix $(BUILD_ROOT)/mrr_$*/,placed-large.png final.png $(if $(filter top,$*),zoom-channel.png zoom-south.png,placed-list.png final-list.png))
	openroad -python -exit scripts/route_map.py $(BUILD_ROOT)/mrr_$*/final.odb $(BUILD_ROOT)/mrr_$*/route_usage.png
