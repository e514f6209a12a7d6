# RELEASE 1.4
# STATUS.REFUSED and PARAMS.REVISION, made in metal alone on the spare-cell
# base: the change's RTL is a patch after release 1.1's and the power patch,
# synthesized with release 1.3's options for the equivalence checks, and
# mapped by hand onto spares (flow/refused/change.py). scripts/eco_map.py
# finds the base's nets that carry the functions that the change reads and
# checks the mapped gates by simulation; the layout stage reconnects spares
# and tie cells only, and the nets of the change are routed in a scratch
# session that holds every other wire.
REFUSED := lp-refused
REFUSED_BUILD := $(BUILD)/lp_refused
REFUSED_FLOW := flow/refused
REFUSED_PATCH := eco/refused.patch
REFUSED_SRC := $(REFUSED_BUILD)/src
REFUSED_RTL_DESIGN := $(REFUSED_BUILD)/rtl_design.json
REFUSED_DESIGN := $(REFUSED_BUILD)/design.json
REFUSED_NETLIST := $(REFUSED_BUILD)/synth/$(TOP).v
REFUSED_LAYOUT := $(REFUSED_BUILD)/layout
REFUSED_VIEWS := $(REFUSED_BUILD)/views
REFUSED_CONFIG := signoff/$(TOP)_$(REFUSED).toml
REFUSED_ADDRESSES := 0 1 2 3 4 11 12 0x40

.PHONY: refused-source refused-synth refused-equivalence refused-function refused-layout refused-paths \
  refused-views refused-update-views refused-checks refused-checks-selftest refused-equivalence-routed \
  refused-masks refused-masks-selftest refused-signoff refused-picture

# SOURCE
refused-source: $(REFUSED_RTL_DESIGN)

$(REFUSED_BUILD)/source.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(LP_PATCH) $(REFUSED_PATCH) $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),$(ECO_TREES))

