SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
export TMPDIR := /tmp

# DESIGN
TOP := seaward_me
BUILD := build
THREADS ?= 8
# Layout repeats exactly only at a fixed thread count, so its stages and
# their stamps take this one, whatever THREADS the other tools get.
LAYOUT_THREADS := 8
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_SDC := constraints/core.sdc
DESIGN_JSON := design.json
design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES ?= $(call design_key,files)
RTL_INCLUDES ?= $(call design_key,inc)
SDC_FILES := constraints/core.sdc constraints/func.sdc constraints/shift.sdc

# CONTENT STAMPS
# A stamp holds a hash of a stage's input files and settings, and its date
# moves only when that hash changes. Stages depend on stamps, so they rerun
# when their inputs change in content, not in date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

# TARGETS
.PHONY: all synth equivalence bench cases-check ci signoff-function signoff-early
all: synth

synth: $(SYNTH_NETLIST)

equivalence: $(EQUIVALENCE_STAMP)

bench:
	bash tb/run_bench.sh

cases-check:
	sh model/check_cases.sh

# SIGN-OFF
# Each partial run gets its own folder, since a run empties its folder.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# The whole sign-off of the releases, one after the other. Release
# 1.0: every stage from the RTL to the GDS, its views, the command's run and
# the own checks. Release 1.1: the functional ECO on 1.0's final database,
# its views, its own configuration's run and the same checks on its layout.
# Release 1.2, the 1.6 GHz grade: its own layout of the patched RTL, its
# views, its configuration's run and the checks on its layout. Release 1.3,
# the low-power release: the same, from its clock-gated synthesis. Release
# 1.6: the same, from the RTL with the crossings and overlapping resets
# mended, with spare islands. Release 1.4's metal-only change and release
# 1.5's layout are not rebuilt, since release 1.6 replaces them.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)-searched.toml

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.6
signoff: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.6

signoff-1.0:
	$(MAKE) eco views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) checks

signoff-1.1: signoff-1.0
	$(MAKE) eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)-searched
	$(MAKE) eco-checks

signoff-1.2: signoff-1.1
	$(MAKE) grade-views $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_BUILD)/signoff/$(TOP)_$(GRADE)
	$(MAKE) grade-checks

signoff-1.3: signoff-1.2
	$(MAKE) lp-views $(LP_DESIGN)
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP_BUILD)/signoff/$(TOP)_$(LP)
	$(MAKE) lp-checks

# signoff-1.6 (flow/resets/resets.mk) builds everything it reads, so
# it also runs alone.

signoff-early: $(LAYOUT_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

ci:
	bash scripts/ci.sh

# LAYOUT
# flow/layout.mk adds floorplan and place, and later cts and route. It takes
# SYNTH_NETLIST, PNR and PLATFORM_DIR from tools/tools.mk, and LAYOUT_DIR,
# LAYOUT_SDC and THREADS from here. The flow leaves scan_en and test_mode
# free, so it reads core.sdc.
include flow/layout.mk
include flow/views.mk
include scripts/checks.mk
include eco/eco.mk
include flow/1600/grade.mk
include flow/lp/lp.mk
include flow/spares/spares.mk
include flow/resets/resets.mk
