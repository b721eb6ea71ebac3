# $(call equiv_run,TOP,SOURCES,NETLIST,STAGES,FOLDER,CLOCKS): proves NETLIST equal to SOURCES, with scan off
EQUIV_FILES = tools/equiv.mk tools/equiv_job.py tools/drop_ports.py
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
# the spare cells' flavour too, for the netlists that hold them
EQUIV_LIBS = $(EQUIV_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQUIV_NLDM)/asap7sc7p5t_SEQ_SRAM_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT SRAM,$(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder on in/
equiv_run = rm -rf $(5) && mkdir -p $(5)/in && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
    --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 && \
  python3 tools/drop_ports.py $(3) $(5)/in/net.v --top $(1) --port scan_out && \
  cp -r $(4) $(5)/in/stages && \
  python3 tools/equiv_job.py --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(6)) \
    --constant scan_en=0 --findings $(5)/in/findings.txt --threads $(THREADS) > $(5)/job.yaml && \
  (cd $$(realpath $(5)) && eqcheck --config job.yaml > run.log 2>&1); \
  status=$$?; tail -3 $(5)/run.log; exit $$status
