FLAT = $(BUILD)/flat
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
LEVEL_SESSIONS = $(foreach level,wbo_part wbo_top,$(foreach mode,func shift,$(level)_$(mode)_slow $(level)_$(mode)_fast))
FLAT_VIEWS = $(BUILD)/wbo_part/views
FLAT_TOP_FLAGS ?=
PATH_GROUPS ?= doc/path_groups$(DOC_SUFFIX).rst
PATH_GROUPS_FLAGS ?=

.PHONY: flat flat-inputs flat-timing flat-bad speed-grade flat-slower

# each level's netlist and parasitics, sign-off's where it judged the current layout
flat-inputs:
	python3 scripts/flat_inputs.py --build $(BUILD) --out $(FLAT) --threads $(THREADS) --part-name $(PART_SO) --top-name $(TOP_SO) \
	  $(FLAT_TOP_FLAGS)

# one timing session per mode and corner of the flat design, then of each level alone for its exceptions, up to
# THREADS at a time
flat-timing: flat-inputs
	rm -rf $(addprefix $(FLAT)/,$(FLAT_SESSIONS) $(LEVEL_SESSIONS))
	printf '%s\n' $(FLAT_SESSIONS) $(LEVEL_SESSIONS) | \
	  xargs -P $(THREADS) -I SESSION scripts/timing_session.sh SESSION $(FLAT) $(FLAT_VIEWS)

# the path group document, then the verdict on slack, insertion and skew
flat: flat-timing
	python3 scripts/path_groups.py --runs $(FLAT) --views $(FLAT_VIEWS) --out $(PATH_GROUPS) $(PATH_GROUPS_FLAGS)
	python3 scripts/flat_check.py --runs $(FLAT)

# the check on two bad copies of the functional constraints at the slow corner, which must fail it: clk_link cut
# below its period by the clk_link setup slack that the last flat run measured at the slow corner and 20 ps more
# must fail setup, and registers clocked late must fail skew. Without a measured slack the check cannot run and fails.
FLAT_BAD = $(FLAT)/bad
flat-bad: flat-inputs
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/period $(FLAT_BAD)/skew
	period=$$(sed -n 's/^set link_period \([0-9.]*\)$$/\1/p' constraints/wbo_flat.func.sdc) && test -n "$$period" && \
	slack=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["groups"]["clk_link"]["setup"]["wns"])' \
	  $(FLAT)/func_slow/flat.json) && \
	cut=$$(python3 -c "import math; print(int($$period - math.ceil(max($$slack, 0)) - 20))") && \
	echo "flat-bad: clk_link $$period ps with $$slack ps of measured slack, cut to $$cut ps" && \
	sed "s/^set link_period $$period\$$/set link_period $$cut/" constraints/wbo_flat.func.sdc > $(FLAT_BAD)/period.sdc && \
	grep -q "^set link_period $$cut\$$" $(FLAT_BAD)/period.sdc
	cat constraints/wbo_flat.func.sdc tests/cases/flat_skew_bad.sdc > $(FLAT_BAD)/skew.sdc
	printf '%s\n' period skew | xargs -P $(THREADS) -I CASE sh -c \
	  'FLAT_SDC=$(FLAT_BAD)/CASE.sdc FLAT_INPUTS=$(FLAT)/inputs.tcl scripts/timing_session.sh func_slow $(FLAT_BAD)/CASE'
	! python3 scripts/flat_check.py --runs $(FLAT_BAD)/period --sessions func_slow > $(FLAT_BAD)/period/check.txt
	grep -E '^MISS func_slow: group clk_(link|trk|slc) has [0-9]+ failing endpoints' $(FLAT_BAD)/period/check.txt
	! python3 scripts/flat_check.py --runs $(FLAT_BAD)/skew --sessions func_slow > $(FLAT_BAD)/skew/check.txt
	grep -E '^MISS func_slow: skew -?[0-9.]+ ps between .* is over 100 ps' $(FLAT_BAD)/skew/check.txt
	tail -n 1 $(FLAT_BAD)/period/check.txt $(FLAT_BAD)/skew/check.txt

# the speed-grade session: every functional session again with the setup endpoints under NEAR_SLACK_PS listed with
# their paths, and the port-register clock arrivals, grouped by class against a window of 5% of the period
NEAR_SLACK_PS ?= 30
SPEED_SESSIONS = func_slow func_fast wbo_top_func_slow wbo_top_func_fast wbo_part_func_slow wbo_part_func_fast
speed-grade: flat-inputs
	rm -rf $(addprefix $(FLAT)/,$(SPEED_SESSIONS))
	printf '%s\n' $(SPEED_SESSIONS) | NEAR_SLACK_PS=$(NEAR_SLACK_PS) \
	  xargs -P $(THREADS) -I SESSION scripts/timing_session.sh SESSION $(FLAT) $(FLAT_VIEWS)
	python3 scripts/speed_grade.py --runs $(FLAT) --inputs $(FLAT)/inputs.json \
	  --window-ps $$(awk 'BEGIN { print 0.05 * $(LINK_PERIOD_PS) }') --json $(FLAT)/classes.json | tee $(FLAT)/speed_grade.txt

# the slower part: the same layouts timed flat in the functional mode at the 1.0625 GHz period (941 ps), with the
# setup uncertainty that the constraints derive from it, at both corners
SLOWER_PERIOD_PS = 941
flat-slower: flat-inputs
	rm -rf $(FLAT)/slower && mkdir -p $(FLAT)/slower
	sed 's/^set link_period [0-9.]*$$/set link_period $(SLOWER_PERIOD_PS)/' constraints/wbo_flat.func.sdc > $(FLAT)/slower/func.sdc
	grep -q '^set link_period $(SLOWER_PERIOD_PS)$$' $(FLAT)/slower/func.sdc
	printf '%s\n' func_slow func_fast | xargs -P $(THREADS) -I SESSION sh -c \
	  'FLAT_SDC=$(FLAT)/slower/func.sdc FLAT_INPUTS=$(FLAT)/inputs.tcl scripts/timing_session.sh SESSION $(FLAT)/slower'
	python3 scripts/flat_check.py --runs $(FLAT)/slower --sessions func_slow func_fast
