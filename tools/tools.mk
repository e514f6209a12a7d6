# TOOLS
GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

PLATFORM_DIR ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBERTY := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
SS_LIBERTY := $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/core.sdc
SYNTH_EFFORT ?= high
SYNTH_THREADS ?= $(THREADS)
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILES) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk
# SYNTH_OPTIONS passes more key=value words to the script (clock gating).
SYNTH_OPTIONS ?=
SYNTH_WORDS = $(TOP) $(SYNTH_EFFORT) $(RTL_INCLUDES) $(PLATFORM_DIR) $(shell $(GATESYN) --version)$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS))

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_WORDS))

# The thread count changes nothing in the netlist, so it stays out of the
# stamp. A netlist equal to the last one is not written again, and the stamp
# takes its date, so that later stages see no change.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, from design.json or RTL_FILES"; exit 1; }
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/fresh.v
	@echo "synth: $(TOP), log in $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(GATESYN) tools/synth.tcl top=$(TOP) rtl=$(SYNTH_DIR)/rtl.f sdc=$(SYNTH_SDC) out=$(SYNTH_DIR) \
	    netlist=$(SYNTH_DIR)/fresh.v threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
	    $(addprefix include=,$(RTL_INCLUDES)) $(SYNTH_OPTIONS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR)/summary.txt
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/summary.txt
	@if cmp -s $(SYNTH_DIR)/fresh.v $@; then \
	    rm $(SYNTH_DIR)/fresh.v; touch -r $@ $<; echo "synth: netlist unchanged"; \
	else mv $(SYNTH_DIR)/fresh.v $@; fi

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down.
EQCHECK_DIR := $(BUILD)/eqcheck
EQUIVALENCE_STAMP := $(EQCHECK_DIR)/passed
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
# Layout may size cells into RVT, so the check reads all three flavours.
EQCHECK_LIBERTY := $(SS_LIBERTY) $(MACRO_LIBERTY)
EQCHECK_WALL ?= 3600
EQCHECK_INPUTS = $(EQCHECK_NETLIST) $(RTL_FILES) tools/eqcheck_job.py tools/strip_ports.py tools/tools.mk
EQCHECK_WORDS = $(TOP) $(EQCHECK_HINTS) $(RTL_INCLUDES) $(PLATFORM_DIR) $(shell $(GATESYN) --version; $(EQCHECK) --version)

$(EQCHECK_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(EQCHECK_INPUTS),$(EQCHECK_WORDS))

$(EQCHECK_DIR)/passed: $(EQCHECK_DIR)/inputs.stamp $(EQCHECK_NETLIST)
	@rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/report.json $@
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from the RTL, log in $(EQCHECK_DIR)/reference.log"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/reference.findings \
	    -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	    || { tail -n 20 $(EQCHECK_DIR)/reference.log; exit 1; }
	@python3 tools/strip_ports.py --top $(TOP) --port scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	@if [ -d $(EQCHECK_HINTS) ]; then cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/stages; fi
	@python3 tools/eqcheck_job.py --top $(TOP) --reference in/reference.v --netlist in/netlist.v \
	    --liberty $(EQCHECK_LIBERTY) --clock core_clk apb_clk --reset core_rst_n=0 apb_rst_n=0 \
	    --hold scan_en=0 --findings $(EQCHECK_DIR)/in/reference.findings \
	    $(if $(wildcard $(EQCHECK_HINTS)),--hints in/stages) --wall $(EQCHECK_WALL) --threads $(THREADS) \
	    > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: $(EQCHECK_NETLIST) against the RTL, log in $(EQCHECK_DIR)/run.log"
	@cd $$(realpath $(EQCHECK_DIR)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log || tail -n 5 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi; }
	@touch $@

# LAYOUT
PNR = $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# SIMULATION
# tb/run_bench.sh sources tools/bench_poppy.sh for this simulator.
.PHONY: bench-poppy
bench-poppy:
	bash tb/run_bench.sh --sim poppy

# The routed netlist against the RTL, in a folder of its own.
.PHONY: equivalence-routed
equivalence-routed:
	$(MAKE) equivalence EQCHECK_NETLIST=$(LAYOUT_DIR)/final.v EQCHECK_DIR=$(BUILD)/eqcheck_routed
