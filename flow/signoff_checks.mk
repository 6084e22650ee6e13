# Project checks beside sign-off

.PHONY: flat-timing check-outline functional-paths

SIGNOFF_OUT = $(BUILD_ROOT)/signoff
CHECKS_OUT = $(BUILD_ROOT)/checks

# Time the top flat with the four partitions, on the netlists and parasitics of both sign-off runs
# and against the port references that the top's sign-off timing recorded
flat-timing:
	python3 scripts/flat_timing.py --build $(BUILD_ROOT) --signoff-out $(SIGNOFF_OUT) --out $(CHECKS_OUT)/flat

# Check partition utilization and outline, and the top's channels and band
check-outline:
	openroad -python -exit scripts/check_outline.py --partition-placed $(RESOLVER)/placed.odb \
	  --partition $(RESOLVER)/final.odb --top $(TOP)/final.odb

# Name each level's worst path in the functional mode beside the worst one that the scan ports carry
# It loads the layout and parasitics of the level's sign-off run, at slow for setup and at fast for hold.
functional-paths:
	@mkdir -p $(CHECKS_OUT)/paths
	@for level in mrr_resolver mrr_top; do for corner in slow fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/$$level/parasitics/$${corner}_*.spef) || exit 1; \
	  env DESIGN=$$level BUILD=$(BUILD_ROOT)/$$level MODE=func CORNER=$$corner \
	    DATABASE=$(SIGNOFF_OUT)/$$level/layout/final.odb SPEF=$$spef \
	    PATHS_OUT=$(CHECKS_OUT)/paths/$${level}_func_$$corner.rpt \
	    QT_QPA_PLATFORM=offscreen openroad -threads 2 -no_init -exit flow/scripts/functional_paths.tcl \
	    > $(CHECKS_OUT)/paths/$${level}_func_$$corner.log 2>&1 || { tail -5 $(CHECKS_OUT)/paths/$${level}_func_$$corner.log; exit 1; }; \
	  head -3 $(CHECKS_OUT)/paths/$${level}_func_$$corner.rpt; \
	done; done
