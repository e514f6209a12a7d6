# THE SPARE-CELL BASE
# Release 1.3's routed final database with spare-cell islands in its free
# sites. The spares and their tie cells are placed in one session, their tie
# nets are routed in a scratch session that holds every other wire, and the
# wiring is spliced into the placed DEF, so that no wire of release 1.3
# moves. The finish stage is release 1.0's.
SPARES := lp_spares
SPARES_BUILD := $(BUILD)/$(SPARES)
SPARES_FLOW := flow/spares
SPARES_LAYOUT := $(SPARES_BUILD)/layout
SPARES_CONFIG := signoff/$(TOP)_$(SPARES).toml
SPARES_START := $(LP_LAYOUT)/final.odb
SPARES_START_DEF := $(LP_LAYOUT)/final.def

.PHONY: spares-layout spares-except spares-routes spares-routes-selftest spares-checks spares-picture spares-signoff \
  spares-update-list

spares_env = LAYOUT_DIR=$(SPARES_LAYOUT) SPARE_START=$(SPARES_START) THREADS=$(LAYOUT_THREADS) \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp
spares_common = flow/settings.tcl $(LP_FLOW)/settings.tcl $(SPARES_FLOW)/settings.tcl

$(SPARES_LAYOUT)/layout.stamp: FORCE
	$(call content_stamp,$(spares_common) $(SPARES_FLOW)/spares.tcl $(SPARES_FLOW)/route_held.tcl \
	  $(SPARES_FLOW)/load.tcl scripts/spare_plan.py scripts/splice_nets.py flow/finish.tcl flow/gds.py,$(LAYOUT_THREADS) $(PNR) $(PLATFORM_DIR))

define run_spares_step
	@echo "spares: $(1), log in $(SPARES_LAYOUT)/$(1).log"
	@$(spares_env) $(2) $(PNR) $(3) > $(SPARES_LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(SPARES_LAYOUT)/$(1).log; exit 1; }
endef

spares-layout: $(SPARES_LAYOUT)/final.odb

$(SPARES_LAYOUT)/final.odb: $(LP_LAYOUT)/eco.odb $(SPARES_LAYOUT)/layout.stamp
	@test -n "$(PNR)" || { echo "spares: PNR is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(SPARES_LAYOUT)
	$(call run_spares_step,spares,,$(SPARES_FLOW)/spares.tcl)
	@cat $(SPARES_LAYOUT)/spare_plan.txt | sed -n '1,5p'
	$(call run_spares_step,route_held,HELD_INPUT=$(SPARES_LAYOUT)/spares_placed.def \
	  HELD_NETS=$(SPARES_LAYOUT)/spares_nets.txt HELD_OUTPUT=$(SPARES_LAYOUT)/spares_scratch.def,$(SPARES_FLOW)/route_held.tcl)
	@grep '^held route:' $(SPARES_LAYOUT)/route_held.log
	python3 scripts/splice_nets.py --base $(SPARES_LAYOUT)/spares_placed.def --routed $(SPARES_LAYOUT)/spares_scratch.def \
	  --nets $(SPARES_LAYOUT)/spares_nets.txt --out $(SPARES_LAYOUT)/spares.def
	$(call run_spares_step,load,LOAD_INPUT=$(SPARES_LAYOUT)/spares.def LOAD_OUTPUT=$(SPARES_LAYOUT)/spares.odb,$(SPARES_FLOW)/load.tcl)
	$(call run_spares_step,finish,FINISH_INPUT=$(SPARES_LAYOUT)/spares.odb,flow/finish.tcl)
	@sed -n '1,/^$$/p' $(SPARES_LAYOUT)/finish.rpt
	@cp $(LP_LAYOUT)/scan_chains.rpt $(SPARES_LAYOUT)/scan_chains.rpt
	@python3 scripts/compare_routes.py --start $(SPARES_START_DEF) --final $(SPARES_LAYOUT)/final.def \
	  --changed $(SPARES_LAYOUT)/spares_nets.txt --report $(SPARES_LAYOUT)/routes.rpt

# ROUTES KEPT
# Every net of release 1.3 keeps its wiring; only the tie nets are new.
spares-routes: $(SPARES_LAYOUT)/final.odb
	@python3 scripts/compare_routes.py --start $(SPARES_START_DEF) --final $(SPARES_LAYOUT)/final.def \
	  --changed $(SPARES_LAYOUT)/spares_nets.txt --report $(SPARES_LAYOUT)/routes.rpt

# A copy of the final DEF with one wire of release 1.3 moved by a track must fail.
spares-routes-selftest: $(SPARES_LAYOUT)/final.odb
	@mkdir -p $(SPARES_BUILD)/selftest
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("\nNETS "); \
	  match = re.compile(r"\+ ROUTED M2 \( (\d+) ").search(text, start); \
	  open(sys.argv[2], "w").write(text[:match.start(1)] + str(int(match.group(1)) + 36) + text[match.end(1):])' \
	  $(SPARES_LAYOUT)/final.def $(SPARES_BUILD)/selftest/moved_wire.def
	@python3 scripts/compare_routes.py --start $(SPARES_START_DEF) --final $(SPARES_BUILD)/selftest/moved_wire.def \
	  --changed $(SPARES_LAYOUT)/spares_nets.txt --report $(SPARES_BUILD)/selftest/routes.rpt \
	  > $(SPARES_BUILD)/selftest/routes.log 2>&1; \
	$(call expect_failure,$(SPARES_BUILD)/selftest/routes.log,spares-routes,^FAIL routes: 1 nets changed)

# FROZEN EXCEPTIONS AND SPARE LIST
spares-except: $(SPARES_LAYOUT)/final.odb
	python3 scripts/spare_except.py --cells $(SPARES_LAYOUT)/spare_cells.txt --clocked 'SDFH*' 'ICG*' \
	  --out signoff/$(TOP)_$(SPARES).except.toml

spares-update-list: $(SPARES_LAYOUT)/final.odb
	@mkdir -p views
	cp $(SPARES_LAYOUT)/spare_cells.txt views/$(TOP)_$(SPARES)_cells.txt

# OWN CHECKS
SPARES_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) LAYOUT_DIR=$(SPARES_LAYOUT) \
  DESIGN_JSON=$(LP_RTL_DESIGN) SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)"

spares-checks: $(SPARES_LAYOUT)/final.odb
	@$(SPARES_CHECKS_MAKE) checks

# SIGN-OFF
spares-signoff: $(SPARES_LAYOUT)/final.odb $(LP_DESIGN)
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) --out $(SPARES_BUILD)/signoff/$(TOP)_$(SPARES)

# PICTURE
# The spare islands over the units.
spares-picture: $(SPARES_BUILD)/pictures/units.png

$(SPARES_BUILD)/pictures/units.png: $(SPARES_LAYOUT)/final.odb flow/settings.tcl flow/unit_picture.tcl flow/unit_picture.py
	@mkdir -p $(@D)
	@$(spares_env) DEF=$(SPARES_LAYOUT)/final.def IMAGE=$@ \
	  $(OPENROAD) -no_init -exit flow/unit_picture.tcl > $(@D)/units.log 2>&1 \
	  || { tail -n 20 $(@D)/units.log; exit 1; }
	@sed -n '/^units:/,$$p' $(@D)/units.log
