# functional ECO of the released top: GO_ERR_WritePull holds its partition's requests (release 1.1)
ECO_BUILD = $(BUILD)/wbo_top_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(ECO_SRC)/rtl/wbo_pkg.sv $(ECO_SRC)/rtl/wbo_sync.sv $(ECO_SRC)/rtl/wbo_line_ram.sv \
  $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/wbo_top_*.sv))) $(ECO_SRC)/rtl/wbo_top.sv
ECO_ENV = $(TOP_ENV) ECO_BUILD=$(ECO_BUILD)

.PHONY: eco-src eco-synth eco-layout eco-final eco-equiv eco-signoff eco-bench

eco-src: $(ECO_SRC)/done
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-layout: $(ECO_BUILD)/functional_eco.odb
eco-final: $(ECO_BUILD)/final/wbo_top.gds
eco-equiv: $(ECO_BUILD)/equiv/pass

# the released sources with the patches applied, in the build folder
$(ECO_BUILD)/src.inputs: FORCE
	@$(call top_inputs,$@,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py)),$(ECO_PATCHES))

$(ECO_SRC)/done: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the reference netlist of the change, synthesized as the released top was
$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/done FORCE
	@$(call top_inputs,$@,$(ECO_RTL) rtl/wbo_part.sv tb/macros/fakeram7_64x256.sv constraints/wbo_top.func.sdc $(SYNTH_FILES),$(SYNTH_VERSION))

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth.inputs
	mkdir -p $(ECO_BUILD)/synth
	for source in rtl/wbo_part.sv tb/macros/fakeram7_64x256.sv; do \
	  awk '/^module /{print "(* blackbox *)"; keep=1} keep{print} keep && /^\);/{print "endmodule"; exit}' $$source; \
	done > $(ECO_BUILD)/synth/boxes.sv
	$(call synth_run,wbo_top,$(ECO_RTL) $(ECO_BUILD)/synth/boxes.sv,constraints/wbo_top.func.sdc,$(ECO_BUILD)/synth)
	cp $(ECO_BUILD)/synth/wbo_top.v $@

# the change on the routed and filled released top, then fill and the final views
$(ECO_BUILD)/functional_eco.inputs: $(TOP_BUILD)/finish.odb FORCE
	@$(call top_inputs,$@,$(TOP_BUILD)/final/wbo_top.odb flow/wbo_top_eco/functional_eco.tcl $(TOP_LAYOUT_INPUTS),$(PNR_VERSION) $(THREADS))

$(ECO_BUILD)/functional_eco.odb: $(ECO_BUILD)/functional_eco.inputs
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) $(call pnr_run,flow/wbo_top_eco/functional_eco.tcl,$(ECO_BUILD)/functional_eco.log)

$(ECO_BUILD)/finish.inputs: $(ECO_BUILD)/functional_eco.odb FORCE
	@$(call top_inputs,$@,$(ECO_BUILD)/functional_eco.odb flow/wbo_top_eco/finish.tcl $(TOP_LAYOUT_INPUTS),$(PNR_VERSION) $(THREADS))

$(ECO_BUILD)/finish.odb: $(ECO_BUILD)/finish.inputs
	$(ECO_ENV) $(call pnr_run,flow/wbo_top_eco/finish.tcl,$(ECO_BUILD)/finish.log)

$(ECO_BUILD)/final/wbo_top.gds: $(ECO_BUILD)/finish.odb flow/wbo_top/stream.py $(PART_GDS) $(PART_LEF)
	python3 flow/wbo_top/stream.py --def $(ECO_BUILD)/final/wbo_top.def --out $@ \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_KIT)/lef/fakeram7_64x256.lef $(PART_LEF) \
	  --gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(PART_GDS) \
	  --empty fakeram7_64x256 > $(ECO_BUILD)/final/stream.log 2>&1 || { tail -20 $(ECO_BUILD)/final/stream.log; false; }

# the changed netlist proved equal to the patched RTL
$(ECO_BUILD)/equiv.inputs: $(ECO_BUILD)/finish.odb $(ECO_BUILD)/synth/synth.v FORCE
	@$(call top_inputs,$@,$(ECO_BUILD)/final/wbo_top.v $(ECO_RTL) $(EQUIV_FILES),$(EQUIV_VERSION))

$(ECO_BUILD)/equiv/pass: $(ECO_BUILD)/equiv.inputs
	$(call equiv_run,wbo_top,$(ECO_RTL) $(ECO_BUILD)/synth/boxes.sv,$(ECO_BUILD)/final/wbo_top.v,$(ECO_BUILD)/synth/stages,$(ECO_BUILD)/equiv,clk_link pclk)
	touch $@

