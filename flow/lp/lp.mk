# THE LOW-POWER RELEASE (1.3)
# Release 1.1's function (the RTL with the ECO patch, from the patched copy
# under build/eco/src) laid out anew at release 1.1's clock, in its outline
# and pins, for less standard-cell power. Synthesis turns register enables
# into clock gates; the floorplan gives the array the channel whole; the
# clock-tree stage orders the scan chains by clock net. Its settings and
# stage scripts are flow/lp, its constraints release 1.0's; release 1.0's
# scripts serve where it changes nothing (finish, abstract, picture).
# Release 1.0's stamps hash none of these files.
LP := lp
LP_BUILD := $(BUILD)/$(LP)
LP_FLOW := flow/$(LP)
LP_NETLIST := $(LP_BUILD)/synth/$(TOP).v
LP_LAYOUT := $(LP_BUILD)/layout
LP_SDC := constraints/core.sdc
LP_SDC_FILES := $(SDC_FILES)
LP_CONFIG := signoff/$(TOP)_$(LP).toml
LP_DESIGN := $(LP_BUILD)/design.json
LP_VIEWS := $(LP_BUILD)/views
LP_SYNTH_OPTIONS := gating=1 gating_min_bits=4

.PHONY: lp-synth lp-equivalence lp-floorplan lp-place lp-cts lp-route lp-finish lp-eco \
  lp-views lp-update-views lp-checks lp-checks-selftest lp-check-floorplan \
  lp-equivalence-routed lp-early lp-signoff lp-picture lp-grid-picture

# SOURCE
# Release 1.1's patch, then the power patch (clock gates on registers that
# hold for long stretches), on a copy under build/lp/src. rtl/ and the 1.1
# patch stay as they are. A later release of this flow names its own patches
# in LP_EXTRA_PATCHES, which apply after these (flow/resets).
LP_PATCH := eco/lp.patch
LP_EXTRA_PATCHES ?=
LP_SRC := $(LP_BUILD)/src
LP_RTL_DESIGN := $(LP_BUILD)/rtl_design.json

.PHONY: lp-source lp-function
lp-source: $(LP_RTL_DESIGN)

$(LP_BUILD)/source.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(LP_PATCH) $(LP_EXTRA_PATCHES) $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),$(ECO_TREES))

$(LP_RTL_DESIGN): $(LP_BUILD)/source.stamp scripts/eco_design.py
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r $(ECO_TREES) $(LP_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(ECO_PATCH)
	@patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH)
	@$(foreach patch,$(LP_EXTRA_PATCHES),patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC) < $(patch) &&) true
	@python3 scripts/eco_design.py --source $(LP_SRC) --out $@
	@echo "lp: $(strip $(ECO_PATCH) $(LP_PATCH) $(LP_EXTRA_PATCHES)) applied to $(LP_SRC)"

# SYNTHESIS
# The unchanged synthesis script on the patched RTL, with clock gating on.
lp-synth: $(LP_NETLIST)

$(LP_NETLIST): $(LP_RTL_DESIGN) FORCE
	@$(MAKE) --no-print-directory BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_RTL_DESIGN) \
	  SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" synth

# The patched copy's design with the release's flow settings, for sign-off.
$(LP_DESIGN): $(LP_RTL_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(LP_RTL_DESIGN) --period 0.667 --config $(LP_FLOW)/settings.tcl \
	  --sdc constraints/func.sdc --out $@

lp-equivalence: lp-synth
	$(MAKE) BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" equivalence

# Sign-off's design and bench checks on the copy.
lp-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(LP_BUILD)/signoff/function

# LAYOUT
lp_env = NETLIST=$(LP_NETLIST) SDC=$(LP_SDC) LAYOUT_DIR=$(LP_LAYOUT) THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
lp_common = $(LP_SDC_FILES) flow/settings.tcl $(LP_FLOW)/settings.tcl
lp_script_floorplan = $(LP_FLOW)/floorplan.tcl
lp_script_place = $(LP_FLOW)/place.tcl
lp_script_cts = $(LP_FLOW)/cts.tcl
lp_script_route = $(LP_FLOW)/route.tcl
lp_script_finish = flow/finish.tcl
lp_script_eco = $(LP_FLOW)/eco.tcl
lp_inputs_floorplan = $(LP_FLOW)/pdn.tcl flow/scan_insert.tcl $(LP_FLOW)/gate_test_enable.tcl flow/pin_order.cfg \
  views/$(TOP)_1.1.lef
lp_inputs_place = flow/scan_stitch.tcl
lp_inputs_cts = $(LP_FLOW)/scan_reorder.tcl $(call stage_hooks,cts)
lp_inputs_route = $(call stage_hooks,route)
lp_inputs_finish = flow/gds.py $(call stage_hooks,finish)
lp_inputs_eco = flow/finish.tcl flow/gds.py $(call stage_hooks,eco)

$(LP_LAYOUT)/%.stamp: FORCE
	$(call content_stamp,$(lp_common) $(lp_script_$*) $(lp_inputs_$*),$(LP_SDC) $(LAYOUT_THREADS) $(PNR) $(PLATFORM_DIR))

define run_lp_stage
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LP_LAYOUT)
	@echo "lp: $(1), log in $(LP_LAYOUT)/$(1).log"
	@$(lp_env) $(2) $(PNR) $(lp_script_$(1)) > $(LP_LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(LP_LAYOUT)/$(1).log; exit 1; }
	@sed -n '1,/^$$/p' $(LP_LAYOUT)/$(1).rpt
