# RELEASE 1.6
# Release 1.5's function with overlapping resets mended, laid out anew by
# release 1.3's flow (flow/lp) from the RTL with five patches: release 1.1's,
# the power patch, STATUS.REFUSED with PARAMS.REVISION, release 1.5's
# crossing patch and the reset patch.
# Spare-cell islands are then added by flow/spares, as on release 1.3, so
# the release keeps spares for later metal-only changes. Each target runs the
# lp- or spares- target of the same step on this release's build folders.
RESETS := lp_resets
RESETS_SPARES := $(RESETS)_spares
RESETS_PATCHES := eco/refused.patch eco/crossings.patch eco/resets.patch
RESETS_BUILD := $(BUILD)/$(RESETS)
RESETS_LAYOUT := $(RESETS_BUILD)/layout
RESETS_SPARES_BUILD := $(BUILD)/$(RESETS_SPARES)
RESETS_FINAL := $(RESETS_SPARES_BUILD)/layout
RESETS_RTL_DESIGN := $(RESETS_BUILD)/rtl_design.json
RESETS_DESIGN := $(RESETS_BUILD)/design.json
RESETS_VIEWS := $(RESETS_SPARES_BUILD)/views
RESETS_CONFIG := signoff/$(TOP)_$(RESETS).toml
RESETS_MAKE = $(MAKE) --no-print-directory LP=$(RESETS) LP_FLOW=$(LP_FLOW) SPARES=$(RESETS_SPARES) \
  LP_EXTRA_PATCHES="$(RESETS_PATCHES)"

.PHONY: resets-source resets-function resets-synth resets-equivalence resets-place resets-early \
  resets-check-floorplan resets-route resets-layout resets-routes resets-routes-selftest \
  resets-routed-equivalence \
  resets-views resets-update-views resets-checks resets-checks-selftest resets-picture signoff-1.6 \
  resets-crossing resets-crossing-selftest

# SOURCE, FUNCTION AND SYNTHESIS
resets-source:
	@$(RESETS_MAKE) lp-source

resets-function:
	@$(RESETS_MAKE) lp-function

resets-synth:
	@$(RESETS_MAKE) lp-synth

resets-equivalence:
	@$(RESETS_MAKE) lp-equivalence

# LAYOUT
# The flow of release 1.3 through its ECO stage, then the spare islands.
resets-place:
	@$(RESETS_MAKE) lp-place

resets-early:
	@$(RESETS_MAKE) lp-early

resets-check-floorplan:
	@$(RESETS_MAKE) lp-check-floorplan

resets-route:
	@$(RESETS_MAKE) lp-eco

resets-layout:
	@$(RESETS_MAKE) spares-layout

# No wire of the routed layout moves when the spares are added.
resets-routes:
	@$(RESETS_MAKE) spares-routes

resets-routes-selftest:
	@$(RESETS_MAKE) spares-routes-selftest

# The routed netlist before the spares, proved equal to the patched RTL.
resets-routed-equivalence:
	@$(RESETS_MAKE) lp-equivalence-routed

# VIEWS
# The abstract must still equal release 1.1's, and the timing models are
# the release's own, from the layout with spares.
resets_views_env = LAYOUT_DIR=$(RESETS_FINAL) VIEWS_INPUT=$(RESETS_FINAL)/final.odb VIEWS_DIR=$(RESETS_VIEWS) \
  NETLIST=$(RESETS_BUILD)/synth/$(TOP).v SDC=$(LP_SDC) THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
resets_view_abstract = $(RESETS_VIEWS)/$(TOP).lef $(RESETS_VIEWS)/$(TOP).v $(RESETS_VIEWS)/$(TOP)_physical.v

define run_resets_views
	@mkdir -p $(RESETS_VIEWS)
	@echo "resets views: $(2), log in $(RESETS_VIEWS)/$(2).log"
	@$(resets_views_env) $(1) $(PNR) $(3) > $(RESETS_VIEWS)/$(2).log 2>&1 \
	  || { tail -n 40 $(RESETS_VIEWS)/$(2).log; exit 1; }
	@grep -h '^views:' $(RESETS_VIEWS)/$(2).log || true
