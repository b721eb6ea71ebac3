# the project's own checks on the changed top, with the released partition
ECO_DEF = $(ECO_BUILD)/final/wbo_top.def
ECO_NETLIST = $(ECO_BUILD)/final/wbo_top.v
ECO_SIGNOFF = $(BUILD)/signoff/wbo_top_eco
ECO_SIM_DIR = $(ECO_BUILD)/sim
ECO_SIM_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SIM_RTL))
ECO_SIM_FLAGS = SIM_DIR=$(ECO_SIM_DIR) SIM_RTL='$(ECO_SIM_RTL)' SCAN_TOP_NETLIST=$(ECO_NETLIST) \
  PHASE_TOP_NETLIST=$(ECO_NETLIST)

.PHONY: eco-checks eco-flat eco-targets eco-scan eco-phase eco-phase-gates eco-xcheck eco-phase-report

eco-checks:
	scripts/run_steps.sh eco-flat eco-targets eco-scan eco-xcheck eco-phase-report

# the top's parasitics come from its sign-off run once that has judged this layout, else from an extraction of
# their own under the flat folder
eco-flat:
	$(MAKE) --no-print-directory flat FLAT=$(ECO_BUILD)/flat PATH_GROUPS=doc/path_groups_eco.rst \
	  PATH_GROUPS_FLAGS="--target 'make eco-flat' --title 'Jacana-WBO clock path groups, functional ECO'" \
	  FLAT_TOP_FLAGS='--top-def $(ECO_DEF) --top-config signoff/wbo_top_eco.toml --top-signoff $(ECO_SIGNOFF)'

# the top's ir drop and wire lengths are read from the change's own sign-off report
eco-targets:
	python3 scripts/check_targets.py --part-def $(BUILD)/wbo_part/final/wbo_part.def \
	  --top-def $(ECO_DEF) --part-netlist $(BUILD)/wbo_part/synth/wbo_part.v \
	  --part-lef $(BUILD)/wbo_part/views/wbo_part.lef --part-report $(BUILD)/signoff/wbo_part/report.json \
	  --top-report $(ECO_SIGNOFF)/report.json

eco-scan eco-phase eco-phase-gates eco-xcheck: eco-%: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory $* $(ECO_SIM_FLAGS)

# the report is written from whatever logs the two sets of runs left, and a failed run still fails the target
eco-phase-report: $(ECO_SRC)/done
	@status=0; $(MAKE) --no-print-directory eco-phase || status=1; \
	$(MAKE) --no-print-directory eco-phase-gates || status=1; \
	python3 scripts/phase_report.py --target "make eco-phase-report" \
	  --title "Divider phase report, functional ECO" --rtl $(ECO_SRC)/rtl --input eco/ \
	  --level rtl $(ECO_SIM_DIR)/phase/rtl "$(PHASE_RUNS)" --level gates $(ECO_SIM_DIR)/phase/gates "$(PHASE_GATE_RUNS)" \
	  --netlist partition $(PHASE_PART_NETLIST) --netlist top $(ECO_NETLIST) -o doc/phase_report_eco.rst \
	  && [ $$status -eq 0 ]