# sign-off of the change; another whole run must not be going at the same time
eco-signoff: $(ECO_BUILD)/final/wbo_top.gds $(ECO_BUILD)/synth/synth.v
	signoff run signoff/wbo_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/wbo_top_eco > $(ECO_BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -5 $(ECO_BUILD)/signoff.log; exit $$status

# the same proof against the released RTL must fail, or the proof above shows nothing
.PHONY: eco-equiv-bad
eco-equiv-bad: $(ECO_BUILD)/equiv/pass
	! ( $(call equiv_run,wbo_top,$(TOP_RTL) $(TOP_BUILD)/synth/boxes.sv,$(ECO_BUILD)/final/wbo_top.v,$(ECO_BUILD)/synth/stages,$(ECO_BUILD)/equiv_bad,clk_link pclk) )
	grep -m 3 -i 'differ\|verdict' $(ECO_BUILD)/equiv_bad/run.log

# the patched bench and reference model on the patched RTL, with the directed run of the change
ECO_BENCH_RUNS = $(BENCH_RUNS) test=go_err
ECO_SIM = SIM_DIR=$(ECO_BUILD)/sim SIM_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SIM_RTL))" \
  SIM_BENCH=$(ECO_SRC)/tb/wbo_tb.sv MODEL_CHECKER=$(ECO_SRC)/model/check_trace.py

.PHONY: eco-bench eco-model-check eco-bench-old eco-bench-gates eco-bench-gates-old
eco-bench: $(ECO_SRC)/done
	$(MAKE) --no-print-directory bench $(ECO_SIM) BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-model-check: $(ECO_SRC)/done
	$(MAKE) --no-print-directory model-check $(ECO_SIM) MODEL_CHECK_RUNS="$(ECO_BENCH_RUNS)"

# the directed run on the released RTL must fail: the entry stays stuck and ERROR shows a bad opcode
eco-bench-old: $(ECO_SRC)/done
	! $(MAKE) --no-print-directory bench SIM_DIR=$(ECO_BUILD)/sim_old SIM_BENCH=$(ECO_SRC)/tb/wbo_tb.sv BENCH_RUNS=test=go_err
	grep -m 1 'Assertion failed' $(ECO_BUILD)/sim_old/logs/test=go_err.log

# the directed run on the routed netlists of both levels, the change's and the released top's, which must fail
ECO_GATE_RUN = SIM_BENCH=$(ECO_SRC)/tb/wbo_tb.sv GATE_RUNS=test=go_err

eco-bench-gates: $(ECO_SRC)/done $(ECO_BUILD)/finish.odb
	$(MAKE) --no-print-directory bench-gates $(ECO_GATE_RUN) GATE_DIR=$(ECO_BUILD)/sim_gates \
	  GATE_NETLISTS="$(BUILD)/wbo_part/final/wbo_part.v $(ECO_BUILD)/final/wbo_top.v"

eco-bench-gates-old: $(ECO_SRC)/done
	! $(MAKE) --no-print-directory bench-gates $(ECO_GATE_RUN) GATE_DIR=$(ECO_BUILD)/sim_gates_old \
	  GATE_NETLISTS="$(BUILD)/wbo_part/final/wbo_part.v $(TOP_BUILD)/final/wbo_top.v"
	grep -m 1 -e 'Assertion failed' -e '^ERROR' $(ECO_BUILD)/sim_gates_old/logs/test=go_err.log

# hand-off views of the changed top with the released partition: the hand-off rules run on a folder that holds
# both layouts and their sign-off reports under the names of the released build
ECO_RELEASE = $(ECO_BUILD)/release

.PHONY: eco-handoff
eco-handoff: $(ECO_BUILD)/final/wbo_top.gds
	rm -rf $(ECO_RELEASE) && mkdir -p $(ECO_RELEASE)/signoff $(ECO_RELEASE)/wbo_top
	ln -s ../../wbo_part $(ECO_RELEASE)/wbo_part
	ln -s ../../final $(ECO_RELEASE)/wbo_top/final
	ln -s ../../../signoff/wbo_part $(ECO_RELEASE)/signoff/wbo_part
	ln -s ../../../signoff/wbo_top_eco $(ECO_RELEASE)/signoff/wbo_top
	$(MAKE) --no-print-directory handoff BUILD=$(ECO_RELEASE) HANDOFF=$(BUILD)/handoff_eco HANDOFF_MANIFEST_FLAGS="--eco wbo_top"

# the cells of the change among their neighbours, drawn from the placement
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final/wbo_top_eco.png

$(ECO_BUILD)/final/wbo_top_eco.png: $(ECO_BUILD)/finish.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_BUILD)/final/wbo_top.def --new 'eco_*' '*go_err_parts_q*' --out $@ \
	  --lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(TOP_KIT)/lef/fakeram7_64x256.lef $(PART_LEF)
