# REGISTER ACTIVITY
# How often each register word loads a new value in the workload's steady
# part (blocks 32 to 95), from a Verilator dump of a tracing copy of the bench
# on the patched 1.1 RTL. The figures stand in the 1.3 run record. The copy
# under build/eco/src and its netlist are only read here, and a missing one
# stops the run: make eco-synth builds both.
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_SOURCE := $(ECO_SRC)
ACTIVITY_NETLIST := $(ECO_NETLIST)
ACTIVITY_SCRIPTS := scripts/register_activity_dump.sh scripts/register_activity_bench.py \
  scripts/register_activity_main.cpp scripts/register_activity.py
activity_bench_files = $(addprefix $(ACTIVITY_SOURCE)/,$(shell cat $(ACTIVITY_SOURCE)/tb/bench.f 2>/dev/null))
ACTIVITY_INPUTS = $(ACTIVITY_SCRIPTS) $(ACTIVITY_NETLIST) $(ACTIVITY_SOURCE)/tb/bench.f $(activity_bench_files) \
  $(addprefix $(ACTIVITY_SOURCE)/tests/cases/workload.,cfg.hex blk.hex res.hex)

.PHONY: lp-activity
lp-activity: $(ACTIVITY_DIR)/summary.txt

$(ACTIVITY_DIR)/inputs.stamp: FORCE
	@test -f $(ACTIVITY_SOURCE)/tb/bench.f -a -f $(ACTIVITY_NETLIST) \
	  || { echo "activity: $(ACTIVITY_SOURCE) or $(ACTIVITY_NETLIST) is missing"; exit 1; }
	$(call content_stamp,$(ACTIVITY_INPUTS),$(ACTIVITY_SOURCE) $(shell verilator --version 2>/dev/null))

$(ACTIVITY_DIR)/summary.txt: $(ACTIVITY_DIR)/inputs.stamp
	bash scripts/register_activity_dump.sh $(ACTIVITY_SOURCE) $(ACTIVITY_NETLIST) $(ACTIVITY_DIR)
