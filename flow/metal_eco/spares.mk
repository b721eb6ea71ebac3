# release 1.4.1's change mapped onto the spare cells of the routed top, to show that a later change finds its spares
SPARE_MAP = $(BUILD)/spare_map
SPARE_MAP_CHANGE = tests/cases/status_error.change

.PHONY: spare-map
spare-map: $(SPARE_MAP)/edits.txt

$(SPARE_MAP)/edits.txt: $(TOP_BUILD)/finish.odb $(SPARE_MAP_CHANGE) flow/metal_eco/spare_map.tcl
	mkdir -p $(SPARE_MAP)
	$(TOP_ENV) SPARE_MAP_DB=$(TOP_BUILD)/final/wbo_top.odb SPARE_MAP_CHANGE=$(SPARE_MAP_CHANGE) SPARE_MAP_OUT=$(SPARE_MAP) \
	  $(call pnr_run,flow/metal_eco/spare_map.tcl,$(SPARE_MAP)/map.log)
	cat $(SPARE_MAP)/map.rst

# the spare cells of both routed levels, held to their targets
.PHONY: spare-inventory
spare-inventory: $(BUILD)/wbo_part/final/wbo_part.gds $(TOP_BUILD)/final/wbo_top.gds
	python3 scripts/spare_inventory.py --design wbo_part $(BUILD)/wbo_part/final/wbo_part.def
	python3 scripts/spare_inventory.py --design wbo_top $(TOP_BUILD)/final/wbo_top.def
