TOP ?= seaward_me
BUILD ?= build
LAYOUT_DIR ?= build/layout
THREADS ?= 4
OPENROAD ?= openroad

# HAND-OFF VIEWS
# Each corner and each mode is written in a session of its own, so
# make -j runs them side by side, THREADS threads each.
VIEWS_DIR := $(BUILD)/views
VIEWS_INPUT ?= $(LAYOUT_DIR)/final.odb
# The ECO rewrites final.odb, so the views wait for it rather than take a
# final layout that a rerun of finish left without its repairs.
VIEWS_AFTER ?= $(LAYOUT_DIR)/eco.odb
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_CHECK_DIR := $(BUILD)/views_check

views_env = LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
view_abstract = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
view_files = $(view_abstract) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

.PHONY: views update-views check-views check-views-selftest

views: $(view_files)

# The abstract and the two timing models are committed, and sign-off checks
# that the committed copies equal a fresh build.
VIEWS_COMMITTED := views
committed_views = $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib

update-views: $(addprefix $(VIEWS_DIR)/,$(committed_views))
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# A session prints its summary lines, or the end of its log if it fails.
define run_views
	@test -n "$(PNR)" || { echo "views: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(2), log in $(VIEWS_DIR)/$(2).log"
	@$(views_env) $(1) $(PNR) $(3) > $(VIEWS_DIR)/$(2).log 2>&1 \
	  || { tail -n 40 $(VIEWS_DIR)/$(2).log; exit 1; }
	@grep -h '^views:' $(VIEWS_DIR)/$(2).log || true
endef

$(view_abstract) &: $(VIEWS_INPUT) $(VIEWS_AFTER) flow/settings.tcl flow/abstract.tcl
	$(call run_views,,abstract,flow/abstract.tcl)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_INPUT) $(VIEWS_AFTER) $(wildcard constraints/*.sdc) \
    flow/settings.tcl flow/views.tcl $(wildcard tools/hooks/views.tcl)
	$(call run_views,CORNER=$*,$*,flow/views.tcl)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_INPUT) $(VIEWS_AFTER) $(wildcard constraints/*.sdc) flow/settings.tcl flow/views.tcl \
    $(wildcard tools/hooks/views.tcl)
	$(call run_views,MODE=$*,$*,flow/views.tcl)

# CHECKS
check-views: $(view_files)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(views_env) CHECK_DIR=$(VIEWS_CHECK_DIR) $(OPENROAD) -no_init -exit flow/check_views.tcl \
	  > $(VIEWS_CHECK_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(VIEWS_CHECK_DIR)/check.log || tail -n 20 $(VIEWS_CHECK_DIR)/check.log; \
	  exit $$status

# Each copy breaks one view and must fail the check that covers it.
views_bad = $(VIEWS_CHECK_DIR)/bad
pin_on_m5 = sed '/PIN wdat_valid$$/,/END wdat_valid$$/ s/LAYER M4/LAYER M5/'
m7_open = sed '/^  OBS$$/,/^  END$$/ { /LAYER M7 ;/ { N; d } }'
slow_as_fast = sed 's/$(TOP)_slow/$(TOP)_fast/'
psel_on_core_clk = sed '/pin("apb_psel")/,/^    }$$/ s/"apb_clk"/"core_clk"/'
first_net_dropped = awk '/^\*D_NET/ && !done { skip = 1 } !skip; skip && /^\*END/ { skip = 0; done = 1 }'
unknown_reference = sed '0,/-reference_pin \[get_pins {[^}]*}/s//-reference_pin [get_pins {u_missing\/CLK}/'

define views_selftest_case
	@rm -f $(views_bad)/$(2) && $(3) $(VIEWS_DIR)/$(1) > $(views_bad)/$(2)
	@if $(views_env) VIEWS_DIR=$(views_bad) CHECK_DIR=$(views_bad) CHECK_PARTS="$(4)" \
	    $(OPENROAD) -no_init -exit flow/check_views.tcl > $(views_bad)/$(5).log 2>&1; then \
	  echo "check-views passed a broken $(2)"; exit 1; fi
	@grep -E '^FAIL $(5)' $(views_bad)/$(5).log
	@rm -f $(views_bad)/$(2) && ln -s $(abspath $(VIEWS_DIR))/$(2) $(views_bad)/$(2)
endef

check-views-selftest: $(view_files)
	@rm -rf $(views_bad) && mkdir -p $(views_bad)
	@for file in $(notdir $(view_files)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(views_bad)/$$file; done
	$(call views_selftest_case,$(TOP).lef,$(TOP).lef,$(pin_on_m5),lef,lef_edges)
	$(call views_selftest_case,$(TOP).lef,$(TOP).lef,$(m7_open),lef,lef_obstructions)
	$(call views_selftest_case,$(TOP)_slow.lib,$(TOP)_fast.lib,$(slow_as_fast),corners,corners)
	$(call views_selftest_case,$(TOP)_slow.lib,$(TOP)_slow.lib,$(psel_on_core_clk),liberty,arcs_slow)
	$(call views_selftest_case,$(TOP)_fast.spef,$(TOP)_fast.spef,$(first_net_dropped),parasitics,parasitics_fast)
	$(call views_selftest_case,$(TOP)_func.sdc,$(TOP)_func.sdc,$(unknown_reference),constraints,constraints_func)
	@echo "check-views fails on a moved pin, an open M7, a slow model as fast, a lost arc, a lost net and an unknown pin"
