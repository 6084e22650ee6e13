# Partition back end

.PHONY: cts-resolver route-resolver final-resolver views-resolver

RESOLVER_VIEWS = $(RESOLVER)/abstract/mrr_resolver.lef $(RESOLVER)/abstract/mrr_resolver.v \
  $(foreach corner,slow typ fast,$(RESOLVER)/abstract/mrr_resolver_$(corner).lib)

cts-resolver: place-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/cts.log $(RESOLVER)/cts.odb \
	  "$(RESOLVER)/placed.odb flow/scripts/load.tcl flow/mrr_resolver/settings.tcl flow/scripts/resolver_cts.tcl constraints/mrr_resolver.func.sdc" \
	  $(call openroad,mrr_resolver,resolver_cts)

route-resolver: cts-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/route.log $(RESOLVER)/route.odb \
	  "$(RESOLVER)/cts.odb flow/scripts/load.tcl flow/mrr_resolver/settings.tcl flow/scripts/resolver_route.tcl constraints/mrr_resolver.func.sdc" \
	  $(call openroad,mrr_resolver,resolver_route)

final-resolver: route-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/final.log "$(RESOLVER)/final.odb $(RESOLVER)/final.def $(RESOLVER)/final.gds" \
	  "$(RESOLVER)/route.odb flow/scripts/load.tcl flow/mrr_resolver/settings.tcl flow/scripts/resolver_finish.tcl" \
	  $(call openroad,mrr_resolver,resolver_finish)

# Write each corner's view in a session of its own
views-resolver: final-resolver
	@$(STAGE) $@ $(RESOLVER)/logs/views.log "$(RESOLVER_VIEWS)" \
	  "$(RESOLVER)/final.odb flow/scripts/load.tcl flow/mrr_resolver/settings.tcl flow/scripts/resolver_views.tcl constraints/mrr_resolver.func.sdc" \
	  sh -c 'for corner in slow typ fast; do CORNER=$$corner $(call openroad,mrr_resolver,resolver_views) || exit 1; done'