endef

lp-floorplan: $(LP_LAYOUT)/floorplan.odb
lp-place: $(LP_LAYOUT)/place.odb
lp-cts: $(LP_LAYOUT)/cts.odb
lp-route: $(LP_LAYOUT)/route.odb
lp-finish: $(LP_LAYOUT)/final.odb
lp-eco: $(LP_LAYOUT)/eco.odb

$(LP_LAYOUT)/floorplan.odb: $(LP_NETLIST) $(LP_LAYOUT)/floorplan.stamp
	$(call run_lp_stage,floorplan)

$(LP_LAYOUT)/place.odb: $(LP_LAYOUT)/floorplan.odb $(LP_LAYOUT)/place.stamp
	$(call run_lp_stage,place)

$(LP_LAYOUT)/cts.odb: $(LP_LAYOUT)/place.odb $(LP_LAYOUT)/cts.stamp
	$(call run_lp_stage,cts)

$(LP_LAYOUT)/route.odb: $(LP_LAYOUT)/cts.odb $(LP_LAYOUT)/route.stamp
	$(call run_lp_stage,route)

$(LP_LAYOUT)/final.odb: $(LP_LAYOUT)/route.odb $(LP_LAYOUT)/finish.stamp
	$(call run_lp_stage,finish)

# The ECO repairs on the finish stage's extraction, hold included, and a
# change finishes the layout again, so that final.* hold the repaired one.
$(LP_LAYOUT)/eco.odb: $(LP_LAYOUT)/final.odb $(LP_LAYOUT)/eco.stamp
	$(call run_lp_stage,eco)
	@if grep -q '^eco changes: 0 nets' $(LP_LAYOUT)/eco.rpt; then \
	  echo "lp: the ECO changed nothing, final.* stay"; \
	else \
	  echo "lp: finish again from eco.odb, log in $(LP_LAYOUT)/finish.log"; \
	  $(lp_env) FINISH_INPUT=$(LP_LAYOUT)/eco.odb $(PNR) flow/finish.tcl > $(LP_LAYOUT)/finish.log 2>&1 \
	    || { tail -n 40 $(LP_LAYOUT)/finish.log; exit 1; }; \
	  sed -n '1,/^$$/p' $(LP_LAYOUT)/finish.rpt; \
	fi
	@touch $@

# PICTURES
lp-picture: $(LP_BUILD)/pictures/units.png

$(LP_BUILD)/pictures/units.png: $(LP_LAYOUT)/eco.odb flow/settings.tcl flow/unit_picture.tcl flow/unit_picture.py
	@mkdir -p $(@D)
	@$(lp_env) DEF=$(LP_LAYOUT)/final.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/unit_picture.tcl > $(@D)/units.log 2>&1 \
	  || { tail -n 20 $(@D)/units.log; exit 1; }
	@sed -n '/^units:/,$$p' $(@D)/units.log

# The supply grid over the two block buffers, from the final layout.
lp-grid-picture: $(LP_BUILD)/pictures/block_buffer_grid.png

