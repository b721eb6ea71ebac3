PART = $(BUILD)/wbo_part
PART_RTL = rtl/wbo_pkg.sv rtl/wbo_clock_gate.sv rtl/wbo_sync.sv $(sort $(wildcard rtl/wbo_part*.sv))
PART_FUNC_SDC = constraints/wbo_part.func.sdc
PART_FLOW = $(sort $(wildcard flow/lib/*.tcl)) flow/wbo_part/setup.tcl

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-check part-equiv part-equiv-synth part-early FORCE

part-synth: $(PART)/synth/wbo_part.v
part-floorplan: $(PART)/floorplan/wbo_part.odb
part-place: $(PART)/place/wbo_part.def
part-cts: $(PART)/clock/wbo_part.def
part-route: $(PART)/route/wbo_part.def
part-final: $(PART)/final/wbo_part.gds
part-check: $(PART)/place/wbo_part.def
	python3 scripts/check_floorplan.py $<
part-equiv: $(PART)/equiv/pass
part-equiv-synth: $(PART)/equiv_synth/pass
part-early: $(PART)/early/pass

# a stage's stamp holds the hashes of its inputs and is rewritten only when they change, so a stage reruns on
# content, not on file dates; each make writes it through a file of its own (the shell's process number), so that
# chains side by side can check the same stamp
define part_stamp
@mkdir -p $(@D)
@tmp=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$tmp && if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

# synthesis
$(PART)/synth.inputs: FORCE
	$(call part_stamp,$(PART_RTL) $(PART_FUNC_SDC) $(SYNTH_FILES),$(SYNTH_VERSION) threads $(THREADS) defines $(RTL_DEFINES))

$(PART)/synth/wbo_part.v: $(PART)/synth.inputs
	$(call synth_run,wbo_part,$(PART_RTL),$(PART_FUNC_SDC),$(PART)/synth)

# floorplan, pins, taps, grid and scan flops
$(PART)/floorplan.inputs: $(PART)/synth/wbo_part.v FORCE
	$(call part_stamp,$< $(PART_FUNC_SDC) $(PART_FLOW) flow/wbo_part/floorplan.tcl flow/wbo_part/pdn.tcl $(PNR_FILES),$(PNR_VERSION) threads $(THREADS))

$(PART)/floorplan/wbo_part.odb: $(PART)/floorplan.inputs
	PART_BUILD=$(PART) $(call pnr_run,flow/wbo_part/floorplan.tcl,$(PART)/floorplan.log)

# placement, scan chains and repair
$(PART)/place.inputs: $(PART)/floorplan/wbo_part.odb FORCE
	$(call part_stamp,$< $(PART_FUNC_SDC) $(PART_FLOW) flow/wbo_part/place.tcl $(PNR_FILES),$(PNR_VERSION) threads $(THREADS))

$(PART)/place/wbo_part.def: $(PART)/place.inputs
	PART_BUILD=$(PART) $(call pnr_run,flow/wbo_part/place.tcl,$(PART)/place.log)

# clock tree and timing repair at both corners, then hold in shift mode in a session of its own
PART_SHIFT_SDC = constraints/wbo_part.shift.sdc
$(PART)/clock.inputs: $(PART)/place/wbo_part.def FORCE
	$(call part_stamp,$(PART)/place/wbo_part.odb $(PART_FUNC_SDC) $(PART_SHIFT_SDC) $(PART_FLOW) flow/wbo_part/clock.tcl flow/wbo_part/shift.tcl tools/pnr_tree.tcl $(PNR_FILES),$(PNR_VERSION) threads $(THREADS))

$(PART)/clock/wbo_part.def: $(PART)/clock.inputs
	PART_BUILD=$(PART) $(call pnr_run,flow/wbo_part/clock.tcl,$(PART)/clock.log)
	PART_BUILD=$(PART) $(call pnr_run,flow/wbo_part/shift.tcl,$(PART)/shift.log)

# global route, repair at global route, detailed route
$(PART)/route.inputs: $(PART)/clock/wbo_part.def FORCE
	$(call part_stamp,$(PART)/clock/wbo_part.odb $(PART_FUNC_SDC) $(PART_FLOW) flow/wbo_part/route.tcl $(PNR_FILES),$(PNR_VERSION) threads $(THREADS))

$(PART)/route/wbo_part.def: $(PART)/route.inputs
	PART_BUILD=$(PART) $(call pnr_run,flow/wbo_part/route.tcl,$(PART)/route.log)

# fill, final database, netlist and GDS
PART_KIT = $(FLOW_HOME)/platforms/asap7
$(PART)/final.inputs: $(PART)/route/wbo_part.def FORCE
	$(call part_stamp,$(PART)/route/wbo_part.odb $(PART_FUNC_SDC) $(PART_FLOW) flow/wbo_part/finish.tcl scripts/stream_gds.py $(PNR_FILES),$(PNR_VERSION) threads $(THREADS))

$(PART)/final/wbo_part.gds: $(PART)/final.inputs
	PART_BUILD=$(PART) $(call pnr_run,flow/wbo_part/finish.tcl,$(PART)/final.log)
	python3 scripts/stream_gds.py --def $(PART)/final/wbo_part.def --tech $(PART_KIT)/KLayout/asap7.lyt \
	  --lef $(PART_KIT)/lef/asap7_tech_1x_201209.lef --lef $(PART_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PART_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(PART_KIT)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	  --gds $(PART_KIT)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(PART_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --gds $(PART_KIT)/gds/asap7sc7p5t_28_SRAM_220121a.gds --top wbo_part --out $(PART)/final/streamed.gds > $(PART)/gds.log 2>&1 || \
	  { tail -5 $(PART)/gds.log; false; }
	mv $(PART)/final/streamed.gds $@

# equivalence of the placed and the synthesized netlist with the RTL
$(PART)/equiv.inputs: $(PART)/place/wbo_part.def FORCE
	$(call part_stamp,$(PART_RTL) $(PART)/place/wbo_part.v $(EQUIV_FILES),$(EQUIV_VERSION) threads $(THREADS) defines $(RTL_DEFINES))

$(PART)/equiv/pass: $(PART)/equiv.inputs
	$(call equiv_run,wbo_part,$(PART_RTL),$(PART)/place/wbo_part.v,$(PART)/synth/stages,$(PART)/equiv,clk_link)
	touch $@

$(PART)/equiv_synth.inputs: $(PART)/synth/wbo_part.v FORCE
	$(call part_stamp,$(PART_RTL) $< $(EQUIV_FILES),$(EQUIV_VERSION) threads $(THREADS) defines $(RTL_DEFINES))

$(PART)/equiv_synth/pass: $(PART)/equiv_synth.inputs
	$(call equiv_run,wbo_part,$(PART_RTL),$(PART)/synth/wbo_part.v,$(PART)/synth/stages,$(PART)/equiv_synth,clk_link)
	touch $@

# early sign-off of the placed layout: constraints in every mode and corner, and taps
$(PART)/early.inputs: $(PART)/place/wbo_part.def FORCE
	$(call part_stamp,$< signoff/$(PART_SO).toml signoff/$(PART_SO).limits.toml designs/$(PART_SO).json constraints/wbo_part.*.sdc $(PART_RTL))

$(PART)/early/pass: $(PART)/early.inputs
	signoff run signoff/$(PART_SO).toml -j $(THREADS) --early $(PART)/place/wbo_part.def --out $(PART)/early > $(PART)/early.log 2>&1; \
	  status=$$?; tail -5 $(PART)/early.log; exit $$status
	touch $@

# views for the top: abstract and one Liberty per corner, each corner in a session of its own; part-views-early
# makes them from the placed database so that the top can start
PART_VIEWS_FROM ?= $(PART)/final/wbo_part.odb
PART_VIEW_CORNERS = slow fast typical

.PHONY: part-views part-views-early
part-views: $(PART)/views/done
part-views-early:
	$(MAKE) part-views PART_VIEWS_FROM=$(PART)/place/wbo_part.odb

$(PART)/place/wbo_part.odb: $(PART)/place/wbo_part.def ;
$(PART)/final/wbo_part.odb: $(PART)/final/wbo_part.gds ;

$(PART)/views.inputs: $(PART_VIEWS_FROM) FORCE
	$(call part_stamp,$< $(PART_FUNC_SDC) $(PART_FLOW) flow/wbo_part/views.tcl $(PNR_FILES),$(PNR_VERSION) threads $(THREADS))

define part_view
	PART_BUILD=$(PART) VIEW_CORNER=$(1) VIEW_STAGE=$(PART_VIEWS_FROM) $(call pnr_run,flow/wbo_part/views.tcl,$(PART)/views/$(1).log)

endef

$(PART)/views/done: $(PART)/views.inputs
	rm -rf $(PART)/views && mkdir -p $(PART)/views
	grep -v '^set_driving_cell' $(PART_FUNC_SDC) > $(PART)/views/wbo_part.sdc
	$(foreach corner,$(PART_VIEW_CORNERS),$(call part_view,$(corner)))
	touch $@

# sign-off of the final layout, the timing groups alone or the whole run; SIGNOFF_FLAGS=--record renews the
# recorded figures, --release runs the release bars
.PHONY: part-signoff part-signoff-timing
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
part-signoff-timing: $(PART)/final/wbo_part.gds
	signoff run signoff/$(PART_SO).toml --only slack,electrical,clocks -j $(SIGNOFF_JOBS) --out $(BUILD)/so/part_timing \
	  > $(PART)/signoff_timing.log 2>&1; status=$$?; tail -25 $(PART)/signoff_timing.log; exit $$status

part-signoff: $(PART)/final/wbo_part.gds $(PART)/views/done
	signoff run signoff/$(PART_SO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PART_SO) > $(PART)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(PART)/signoff.log; exit $$status

# the worst placed paths by unit and the clock sinks (the plan's timing risks of the derivative)
.PHONY: part-risks
part-risks: $(PART)/place/wbo_part.def
	RISK_LEVEL=part RISK_DB=$(PART)/place/wbo_part.odb RISK_OUT=$(PART)/place/risks.txt PART_BUILD=$(PART) \
	  $(call pnr_run,scripts/risk_paths.tcl,$(PART)/risks.log)
	cat $(PART)/place/risks.txt
