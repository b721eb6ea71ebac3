HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_RAM_LEF = $(HANDOFF_KIT)/lef/fakeram7_64x256.lef
HANDOFF_RAM_LIB = $(HANDOFF_KIT)/lib/NLDM/fakeram7_64x256.lib
HANDOFF_SCRIPTS = flow/lib/kit.tcl $(PNR_FILES)
HANDOFF_READBACK = flow/handoff/readback.tcl flow/handoff/readback_block.tcl flow/handoff/readback_spef.tcl \
  flow/handoff/readback_sdc.tcl flow/handoff/readback_power.tcl

.PHONY: handoff handoff-part handoff-top handoff-bad

handoff: $(HANDOFF)/done
handoff-part: $(HANDOFF)/wbo_part/work/readback.done
handoff-top: $(HANDOFF)/wbo_top/work/readback.done

# macros of each level by corner: the top reads the partition's hand-off views and the SRAM's one typical view
handoff_libs_wbo_part =
handoff_libs_wbo_top = $(HANDOFF)/wbo_part/wbo_part_$(1).lib $(HANDOFF_RAM_LIB)
handoff_lefs_wbo_part =
handoff_lefs_wbo_top = $(HANDOFF)/wbo_part/wbo_part.lef $(HANDOFF_RAM_LEF)
handoff_after_wbo_part =
handoff_after_wbo_top = $(HANDOFF)/wbo_part/work/views.done
handoff_gds_wbo_part =
handoff_gds_wbo_top = --empty fakeram7_64x256 --block wbo_part=$(HANDOFF)/wbo_part/wbo_part.gds
# where each level's routed layout and its sign-off run stand; a layout of a later stage can take the top's place
HANDOFF_FINAL_wbo_part = $(BUILD)/wbo_part/final
HANDOFF_FINAL_wbo_top ?= $(BUILD)/wbo_top/final
HANDOFF_SIGNOFF_wbo_part = $(BUILD)/signoff/$(PART_SO)
HANDOFF_SIGNOFF_wbo_top ?= $(BUILD)/signoff/$(TOP_SO)
HANDOFF_STAGE_wbo_part =
HANDOFF_STAGE_wbo_top ?=

# $(call handoff_session,LEVEL,SCRIPT,LOG,SETTINGS): one session of the router on a level's hand-off folder
handoff_session = HANDOFF_FOLDER=$(HANDOFF)/$(1) $(4) $(call pnr_run,$(2),$(3))

# $(call handoff_view,LEVEL,CORNER) and $(call handoff_resolve,LEVEL,MODE): one session each
define handoff_view
	$(call handoff_session,$(1),flow/handoff/views.tcl,$(HANDOFF)/$(1)/work/views_$(2).log,HANDOFF_CORNER=$(2) HANDOFF_MACRO_LIBS="$(call handoff_libs_$(1),$(2))")

endef

define handoff_resolve
	$(call handoff_session,$(1),flow/handoff/resolve.tcl,$(HANDOFF)/$(1)/work/resolve_$(2).log,HANDOFF_MODE=$(2) $(call handoff_corner_libs,$(1)))

endef

handoff_corner_libs = HANDOFF_MACRO_LIBS_SLOW="$(call handoff_libs_$(1),slow)" HANDOFF_MACRO_LIBS_FAST="$(call handoff_libs_$(1),fast)"

# $(call handoff_readback,LEVEL,NAME,SCRIPT,SETTINGS): a readback session; its failure is recorded for the
# manifest step, which fails the hand-off after writing the report
define handoff_readback
	$(call handoff_session,$(1),$(3),$(HANDOFF)/$(1)/readback/$(2).log,$(4)) || \
	  echo "fail session ended with an error or a name that matched nothing" >> $(HANDOFF)/$(1)/readback/$(2).txt

endef

define handoff_level
# the routed layout, copied while it holds still; the make rules of the layout flow are left alone
$(HANDOFF)/$(1)/work/layout.inputs: FORCE
	$$(call part_stamp,$$(addprefix $$(HANDOFF_FINAL_$(1))/$(1).,odb gds def),layout $$(HANDOFF_FINAL_$(1)))

