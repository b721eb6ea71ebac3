# build/ is a link to a folder under /var/cache, made by hand
BUILD ?= build
THREADS ?= 4
# the functional clk_link period in ps, read from the one line of the top's functional constraints that writes it
LINK_PERIOD_PS := $(shell sed -n 's/^set link_period \([0-9.]*\)$$/\1/p' constraints/wbo_top.func.sdc)
ifeq ($(LINK_PERIOD_PS),)
$(error constraints/wbo_top.func.sdc writes no link_period)
endif

.PHONY: all bench phase model test ci

all: bench

-include tools/sim.mk
-include protocol/model.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/equiv.mk
-include tools/rtl_equiv.mk
-include flow/wbo_part/part.mk
-include flow/wbo_top/top.mk
-include scripts/targets.mk
-include flow/flat.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/wbo_top_eco/eco.mk
-include flow/wbo_top_eco/spares.mk
-include flow/wbo_top_eco/metal.mk
-include flow/wbo_top_eco/checks.mk

# continuous integration
# after the unit tests, three chains side by side: the top's function checks, the partition's with the trace
# check and release 1.4.1's bench, and the partition flow through placement with its checks and the early runs,
# then the simulations
CI_STEPS = unit function-top+function-part:model-check:function-eco+part-place:part-equiv:part-check:part-early:part-views-early:top-early:phase:xcheck
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test unit function-part function-top function-eco top-early

test:
	scripts/run_steps.sh $(CI_STEPS)

unit:
	python3 -m pytest -q tests

function-part:
	signoff run signoff/wbo_part.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/so/ci_part

function-top:
	signoff run signoff/wbo_top.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/so/ci_top

# release 1.4.1's patched sources: the lock, the design description and the patched bench
function-eco: eco-src
	signoff run signoff/wbo_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/so/ci_eco

top-early: top-synth
	signoff run signoff/wbo_top.toml --early $(BUILD)/wbo_top/synth/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/so/top_early

# every level from the RTL to GDS, then side by side the whole sign-off of each level with the flat timing and
# the target check (and doc/path_groups.rst), and the spare inventory and map with the simulations on the layouts
# (and doc/phase_report.rst) and the proof of the RTL against release 1.3
.PHONY: signoff
signoff:
	scripts/run_steps.sh part-final part-views top-final \
	  part-signoff:top-signoff:flat:targets+spare-inventory:spare-map:scan:phase-report:xcheck:rtl-equiv:rtl-equiv-bad

# release 1.4.1 on the layouts and the partition's sign-off of release 1.4 in the same build folder: the change, its
# sign-off, flat timing, the target check, the scan shift and four-state runs, and the new case on the old RTL
.PHONY: eco
eco:
	scripts/run_steps.sh eco-src eco-synth eco-layout eco-signoff:eco-flat:eco-targets+eco-scan:eco-xcheck:eco-bench-old
