# build/ is a link to a folder under /var/cache, made by hand; each configuration builds in a folder of its own
include flow/config.mk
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
-include flow/metal_eco/spares.mk
-include flow/metal_eco/metal.mk

# continuous integration
# after the unit tests, four chains side by side: the top's function checks; the partition's with the trace check;
# the partition flow through placement with its checks and the early runs, then the simulations; and the
# derivative's lock, design and bench checks at both levels with its partition's early run
CI_STEPS = unit function-top+function-part:model-check+part-place:part-equiv:part-check:part-early:part-views-early:top-early:phase:xcheck+e32-function:e32-part-place:e32-part-check:e32-part-early
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test unit function-part function-top top-early e32-function

test:
	STEP_LOGS=$(BUILD)/steps scripts/run_steps.sh $(CI_STEPS)

unit:
	python3 -m pytest -q tests

function-part:
	signoff run signoff/$(PART_SO).toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/so/ci_part

function-top:
	signoff run signoff/$(TOP_SO).toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/so/ci_top

e32-function:
	$(MAKE) --no-print-directory CONFIG=e32 CI_FUNCTION_CHECKS=lock,design,bench function-part function-top

top-early: top-synth
	signoff run signoff/$(TOP_SO).toml --early $(BUILD)/wbo_top/synth/synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/so/top_early

# any target in the derivative's configuration and build folder
e32-%:
	$(MAKE) --no-print-directory CONFIG=e32 $*

# every level from the RTL to GDS, then side by side the whole sign-off of each level with the flat timing and
# the target check (and the path group report), and the spare inventory, the metal-only method end to end on the
# routed top with release 1.4.1's change and a refused cell change, and the simulations on the layouts (and the
# divider phase report); in the base, also the proof of the RTL against release 1.4.1 with its bad cases
SIGNOFF_CHECKS_base = :rtl-equiv:rtl-equiv-bad
.PHONY: signoff signoff-both
signoff:
	STEP_LOGS=$(BUILD)/steps scripts/run_steps.sh part-final part-views top-final \
	  part-signoff:top-signoff:flat:targets+spare-inventory:spare-map:eco-compare:eco-gds:eco-edit-bad:scan:phase-report:xcheck$(SIGNOFF_CHECKS_$(CONFIG))

# both configurations, one after the other; the derivative runs even where the base fails
signoff-both:
	status=0; $(MAKE) --no-print-directory signoff || status=1; \
	  $(MAKE) --no-print-directory CONFIG=e32 signoff || status=1; exit $$status
