# release 1.4.1's sign-off and the project's own checks on the changed top, with release 1.4's partition
ECO_LAYOUT = $(ECO_BUILD)/layout/final
ECO_DEF = $(ECO_LAYOUT)/wbo_top.def
ECO_NETLIST = $(ECO_LAYOUT)/wbo_top.v
ECO_SIGNOFF = $(BUILD)/signoff/wbo_top_eco
ECO_SIM_FLAGS = SIM_DIR=$(ECO_BUILD)/sim SIM_RTL='$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SIM_RTL))' \
  SCAN_DIR=$(ECO_BUILD)/sim/scan SCAN_TOP_NETLIST=$(ECO_NETLIST)

.PHONY: eco-layout eco-signoff eco-flat eco-targets eco-scan eco-xcheck

# the change on release 1.4's routed top: its map onto the spares, the edits, the route and the views
eco-layout: spare-map eco-compare eco-gds

# sign-off of the change; another whole run must not be going at the same time
eco-signoff: $(ECO_LAYOUT)/wbo_top.gds $(ECO_BUILD)/synth/synth.v
	signoff run signoff/wbo_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) > $(ECO_BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -5 $(ECO_BUILD)/signoff.log; exit $$status

# flat timing of the changed top with the partition, its parasitics from the change's sign-off run
eco-flat:
	$(MAKE) --no-print-directory flat FLAT=$(ECO_BUILD)/flat PATH_GROUPS=$(ECO_BUILD)/flat/path_groups.rst \
	  FLAT_TOP_FLAGS='--top-def $(ECO_DEF) --top-config signoff/wbo_top_eco.toml --top-signoff $(ECO_SIGNOFF)'

eco-targets:
	python3 scripts/check_targets.py --part-def $(BUILD)/wbo_part/final/wbo_part.def \
	  --top-def $(ECO_DEF) --part-netlist $(BUILD)/wbo_part/synth/wbo_part.v \
	  --part-lef $(BUILD)/wbo_part/views/wbo_part.lef --part-report $(BUILD)/signoff/wbo_part/report.json \
	  --top-report $(ECO_SIGNOFF)/report.json --stream-log '$(ECO_SIGNOFF)/bench/run.test=stream2.log'

# scan shift through every chain of the changed top, and the four-state check of the patched RTL
eco-scan eco-xcheck: eco-%: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory $* $(ECO_SIM_FLAGS)
