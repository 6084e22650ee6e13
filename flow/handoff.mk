# Hand-off views and their read-back

.PHONY: handoff handoff-resolver handoff-top handoff-check handoff-patterns

HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture mbist
HANDOFF_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_init -exit
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

# Run a hand-off script on one level: design, script, corner, mode
define handoff_session
env DESIGN=$(1) BUILD=$(HANDOFF)/work/$(1) DATABASE=$(BUILD_ROOT)/$(1)/final.odb SIGNOFF_RUN=$(SIGNOFF_OUT)/$(1) \
  HANDOFF=$(HANDOFF) CORNER=$(3) MODE=$(4) $(HANDOFF_OPENROAD) flow/scripts/$(2).tcl
endef

HANDOFF_LIBERTY_RESOLVER = $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-resolver-$(corner))
HANDOFF_LIBERTY_TOP = $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-top-$(corner))
HANDOFF_SDC_RESOLVER = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-resolver-$(mode)-$(corner)))
HANDOFF_SDC_TOP = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-top-$(mode)-$(corner)))
.PHONY: handoff-files-resolver handoff-files-top handoff-abstract-resolver handoff-abstract-top
.PHONY: handoff-spares-resolver handoff-spares-top
.PHONY: $(HANDOFF_LIBERTY_RESOLVER) $(HANDOFF_LIBERTY_TOP) $(HANDOFF_SDC_RESOLVER) $(HANDOFF_SDC_TOP)

# Both levels from their routed databases and sign-off's parasitics
# Run sign-off on a level before its hand-off: every view stops if sign-off read another database.
handoff: handoff-resolver handoff-top handoff-patterns
	@echo "Hand-off views written to $(HANDOFF)/mrr_resolver and $(HANDOFF)/mrr_top"

handoff-resolver: handoff-files-resolver handoff-abstract-resolver handoff-spares-resolver $(HANDOFF_LIBERTY_RESOLVER) \
  $(HANDOFF_SDC_RESOLVER)

handoff-top: handoff-files-top handoff-abstract-top handoff-spares-top $(HANDOFF_LIBERTY_TOP) $(HANDOFF_SDC_TOP)

# Copy the tester's patterns and their reports
# They come from make signoff, whose pattern check must have passed on the same layout.
handoff-patterns: final-top
	@grep -q '^PASS' $(ATPG_FLAT)/check.txt || \
	  { echo "$@: no passing pattern check in $(ATPG_FLAT)/check.txt; run make signoff first" >&2; exit 1; }
	@test $(ATPG_FLAT)/check.txt -nt $(TOP)/final.odb || \
	  { echo "$@: the pattern check is older than $(TOP)/final.odb; run make signoff again" >&2; exit 1; }
	@mkdir -p $(HANDOFF)/mrr_top
	cp $(ATPG_STIL) $(ATPG_FLAT)/check.txt $(HANDOFF)/mrr_top/
	cp $(ATPG_FLAT)/report.txt $(HANDOFF)/mrr_top/mrr_top_atpg_report.txt

# Copy the GDS and sign-off's parasitics of each corner
handoff-files-resolver handoff-files-top: handoff-files-%: final-%
	@cmp -s $(SIGNOFF_OUT)/mrr_$*/layout/final.odb $(BUILD_ROOT)/mrr_$*/final.odb || \
	  { echo "$@: $(SIGNOFF_OUT)/mrr_$* holds another layout than $(BUILD_ROOT)/mrr_$*/final.odb; run sign-off again" >&2; exit 1; }
	@mkdir -p $(HANDOFF)/mrr_$*
	cp $(BUILD_ROOT)/mrr_$*/final.gds $(HANDOFF)/mrr_$*/mrr_$*.gds
	@for corner in $(HANDOFF_CORNERS); do \
	  echo cp $(SIGNOFF_OUT)/mrr_$*/parasitics/$${corner}_*.spef $(HANDOFF)/mrr_$*/mrr_$*_$$corner.spef; \
	  cp $(SIGNOFF_OUT)/mrr_$*/parasitics/$${corner}_*.spef $(HANDOFF)/mrr_$*/mrr_$*_$$corner.spef || exit 1; \
	done

# Check the spare cells of the routed database against placement, and write their list and report
handoff-spares-resolver handoff-spares-top: handoff-spares-%: final-%
	@$(STAGE) $@ $(HANDOFF)/logs/$@.log \
	  "$(HANDOFF)/mrr_$*/mrr_$*_spares.txt $(HANDOFF)/mrr_$*/mrr_$*_spares_report.txt" \
	  "$(BUILD_ROOT)/mrr_$*/final.odb $(BUILD_ROOT)/mrr_$*/placed.odb scripts/spare_cells.py" \
	  openroad -python -exit scripts/spare_cells.py $(BUILD_ROOT)/mrr_$*/final.odb \
	  --start $(BUILD_ROOT)/mrr_$*/placed.odb --list $(HANDOFF)/mrr_$*/mrr_$*_spares.txt \
	  --report $(HANDOFF)/mrr_$*/mrr_$*_spares_report.txt

# Write the abstract with its antenna figures, and both netlists
# The top's figures count the partition's, so the top waits for the partition's abstract.
handoff-abstract-resolver handoff-abstract-top: handoff-abstract-%: final-%
	@$(STAGE) $@ $(HANDOFF)/logs/$@.log \
	  "$(foreach view,lef v pg.v,$(HANDOFF)/mrr_$*/mrr_$*.$(view))" \
	  "$(BUILD_ROOT)/mrr_$*/final.odb flow/scripts/load.tcl flow/mrr_$*/settings.tcl flow/scripts/handoff_abstract.tcl \
	  scripts/lef_antenna.py $(if $(filter top,$*),$(HANDOFF)/mrr_resolver/mrr_resolver.lef)" \
	  $(call handoff_session,mrr_$*,handoff_abstract)

