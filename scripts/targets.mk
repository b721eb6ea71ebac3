# layout targets outside sign-off, on the routed levels and their sign-off reports
.PHONY: targets

targets:
	python3 scripts/check_targets.py --part-def $(BUILD)/wbo_part/final/wbo_part.def \
	  --top-def $(BUILD)/wbo_top/final/wbo_top.def --part-netlist $(BUILD)/wbo_part/synth/wbo_part.v \
	  --part-lef $(BUILD)/wbo_part/views/wbo_part.lef --part-report $(BUILD)/signoff/$(PART_SO)/report.json \
	  --top-report $(BUILD)/signoff/$(TOP_SO)/report.json \
	  --stream-log '$(BUILD)/signoff/$(TOP_SO)/bench/run.test=stream2.log' \
	  --limits signoff/$(TOP_SO).limits.toml
