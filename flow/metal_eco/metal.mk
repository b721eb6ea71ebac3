# a metal-only change: the spare map's edits on the routed and filled top
ECO_START ?= $(TOP_BUILD)/final/wbo_top.odb
ECO_EDITS ?= $(SPARE_MAP)/edits.txt
ECO_OUT ?= $(BUILD)/metal_eco
# The top's routing layers by default. A change held to fewer masks names its own, such as M2-M4, but a changed
# net loses its old wiring on every layer, so its former wires on the other masks still go.
ECO_LAYERS ?= M2-M7
ECO_ENV = ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) ECO_OUT=$(ECO_OUT) ECO_LAYERS=$(ECO_LAYERS) PART_LEF=$(PART_LEF)

.PHONY: eco-edit eco-route eco-splice eco-final eco-compare eco-gds eco-edit-bad

eco-edit: $(ECO_OUT)/changed.txt
eco-route: $(ECO_OUT)/routed.def
eco-splice: $(ECO_OUT)/spliced.def
eco-final: $(ECO_OUT)/final/wbo_top.v
eco-compare: $(ECO_OUT)/final/compare.txt
eco-gds: $(ECO_OUT)/final/wbo_top.gds

# edit
# each stage's stamp holds the hashes of its inputs, so a stage reruns on content
$(ECO_OUT)/edit.inputs: $(ECO_EDITS) FORCE
	@$(call top_inputs,$@,$(ECO_START) $(ECO_EDITS) flow/metal_eco/metal_eco.tcl flow/lib/db.tcl $(PNR_FILES),$(PNR_VERSION) $(THREADS))

$(ECO_OUT)/changed.txt: $(ECO_OUT)/edit.inputs
	mkdir -p $(ECO_OUT)
	$(ECO_ENV) $(call pnr_run,flow/metal_eco/metal_eco.tcl,$(ECO_OUT)/edit.log)

# changed nets routed, every other net held
$(ECO_OUT)/route.inputs: $(ECO_OUT)/changed.txt FORCE
	@$(call top_inputs,$@,$(ECO_OUT)/patched.def $(ECO_OUT)/changed.txt flow/metal_eco/route_changed.tcl flow/lib/kit.tcl $(PART_LEF) $(PNR_FILES),$(PNR_VERSION) $(THREADS) $(ECO_LAYERS))

$(ECO_OUT)/routed.def: $(ECO_OUT)/route.inputs
	$(ECO_ENV) $(call pnr_run,flow/metal_eco/route_changed.tcl,$(ECO_OUT)/route.log)

# splice
$(ECO_OUT)/spliced.def: $(ECO_OUT)/routed.def scripts/def_splice.py
	python3 scripts/def_splice.py splice --patched $(ECO_OUT)/patched.def --held $(ECO_OUT)/held.def \
	  --routed $< --changed $(ECO_OUT)/changed.txt --out $@

# views
$(ECO_OUT)/finish.inputs: $(ECO_OUT)/spliced.def FORCE
	@$(call top_inputs,$@,$(ECO_OUT)/spliced.def flow/metal_eco/finish.tcl $(PNR_FILES),$(PNR_VERSION) $(THREADS))

$(ECO_OUT)/final/wbo_top.v: $(ECO_OUT)/finish.inputs
	$(ECO_ENV) $(call pnr_run,flow/metal_eco/finish.tcl,$(ECO_OUT)/finish.log)

# the views read back exactly, and every cell, pin, supply net and untouched net is as it was in the start database
$(ECO_OUT)/final/compare.txt: $(ECO_OUT)/final/wbo_top.v scripts/def_splice.py
	cmp $(ECO_OUT)/spliced.def $(ECO_OUT)/final/wbo_top.def
	python3 scripts/def_splice.py compare --start $(ECO_OUT)/start.def --final $(ECO_OUT)/final/wbo_top.def \
	  --changed $(ECO_OUT)/changed.txt > $@.new && mv $@.new $@
	cat $@

$(ECO_OUT)/final/wbo_top.gds: $(ECO_OUT)/final/wbo_top.v flow/wbo_top/stream.py $(PART_GDS) $(PART_LEF)
	python3 flow/wbo_top/stream.py --def $(ECO_OUT)/final/wbo_top.def --out $@ \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	    $(TOP_KIT)/lef/fakeram7_64x256.lef $(PART_LEF) \
	  --gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    $(TOP_KIT)/gds/asap7sc7p5t_28_SRAM_220121a.gds $(PART_GDS) \
	  --empty fakeram7_64x256 > $(ECO_OUT)/final/stream.log 2>&1 || { tail -20 $(ECO_OUT)/final/stream.log; false; }

# the edit stage refuses a cell change
eco-edit-bad:
	rm -rf $(ECO_OUT)/bad && mkdir -p $(ECO_OUT)/bad
	! { ECO_START=$(ECO_START) ECO_EDITS=tests/cases/metal_eco_resize_bad.edit ECO_OUT=$(ECO_OUT)/bad \
	  $(call pnr_run,flow/metal_eco/metal_eco.tcl,$(ECO_OUT)/bad/edit.log); }
	grep 'not a metal-only edit: resize' $(ECO_OUT)/bad/edit.log
	test ! -e $(ECO_OUT)/bad/changed.txt