$(LP_BUILD)/pictures/block_buffer_grid.png: $(LP_LAYOUT)/eco.odb flow/settings.tcl $(LP_FLOW)/settings.tcl \
  $(LP_FLOW)/grid_picture.tcl
	@mkdir -p $(@D)
	@$(lp_env) DEF=$(LP_LAYOUT)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(LP_FLOW)/grid_picture.tcl > $(@D)/grid.log 2>&1 \
	  || { tail -n 20 $(@D)/grid.log; exit 1; }
	@grep '^grid picture:' $(@D)/grid.log

# EARLY SIGN-OFF AND FLOORPLAN CHECK
# The array stands whole in the channel: the floorplan check counts its
# flip-flops there alone, and takes the channel's new width.
LP_CHECK_FLOORPLAN_ENV = ARRAY_REGION=channel CHANNEL_RANGE="75 81"

lp-early: $(LP_LAYOUT)/place.odb $(LP_DESIGN)
	signoff run $(LP_CONFIG) --early $(LP_LAYOUT)/place.def -j $(SIGNOFF_JOBS) --out $(LP_BUILD)/signoff/early

lp-check-floorplan: $(LP_LAYOUT)/place.odb
	@$(lp_env) $(LP_CHECK_FLOORPLAN_ENV) $(check_script) > $(LP_LAYOUT)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(LP_LAYOUT)/check_floorplan.log; exit $$status

# flow/layout.mk's check-floorplan-fence-selftest runs the same array count
# on release 1.0's placement and must see it fail (66.7% in the channel).

# VIEWS
# One session for the abstract and one for each corner's timing model.
lp_view_abstract = $(LP_VIEWS)/$(TOP).lef $(LP_VIEWS)/$(TOP).v $(LP_VIEWS)/$(TOP)_physical.v
lp_views_env = $(lp_env) VIEWS_INPUT=$(LP_LAYOUT)/final.odb VIEWS_DIR=$(LP_VIEWS)

define run_lp_views
	@mkdir -p $(LP_VIEWS)
	@echo "lp views: $(2), log in $(LP_VIEWS)/$(2).log"
	@$(lp_views_env) $(1) $(PNR) $(3) > $(LP_VIEWS)/$(2).log 2>&1 \
	  || { tail -n 40 $(LP_VIEWS)/$(2).log; exit 1; }
	@grep -h '^views:' $(LP_VIEWS)/$(2).log || true
endef

lp-views: $(lp_view_abstract) $(LP_VIEWS)/$(TOP)_slow.lib $(LP_VIEWS)/$(TOP)_fast.lib

$(lp_view_abstract) &: $(LP_LAYOUT)/eco.odb flow/settings.tcl flow/abstract.tcl
	$(call run_lp_views,,abstract,flow/abstract.tcl)

$(LP_VIEWS)/$(TOP)_%.lib: $(LP_LAYOUT)/eco.odb $(LP_SDC_FILES) flow/settings.tcl $(LP_FLOW)/settings.tcl \
    $(LP_FLOW)/views.tcl $(wildcard tools/hooks/views.tcl)
	$(call run_lp_views,CORNER=$*,$*,$(LP_FLOW)/views.tcl)

lp-update-views: lp-views
	@mkdir -p views
	cp $(LP_VIEWS)/$(TOP)_slow.lib views/$(TOP)_$(LP)_slow.lib
	cp $(LP_VIEWS)/$(TOP)_fast.lib views/$(TOP)_$(LP)_fast.lib

# OWN CHECKS
# The checks of release 1.0 on this layout, netlist, stitch report, patched
# RTL and constraints.
LP_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) LAYOUT_DIR=$(LP_LAYOUT) \
  DESIGN_JSON=$(LP_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)"

lp-checks: $(LP_LAYOUT)/eco.odb
	@$(LP_CHECKS_MAKE) checks

lp-checks-selftest: $(LP_LAYOUT)/eco.odb
	@$(LP_CHECKS_MAKE) checks-selftest

# ROUTED EQUIVALENCE
lp-equivalence-routed: $(LP_LAYOUT)/eco.odb
	@$(MAKE) --no-print-directory BUILD=$(LP_BUILD) LAYOUT_DIR=$(LP_LAYOUT) DESIGN_JSON=$(LP_RTL_DESIGN) \
	  SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" equivalence-routed

# SIGN-OFF
lp-signoff: $(LP_LAYOUT)/eco.odb lp-views $(LP_DESIGN)
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP_BUILD)/signoff/$(TOP)_$(LP)

include flow/lp/activity.mk
