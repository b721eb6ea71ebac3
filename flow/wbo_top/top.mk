TOP_BUILD = $(BUILD)/wbo_top

TOP_RTL = rtl/wbo_pkg.sv rtl/wbo_sync.sv rtl/wbo_clock_gate.sv rtl/wbo_line_ram.sv $(sort $(wildcard rtl/wbo_top_*.sv)) rtl/wbo_top.sv
TOP_SCRIPTS = $(wildcard flow/lib/*.tcl) flow/wbo_top/setup.tcl flow/wbo_top/lib_extra.tcl tools/pnr_tree.tcl tools/pnr_repair.tcl

# partition views from the partition flow; PART_VIEWS=folder takes another set
PART_VIEWS ?= $(BUILD)/wbo_part/views
PART_LEF = $(PART_VIEWS)/wbo_part.lef
PART_SLOW_LIB = $(PART_VIEWS)/wbo_part_slow.lib
PART_FAST_LIB = $(PART_VIEWS)/wbo_part_fast.lib
TOP_ENV = TOP_BUILD=$(TOP_BUILD) PART_LEF=$(PART_LEF) PART_SLOW_LIB=$(PART_SLOW_LIB) PART_FAST_LIB=$(PART_FAST_LIB)

# $(call top_inputs,STAMP,FILES,WORDS): STAMP holds the hash of the files and words, rewritten only when it changes
top_inputs = mkdir -p $(dir $(1)) && { echo '$(3)'; cat $(2); } | sha256sum > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-picture top-signoff FORCE

top-synth: $(TOP_BUILD)/synth/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/clock.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final/wbo_top.gds
top-picture: $(TOP_BUILD)/final/wbo_top.png $(BUILD)/wbo_part/final/wbo_part.png

# synthesis: partitions and SRAMs stay black boxes, declared from their port lists
$(TOP_BUILD)/synth.inputs: FORCE
	@$(call top_inputs,$@,$(TOP_RTL) rtl/wbo_part.sv tb/macros/fakeram7_64x256.sv constraints/wbo_top.func.sdc $(SYNTH_FILES),$(TOP_RTL) $(SYNTH_VERSION) $(RTL_DEFINES))

$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)/synth
	for source in rtl/wbo_part.sv tb/macros/fakeram7_64x256.sv; do \
	  awk '/^module /{print "(* blackbox *)"; keep=1} keep{print} keep && /^\);/{print "endmodule"; exit}' $$source; \
	done > $(TOP_BUILD)/synth/boxes.sv
	$(call synth_run,wbo_top,$(TOP_RTL) $(TOP_BUILD)/synth/boxes.sv,constraints/wbo_top.func.sdc,$(TOP_BUILD)/synth)
	cp $(TOP_BUILD)/synth/wbo_top.v $@

# layout stages, each a fresh run of the router on the database of the stage before
TOP_LAYOUT_INPUTS = $(TOP_SCRIPTS) constraints/wbo_top.func.sdc $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB) $(PNR_FILES)

# $(call top_stage,STAGE,PREVIOUS): STAGE.odb from PREVIOUS by flow/wbo_top/STAGE.tcl
define top_stage
$(TOP_BUILD)/$(1).inputs: FORCE
	@$$(call top_inputs,$$@,$(2) flow/wbo_top/$(1).tcl $$(TOP_LAYOUT_INPUTS),$$(PNR_VERSION) $$(THREADS))

$(TOP_BUILD)/$(1).odb: $(2) $(TOP_BUILD)/$(1).inputs
	$$(TOP_ENV) $$(call pnr_run,flow/wbo_top/$(1).tcl,$(TOP_BUILD)/$(1).log)

endef

$(eval $(call top_stage,floorplan,$(TOP_BUILD)/synth/synth.v))
$(eval $(call top_stage,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call top_stage,place,$(TOP_BUILD)/pdn.odb))
$(eval $(call top_stage,clock,$(TOP_BUILD)/place.odb))
$(eval $(call top_stage,route,$(TOP_BUILD)/clock.odb))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route.odb))
$(eval $(call top_stage,finish,$(TOP_BUILD)/eco.odb))

# stream: the routed top with the cells', the partition's and the SRAM's layouts; the kit draws no SRAM, so its
# cell stays empty and sign-off takes it as a black box
PART_GDS ?= $(BUILD)/wbo_part/final/wbo_part.gds
TOP_KIT = $(FLOW_HOME)/platforms/asap7

$(TOP_BUILD)/final/wbo_top.gds: $(TOP_BUILD)/finish.odb flow/wbo_top/stream.py $(PART_GDS) $(PART_LEF)
	python3 flow/wbo_top/stream.py --def $(TOP_BUILD)/final/wbo_top.def --out $@ \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	    $(TOP_KIT)/lef/fakeram7_64x256.lef $(PART_LEF) \
	  --gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    $(TOP_KIT)/gds/asap7sc7p5t_28_SRAM_220121a.gds $(PART_GDS) \
	  --empty fakeram7_64x256 > $(TOP_BUILD)/final/stream.log 2>&1 || { tail -20 $(TOP_BUILD)/final/stream.log; false; }

# pictures, also of the routed partition
TOP_PICTURE_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
PART_DEF ?= $(BUILD)/wbo_part/final/wbo_part.def

$(TOP_BUILD)/final/wbo_top.png: $(TOP_BUILD)/finish.odb flow/wbo_top/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/final/wbo_top.def PICTURE_OUT=$@ PICTURE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS) $(TOP_KIT)/lef/fakeram7_64x256.lef $(PART_LEF)" \
	  openroad -no_splash -threads $(THREADS) -exit flow/wbo_top/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1

$(BUILD)/wbo_part/final/wbo_part.png: $(PART_DEF) flow/wbo_top/picture.tcl
	PICTURE_DEF=$(PART_DEF) PICTURE_OUT=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  openroad -no_splash -threads $(THREADS) -exit flow/wbo_top/picture.tcl > $(TOP_BUILD)/final/part_picture.log 2>&1

# sign-off of the whole top; another whole run must not be going at the same time
top-signoff: $(TOP_BUILD)/final/wbo_top.gds
	signoff run signoff/$(TOP_SO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_SO) > $(TOP_BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -5 $(TOP_BUILD)/signoff.log; exit $$status

# the worst placed paths by unit and the clock sinks (the plan's timing risks of the derivative)
.PHONY: top-risks
top-risks: $(TOP_BUILD)/place.odb
	$(TOP_ENV) RISK_LEVEL=top RISK_DB=$(TOP_BUILD)/place.odb RISK_OUT=$(TOP_BUILD)/risks.txt \
	  $(call pnr_run,scripts/risk_paths.tcl,$(TOP_BUILD)/risks.log)
	cat $(TOP_BUILD)/risks.txt
