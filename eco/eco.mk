# FUNCTIONAL ECO
# The frozen RTL stays in rtl/. The ECO's RTL and test changes are a patch,
# applied to a copy under build/eco/src, synthesized with the unchanged
# synthesis script and laid into the frozen final database.
ECO_NAME := searched
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TREES := rtl tb model tests doc design.json
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_START := $(LAYOUT_DIR)/final.odb

.PHONY: eco-source eco-synth eco-equivalence eco-layout eco-views eco-update-views

eco-source: $(ECO_DESIGN)

$(ECO_BUILD)/source.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH) $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),$(ECO_TREES))

# The copy's design.json names its files under the copy, so that sign-off
# reads the patched RTL and bench from the project's root.
$(ECO_DESIGN): $(ECO_BUILD)/source.stamp scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 scripts/eco_design.py --source $(ECO_SRC) --out $@
	@echo "eco: $(ECO_PATCH) applied to $(ECO_SRC)"

eco-synth: $(ECO_NETLIST)

# The synthesis rule writes the netlist only when it changes, so later
# stages see its date move only then.
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) synth

eco-equivalence: eco-synth
	$(MAKE) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) equivalence

# CONE
# The registers whose next state the patch changes. The cone script checks
# by simulation that no other register changes.
ECO_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19,u_regs.apb_prdata[$(bit)]) u_regs.apb_pslverr
ECO_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeregfile_64x64.lef)
ECO_LIBERTY := $(filter %LVT_SS_nldm_211120.lib.gz %LVT_SS_nldm_220122.lib.gz %LVT_SS_nldm_220123.lib,$(SS_LIBERTY))

$(ECO_LAYOUT)/cone.stamp: FORCE
	$(call content_stamp,scripts/eco_cone.py,$(ECO_REGISTERS) $(ECO_LEF) $(ECO_LIBERTY))

# A cone equal to the last one is not written again, so the layout stages
# after it do not rerun.
$(ECO_LAYOUT)/cone.tcl: $(ECO_NETLIST) $(SYNTH_NETLIST) $(ECO_LAYOUT)/cone.stamp
	@PYTHONHASHSEED=0 python3 scripts/eco_cone.py --frozen $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --registers $(ECO_REGISTERS) --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) \
	  --out $@.next --summary $(ECO_LAYOUT)/cone.txt
	@if cmp -s $@.next $@; then rm $@.next; touch -r $@ $(ECO_LAYOUT)/cone.stamp; echo "eco: cone unchanged"; \
	else mv $@.next $@; fi

# LAYOUT
# The ECO starts from the frozen final database, once its own ECO has run.
# Its repair round and finish are the frozen flow's scripts in the ECO's folder.
eco_env = NETLIST=$(ECO_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(ECO_LAYOUT) THREADS=$(LAYOUT_THREADS) \
  ECO_START=$(ECO_START) ECO_SCAN_REPORT=$(LAYOUT_DIR)/scan_chains.rpt \
  $(if $(PLATFORM_DIR),PLATFORM_DIR=$(PLATFORM_DIR)) TMPDIR=/tmp

define run_eco_stage
	@test -n "$(PNR)" || { echo "eco: PNR is not set (tools/tools.mk)"; exit 1; }
	@echo "eco: $(1), log in $(ECO_LAYOUT)/$(1).log"
	@$(eco_env) $(2) $(PNR) flow/$(3).tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_LAYOUT)/$(1).log; exit 1; }
endef

$(ECO_LAYOUT)/layout.stamp: FORCE
	$(call content_stamp,$(constraint_files) flow/settings.tcl flow/functional_eco.tcl flow/eco.tcl flow/finish.tcl flow/gds.py,$(LAYOUT_SDC) $(LAYOUT_THREADS) $(PNR) $(PLATFORM_DIR))

$(ECO_LAYOUT)/functional.odb: $(ECO_LAYOUT)/cone.tcl $(LAYOUT_DIR)/eco.odb $(ECO_LAYOUT)/layout.stamp
	$(call run_eco_stage,functional_eco,,functional_eco)
	@sed -n '1,/^$$/p' $(ECO_LAYOUT)/functional_eco.rpt

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/functional.odb
	$(call run_eco_stage,finish,FINISH_INPUT=$(ECO_LAYOUT)/functional.odb,finish)
	@sed -n '1,/^$$/p' $(ECO_LAYOUT)/finish.rpt
	$(call run_eco_stage,eco,,eco)
	@sed -n '1,/^$$/p' $(ECO_LAYOUT)/eco.rpt
	@if ! grep -q '^eco changes: 0 nets' $(ECO_LAYOUT)/eco.rpt; then \
	  echo "eco: finish again from eco.odb, log in $(ECO_LAYOUT)/finish.log"; \
	  $(eco_env) FINISH_INPUT=$(ECO_LAYOUT)/eco.odb $(PNR) flow/finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 \
	    || { tail -n 40 $(ECO_LAYOUT)/finish.log; exit 1; }; \
	  sed -n '1,/^$$/p' $(ECO_LAYOUT)/finish.rpt; \
	fi
	@touch $@

eco-layout: $(ECO_LAYOUT)/eco.odb

# VIEWS
# The frozen flow's view rules, run on the ECO's database. LAYOUT_DIR stays
# the frozen one, so that no layout rule of the frozen flow takes over the
# ECO's database.
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_DIR=$(LAYOUT_DIR) \
  VIEWS_INPUT=$(ECO_LAYOUT)/final.odb VIEWS_AFTER=$(ECO_LAYOUT)/eco.odb

eco-views: $(ECO_LAYOUT)/eco.odb
	@$(ECO_VIEWS_MAKE) views

eco-update-views: eco-views
	@mkdir -p views
	cp $(ECO_BUILD)/views/$(TOP).lef views/$(TOP)_1.1.lef
	cp $(ECO_BUILD)/views/$(TOP)_slow.lib views/$(TOP)_1.1_slow.lib
	cp $(ECO_BUILD)/views/$(TOP)_fast.lib views/$(TOP)_1.1_fast.lib

# FROZEN EXCEPTIONS
# The ECO's own cells: its new registers and the buffers under its clock
# gates, which the clock tree gains, and the gates of the old cone, which it
# removes.
ECO_EXCEPT := signoff/$(TOP)-$(ECO_NAME).except.toml

eco-except: $(ECO_LAYOUT)/eco.odb
	python3 scripts/eco_except.py --cone $(ECO_LAYOUT)/cone.tcl --removed $(ECO_LAYOUT)/removed_cells.txt \
	  --clock-buffers $(ECO_LAYOUT)/clock_buffers.txt --out $(ECO_EXCEPT)

# OWN CHECKS
# The frozen flow's checks, on the ECO's layout, netlist, stitch report and
# patched RTL.
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_LAYOUT) DESIGN_JSON=$(ECO_DESIGN)

eco-checks: $(ECO_LAYOUT)/eco.odb
	@$(ECO_CHECKS_MAKE) checks

eco-checks-selftest: $(ECO_LAYOUT)/eco.odb
	@$(ECO_CHECKS_MAKE) checks-selftest

# ROUTED EQUIVALENCE
eco-equivalence-routed: $(ECO_LAYOUT)/eco.odb
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_LAYOUT) DESIGN_JSON=$(ECO_DESIGN) equivalence-routed

# DESIGN AND BENCH OF THE PATCHED COPY
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP)-$(ECO_NAME).toml --only design,bench -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff/function
