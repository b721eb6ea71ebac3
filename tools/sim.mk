# simulation: the top-level bench in Verilator and in Poppy, the divider phase bench and the four-state check
SIM_DIR = $(BUILD)/sim
SIM_THREADS ?= 2
# the functional clk_link period in ns, from the period in ps that the top's functional constraints write once
SIM_PERIOD_NS ?= $(shell awk 'BEGIN { p = "$(LINK_PERIOD_PS)"; if (p == "") exit 1; print p / 1000 }')

SIM_RTL = rtl/wbo_pkg.sv $(filter-out rtl/wbo_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/macros/*.sv))
SIM_BENCH = tb/wbo_tb.sv
# the configuration's defines (RTL_DEFINES, NAME=VALUE each) for both simulators; the binaries depend on a file that
# holds them and is rewritten only when they change
SIM_DEFINES = $(addprefix +define+,$(RTL_DEFINES))
SIM_DEFINES_FILE = $(SIM_DIR)/defines.txt
$(SIM_DEFINES_FILE): FORCE
	@mkdir -p $(@D); tmp=$@.new.$$$$; echo '$(RTL_DEFINES)' > $$tmp; if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

# one run per entry; commas separate the plusargs of a run. The last one repeats seed 2 from the random
# register start (Verilator start 6) that once led the bench to the wrong line of a snooped address.
BENCH_RUNS = test=workload test=stream2 test=latency test=conflicts test=responses \
  test=limits test=errors test=resets test=entries test=random,seed=1 test=random,seed=2 \
  test=random,seed=2,verilator+seed+6,verilator+rand+reset+2

VERILATOR_BIN = $(SIM_DIR)/verilator/wbo_tb

$(VERILATOR_BIN): $(SIM_RTL) $(SIM_BENCH) tools/sim.mk $(SIM_DEFINES_FILE)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --top-module wbo_tb --build-jobs $(SIM_THREADS) $(SIM_DEFINES) \
	  -Mdir $(SIM_DIR)/verilator/obj -o ../wbo_tb $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(SIM_DIR)/verilator/build.log; false; }

# a run passes when it exits 0 and its last line is BENCH PASS
.PHONY: bench bench-poppy phase xcheck
bench: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs; failed=""; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/logs/$$run.log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v "^- " $(SIM_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-22s %s %6.2f s  %s\n' $$run $$verdict $$(awk "BEGIN { print $$end - $$start }") \
	    "$$(grep -h '^FIGURE' $(SIM_DIR)/logs/$$run.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(SIM_DIR)/logs)"; false; fi

# the partition alone, with the top's side of every channel played by the bench
PART_SIM_RTL = rtl/wbo_pkg.sv rtl/wbo_sync.sv rtl/wbo_clock_gate.sv $(sort $(wildcard rtl/wbo_part*.sv)) \
  tb/macros/ICGx1_ASAP7_75t_L.sv
PART_BENCH_RUNS = seed=1 seed=2
PART_VERILATOR_BIN = $(SIM_DIR)/part_verilator/wbo_part_tb

$(PART_VERILATOR_BIN): $(PART_SIM_RTL) tb/wbo_part_tb.sv tools/sim.mk $(SIM_DEFINES_FILE)
	mkdir -p $(SIM_DIR)/part_verilator
	verilator --binary --timing -Wno-fatal --top-module wbo_part_tb --build-jobs $(SIM_THREADS) $(SIM_DEFINES) \
	  -Mdir $(SIM_DIR)/part_verilator/obj -o ../wbo_part_tb $(PART_SIM_RTL) tb/wbo_part_tb.sv \
	  > $(SIM_DIR)/part_verilator/build.log 2>&1 || { grep -m 20 '%Error' $(SIM_DIR)/part_verilator/build.log; false; }

.PHONY: part-bench
part-bench: $(PART_VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/part_logs; failed=""; \
	for run in $(PART_BENCH_RUNS); do \
	  $(PART_VERILATOR_BIN) +$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/part_logs/$$run.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v "^- " $(SIM_DIR)/part_logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-22s %s  %s\n' $$run $$verdict "$$(grep -h '^partition bench' $(SIM_DIR)/part_logs/$$run.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(SIM_DIR)/part_logs)"; false; fi

# every bench run again with +trace, its trace piped into the reference model's checker;
# a run passes when the checker agrees with every D2H message and the trace reaches its end line
MODEL_CHECK_RUNS = $(BENCH_RUNS)
MODEL_CHECKER ?= model/check_trace.py

.PHONY: model-check
model-check: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/model-check; failed=""; \
	for run in $(MODEL_CHECK_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  $(VERILATOR_BIN) $$args +trace +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/model-check/$$run.log \
	    | python3 $(MODEL_CHECKER) > $(SIM_DIR)/model-check/$$run.check 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-22s %s  %s\n' $$run $$verdict "$$(tail -n 1 $(SIM_DIR)/model-check/$$run.check)"; \
	  if [ $$rc -ne 0 ]; then sed -n 's/^check_trace: /  /p' $(SIM_DIR)/model-check/$$run.check; \
	    grep -m 2 -e '%Error' -e '^BENCH FAIL' $(SIM_DIR)/model-check/$$run.log | sed 's/^/  bench: /'; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (traces in $(SIM_DIR)/model-check)"; false; fi

# the bench has no hierarchical access, so registers start at 0 and the phase reference with them
POPPY_BENCH_FLAGS = --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache --x-initial 0 $(SIM_DEFINES)

# Verilator's start options mean nothing to Poppy, so that run is left out
POPPY_BENCH_RUNS = $(filter-out %verilator+rand+reset+2,$(BENCH_RUNS))

bench-poppy:
	@mkdir -p $(SIM_DIR)/poppy/logs; failed=""; \
	for run in $(POPPY_BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  poppy sim $(POPPY_BENCH_FLAGS) --top wbo_tb --seed 1 $(SIM_RTL) $(SIM_BENCH) $$args +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/poppy/logs/$$run.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v "^poppy: " $(SIM_DIR)/poppy/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-22s %s  %s\n' $$run $$verdict "$$(grep -h '^FIGURE' $(SIM_DIR)/poppy/logs/$$run.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(SIM_DIR)/poppy/logs)"; false; fi

# divider phase runs: four-state with each start value of the phase reference deposited, then two-state from
# random starts. PHASE_EXTRA adds plusargs to every run (+expect_offset=1 must fail them all).
PHASE_RUNS = four=1,seed=1 four=1,seed=2 four=1,seed=3 four=1,seed=4 seed=5 seed=6 seed=7 seed=8 seed=9 seed=10 \
  seed=11 seed=12
PHASE_GATE_RUNS = four=1,seed=1 four=1,seed=2 four=1,seed=3 four=1,seed=4 seed=5 seed=6 seed=7
PHASE_EXTRA ?=
PHASE_DIR = $(SIM_DIR)/phase
PHASE_PART_NETLIST ?= $(BUILD)/wbo_part/final/wbo_part.v
PHASE_TOP_NETLIST ?= $(BUILD)/wbo_top/final/wbo_top.v
PHASE_GATE_FILES = $(SCAN_MODELS) rtl/wbo_pkg.sv tb/macros/fakeram7_64x256.sv $(PHASE_PART_NETLIST) $(PHASE_TOP_NETLIST)

# $(call phase_loop,FOLDER,RUNS,FILES,OPTIONS): one log per run, ending with the simulator's exit code.
# A run passes when that code is 0 and the log holds exactly one summary line, with verdict=pass.
phase_loop = mkdir -p $(1) && rm -f $(1)/*.log; failed=""; \
  for run in $(2); do \
    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) $(PHASE_EXTRA)"; \
    seed=$$(echo $$run | sed 's/.*seed=//'); \
    case $$run in four=*) mode="";; *) mode="--two-state=random:$$seed --two-state-module wbo_top";; esac; \
    poppy sim --threads 1 --build-threads $(SIM_THREADS) --cache $(1)/cache $(SIM_DEFINES) $(4) $$mode --top phase_tb --seed $$seed \
      $(3) tb/phase_tb.sv $$args > $(1)/$$run.log 2>&1; rc=$$?; \
    echo "EXIT CODE $$rc" >> $(1)/$$run.log; \
    summary=$$(grep '^PHASE SUMMARY ' $(1)/$$run.log); \
    if [ $$rc -eq 0 ] && [ $$(grep -c '^PHASE SUMMARY ' $(1)/$$run.log) -eq 1 ] && echo "$$summary" | grep -q ' verdict=pass$$'; \
    then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
    printf '%-16s %s  %s\n' $$run $$verdict "$$(echo "$$summary" | grep -o 'cycles=.*' || echo 'no summary line')"; \
  done; \
  if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(1))"; false; fi

.PHONY: phase-gates phase-report
phase:
	@$(call phase_loop,$(PHASE_DIR)/rtl,$(PHASE_RUNS),$(SIM_RTL))

# four-state, with the phase reference deposited: no control output may be unknown once the resets end
xcheck:
	@mkdir -p $(SIM_DIR)/xcheck
	poppy sim --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/xcheck/cache $(SIM_DEFINES) --top phase_tb --seed 1 \
	  $(SIM_RTL) tb/phase_tb.sv +xcheck +four +seed=1 +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/xcheck/xcheck.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck/xcheck.log; false; }
	@grep -v '^poppy: ' $(SIM_DIR)/xcheck/xcheck.log | tail -n 1 | grep -qx 'XCHECK PASS' || { tail -20 $(SIM_DIR)/xcheck/xcheck.log; false; }
	@echo "xcheck pass"

# scan shift through every chain of the routed netlists, from X, with lengths and inversions traced from them.
# The kit ships cell models for RVT only, so run-time copies are renamed for the LVT and SLVT cells and the spare
# cells' flavour.
SCAN_DIR ?= $(SIM_DIR)/scan
SCAN_LEVELS ?= part top
SCAN_PART_NETLIST ?= $(BUILD)/wbo_part/final/wbo_part.v
SCAN_TOP_NETLIST ?= $(BUILD)/wbo_top/final/wbo_top.v
SCAN_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_MODELS = $(SCAN_DIR)/cells/lvt.v $(SCAN_DIR)/cells/slvt.v $(SCAN_DIR)/cells/sram.v

SCAN_FILES_part = $(SCAN_MODELS) $(SCAN_PART_NETLIST)
SCAN_FILES_top = $(SCAN_MODELS) tb/macros/fakeram7_64x256.sv $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) +define+SCAN_TOP

# the primitives are kept once, in the LVT copy
$(SCAN_DIR)/cells/lvt.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(SCAN_DIR)/cells/slvt.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed -E -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

$(SCAN_DIR)/cells/sram.v: $(SCAN_KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed -E -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SRAM/g' > $@

$(SCAN_DIR)/part.chains: $(SCAN_PART_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_PART_NETLIST) --grouped -o $@

$(SCAN_DIR)/top.chains: $(SCAN_TOP_NETLIST) $(SCAN_DIR)/part.chains scripts/scan_chains.py
	python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) --part $(SCAN_DIR)/part.chains --grouped -o $@

# a level passes when the simulator exits 0 and the bench ends on SCAN PASS
.PHONY: scan scan-part scan-top
scan: $(addprefix scan-,$(SCAN_LEVELS))

scan-part scan-top: scan-%: $(SCAN_MODELS) $(SCAN_DIR)/%.chains tb/scan_tb.sv
	@mkdir -p $(SCAN_DIR)/$*; start=$$(date +%s.%N); \
	poppy sim --threads 1 --build-threads $(SIM_THREADS) --cache $(SCAN_DIR)/cache -nospecify --top scan_tb --seed 1 \
	  $(SCAN_FILES_$*) tb/scan_tb.sv +chains=$(SCAN_DIR)/$*.chains > $(SCAN_DIR)/$*/scan.log 2>&1; rc=$$?; \
	end=$$(date +%s.%N); \
	grep -v '^poppy: ' $(SCAN_DIR)/$*/scan.log | sed -n '/-state run/,$$p'; \
	if [ $$rc -eq 0 ] && [ "$$(grep -v '^poppy: ' $(SCAN_DIR)/$*/scan.log | tail -n 1)" = "SCAN PASS" ]; then \
	  printf 'scan %s pass %.1f s\n' $* $$(awk "BEGIN { print $$end - $$start }"); \
	else \
	  printf 'scan %s FAIL %.1f s (log in %s)\n' $* $$(awk "BEGIN { print $$end - $$start }") $(SCAN_DIR)/$*/scan.log; \
	  grep -v '^poppy: ' $(SCAN_DIR)/$*/scan.log | grep -m 12 -e '^chain [0-9]' -e 'rror'; false; \
	fi

# the routed netlists with the kit's cell models, without timing
phase-gates: $(SCAN_MODELS)
	@$(call phase_loop,$(PHASE_DIR)/gates,$(PHASE_GATE_RUNS),$(PHASE_GATE_FILES),-nospecify +define+GATES)

# both sets of runs, then the report from their logs; a failed or missing run fails the target after the report is written
PHASE_REPORT ?= doc/phase_report$(DOC_SUFFIX).rst

phase-report:
	@status=0; $(MAKE) --no-print-directory phase || status=1; $(MAKE) --no-print-directory phase-gates || status=1; \
	python3 scripts/phase_report.py --target "make phase-report" \
	  --level rtl $(PHASE_DIR)/rtl "$(PHASE_RUNS)" --level gates $(PHASE_DIR)/gates "$(PHASE_GATE_RUNS)" \
	  --netlist partition $(PHASE_PART_NETLIST) --netlist top $(PHASE_TOP_NETLIST) -o $(PHASE_REPORT) \
	  && [ $$status -eq 0 ]

# the cycle of each step from a pull to its first data beat, from a dump of the latency run
.PHONY: latency-stages
latency-stages:
	@mkdir -p $(SIM_DIR)/latency
	poppy sim $(POPPY_BENCH_FLAGS) --top wbo_tb --seed 1 -vcd $(SIM_DIR)/latency/latency.vcd $(SIM_RTL) $(SIM_BENCH) \
	  +test=latency +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/latency/run.log 2>&1 || { tail -20 $(SIM_DIR)/latency/run.log; false; }
	@grep -v '^poppy: ' $(SIM_DIR)/latency/run.log | tail -n 1 | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/latency/run.log; false; }
	python3 scripts/latency_stages.py $(SIM_DIR)/latency/latency.vcd > $(SIM_DIR)/latency/stages.txt
	awk 'NR > 1 { $$1 = ""; print }' $(SIM_DIR)/latency/stages.txt | sort | uniq -c

