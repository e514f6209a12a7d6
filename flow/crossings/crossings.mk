# RELEASE 1.5
# Release 1.4's function with the crossings mended, laid out anew by release
# 1.3's flow (flow/lp) from the RTL with four patches: release 1.1's, the
# power patch, STATUS.REFUSED with PARAMS.REVISION, and the crossing patch.
# Spare-cell islands are then added by flow/spares, as on release 1.3, so
# the release keeps spares for later metal-only changes. Each target runs the
# lp- or spares- target of the same step on this release's build folders.
CROSSINGS := lp_crossings
CROSSINGS_SPARES := $(CROSSINGS)_spares
CROSSINGS_PATCHES := eco/refused.patch eco/crossings.patch
CROSSINGS_BUILD := $(BUILD)/$(CROSSINGS)
CROSSINGS_LAYOUT := $(CROSSINGS_BUILD)/layout
CROSSINGS_SPARES_BUILD := $(BUILD)/$(CROSSINGS_SPARES)
CROSSINGS_FINAL := $(CROSSINGS_SPARES_BUILD)/layout
CROSSINGS_RTL_DESIGN := $(CROSSINGS_BUILD)/rtl_design.json
CROSSINGS_DESIGN := $(CROSSINGS_BUILD)/design.json
CROSSINGS_VIEWS := $(CROSSINGS_SPARES_BUILD)/views
CROSSINGS_CONFIG := signoff/$(TOP)_$(CROSSINGS).toml
CROSSINGS_MAKE = $(MAKE) --no-print-directory LP=$(CROSSINGS) LP_FLOW=$(LP_FLOW) SPARES=$(CROSSINGS_SPARES) \
  LP_EXTRA_PATCHES="$(CROSSINGS_PATCHES)"

.PHONY: crossings-source crossings-function crossings-synth crossings-equivalence crossings-place crossings-early \
  crossings-check-floorplan crossings-route crossings-layout crossings-routes crossings-routes-selftest \
  crossings-routed-equivalence \
  crossings-views crossings-update-views crossings-checks crossings-checks-selftest crossings-picture signoff-1.5

# SOURCE, FUNCTION AND SYNTHESIS
crossings-source:
	@$(CROSSINGS_MAKE) lp-source

crossings-function:
	@$(CROSSINGS_MAKE) lp-function

crossings-synth:
	@$(CROSSINGS_MAKE) lp-synth

crossings-equivalence:
	@$(CROSSINGS_MAKE) lp-equivalence

# LAYOUT
# The flow of release 1.3 through its ECO stage, then the spare islands.
crossings-place:
	@$(CROSSINGS_MAKE) lp-place

crossings-early:
	@$(CROSSINGS_MAKE) lp-early

crossings-check-floorplan:
	@$(CROSSINGS_MAKE) lp-check-floorplan

crossings-route:
	@$(CROSSINGS_MAKE) lp-eco

crossings-layout:
	@$(CROSSINGS_MAKE) spares-layout

# No wire of the routed layout moves when the spares are added.
crossings-routes:
	@$(CROSSINGS_MAKE) spares-routes

crossings-routes-selftest:
	@$(CROSSINGS_MAKE) spares-routes-selftest

# The routed netlist before the spares, proved equal to the patched RTL.
crossings-routed-equivalence:
	@$(CROSSINGS_MAKE) lp-equivalence-routed

# VIEWS
# The abstract must still equal release 1.1's, and the timing models are
# the release's own, from the layout with spares.
crossings_views_env = LAYOUT_DIR=$(CROSSINGS_FINAL) VIEWS_INPUT=$(CROSSINGS_FINAL)/final.odb VIEWS_DIR=$(CROSSINGS_VIEWS) \
  NETLIST=$(CROSSINGS_BUILD)/synth/$(TOP).v SDC=$(LP_SDC) THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
crossings_view_abstract = $(CROSSINGS_VIEWS)/$(TOP).lef $(CROSSINGS_VIEWS)/$(TOP).v $(CROSSINGS_VIEWS)/$(TOP)_physical.v

define run_crossings_views
	@mkdir -p $(CROSSINGS_VIEWS)
	@echo "crossings views: $(2), log in $(CROSSINGS_VIEWS)/$(2).log"
	@$(crossings_views_env) $(1) $(PNR) $(3) > $(CROSSINGS_VIEWS)/$(2).log 2>&1 \
	  || { tail -n 40 $(CROSSINGS_VIEWS)/$(2).log; exit 1; }
	@grep -h '^views:' $(CROSSINGS_VIEWS)/$(2).log || true
endef

crossings-views: crossings-layout
	@$(MAKE) --no-print-directory $(crossings_view_abstract) $(CROSSINGS_VIEWS)/$(TOP)_slow.lib $(CROSSINGS_VIEWS)/$(TOP)_fast.lib

$(crossings_view_abstract) &: $(CROSSINGS_FINAL)/final.odb flow/settings.tcl flow/abstract.tcl
	$(call run_crossings_views,,abstract,flow/abstract.tcl)

$(CROSSINGS_VIEWS)/$(TOP)_%.lib: $(CROSSINGS_FINAL)/final.odb $(LP_SDC_FILES) flow/settings.tcl $(LP_FLOW)/settings.tcl \
    $(LP_FLOW)/views.tcl $(wildcard tools/hooks/views.tcl)
	$(call run_crossings_views,CORNER=$*,$*,$(LP_FLOW)/views.tcl)

crossings-update-views: crossings-views
	@mkdir -p views
	cp $(CROSSINGS_VIEWS)/$(TOP)_slow.lib views/$(TOP)_$(CROSSINGS)_slow.lib
	cp $(CROSSINGS_VIEWS)/$(TOP)_fast.lib views/$(TOP)_$(CROSSINGS)_fast.lib
	cp $(CROSSINGS_FINAL)/spare_cells.txt views/$(TOP)_$(CROSSINGS)_spare_cells.txt

# OWN CHECKS
CROSSINGS_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(CROSSINGS_SPARES_BUILD) LAYOUT_DIR=$(CROSSINGS_FINAL) \
  DESIGN_JSON=$(CROSSINGS_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)"

crossings-checks: crossings-layout
	@$(CROSSINGS_CHECKS_MAKE) checks

crossings-checks-selftest: crossings-layout
	@$(CROSSINGS_CHECKS_MAKE) checks-selftest

# PICTURE
crossings-picture: crossings-layout
	@$(CROSSINGS_MAKE) spares-picture

# SIGN-OFF
# The frozen check holds the die, ports and pins to release 1.0's layout.
signoff-1.5:
	$(MAKE) eco crossings-synth crossings-views
	@$(CROSSINGS_MAKE) $(CROSSINGS_DESIGN)
	signoff run $(CROSSINGS_CONFIG) -j $(SIGNOFF_JOBS) --out $(CROSSINGS_BUILD)/signoff/$(TOP)_$(CROSSINGS)
	$(MAKE) crossings-routes crossings-checks
