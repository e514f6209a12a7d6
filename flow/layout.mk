LAYOUT_DIR ?= build/layout
LAYOUT_SDC ?= constraints/core.sdc
SYNTH_NETLIST ?= build/synth/seaward_me.v
THREADS ?= 4
LAYOUT_THREADS ?= 8
OPENROAD ?= openroad

layout_env = NETLIST=$(SYNTH_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
check_script = $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
constraint_files = $(wildcard constraints/*.sdc)

.PHONY: floorplan place cts route finish eco check-floorplan check-floorplan-selftest check-floorplan-fence-selftest

floorplan: $(LAYOUT_DIR)/floorplan.odb

place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.png

cts: $(LAYOUT_DIR)/cts.odb

route: $(LAYOUT_DIR)/route.odb

finish: $(LAYOUT_DIR)/final.odb

eco: $(LAYOUT_DIR)/eco.odb

# STAGE INPUTS
# Each stage depends on a content stamp of its scripts and settings (see the
# Makefile), so it reruns when they change in content, not in date.
stage_hooks = $(wildcard tools/hooks/$(1).tcl)
stage_inputs_floorplan = flow/floorplan.tcl flow/pdn.tcl flow/scan_insert.tcl flow/pin_order.cfg
stage_inputs_place = flow/place.tcl flow/scan_stitch.tcl
stage_inputs_cts = flow/cts.tcl $(call stage_hooks,cts)
stage_inputs_route = flow/route.tcl $(call stage_hooks,route)
stage_inputs_finish = flow/finish.tcl flow/gds.py $(call stage_hooks,finish)
stage_inputs_eco = flow/eco.tcl flow/finish.tcl flow/gds.py $(call stage_hooks,eco)

$(LAYOUT_DIR)/%.stamp: FORCE
	$(call content_stamp,$(constraint_files) flow/settings.tcl $(stage_inputs_$*),$(LAYOUT_SDC) $(LAYOUT_THREADS) $(PNR) $(PLATFORM_DIR))

# STAGES
# Each stage reads the database of the stage before it and writes its own
# .odb and .def, so a stage can be rerun alone.
$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(LAYOUT_DIR)/floorplan.stamp
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: floorplan, log in $(LAYOUT_DIR)/floorplan.log"
	@$(layout_env) $(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 \
	  || { tail -n 40 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	@cat $(LAYOUT_DIR)/floorplan.rpt

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/place.stamp
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@echo "layout: place, log in $(LAYOUT_DIR)/place.log"
	@$(layout_env) $(PNR) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 \
	  || { tail -n 40 $(LAYOUT_DIR)/place.log; exit 1; }
	@cat $(LAYOUT_DIR)/place.rpt

# From the clock tree on, a stage may have a hook in tools/hooks, and make
# prints its report up to the first blank line.
define run_stage
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@echo "layout: $(1), log in $(LAYOUT_DIR)/$(1).log"
	@$(layout_env) $(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -n 40 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/cts.stamp
	$(call run_stage,cts)
	@sed -n '1,/^$$/p' $(LAYOUT_DIR)/cts.rpt

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/route.stamp
	$(call run_stage,route)
	@sed -n '1,/^$$/p' $(LAYOUT_DIR)/route.rpt

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/finish.stamp
	$(call run_stage,finish)
	@sed -n '1,/^$$/p' $(LAYOUT_DIR)/finish.rpt

# An ECO that changes the design finishes it again, so that final.* hold
# the repaired layout. eco.odb is touched last to stay newer than them.
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/eco.stamp
	$(call run_stage,eco)
	@sed -n '1,/^$$/p' $(LAYOUT_DIR)/eco.rpt
	@if grep -q '^eco changes: 0 nets' $(LAYOUT_DIR)/eco.rpt; then \
	  echo "layout: the ECO changed nothing, final.* stay"; \
	else \
	  echo "layout: finish again from eco.odb, log in $(LAYOUT_DIR)/finish.log"; \
	  $(layout_env) FINISH_INPUT=$(LAYOUT_DIR)/eco.odb $(PNR) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 \
	    || { tail -n 40 $(LAYOUT_DIR)/finish.log; exit 1; }; \
	  sed -n '1,/^$$/p' $(LAYOUT_DIR)/finish.rpt; \
	fi
	@touch $@

# PICTURES
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/image.tcl
	@$(layout_env) DEF=$(LAYOUT_DIR)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/image.log; exit 1; }
	@echo "layout: pictures in $@ and $(basename $@)_density.png"

# The README's picture: placed cells coloured by unit, from the final layout.
.PHONY: picture
picture: $(BUILD)/pictures/units.png

$(BUILD)/pictures/units.png: $(LAYOUT_DIR)/eco.odb flow/settings.tcl flow/unit_picture.tcl flow/unit_picture.py
	@mkdir -p $(@D)
	@$(layout_env) DEF=$(LAYOUT_DIR)/final.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/unit_picture.tcl > $(@D)/units.log 2>&1 \
	  || { tail -n 20 $(@D)/units.log; exit 1; }
	@sed -n '/^units:/,$$p' $(@D)/units.log

# CHECKS
check-floorplan: $(LAYOUT_DIR)/place.odb
	@$(layout_env) $(check_script) > $(LAYOUT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed' $(LAYOUT_DIR)/check_floorplan.log; exit $$status

# A copy of the placed DEF with wdat_valid moved to the north edge must fail.
check-floorplan-selftest: $(LAYOUT_DIR)/place.odb
	@awk '/^DIEAREA/ { top = $$8 } \
	  /^ *- wdat_valid / { pin = 1 } \
	  pin && /\+ (PLACED|FIXED)/ { sub(/\( [0-9-]+ [0-9-]+ \) [A-Z]+/, "( 50000 " top " ) S"); pin = 0 } \
	  { print }' $(LAYOUT_DIR)/place.def > $(LAYOUT_DIR)/pin_north.def
	@if $(layout_env) DEF=$(LAYOUT_DIR)/pin_north.def $(check_script) \
	    > $(LAYOUT_DIR)/check_selftest.log 2>&1; then \
	  echo "check-floorplan passed a DEF with a pin on the north edge"; exit 1; fi
	@grep -E '^FAIL pin_edges' $(LAYOUT_DIR)/check_selftest.log
	@echo "check-floorplan rejects a pin on the north edge"

# The placed 1.0 layout against the channel alone, where the planned fence
# would hold the array, must fail array_region.
check-floorplan-fence-selftest: $(LAYOUT_DIR)/place.odb
	@if $(layout_env) ARRAY_REGION=channel $(check_script) > $(LAYOUT_DIR)/check_fence_selftest.log 2>&1; then \
	  echo "check-floorplan passed the array against the channel alone"; exit 1; fi
	@grep -E '^FAIL array_region' $(LAYOUT_DIR)/check_fence_selftest.log
	@echo "check-floorplan rejects an array outside its fence"