$(HANDOFF)/$(1)/work/layout.done: $(HANDOFF)/$(1)/work/layout.inputs
	python3 scripts/handoff.py snapshot --build $(BUILD) --level $(1) --folder $(HANDOFF)/$(1) \
	  --final $$(HANDOFF_FINAL_$(1)) $$(if $$(HANDOFF_STAGE_$(1)),--stage '$$(HANDOFF_STAGE_$(1))')
	touch $$@

# abstract, netlists and a timing model per corner, each corner in a session of its own, from the functional
# constraints without set_driving_cell
$(HANDOFF)/$(1)/work/views.inputs: $(HANDOFF)/$(1)/work/layout.done $(handoff_after_$(1)) FORCE
	$$(call part_stamp,$(HANDOFF)/$(1)/work/layout.json constraints/$(1).func.sdc flow/handoff/views.tcl \
	  $(HANDOFF_SCRIPTS) $$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_libs_$(1),$$(corner))),$$(PNR_VERSION) threads $$(THREADS))

$(HANDOFF)/$(1)/work/views.done: $(HANDOFF)/$(1)/work/views.inputs
	grep -v '^set_driving_cell' constraints/$(1).func.sdc > $(HANDOFF)/$(1)/work/$(1).views.sdc
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_view,$(1),$$(corner)))
	touch $$@

# parasitics of each corner: sign-off's extraction where its last run judged this layout, else the router's
$(HANDOFF)/$(1)/work/spef.inputs: $(HANDOFF)/$(1)/work/views.done FORCE
	$$(call part_stamp,$(HANDOFF)/$(1)/work/views.inputs scripts/handoff.py $$(wildcard $$(HANDOFF_SIGNOFF_$(1))/report.json),spef $$(HANDOFF_SIGNOFF_$(1)))

$(HANDOFF)/$(1)/work/spef.done: $(HANDOFF)/$(1)/work/spef.inputs
	python3 scripts/handoff.py spef --build $(BUILD) --level $(1) --folder $(HANDOFF)/$(1) --signoff $$(HANDOFF_SIGNOFF_$(1))
	touch $$@

# each mode's constraints with the sign-off helper's answers written in, so that they stand alone
$(HANDOFF)/$(1)/work/sdc.inputs: $(HANDOFF)/$(1)/work/spef.done FORCE
	$$(call part_stamp,$(HANDOFF)/$(1)/work/spef.inputs $(HANDOFF)/$(1)/work/spef.json \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) flow/handoff/resolve.tcl $(HANDOFF_SCRIPTS),$$(PNR_VERSION) threads $$(THREADS))

$(HANDOFF)/$(1)/work/sdc.done: $(HANDOFF)/$(1)/work/sdc.inputs
	$$(foreach mode,$(HANDOFF_MODES),$$(call handoff_resolve,$(1),$$(mode)))
	touch $$@

# every view read back once in a session of its own
$(HANDOFF)/$(1)/work/readback.inputs: $(HANDOFF)/$(1)/work/sdc.done FORCE
	$$(call part_stamp,$(HANDOFF)/$(1)/work/layout.inputs $(HANDOFF)/$(1)/work/views.inputs $(HANDOFF)/$(1)/work/spef.inputs \
	  $(HANDOFF)/$(1)/work/sdc.inputs $(HANDOFF_READBACK) $(HANDOFF_SCRIPTS) scripts/handoff.py $$(call handoff_lefs_$(1)) \
	  $$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_libs_$(1),$$(corner))),$$(PNR_VERSION) threads $$(THREADS))

