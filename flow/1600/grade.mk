# THE 1.6 GHZ GRADE
# Release 1.1's function (the RTL with the ECO patch, from the patched copy
# under build/eco/src) laid out anew for core_clk at 625 ps, in the outline
# and pins of release 1.0. Its settings, constraints and stage scripts are
# flow/1600 and constraints/1600; release 1.0's scripts serve where the grade
# changes nothing (finish, abstract, picture). Release 1.0's stamps hash none
# of these files, so its layout does not see them.
GRADE := 1600
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_FLOW := flow/$(GRADE)
GRADE_NETLIST := $(GRADE_BUILD)/synth/$(TOP).v
GRADE_LAYOUT := $(GRADE_BUILD)/layout
GRADE_SDC := constraints/$(GRADE)/core.sdc
GRADE_SDC_FILES := constraints/$(GRADE)/core.sdc constraints/$(GRADE)/func.sdc constraints/$(GRADE)/shift.sdc \
  constraints/$(GRADE)/synth.sdc
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_VIEWS := $(GRADE_BUILD)/views

.PHONY: grade-synth grade-equivalence grade-floorplan grade-place grade-cts grade-route grade-finish grade-eco \
  grade-views grade-update-views grade-checks grade-checks-selftest grade-check-floorplan grade-equivalence-routed \
  grade-early grade-signoff grade-picture

# SYNTHESIS
# The unchanged synthesis script on the patched RTL, timed by synth.sdc,
# which tightens core_clk to the grade's synthesis target.
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
	  SYNTH_SDC=constraints/$(GRADE)/synth.sdc SDC_FILES="$(GRADE_SDC_FILES)" synth

# The patched copy's design with the grade's clock and constraints, for
# sign-off.
$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(ECO_DESIGN) --period 0.625 --config $(GRADE_FLOW)/settings.tcl \
	  --sdc constraints/$(GRADE)/func.sdc --out $@

grade-equivalence: grade-synth
	$(MAKE) BUILD=$(GRADE_BUILD) DESIGN_JSON=$(ECO_DESIGN) equivalence

# LAYOUT
grade_env = NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) LAYOUT_DIR=$(GRADE_LAYOUT) THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
grade_common = $(GRADE_SDC_FILES) flow/settings.tcl $(GRADE_FLOW)/settings.tcl $(GRADE_FLOW)/fence.tcl
grade_script_floorplan = $(GRADE_FLOW)/floorplan.tcl
grade_script_place = $(GRADE_FLOW)/place.tcl
grade_script_cts = $(GRADE_FLOW)/cts.tcl
grade_script_route = $(GRADE_FLOW)/route.tcl
grade_script_finish = flow/finish.tcl
grade_script_eco = $(GRADE_FLOW)/eco.tcl
grade_inputs_floorplan = flow/pdn.tcl flow/scan_insert.tcl flow/pin_order.cfg views/$(TOP)_1.1.lef
grade_inputs_place = flow/scan_stitch.tcl
grade_inputs_cts = $(call stage_hooks,cts)
grade_inputs_route = $(call stage_hooks,route)
grade_inputs_finish = flow/gds.py $(call stage_hooks,finish)
grade_inputs_eco = flow/finish.tcl flow/gds.py $(call stage_hooks,eco)

$(GRADE_LAYOUT)/%.stamp: FORCE
	$(call content_stamp,$(grade_common) $(grade_script_$*) $(grade_inputs_$*),$(GRADE_SDC) $(LAYOUT_THREADS) $(PNR) $(PLATFORM_DIR))

define run_grade_stage
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(GRADE_LAYOUT)
	@echo "grade: $(1), log in $(GRADE_LAYOUT)/$(1).log"
	@$(grade_env) $(2) $(PNR) $(grade_script_$(1)) > $(GRADE_LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(GRADE_LAYOUT)/$(1).log; exit 1; }
	@sed -n '1,/^$$/p' $(GRADE_LAYOUT)/$(1).rpt
endef

grade-floorplan: $(GRADE_LAYOUT)/floorplan.odb
grade-place: $(GRADE_LAYOUT)/place.odb
grade-cts: $(GRADE_LAYOUT)/cts.odb
grade-route: $(GRADE_LAYOUT)/route.odb
grade-finish: $(GRADE_LAYOUT)/final.odb
grade-eco: $(GRADE_LAYOUT)/eco.odb

$(GRADE_LAYOUT)/floorplan.odb: $(GRADE_NETLIST) $(GRADE_LAYOUT)/floorplan.stamp
	$(call run_grade_stage,floorplan)

$(GRADE_LAYOUT)/place.odb: $(GRADE_LAYOUT)/floorplan.odb $(GRADE_LAYOUT)/place.stamp
	$(call run_grade_stage,place)

$(GRADE_LAYOUT)/cts.odb: $(GRADE_LAYOUT)/place.odb $(GRADE_LAYOUT)/cts.stamp
	$(call run_grade_stage,cts)

$(GRADE_LAYOUT)/route.odb: $(GRADE_LAYOUT)/cts.odb $(GRADE_LAYOUT)/route.stamp
	$(call run_grade_stage,route)

$(GRADE_LAYOUT)/final.odb: $(GRADE_LAYOUT)/route.odb $(GRADE_LAYOUT)/finish.stamp
	$(call run_grade_stage,finish)

