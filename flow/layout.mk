LAYOUT_DIR ?= build/layout
LAYOUT_SDC ?= constraints/core.sdc
SYNTH_NETLIST ?= build/synth/seaward_me.v
THREADS ?= 4
OPENROAD ?= openroad

layout_env = NETLIST=$(SYNTH_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
check_script = $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
constraint_files = $(wildcard constraints/*.sdc)

.PHONY: floorplan place check-floorplan check-floorplan-selftest

floorplan: $(LAYOUT_DIR)/floorplan.odb

place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.png

# STAGES
# Each stage reads the database of the stage before it and writes its own
# .odb and .def, so a stage can be rerun alone.
$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(constraint_files) flow/settings.tcl flow/floorplan.tcl \
    flow/pdn.tcl flow/scan_insert.tcl flow/pin_order.cfg
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: floorplan, log in $(LAYOUT_DIR)/floorplan.log"
	@$(layout_env) $(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1 \
	  || { tail -n 40 $(LAYOUT_DIR)/floorplan.log; exit 1; }
	@cat $(LAYOUT_DIR)/floorplan.rpt

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(constraint_files) flow/settings.tcl flow/place.tcl \
    flow/scan_stitch.tcl
	@test -n "$(PNR)" || { echo "layout: PNR is not set (tools/tools.mk)"; exit 1; }
	@echo "layout: place, log in $(LAYOUT_DIR)/place.log"
	@$(layout_env) $(PNR) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1 \
	  || { tail -n 40 $(LAYOUT_DIR)/place.log; exit 1; }
	@cat $(LAYOUT_DIR)/place.rpt

# PICTURES
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/image.tcl
	@$(layout_env) DEF=$(LAYOUT_DIR)/place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/image.log; exit 1; }
	@echo "layout: pictures in $@ and $(basename $@)_density.png"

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
