# METAL-ONLY ECO 2
# The patches of ECO 1 and then those below are applied to a second copy of the sources, which is synthesized
# with the same script. The change is made on the spare stage's database with its spare cells alone.
ECO2_DIR       := build/eco2
ECO2_SOURCES   := $(ECO2_DIR)/src
ECO2_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard eco/000[4-9]-*.patch))
ECO2_DESIGN    := $(ECO2_SOURCES)/design.json
ECO2_RTL_FILES  = $(addprefix $(ECO2_SOURCES)/,$(RTL_FILES))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_VARIANT   := eco2
ECO2_CONFIG    := signoff/$(TOP)_$(ECO2_VARIANT).toml
ECO2_CASES     := +cases=$(ECO2_SOURCES)/tests/cases
ECO2_SIGNOFF_DIR := build/signoff-$(ECO2_VARIANT)

# PATCHED SOURCES
$(ECO2_DIR)/sources.sha256: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO2_PATCHES) scripts/eco_design.py,$(ECO2_PATCHES))

$(ECO2_DESIGN): $(ECO2_DIR)/sources.sha256
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(ECO2_SOURCES)/design.json --root $(ECO2_SOURCES)

eco2-sources: $(ECO2_DESIGN)

# SYNTHESIS
ifneq ($(SYNTH_DIR),$(ECO2_SYNTH_DIR))
$(ECO2_NETLIST): $(ECO2_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"
endif

eco2-synth: $(ECO2_NETLIST)

# LAYOUT
# The connections of eco/eco2_layout.tcl on the spare stage's database, the changed nets routed with every
# other net held, and the spliced layout finished as any other run of the flow.
ECO2_RESULTS    = $(FLOW_WORK)/results/sky130hd/godetia_cgp/$(ECO2_VARIANT)
ECO2_REPORTS    = $(FLOW_WORK)/reports/sky130hd/godetia_cgp/$(ECO2_VARIANT)
ECO2_FINAL      = $(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.gds
ECO2_FLOW_MAKE  = $(FLOW_MAKE) FLOW_VARIANT=$(ECO2_VARIANT)

$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc: $(SPARE_RESULTS)/6_final.def ;

$(FLOW_STAMPS)/$(ECO2_VARIANT).sha256: $(SPARE_RESULTS)/6_final.odb FORCE
	$(call stamp,$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.sdc eco/eco2_layout.tcl \
	    $(HOLD_SCRIPTS) $(FINISH_SCRIPTS),)

$(ECO2_RESULTS)/6_final.def: $(FLOW_STAMPS)/$(ECO2_VARIANT).sha256
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	cp $(SPARE_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_frozen.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_frozen.sdc
	$(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco2_layout.tcl RUN_LOG_NAME_STEM=6_0_eco2
	$(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_route.tcl RUN_LOG_NAME_STEM=6_0_hold_route \
	    HOLD_DEF=$(ECO2_RESULTS)/6_0_edited.def HOLD_NETS=$(ECO2_RESULTS)/eco2_nets.txt \
	    HOLD_OUTPUT=$(ECO2_RESULTS)/6_0_routed.def HOLD_REPORTS=$(ECO2_REPORTS)
	$(PYTHON) scripts/def_splice.py --base $(ECO2_RESULTS)/6_0_edited.def --routed $(ECO2_RESULTS)/6_0_routed.def \
	    --nets $(ECO2_RESULTS)/eco2_nets.txt --output $(ECO2_RESULTS)/6_1_fill.def
	$(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/def_to_db.tcl RUN_LOG_NAME_STEM=6_1_def_to_db \
	    DB_DEF=$(ECO2_RESULTS)/6_1_fill.def DB_OUTPUT=$(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_0_frozen.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW_MAKE) do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	$(ECO2_FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@

eco2-layout: $(ECO2_FINAL)

.PHONY: eco2-layout

# HAND-OFF
# Release 1.6 hands off ECO 2's database. The scan chains are release 1.4's, since neither the spares nor
# ECO 2 touch a flop's scan pins.
HANDOFF_SOURCES = $(addprefix $(ECO2_RESULTS)/6_final.,odb gds v sdc) $(FLOW_RESULTS)/scan_chains.txt

$(HANDOFF_STAMPS)/final.sha256: $(ECO2_FINAL)

# PICTURE
# The spares that ECO 2 uses and those left free, among the frozen cells around the register block.
pictures: doc/layout_spares.png

doc/layout_spares.png: $(ECO2_RESULTS)/6_final.def spare/picture_spare.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ VIEWS_DIR=$(FLOW_VIEWS) PICTURE_MAPPING=$(ECO2_RESULTS)/eco2_mapping.tsv \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui spare/picture_spare.tcl

# The bench checks of ECO 2's configuration, on its patched copy.
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(ECO2_SIGNOFF_DIR)-bench

# CI runs the lock, design and bench checks only, and leaves coverage and mutants to the sign-off.
eco2-ci: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO2_SIGNOFF_DIR)-ci

.PHONY: eco2-sources eco2-synth eco2-bench eco2-ci

# OWN TESTS OF THE CHANGE
# The unit bench looks at the stored pattern of EDGE_THRESHOLD, which the ports can't show. The mutants of the
# lines that the RTL patch changes run against it and the regs and resets runs of the patched bench.
ECO2_MUTANTS_DIR := $(ECO2_DIR)/mutants
ECO2_MUTANT_JOBS ?= 2

eco2-mutants: $(ECO2_DESIGN)
	$(PYTHON) eco/threshold_mutants.py --source $(ECO2_SOURCES) --unit $(CURDIR)/eco/cgp_threshold_tb.sv \
	    --work $(CURDIR)/$(ECO2_MUTANTS_DIR) --jobs $(ECO2_MUTANT_JOBS) --threads 2 > $(ECO2_DIR)/mutants.log 2>&1; status=$$?; \
	    tail -n 110 $(ECO2_DIR)/mutants.log; exit $$status

.PHONY: eco2-mutants

# SIGN-OFF
# ECO 2 is signed off against its own patched synthesis, with the own checks on its database and the
# new-logic mutants.
ECO2_OWN = $(MAKE) --no-print-directory own OWN_DIR=build/own-$(ECO2_VARIANT) \
	OWN_RESULTS=$(patsubst $(CURDIR)/%,%,$(ECO2_RESULTS)) OWN_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics \
	OWN_FLOORPLAN_DEF=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/2_floorplan.def \
	OWN_PLACED_DEF=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/3_place.def \
	OWN_DESIGN=$(ECO2_DESIGN) RTL_FILES="$(ECO2_RTL_FILES)" \
	OWN_POWER_RUN_idle="$(OWN_POWER_RUN_idle) $(ECO2_CASES)" OWN_POWER_RUN_full="$(OWN_POWER_RUN_full) $(ECO2_CASES)" \
	OWN_FOURSTATE_RUN="$(OWN_FOURSTATE_RUN) $(ECO2_CASES)" OWN_WAKE_RUN="$(OWN_WAKE_RUN) $(ECO2_CASES)"

eco2-signoff: $(ECO2_NETLIST) $(ECO2_FINAL) $(ECO2_DESIGN) layout-views signoff/$(TOP).power.toml
	signoff run $(ECO2_CONFIG) -j $(THREADS) --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_RECORD); status=$$?; \
	    $(ECO2_OWN) || status=1; \
	    if [ -n "$(SIGNOFF_MUTANTS)" ]; then $(MAKE) --no-print-directory eco2-mutants || status=1; fi; exit $$status

eco2-own:
	$(ECO2_OWN)

.PHONY: eco2-signoff eco2-own