# The ECO repairs on the finish stage's extraction, hold included, and a
# change finishes the layout again, so that final.* hold the repaired one.
$(GRADE_LAYOUT)/eco.odb: $(GRADE_LAYOUT)/final.odb $(GRADE_LAYOUT)/eco.stamp
	$(call run_grade_stage,eco)
	@if grep -q '^eco changes: 0 nets' $(GRADE_LAYOUT)/eco.rpt; then \
	  echo "grade: the ECO changed nothing, final.* stay"; \
	else \
	  echo "grade: finish again from eco.odb, log in $(GRADE_LAYOUT)/finish.log"; \
	  $(grade_env) FINISH_INPUT=$(GRADE_LAYOUT)/eco.odb $(PNR) flow/finish.tcl > $(GRADE_LAYOUT)/finish.log 2>&1 \
	    || { tail -n 40 $(GRADE_LAYOUT)/finish.log; exit 1; }; \
	  sed -n '1,/^$$/p' $(GRADE_LAYOUT)/finish.rpt; \
	fi
	@touch $@

# PICTURES
$(GRADE_LAYOUT)/place.png: $(GRADE_LAYOUT)/place.odb flow/image.tcl
	@$(grade_env) DEF=$(GRADE_LAYOUT)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(GRADE_LAYOUT)/image.log 2>&1 \
	  || { tail -n 20 $(GRADE_LAYOUT)/image.log; exit 1; }

grade-picture: $(GRADE_BUILD)/pictures/units.png

$(GRADE_BUILD)/pictures/units.png: $(GRADE_LAYOUT)/eco.odb flow/settings.tcl flow/unit_picture.tcl flow/unit_picture.py
	@mkdir -p $(@D)
	@$(grade_env) DEF=$(GRADE_LAYOUT)/final.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/unit_picture.tcl > $(@D)/units.log 2>&1 \
	  || { tail -n 20 $(@D)/units.log; exit 1; }
	@sed -n '/^units:/,$$p' $(@D)/units.log

# EARLY SIGN-OFF AND FLOORPLAN CHECK
grade-early: $(GRADE_LAYOUT)/place.odb $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/place.def -j $(SIGNOFF_JOBS) --out $(GRADE_BUILD)/signoff/early

grade-check-floorplan: $(GRADE_LAYOUT)/place.odb
	@$(grade_env) $(check_script) > $(GRADE_LAYOUT)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(GRADE_LAYOUT)/check_floorplan.log; exit $$status

# VIEWS
# One session for the abstract and one for each corner's timing model.
grade_view_abstract = $(GRADE_VIEWS)/$(TOP).lef $(GRADE_VIEWS)/$(TOP).v $(GRADE_VIEWS)/$(TOP)_physical.v
grade_views_env = $(grade_env) VIEWS_INPUT=$(GRADE_LAYOUT)/final.odb VIEWS_DIR=$(GRADE_VIEWS)

define run_grade_views
	@mkdir -p $(GRADE_VIEWS)
	@echo "grade views: $(2), log in $(GRADE_VIEWS)/$(2).log"
	@$(grade_views_env) $(1) $(PNR) $(3) > $(GRADE_VIEWS)/$(2).log 2>&1 \
	  || { tail -n 40 $(GRADE_VIEWS)/$(2).log; exit 1; }
	@grep -h '^views:' $(GRADE_VIEWS)/$(2).log || true
endef

grade-views: $(grade_view_abstract) $(GRADE_VIEWS)/$(TOP)_slow.lib $(GRADE_VIEWS)/$(TOP)_fast.lib

$(grade_view_abstract) &: $(GRADE_LAYOUT)/eco.odb flow/settings.tcl flow/abstract.tcl
	$(call run_grade_views,,abstract,flow/abstract.tcl)

$(GRADE_VIEWS)/$(TOP)_%.lib: $(GRADE_LAYOUT)/eco.odb $(GRADE_SDC_FILES) flow/settings.tcl $(GRADE_FLOW)/settings.tcl \
    $(GRADE_FLOW)/views.tcl $(wildcard tools/hooks/views.tcl)
	$(call run_grade_views,CORNER=$*,$*,$(GRADE_FLOW)/views.tcl)

grade-update-views: grade-views
	@mkdir -p views
	cp $(GRADE_VIEWS)/$(TOP)_slow.lib views/$(TOP)_$(GRADE)_slow.lib
	cp $(GRADE_VIEWS)/$(TOP)_fast.lib views/$(TOP)_$(GRADE)_fast.lib

# OWN CHECKS
# The checks of release 1.0 on the grade's layout, netlist, stitch report,
# patched RTL and constraints. The Vt check holds the grade to its reserve
# of 20% of the cells in SLVT, under the limit of 28%.
GRADE_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) LAYOUT_DIR=$(GRADE_LAYOUT) \
  DESIGN_JSON=$(ECO_DESIGN) CHECK_SDC=constraints/$(GRADE)/func.sdc CHECK_VT_LIMIT=20

grade-checks: $(GRADE_LAYOUT)/eco.odb
	@$(GRADE_CHECKS_MAKE) checks

grade-checks-selftest: $(GRADE_LAYOUT)/eco.odb
	@$(GRADE_CHECKS_MAKE) checks-selftest

# ROUTED EQUIVALENCE
grade-equivalence-routed: $(GRADE_LAYOUT)/eco.odb
	@$(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) LAYOUT_DIR=$(GRADE_LAYOUT) DESIGN_JSON=$(ECO_DESIGN) equivalence-routed

# SIGN-OFF
grade-signoff: $(GRADE_LAYOUT)/eco.odb grade-views $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_BUILD)/signoff/$(TOP)_$(GRADE)