endef

resets-views: resets-layout
	@$(MAKE) --no-print-directory $(resets_view_abstract) $(RESETS_VIEWS)/$(TOP)_slow.lib $(RESETS_VIEWS)/$(TOP)_fast.lib

$(resets_view_abstract) &: $(RESETS_FINAL)/final.odb flow/settings.tcl flow/abstract.tcl
	$(call run_resets_views,,abstract,flow/abstract.tcl)

$(RESETS_VIEWS)/$(TOP)_%.lib: $(RESETS_FINAL)/final.odb $(LP_SDC_FILES) flow/settings.tcl $(LP_FLOW)/settings.tcl \
    $(LP_FLOW)/views.tcl $(wildcard tools/hooks/views.tcl)
	$(call run_resets_views,CORNER=$*,$*,$(LP_FLOW)/views.tcl)

resets-update-views: resets-views
	@mkdir -p views
	cp $(RESETS_VIEWS)/$(TOP)_slow.lib views/$(TOP)_$(RESETS)_slow.lib
	cp $(RESETS_VIEWS)/$(TOP)_fast.lib views/$(TOP)_$(RESETS)_fast.lib
	cp $(RESETS_FINAL)/spare_cells.txt views/$(TOP)_$(RESETS)_spare_cells.txt

# OWN CHECKS
RESETS_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(RESETS_SPARES_BUILD) LAYOUT_DIR=$(RESETS_FINAL) \
  DESIGN_JSON=$(RESETS_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)"

resets-checks: resets-layout
	@$(RESETS_CHECKS_MAKE) checks

resets-checks-selftest: resets-layout
	@$(RESETS_CHECKS_MAKE) checks-selftest

# CROSSING BENCH
# The crossing logic alone (both reset synchronizers, the register file and
# the configuration capture) under random resets, STARTs and frame ends, at
# five clock ratios. The self-test drops start_clear from the engine's start
# mask in a copy of the RTL, which must make the bench fail.
RESETS_CROSSING_DIR := $(RESETS_BUILD)/checks/crossing
resets_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESETS_RTL_DESIGN))

resets-crossing: resets-source
	@scripts/sim_check.sh crossing $(RESETS_BUILD)/src/tb/crossing_tb.sv $(RESETS_CROSSING_DIR) $(resets_rtl_files)

resets-crossing-selftest: resets-source
	@mkdir -p $(RESETS_CROSSING_DIR)/selftest
	@sed 's/assign start_mask = start_clear_seen | /assign start_mask = /' $(RESETS_BUILD)/src/rtl/me_config_capture.sv \
	  > $(RESETS_CROSSING_DIR)/selftest/me_config_capture.sv
	@! cmp -s $(RESETS_BUILD)/src/rtl/me_config_capture.sv $(RESETS_CROSSING_DIR)/selftest/me_config_capture.sv \
	  || { echo "FAIL crossing self-test: the start mask was not changed"; exit 1; }
	@if scripts/sim_check.sh crossing $(RESETS_BUILD)/src/tb/crossing_tb.sv $(RESETS_CROSSING_DIR)/selftest \
	  $(filter-out %/me_config_capture.sv,$(resets_rtl_files)) $(RESETS_CROSSING_DIR)/selftest/me_config_capture.sv; then \
	  echo "FAIL crossing self-test: the bench passed the RTL without start_clear in the start mask"; exit 1; \
	else echo "PASS crossing self-test: the bench fails the RTL without start_clear in the start mask"; fi

# PICTURE
resets-picture: resets-layout
	@$(RESETS_MAKE) spares-picture

# SIGN-OFF
# The frozen check holds the die, ports and pins to release 1.0's layout.
signoff-1.6:
	$(MAKE) eco resets-synth resets-views
	@$(RESETS_MAKE) $(RESETS_DESIGN)
	signoff run $(RESETS_CONFIG) -j $(SIGNOFF_JOBS) --out $(RESETS_BUILD)/signoff/$(TOP)_$(RESETS)
	$(MAKE) resets-routes resets-checks