handoff-abstract-top: handoff-abstract-resolver

# Characterize the partition in every mode from sign-off's parasitics, one corner a target
$(HANDOFF_LIBERTY_RESOLVER): handoff-liberty-resolver-%: final-resolver
	@cmp -s $(SIGNOFF_OUT)/mrr_resolver/layout/final.odb $(RESOLVER)/final.odb || \
	  { echo "$@: $(SIGNOFF_OUT)/mrr_resolver holds another layout than $(RESOLVER)/final.odb; run sign-off again" >&2; exit 1; }
	@$(STAGE) $@ $(HANDOFF)/logs/$@.log $(HANDOFF)/mrr_resolver/mrr_resolver_$*.lib \
	  "$(RESOLVER)/final.odb $(wildcard $(SIGNOFF_OUT)/mrr_resolver/parasitics/$*_*.spef) $(VIEW_INPUTS)" \
	  flow/scripts/timing_views.sh mrr_resolver $(RESOLVER)/final.odb $(HANDOFF)/mrr_resolver \
	  $(HANDOFF)/work/mrr_resolver/characterize $*=$(wildcard $(SIGNOFF_OUT)/mrr_resolver/parasitics/$*_*.spef)

# Characterize the top in every mode from sign-off's parasitics, with the partition's view of the same corner
TOP_VIEW_INPUTS = flow/scripts/load.tcl flow/mrr_top/settings.tcl flow/scripts/characterize.tcl \
  flow/scripts/timing_views.sh scripts/view_liberty.py $(foreach mode,$(HANDOFF_MODES),constraints/mrr_top.$(mode).sdc)

$(HANDOFF_LIBERTY_TOP): handoff-liberty-top-%: final-top handoff-liberty-resolver-%
	@cmp -s $(SIGNOFF_OUT)/mrr_top/layout/final.odb $(TOP)/final.odb || \
	  { echo "$@: $(SIGNOFF_OUT)/mrr_top holds another layout than $(TOP)/final.odb; run sign-off again" >&2; exit 1; }
	@$(STAGE) $@ $(HANDOFF)/logs/$@.log $(HANDOFF)/mrr_top/mrr_top_$*.lib \
	  "$(TOP)/final.odb $(wildcard $(SIGNOFF_OUT)/mrr_top/parasitics/$*_*.spef) $(HANDOFF)/mrr_resolver/mrr_resolver_$*.lib \
	  $(TOP_VIEW_INPUTS)" \
	  env BLOCK_VIEWS=$(HANDOFF)/mrr_resolver flow/scripts/timing_views.sh mrr_top $(TOP)/final.odb $(HANDOFF)/mrr_top \
	  $(HANDOFF)/work/mrr_top/characterize $*=$(wildcard $(SIGNOFF_OUT)/mrr_top/parasitics/$*_*.spef)

# Write the SDC of each mode and corner, with the budgets as sign-off applied them
handoff_mode = $(word 1,$(subst -, ,$(1)))
handoff_corner = $(word 2,$(subst -, ,$(1)))

$(HANDOFF_SDC_RESOLVER): handoff-sdc-resolver-%: final-resolver
	@$(STAGE) $@ $(HANDOFF)/logs/$@.log $(HANDOFF)/mrr_resolver/mrr_resolver.$(subst -,.,$*).sdc \
	  "$(RESOLVER)/final.odb $(wildcard $(SIGNOFF_OUT)/mrr_resolver/parasitics/$(call handoff_corner,$*)_*.spef) \
	  $(wildcard $(SIGNOFF_OUT)/mrr_resolver/timing/$(call handoff_mode,$*)/$(call handoff_corner,$*)_*/sta.tsv) \
	  flow/scripts/load.tcl flow/mrr_resolver/settings.tcl flow/scripts/handoff_sdc.tcl \
	  constraints/mrr_resolver.$(call handoff_mode,$*).sdc" \
	  $(call handoff_session,mrr_resolver,handoff_sdc,$(call handoff_corner,$*),$(call handoff_mode,$*))

$(HANDOFF_SDC_TOP): handoff-sdc-top-%: final-top $(HANDOFF_LIBERTY_RESOLVER)
	@$(STAGE) $@ $(HANDOFF)/logs/$@.log $(HANDOFF)/mrr_top/mrr_top.$(subst -,.,$*).sdc \
	  "$(TOP)/final.odb $(wildcard $(SIGNOFF_OUT)/mrr_top/parasitics/$(call handoff_corner,$*)_*.spef) \
	  $(wildcard $(SIGNOFF_OUT)/mrr_top/timing/$(call handoff_mode,$*)/$(call handoff_corner,$*)_*/sta.tsv) \
	  $(HANDOFF)/mrr_resolver/mrr_resolver_$(call handoff_corner,$*).lib \
	  flow/scripts/load.tcl flow/mrr_top/settings.tcl flow/scripts/handoff_sdc.tcl constraints/mrr_top.$(call handoff_mode,$*).sdc" \
	  $(call handoff_session,mrr_top,handoff_sdc,$(call handoff_corner,$*),$(call handoff_mode,$*))

# Read the views back as a user would, time the top against flat timing, and its view against sign-off port by port
handoff-check: handoff
	$(HANDOFF_PYTHON) scripts/handoff_check.py --handoff $(HANDOFF) --build $(BUILD_ROOT) --signoff-out $(SIGNOFF_OUT)