$(HANDOFF)/$(1)/work/readback.done: $(HANDOFF)/$(1)/work/readback.inputs
	rm -rf $(HANDOFF)/$(1)/readback && mkdir -p $(HANDOFF)/$(1)/readback
	python3 scripts/handoff.py wrapper --netlist $(HANDOFF)/$(1)/$(1).v --design $(1) --out $(HANDOFF)/$(1)/work/$(1)_check.v
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_readback,$(1),block_$$(corner),flow/handoff/readback_block.tcl,HANDOFF_CORNER=$$(corner) HANDOFF_PERIOD_PS=$(LINK_PERIOD_PS)))
	$$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_readback,$(1),spef_$$(corner),flow/handoff/readback_spef.tcl,HANDOFF_CORNER=$$(corner) HANDOFF_MACRO_LIBS="$$(call handoff_libs_$(1),$$(corner))"))
	$$(foreach mode,$(HANDOFF_MODES),$$(call handoff_readback,$(1),sdc_$$(mode),flow/handoff/readback_sdc.tcl,HANDOFF_MODE=$$(mode) $$(call handoff_corner_libs,$(1))))
	$$(call handoff_readback,$(1),power,flow/handoff/readback_power.tcl,HANDOFF_MACRO_LEFS="$$(call handoff_lefs_$(1))")
	python3 scripts/handoff.py gds --gds $(HANDOFF)/$(1)/$(1).gds --design $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	  $(handoff_gds_$(1)) --out $(HANDOFF)/$(1)/readback/gds.txt > $(HANDOFF)/$(1)/readback/gds.log 2>&1 || \
	  echo "fail GDS readback ended with an error" >> $(HANDOFF)/$(1)/readback/gds.txt
	touch $$@

endef

$(eval $(call handoff_level,wbo_part))
$(eval $(call handoff_level,wbo_top))

# the manifest and the readback report of both levels; a failed readback fails here
$(HANDOFF)/done: $(HANDOFF)/wbo_part/work/readback.done $(HANDOFF)/wbo_top/work/readback.done FORCE
	python3 scripts/handoff.py manifest --handoff $(HANDOFF) --levels wbo_part wbo_top --router "$(PNR_VERSION)" --period-ps $(LINK_PERIOD_PS)
	touch $@

# the readbacks seen to fail on spoiled copies of the partition's views
HANDOFF_SPOILED = 'block_slow:without a shape' 'block_fast:missing' 'spef_slow:have no parasitics' \
  'sdc_func:session ended' 'power:no port' 'gds:has no layout'

handoff-bad: $(HANDOFF)/wbo_part/work/readback.done
	python3 scripts/handoff.py spoil --folder $(HANDOFF)/wbo_part --out $(HANDOFF)/bad/wbo_part
	mkdir -p $(HANDOFF)/bad/wbo_part/readback
	$(call handoff_readback,bad/wbo_part,block_slow,flow/handoff/readback_block.tcl,HANDOFF_CORNER=slow HANDOFF_PERIOD_PS=$(LINK_PERIOD_PS))
	$(call handoff_readback,bad/wbo_part,block_fast,flow/handoff/readback_block.tcl,HANDOFF_CORNER=fast HANDOFF_PERIOD_PS=$(LINK_PERIOD_PS))
	$(call handoff_readback,bad/wbo_part,spef_slow,flow/handoff/readback_spef.tcl,HANDOFF_CORNER=slow HANDOFF_MACRO_LIBS=)
	$(call handoff_readback,bad/wbo_part,sdc_func,flow/handoff/readback_sdc.tcl,HANDOFF_MODE=func $(call handoff_corner_libs,wbo_part))
	$(call handoff_readback,bad/wbo_part,power,flow/handoff/readback_power.tcl,HANDOFF_MACRO_LEFS=)
	python3 scripts/handoff.py gds --gds $(HANDOFF)/bad/wbo_part/wbo_part.gds --design wbo_part \
	  --lef $(HANDOFF)/bad/wbo_part/wbo_part.lef --out $(HANDOFF)/bad/wbo_part/readback/gds.txt > /dev/null
	python3 scripts/handoff.py expect-fail --folder $(HANDOFF)/bad/wbo_part --names $(HANDOFF_SPOILED)
