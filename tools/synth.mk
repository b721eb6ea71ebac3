# $(call synth_run,TOP,SOURCES,SDC,FOLDER): netlist FOLDER/TOP.v, stages for the equivalence check in FOLDER/stages
SYNTH_FILES = tools/synth.tcl tools/synth.mk
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

synth_run = rm -rf $(4)/stages && mkdir -p $(4) && \
  env SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) THREADS=$(THREADS) \
  gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; false; }

# cell count of the top by module, from a run that keeps the hierarchy
.PHONY: top-breakdown
top-breakdown: $(BUILD)/wbo_top/synth/synth.v
	mkdir -p $(BUILD)/wbo_top/breakdown
	env SYNTH_TOP=wbo_top SYNTH_RTL="$(TOP_RTL) $(BUILD)/wbo_top/synth/boxes.sv" SYNTH_SDC=constraints/wbo_top.func.sdc \
	  SYNTH_OUT=$(BUILD)/wbo_top/breakdown THREADS=$(THREADS) gatesyn tools/synth_breakdown.tcl \
	  > $(BUILD)/wbo_top/breakdown/synth.log 2>&1 || { tail -20 $(BUILD)/wbo_top/breakdown/synth.log; false; }
	grep -E '^=== |cells$$' $(BUILD)/wbo_top/breakdown/cells_by_module.rpt
