# OWN CHECKS
# These read the final layout, so they run after make finish, and a missing
# input fails them. Other layouts are given by the CHECK_ variables below.
CHECK_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
CHECK_DESIGN ?= $(LAYOUT_DIR)/final.odb
CHECK_SPEF ?= $(LAYOUT_DIR)/final.spef
CHECK_SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
CHECK_SDC ?= constraints/func.sdc
CHECK_TIMEOUT ?= 1800
CHECK_VT_LIMIT ?= 28
CHECK_THREADS := 4
CHECK_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_64x64.lef)
CHECK_NAMES := scan reset vt utilization port-clock running-best

check_env = TMPDIR=/tmp THREADS=$(CHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SIM_TIMEOUT=$(CHECK_TIMEOUT) \
  LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC="$(CHECK_SDC)"
check_timing = timeout $(CHECK_TIMEOUT) $(PNR)

# A check passes on exit 0 with a PASS line and no FAIL line in its log.
# $(1) is the log and $(2) the check's name.
define check_verdict
status=$$?; grep -E '^(PASS|FAIL) ' $(1); \
if [ $$status -eq 124 ]; then echo "FAIL $(2): no end after $(CHECK_TIMEOUT) s, log in $(1)"; exit 1; fi; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1); then \
  echo "FAIL $(2): exit $$status, log in $(1)"; tail -n 5 $(1); exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q '^PASS ' $(1) || grep -q '^FAIL ' $(1); then exit 1; fi
endef

# A self-test passes when its check fails on the bad input with the line given in $(3).
define expect_failure
status=$$?; \
if [ $$status -eq 0 ]; then echo "$(2) passed its bad input, log in $(1)"; exit 1; fi; \
grep -E '$(3)' $(1) || { echo "$(2) failed without the expected line, log in $(1)"; tail -n 5 $(1); exit 1; }; \
echo "$(2) rejects its bad input"
endef

.PHONY: checks checks-selftest $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -selftest,$(addprefix check-,$(CHECK_NAMES))) \
  check-reset-rtl check-reset-netlist
$(addprefix check-,$(CHECK_NAMES)) check-reset-rtl check-reset-netlist: THREADS := $(CHECK_THREADS)
$(addsuffix -selftest,$(addprefix check-,$(CHECK_NAMES))): THREADS := $(CHECK_THREADS)

checks:
	@passed=0; failed=0; \
	for name in $(CHECK_NAMES); do \
	  if $(MAKE) --no-print-directory check-$$name; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

checks-selftest:
	@passed=0; failed=0; \
	for name in $(CHECK_NAMES); do \
	  if $(MAKE) --no-print-directory check-$$name-selftest; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks-selftest: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# SCAN SHIFT
check-scan:
	@$(check_env) scripts/sim_check.sh scan $(CHECK_NETLIST) $(CHECK_SCAN_REPORT) $(CHECK_DIR)/scan_shift

# A copy of the netlist with the middle flip-flop of chain 5 cut off its chain must fail on that chain alone.
check-scan-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@python3 scripts/scan_chains.py cut $(CHECK_SCAN_REPORT) $(CHECK_NETLIST) --chain 5 --out $(CHECK_DIR)/selftest/scan_cut.v
	@$(check_env) scripts/sim_check.sh scan $(CHECK_DIR)/selftest/scan_cut.v $(CHECK_SCAN_REPORT) \
	  $(CHECK_DIR)/selftest/scan_shift > $(CHECK_DIR)/selftest/scan_shift.log 2>&1; \
	$(call expect_failure,$(CHECK_DIR)/selftest/scan_shift.log,check-scan,^FAIL scan_shift chain 5:)
	@test $$(grep -c '^FAIL scan_shift chain' $(CHECK_DIR)/selftest/scan_shift.log) -eq 1 \
	  || { echo "check-scan failed other chains than chain 5"; exit 1; }

# FOUR-STATE RESET
check-reset:
	@status=0; \
	$(MAKE) --no-print-directory check-reset-rtl || status=1; \
	$(MAKE) --no-print-directory check-reset-netlist || status=1; \
	exit $$status

check-reset-rtl:
	@echo "reset_x on the RTL"
	@$(check_env) scripts/sim_check.sh reset-rtl $(CHECK_DIR)/reset_rtl $(RTL_FILES)

check-reset-netlist:
	@echo "reset_x on $(CHECK_NETLIST)"
	@$(check_env) scripts/sim_check.sh reset-netlist $(CHECK_NETLIST) $(CHECK_DIR)/reset_netlist

# An RTL copy in which apb_pslverr keeps its value through reset must fail on apb_pslverr.
# The register file is the design's own, so that a patched copy is the one changed.
CHECK_REGS_RTL = $(filter %me_regs.sv,$(RTL_FILES))