$(REFUSED_RTL_DESIGN): $(REFUSED_BUILD)/source.stamp scripts/eco_design.py
	@rm -rf $(REFUSED_SRC)
	@mkdir -p $(REFUSED_SRC)
	@cp -r $(ECO_TREES) $(REFUSED_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(REFUSED_SRC) < $(ECO_PATCH)
	@patch -p1 -s --no-backup-if-mismatch -d $(REFUSED_SRC) < $(LP_PATCH)
	@patch -p1 -s --no-backup-if-mismatch -d $(REFUSED_SRC) < $(REFUSED_PATCH)
	@python3 scripts/eco_design.py --source $(REFUSED_SRC) --out $@
	@echo "refused: $(ECO_PATCH), $(LP_PATCH) and $(REFUSED_PATCH) applied to $(REFUSED_SRC)"

$(REFUSED_DESIGN): $(REFUSED_RTL_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(REFUSED_RTL_DESIGN) --period 0.667 --config $(REFUSED_FLOW)/settings.tcl \
	  --sdc constraints/func.sdc --out $@

# SYNTHESIS
# The patched RTL with release 1.3's options. Its netlist is the reference
# of the equivalence checks; the layout takes none of its cells.
refused-synth: $(REFUSED_NETLIST)

$(REFUSED_NETLIST): $(REFUSED_RTL_DESIGN) FORCE
	@$(MAKE) --no-print-directory BUILD=$(REFUSED_BUILD) DESIGN_JSON=$(REFUSED_RTL_DESIGN) \
	  SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" synth

refused-equivalence: refused-synth
	$(MAKE) BUILD=$(REFUSED_BUILD) DESIGN_JSON=$(REFUSED_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" equivalence

refused-function: $(REFUSED_DESIGN)
	signoff run $(REFUSED_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(REFUSED_BUILD)/signoff/function

# MAPPING
REFUSED_LIBERTY := $(filter %LVT_SS_nldm_211120.lib.gz %LVT_SS_nldm_220122.lib.gz %LVT_SS_nldm_220123.lib,$(SS_LIBERTY))

$(REFUSED_LAYOUT)/change.tcl: $(SPARES_LAYOUT)/final.odb $(REFUSED_FLOW)/change.py scripts/eco_map.py scripts/eco_nets.py
	@mkdir -p $(@D)
	cd scripts && python3 eco_map.py --netlist ../$(SPARES_LAYOUT)/final.v --liberty $(REFUSED_LIBERTY) \
	  --change ../$(REFUSED_FLOW)/change.py --address $(REFUSED_ADDRESSES) \
	  --out ../$@ --summary ../$(REFUSED_LAYOUT)/change.txt

# LAYOUT
refused_env = LAYOUT_DIR=$(REFUSED_LAYOUT) ECO_START=$(SPARES_LAYOUT)/final.odb \
  ECO_SCAN_REPORT=$(SPARES_LAYOUT)/scan_chains.rpt THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp

$(REFUSED_LAYOUT)/layout.stamp: FORCE
	$(call content_stamp,$(spares_common) $(REFUSED_FLOW)/settings.tcl $(REFUSED_FLOW)/eco.tcl \
	  $(SPARES_FLOW)/route_held.tcl $(SPARES_FLOW)/load.tcl scripts/splice_nets.py flow/finish.tcl flow/gds.py,$(LAYOUT_THREADS) $(PNR) $(PLATFORM_DIR))

define run_refused_step
	@echo "refused: $(1), log in $(REFUSED_LAYOUT)/$(1).log"
	@$(refused_env) $(2) $(PNR) $(3) > $(REFUSED_LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(REFUSED_LAYOUT)/$(1).log; exit 1; }
endef

refused-layout: $(REFUSED_LAYOUT)/final.odb

$(REFUSED_LAYOUT)/final.odb: $(REFUSED_LAYOUT)/change.tcl $(SPARES_LAYOUT)/final.odb $(REFUSED_LAYOUT)/layout.stamp
	@test -n "$(PNR)" || { echo "refused: PNR is not set (tools/tools.mk)"; exit 1; }
	$(call run_refused_step,eco,,$(REFUSED_FLOW)/eco.tcl)
	@grep '^eco:' $(REFUSED_LAYOUT)/eco.log
	$(call run_refused_step,route_held,HELD_INPUT=$(REFUSED_LAYOUT)/eco_placed.def HELD_NETS=$(REFUSED_LAYOUT)/eco_nets.txt \
	  HELD_DESTROY=$(REFUSED_LAYOUT)/eco_reroute.txt HELD_OUTPUT=$(REFUSED_LAYOUT)/eco_scratch.def,$(SPARES_FLOW)/route_held.tcl)
	@grep '^held route:' $(REFUSED_LAYOUT)/route_held.log
	python3 scripts/splice_nets.py --base $(REFUSED_LAYOUT)/eco_placed.def --routed $(REFUSED_LAYOUT)/eco_scratch.def \
	  --nets $(REFUSED_LAYOUT)/eco_nets.txt --out $(REFUSED_LAYOUT)/eco.def
	$(call run_refused_step,load,LOAD_INPUT=$(REFUSED_LAYOUT)/eco.def LOAD_OUTPUT=$(REFUSED_LAYOUT)/eco.odb,$(SPARES_FLOW)/load.tcl)
	$(call run_refused_step,finish,FINISH_INPUT=$(REFUSED_LAYOUT)/eco.odb,flow/finish.tcl)
	@sed -n '1,/^$$/p' $(REFUSED_LAYOUT)/finish.rpt
	@python3 scripts/compare_routes.py --start $(SPARES_LAYOUT)/final.def --final $(REFUSED_LAYOUT)/final.def \
	  --changed $(REFUSED_LAYOUT)/eco_nets.txt --report $(REFUSED_LAYOUT)/routes.rpt

# PATHS THROUGH THE CHANGE
refused-paths: $(REFUSED_LAYOUT)/final.odb
	@$(refused_env) $(PNR) $(REFUSED_FLOW)/paths.tcl > $(REFUSED_LAYOUT)/paths.log 2>&1 \
	  || { tail -n 20 $(REFUSED_LAYOUT)/paths.log; exit 1; }
	@grep '^paths:' $(REFUSED_LAYOUT)/paths.log

# VIEWS
# The abstract must still equal release 1.1's; the timing models are 1.4's.
refused_view_abstract = $(REFUSED_VIEWS)/$(TOP).lef $(REFUSED_VIEWS)/$(TOP).v $(REFUSED_VIEWS)/$(TOP)_physical.v
refused_views_env = $(lp_env) LAYOUT_DIR=$(REFUSED_LAYOUT) VIEWS_INPUT=$(REFUSED_LAYOUT)/final.odb VIEWS_DIR=$(REFUSED_VIEWS)

define run_refused_views
	@mkdir -p $(REFUSED_VIEWS)
	@echo "refused views: $(2), log in $(REFUSED_VIEWS)/$(2).log"
	@$(refused_views_env) $(1) $(PNR) $(3) > $(REFUSED_VIEWS)/$(2).log 2>&1 \
	  || { tail -n 40 $(REFUSED_VIEWS)/$(2).log; exit 1; }
	@grep -h '^views:' $(REFUSED_VIEWS)/$(2).log || true
endef

refused-views: $(refused_view_abstract) $(REFUSED_VIEWS)/$(TOP)_slow.lib $(REFUSED_VIEWS)/$(TOP)_fast.lib

$(refused_view_abstract) &: $(REFUSED_LAYOUT)/final.odb flow/settings.tcl flow/abstract.tcl
	$(call run_refused_views,,abstract,flow/abstract.tcl)

$(REFUSED_VIEWS)/$(TOP)_%.lib: $(REFUSED_LAYOUT)/final.odb $(LP_SDC_FILES) flow/settings.tcl $(LP_FLOW)/settings.tcl \
    $(LP_FLOW)/views.tcl $(wildcard tools/hooks/views.tcl)
	$(call run_refused_views,CORNER=$*,$*,$(LP_FLOW)/views.tcl)

refused-update-views: refused-views
	@mkdir -p views
	cp $(REFUSED_VIEWS)/$(TOP)_slow.lib views/$(TOP)_$(REFUSED)_slow.lib
	cp $(REFUSED_VIEWS)/$(TOP)_fast.lib views/$(TOP)_$(REFUSED)_fast.lib

# WHICH MASKS CHANGE
# The base's GDS against 1.4's, layer by layer: only metal and via layers
# may differ.
refused-masks: $(REFUSED_LAYOUT)/final.odb
	@python3 scripts/compare_masks.py --base $(SPARES_LAYOUT)/final.gds --changed $(REFUSED_LAYOUT)/final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --top $(TOP) --out $(REFUSED_LAYOUT)/masks.rpt

refused-masks-selftest: $(SPARES_LAYOUT)/final.odb
	FLOW_HOME=$(abspath $(PLATFORM_DIR)/../..) bash scripts/compare_masks_selftest.sh $(SPARES_LAYOUT)/final.gds $(TOP)

# OWN CHECKS
REFUSED_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(REFUSED_BUILD) LAYOUT_DIR=$(REFUSED_LAYOUT) \
  DESIGN_JSON=$(REFUSED_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" \
  CHECK_PORT_CLOCK_REGISTER='u_result.res_valid_q$$$$_SDFF_PP0_' 

refused-checks: $(REFUSED_LAYOUT)/final.odb
	@$(REFUSED_CHECKS_MAKE) checks

refused-checks-selftest: $(REFUSED_LAYOUT)/final.odb
	@$(REFUSED_CHECKS_MAKE) checks-selftest

refused-equivalence-routed: $(REFUSED_LAYOUT)/final.odb
	@$(MAKE) --no-print-directory BUILD=$(REFUSED_BUILD) LAYOUT_DIR=$(REFUSED_LAYOUT) DESIGN_JSON=$(REFUSED_RTL_DESIGN) \
	  SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" equivalence-routed

# SIGN-OFF
refused-signoff: $(REFUSED_NETLIST) $(REFUSED_LAYOUT)/final.odb refused-views $(REFUSED_DESIGN)
	signoff run $(REFUSED_CONFIG) -j $(SIGNOFF_JOBS) --out $(REFUSED_BUILD)/signoff/$(TOP)_$(REFUSED)
