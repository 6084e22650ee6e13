# Project checks beside sign-off

.PHONY: flat-timing check-outline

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