# bench runs on routed netlists: GATE_NETLISTS of both levels with the cells' models, without timing
GATE_DIR ?= $(SIM_DIR)/gates
GATE_RUNS ?= test=go_err
GATE_NETLISTS ?= $(BUILD)/wbo_part/final/wbo_part.v $(BUILD)/wbo_top/final/wbo_top.v

.PHONY: bench-gates
bench-gates: $(SCAN_MODELS)
	@mkdir -p $(GATE_DIR)/logs; failed=""; \
	for run in $(GATE_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  poppy sim --threads 1 --build-threads $(SIM_THREADS) --cache $(GATE_DIR)/cache $(SIM_DEFINES) --two-state=random:1 --two-state-module wbo_top -nospecify \
	    --top wbo_tb --seed 1 $(SCAN_MODELS) rtl/wbo_pkg.sv tb/macros/fakeram7_64x256.sv $(GATE_NETLISTS) $(SIM_BENCH) \
	    $$args +period_ns=$(SIM_PERIOD_NS) > $(GATE_DIR)/logs/$$run.log 2>&1; rc=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$rc -eq 0 ] && [ "$$(grep -v "^poppy: " $(GATE_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-22s %s %6.1f s\n' $$run $$verdict $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(GATE_DIR)/logs)"; false; fi
