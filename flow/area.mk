# Cell area by origin

.PHONY: area-table

AREA_OUT = $(BUILD_ROOT)/area
AREA_OPENROAD = openroad -threads 2 -python -exit
AREA_LABEL ?= Build of commit $(shell git rev-parse --short HEAD)

# Tabulate each level's cells and area by origin from its stage databases and logs
# The target reads the build only, so that it never starts a flow stage.
area-table:
	mkdir -p $(AREA_OUT)
	$(AREA_OPENROAD) scripts/area_origin.py --build $(BUILD_ROOT) --level mrr_resolver --label "$(AREA_LABEL)" --out $(AREA_OUT)/mrr_resolver.rst
	$(AREA_OPENROAD) scripts/area_origin.py --build $(BUILD_ROOT) --level mrr_top --label "$(AREA_LABEL)" --out $(AREA_OUT)/mrr_top.rst
