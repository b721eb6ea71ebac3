# the reference of the RTL proof: release 1.4.1, that is release 1.4's RTL with release 1.4.1's patch, one more
# patch with exactly release 1.5's register changes (ID and PARAMS), and one with exactly the link reset and scan
# shift changes made after release 1.5
RELEASE_1_4_1 = 2e585b1
RELEASE_1_4_1_PATCH = eco/status_rtl.patch
RTL_EQUIV_REGISTERS_PATCH = tests/cases/rtl_equiv_id_params.patch
RTL_EQUIV_LINK_RESET_PATCH = tests/cases/rtl_equiv_link_reset.patch
RTL_EQUIV_PARAMS_WRONG = tests/cases/params_short.patch
RTL_EQUIV = $(BUILD)/rtl_equiv
RTL_EQUIV_REFERENCE = $(RTL_EQUIV)/reference
RTL_EQUIV_MODEL = tb/macros/fakeram7_64x256.sv

# $(call rtl_equiv_prepare,TOP,REFERENCE,SOURCES,FOLDER,CLOCKS): the inputs and jobs of both checks in FOLDER
rtl_equiv_prepare = rm -rf $(4) && mkdir -p $(4)/in && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(4)/in/reference.findings \
    -o $(4)/in/reference.v $(2) > $(4)/reference.log 2>&1 && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(4)/in/rtl.findings \
    -o $(4)/in/rtl.v $(3) > $(4)/rtl.log 2>&1 && \
  env GATES_TOP=$(1) GATES_RTL="$(3)" GATES_LIBS="$(EQUIV_LIBS)" GATES_OUT=$(4)/in/rtl.gates.v THREADS=$(THREADS) \
    gatesyn tools/rtl_gates.tcl > $(4)/dump.log 2>&1 && \
  python3 tools/rtl_equiv_job.py --name gates --golden in/rtl.v in/rtl.v.boxes \
    --candidate in/rtl.gates.v in/rtl.v.boxes $(call rtl_equiv_options,$(1),$(5)) > $(4)/gates.yaml && \
  python3 tools/rtl_equiv_job.py --name enables --golden in/reference.v in/reference.v.boxes \
    --candidate in/rtl.gates.v in/rtl.v.boxes --gates-as-enables $(call rtl_equiv_options,$(1),$(5)) > $(4)/enables.yaml && \
  python3 tools/rtl_equiv_job.py --name enables_free --golden in/reference.v in/reference.v.boxes \
    --candidate in/rtl.gates.v in/rtl.v.boxes --gates-as-enables --free-registers \
    $(call rtl_equiv_options,$(1),$(5)) > $(4)/enables_free.yaml || \
  { tail -5 $(4)/*.log; false; }

rtl_equiv_options = --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(2)) --constant scan_en=0 \
  --threads $(THREADS)

# $(call rtl_equiv_gates,FOLDER): the generic gates equal to the RTL they came from, register by register
rtl_equiv_gates = (cd $$(realpath $(1)) && eqcheck --config gates.yaml > gates.run.log 2>&1); \
  status=$$?; tail -3 $(1)/gates.run.log; test $$status = 0

# $(call rtl_equiv_enables,FOLDER,EXIT): the generic gates against the reference, clock gates as load enables
# A gated register whose loads differ from its reference register loses its partner, and the paired check then
# ends without an answer (exit 2); the check with free registers from power-up decides it.
rtl_equiv_enables = cd $$(realpath $(1)) && \
  { eqcheck --config enables.yaml > enables.run.log 2>&1; status=$$?; tail -3 enables.run.log; \
    if [ $$status = 2 ]; then \
      eqcheck --config enables_free.yaml > enables_free.run.log 2>&1; status=$$?; tail -3 enables_free.run.log; \
    fi; \
    test $$status = $(2); }

# $(call rtl_equiv_box,SOURCE,BOX): the port list of SOURCE as a black box
rtl_equiv_box = awk '/^module /{print "(* blackbox *)"; keep=1} keep{print} keep && /^\);/{print "endmodule"; exit}' $(1) > $(2)

.PHONY: rtl-equiv rtl-equiv-part rtl-equiv-top rtl-equiv-bad rtl-equiv-reference

rtl-equiv: rtl-equiv-part rtl-equiv-top

# reference sources; the proof is of the base, whose defines are none
rtl-equiv-reference:
	@test -z "$(RTL_DEFINES)" || { echo "the RTL proof is of the base configuration"; false; }
	rm -rf $(RTL_EQUIV_REFERENCE)
	for file in $(sort $(PART_RTL) $(TOP_RTL) $(RTL_EQUIV_MODEL)); do \
	  mkdir -p $(RTL_EQUIV_REFERENCE)/$$(dirname $$file) && \
	  git show $(RELEASE_1_4_1):$$file > $(RTL_EQUIV_REFERENCE)/$$file || exit 1; \
	done
	git show $(RELEASE_1_4_1):$(RELEASE_1_4_1_PATCH) | patch --batch --fuzz=0 -s -p1 -d $(RTL_EQUIV_REFERENCE)
	patch --batch --fuzz=0 -s -p1 -d $(RTL_EQUIV_REFERENCE) < $(RTL_EQUIV_REGISTERS_PATCH)
	patch --batch --fuzz=0 -s -p1 -d $(RTL_EQUIV_REFERENCE) < $(RTL_EQUIV_LINK_RESET_PATCH)

# partition, all of its RTL
rtl-equiv-part: rtl-equiv-reference
	$(call rtl_equiv_prepare,wbo_part,$(addprefix $(RTL_EQUIV_REFERENCE)/,$(PART_RTL)),$(PART_RTL),$(RTL_EQUIV)/wbo_part,clk_link)
	$(call rtl_equiv_gates,$(RTL_EQUIV)/wbo_part)
	$(call rtl_equiv_enables,$(RTL_EQUIV)/wbo_part,0)

# top with the partitions as black boxes
# The SRAMs are read from their model: a boxed SRAM shows its gated clock pin as a difference, and only the model
# shows that the gate stops no edge on which ce_in is high.
rtl-equiv-top: rtl-equiv-reference
	mkdir -p $(RTL_EQUIV)/boxes
	$(call rtl_equiv_box,$(RTL_EQUIV_REFERENCE)/rtl/wbo_part.sv,$(RTL_EQUIV)/boxes/reference.sv)
	$(call rtl_equiv_box,rtl/wbo_part.sv,$(RTL_EQUIV)/boxes/rtl.sv)
	$(call rtl_equiv_prepare,wbo_top,$(addprefix $(RTL_EQUIV_REFERENCE)/,$(TOP_RTL) $(RTL_EQUIV_MODEL)) $(RTL_EQUIV)/boxes/reference.sv,$(TOP_RTL) $(RTL_EQUIV_MODEL) $(RTL_EQUIV)/boxes/rtl.sv,$(RTL_EQUIV)/wbo_top,clk_link pclk)
	$(call rtl_equiv_gates,$(RTL_EQUIV)/wbo_top)
	$(call rtl_equiv_enables,$(RTL_EQUIV)/wbo_top,0)

# a wrong header gate enable in a copy of the partition's RTL has to end as not equivalent, and counters whose upper
# half misses the carry of the lower half in a copy of the top's with a difference in the paired proof. The free
# comparison of the top found no answer in 15 minutes, so it is not run for the top.
RTL_EQUIV_WRONG = $(RTL_EQUIV)/wrong_enable
RTL_EQUIV_WRONG_COUNTER = $(RTL_EQUIV)/wrong_counter

rtl-equiv-bad: rtl-equiv-bad-part rtl-equiv-bad-top rtl-equiv-bad-params

# PARAMS one entry short in a copy of the top's RTL has to end with a difference in the paired proof
RTL_EQUIV_WRONG_PARAMS = $(RTL_EQUIV)/wrong_params

.PHONY: rtl-equiv-bad-part rtl-equiv-bad-top rtl-equiv-bad-params
rtl-equiv-bad-params: rtl-equiv-reference
	rm -rf $(RTL_EQUIV_WRONG_PARAMS)
	mkdir -p $(RTL_EQUIV_WRONG_PARAMS)/rtl $(RTL_EQUIV)/boxes
	cp $(TOP_RTL) $(RTL_EQUIV_WRONG_PARAMS)/rtl/
	patch --batch --fuzz=0 -s -p1 -d $(RTL_EQUIV_WRONG_PARAMS) < $(RTL_EQUIV_PARAMS_WRONG)
	$(call rtl_equiv_box,$(RTL_EQUIV_REFERENCE)/rtl/wbo_part.sv,$(RTL_EQUIV)/boxes/reference.sv)
	$(call rtl_equiv_box,rtl/wbo_part.sv,$(RTL_EQUIV)/boxes/rtl.sv)
	$(call rtl_equiv_prepare,wbo_top,$(addprefix $(RTL_EQUIV_REFERENCE)/,$(TOP_RTL) $(RTL_EQUIV_MODEL)) $(RTL_EQUIV)/boxes/reference.sv,$(addprefix $(RTL_EQUIV_WRONG_PARAMS)/,$(TOP_RTL)) $(RTL_EQUIV_MODEL) $(RTL_EQUIV)/boxes/rtl.sv,$(RTL_EQUIV)/wbo_top_wrong_params,clk_link pclk)
	$(call rtl_equiv_gates,$(RTL_EQUIV)/wbo_top_wrong_params)
	cd $$(realpath $(RTL_EQUIV)/wbo_top_wrong_params) && { eqcheck --config enables.yaml > enables.run.log 2>&1; \
	  status=$$?; tail -2 enables.run.log; test $$status != 0; }
	grep -qs 'Found difference' $(RTL_EQUIV)/wbo_top_wrong_params/enables.run.log
rtl-equiv-bad-top: rtl-equiv-reference
	rm -rf $(RTL_EQUIV_WRONG_COUNTER)
	mkdir -p $(RTL_EQUIV_WRONG_COUNTER)/rtl $(RTL_EQUIV)/boxes
	cp $(TOP_RTL) $(RTL_EQUIV_WRONG_COUNTER)/rtl/
	patch --batch --fuzz=0 -s -p1 -d $(RTL_EQUIV_WRONG_COUNTER) < tests/cases/counter_carry_wrong.patch
	$(call rtl_equiv_box,$(RTL_EQUIV_REFERENCE)/rtl/wbo_part.sv,$(RTL_EQUIV)/boxes/reference.sv)
	$(call rtl_equiv_box,rtl/wbo_part.sv,$(RTL_EQUIV)/boxes/rtl.sv)
	$(call rtl_equiv_prepare,wbo_top,$(addprefix $(RTL_EQUIV_REFERENCE)/,$(TOP_RTL) $(RTL_EQUIV_MODEL)) $(RTL_EQUIV)/boxes/reference.sv,$(addprefix $(RTL_EQUIV_WRONG_COUNTER)/,$(TOP_RTL)) $(RTL_EQUIV_MODEL) $(RTL_EQUIV)/boxes/rtl.sv,$(RTL_EQUIV)/wbo_top_wrong_counter,clk_link pclk)
	$(call rtl_equiv_gates,$(RTL_EQUIV)/wbo_top_wrong_counter)
	cd $$(realpath $(RTL_EQUIV)/wbo_top_wrong_counter) && { eqcheck --config enables.yaml > enables.run.log 2>&1; \
	  status=$$?; tail -2 enables.run.log; test $$status != 0; }
	grep -qs 'Found difference' $(RTL_EQUIV)/wbo_top_wrong_counter/enables.run.log

rtl-equiv-bad-part: rtl-equiv-reference
	rm -rf $(RTL_EQUIV_WRONG)
	mkdir -p $(RTL_EQUIV_WRONG)/rtl
	cp $(PART_RTL) $(RTL_EQUIV_WRONG)/rtl/
	patch --batch --fuzz=0 -s -p1 -d $(RTL_EQUIV_WRONG) < tests/cases/gate_enable_wrong.patch
	$(call rtl_equiv_prepare,wbo_part,$(addprefix $(RTL_EQUIV_REFERENCE)/,$(PART_RTL)),$(addprefix $(RTL_EQUIV_WRONG)/,$(PART_RTL)),$(RTL_EQUIV)/wbo_part_wrong_enable,clk_link)
	$(call rtl_equiv_gates,$(RTL_EQUIV)/wbo_part_wrong_enable)
	$(call rtl_equiv_enables,$(RTL_EQUIV)/wbo_part_wrong_enable,1)
	grep -qs 'Verdict: NOT-EQUIVALENT (exit 1)' $(addprefix $(RTL_EQUIV)/wbo_part_wrong_enable/,enables.run.log enables_free.run.log)
