# release 1.4.1: STATUS[1] and the new ID, as patches on release 1.4's sources
ECO_BUILD = $(BUILD)/wbo_top_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-bench eco-model-check eco-bench-old

eco-src: $(ECO_SRC)/done
eco-synth: $(ECO_BUILD)/synth/synth.v

# the sources with the patches applied, in the build folder; every hunk must apply without fuzz
$(ECO_BUILD)/src.inputs: FORCE
	@$(call top_inputs,$@,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py)),$(ECO_PATCHES))

$(ECO_SRC)/done: $(ECO_BUILD)/src.inputs
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/"; false; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the change's reference netlist, synthesized as the top is
$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/done FORCE
	@$(call top_inputs,$@,$(ECO_RTL) rtl/wbo_part.sv tb/macros/fakeram7_64x256.sv constraints/wbo_top.func.sdc $(SYNTH_FILES),$(ECO_RTL) $(SYNTH_VERSION))

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth.inputs
	mkdir -p $(ECO_BUILD)/synth
	for source in rtl/wbo_part.sv tb/macros/fakeram7_64x256.sv; do \
	  awk '/^module /{print "(* blackbox *)"; keep=1} keep{print} keep && /^\);/{print "endmodule"; exit}' $$source; \
	done > $(ECO_BUILD)/synth/boxes.sv
	$(call synth_run,wbo_top,$(ECO_RTL) $(ECO_BUILD)/synth/boxes.sv,constraints/wbo_top.func.sdc,$(ECO_BUILD)/synth)
	cp $(ECO_BUILD)/synth/wbo_top.v $@

# the patched bench and reference model on the patched RTL, with the directed run of the change
ECO_BENCH_RUNS = $(BENCH_RUNS) test=status
ECO_SIM = SIM_DIR=$(ECO_BUILD)/sim SIM_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SIM_RTL))" \
  SIM_BENCH=$(ECO_SRC)/tb/wbo_tb.sv MODEL_CHECKER=$(ECO_SRC)/model/check_trace.py

eco-bench: $(ECO_SRC)/done
	$(MAKE) --no-print-directory bench $(ECO_SIM) BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-model-check: $(ECO_SRC)/done
	$(MAKE) --no-print-directory model-check $(ECO_SIM) MODEL_CHECK_RUNS="$(ECO_BENCH_RUNS)"

# the directed run on release 1.4's RTL must fail, with STATUS[1] still 0 long after ERROR is set
eco-bench-old: $(ECO_SRC)/done
	! $(MAKE) --no-print-directory bench SIM_DIR=$(ECO_BUILD)/sim_old SIM_BENCH=$(ECO_SRC)/tb/wbo_tb.sv BENCH_RUNS=test=status
	grep -m 1 'STATUS\[1\] read 0' $(ECO_BUILD)/sim_old/logs/test=status.log