check-reset-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@test -n "$(CHECK_REGS_RTL)" || { echo "check-reset-selftest: no me_regs.sv among the RTL files"; exit 1; }
	@sed "s/apb_pslverr <= 1'b0;/apb_pslverr <= apb_pslverr;/" $(CHECK_REGS_RTL) > $(CHECK_DIR)/selftest/me_regs.sv
	@test $$(grep -c 'apb_pslverr <= apb_pslverr;' $(CHECK_DIR)/selftest/me_regs.sv) -eq 1 \
	  || { echo "check-reset-selftest: the reset of apb_pslverr was not found in $(CHECK_REGS_RTL)"; exit 1; }
	@$(check_env) scripts/sim_check.sh reset-rtl $(CHECK_DIR)/selftest/reset_rtl \
	  $(patsubst $(CHECK_REGS_RTL),$(CHECK_DIR)/selftest/me_regs.sv,$(RTL_FILES)) \
	  > $(CHECK_DIR)/selftest/reset_rtl.log 2>&1; \
	$(call expect_failure,$(CHECK_DIR)/selftest/reset_rtl.log,check-reset,^FAIL reset_x apb_pslverr:)

# VT MIX
check-vt:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/vt_mix.py $(CHECK_NETLIST) --limit $(CHECK_VT_LIMIT) > $(CHECK_DIR)/vt_mix.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/vt_mix.log,vt_mix)

# A copy of the netlist with every LVT cell renamed to SLVT must fail.
check-vt-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_DIR)/selftest/all_slvt.v
	@python3 scripts/vt_mix.py $(CHECK_DIR)/selftest/all_slvt.v > $(CHECK_DIR)/selftest/vt_mix.log 2>&1; \
	$(call expect_failure,$(CHECK_DIR)/selftest/vt_mix.log,check-vt,^FAIL vt_mix: SLVT)

# UTILIZATION
check-utilization:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/utilization.py $(CHECK_DEF) --lef $(CHECK_LEF) > $(CHECK_DIR)/utilization.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/utilization.log,utilization)
	@grep '^  ' $(CHECK_DIR)/utilization.log

# A copy of the DEF without the window macros must fail.
check-utilization-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@grep -v -E '^ *- .* fakeram7_64x256 .*;' $(CHECK_DEF) > $(CHECK_DIR)/selftest/no_macros.def
	@python3 scripts/utilization.py $(CHECK_DIR)/selftest/no_macros.def --lef $(CHECK_LEF) \
	  > $(CHECK_DIR)/selftest/utilization.log 2>&1; \
	$(call expect_failure,$(CHECK_DIR)/selftest/utilization.log,check-utilization,^FAIL utilization: [0-9.]+% of the core)

# PORT REGISTERS
check-port-clock:
	@mkdir -p $(CHECK_DIR)
	@$(check_env) $(check_timing) scripts/port_clock.tcl > $(CHECK_DIR)/port_clock.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/port_clock.log,port_clock)
	@grep -E '^(design|parasitics|pin registers):' $(CHECK_DIR)/port_clock.log

# A copy of the database whose res_valid flip-flop is clocked straight from the port must fail on core_clk.
# Synthesis of the clock-gated releases names that flip-flop otherwise.
CHECK_PORT_CLOCK_REGISTER ?= u_result.res_valid_q$$_DFF_P_

check-port-clock-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@$(check_env) OUTPUT=$(CHECK_DIR)/selftest/unclocked.odb REGISTER='$(CHECK_PORT_CLOCK_REGISTER)' \
	  $(check_timing) scripts/unclock_register.tcl > $(CHECK_DIR)/selftest/unclock.log 2>&1 \
	  || { echo "check-port-clock-selftest: no bad database, log in $(CHECK_DIR)/selftest/unclock.log"; exit 1; }
	@$(check_env) CHECK_DESIGN=$(CHECK_DIR)/selftest/unclocked.odb $(check_timing) scripts/port_clock.tcl \
	  > $(CHECK_DIR)/selftest/port_clock.log 2>&1; \
	$(call expect_failure,$(CHECK_DIR)/selftest/port_clock.log,check-port-clock,^FAIL port_clock core_clk)

# RUNNING BEST
check-running-best:
	@mkdir -p $(CHECK_DIR)
	@$(check_env) $(check_timing) scripts/running_best.tcl > $(CHECK_DIR)/running_best.log 2>&1; \
	$(call check_verdict,$(CHECK_DIR)/running_best.log,running_best)
	@grep -E '^(design|parasitics):' $(CHECK_DIR)/running_best.log

# Constraints that give the loop two cycles must fail.
check-running-best-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@{ for file in $(abspath $(CHECK_SDC)); do echo "source $$file"; done; \
	  echo 'set_multicycle_path 2 -setup -to [get_pins u_cost.best_cost_q*/D]'; } > $(CHECK_DIR)/selftest/multicycle.sdc
	@$(check_env) CHECK_SDC=$(CHECK_DIR)/selftest/multicycle.sdc $(check_timing) scripts/running_best.tcl \
	  > $(CHECK_DIR)/selftest/running_best.log 2>&1; \
	$(call expect_failure,$(CHECK_DIR)/selftest/running_best.log,check-running-best,^FAIL running_best exceptions:)

# EDGES
# A report for the integration notes, not a check: how far cells and signal
# wires stay from the north and east edges, where sibling blocks abut.
.PHONY: edges
edges: $(CHECK_DEF)
	@python3 scripts/edge_clearance.py $(CHECK_DEF) $(CHECK_LEF)
