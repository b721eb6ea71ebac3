# power: load-enable duty of the gating candidates on the workload, and the breakdown of each level's signed-off power
POWER_DIR = $(BUILD)/power
DUTY_BIN = $(POWER_DIR)/duty/wbo_tb

$(DUTY_BIN): $(SIM_RTL) $(SIM_BENCH) scripts/enable_duty.sv flow/power.mk
	mkdir -p $(POWER_DIR)/duty
	verilator --binary --timing -Wno-fatal --top-module wbo_tb --build-jobs $(SIM_THREADS) \
	  -Mdir $(POWER_DIR)/duty/obj -o ../wbo_tb $(SIM_RTL) $(SIM_BENCH) scripts/enable_duty.sv \
	  > $(POWER_DIR)/duty/build.log 2>&1 || { grep -m 20 '%Error' $(POWER_DIR)/duty/build.log; false; }

.PHONY: enable-duty power-breakdown

enable-duty: $(DUTY_BIN)
	$(DUTY_BIN) +test=workload +period_ns=$(SIM_PERIOD_NS) > $(POWER_DIR)/duty/workload.log 2>&1
	@test "$$(grep -v '^DUTY\|^- ' $(POWER_DIR)/duty/workload.log | tail -n 1)" = "BENCH PASS"
	@grep -c '^DUTY' $(POWER_DIR)/duty/workload.log

# breakdowns of the last whole sign-off run of each level
PART_DOMAINS = --clock clk_link=clk_link --clock clk_trk=u_clocks.u_trk_gate.u_icg/GCLK \
  --clock clk_slc=u_clocks.u_slc_gate.u_icg/GCLK
TOP_DOMAINS = --clock clk_link=clk_link --clock pclk=pclk --macro-mw fakeram7_64x256=3.0

power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(PART_SO) $(PART_DOMAINS) \
	  --out $(POWER_DIR)/wbo_part.json --rst $(POWER_DIR)/wbo_part.rst > $(POWER_DIR)/wbo_part.txt
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(TOP_SO) $(TOP_DOMAINS) \
	  --out $(POWER_DIR)/wbo_top.json --rst $(POWER_DIR)/wbo_top.rst > $(POWER_DIR)/wbo_top.txt
