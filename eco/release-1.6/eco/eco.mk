# FUNCTIONAL ECO 1
# The patches below are applied to a copy of the sources under build/, which is synthesized with the same
# script. The cones of the changed end points are then copied into release 1.4's routed database.
ECO_DIR       := build/eco
ECO_SOURCES   := $(ECO_DIR)/src
ECO_PATCHES   := eco/0001-counter-clear-rtl.patch eco/0002-counter-clear-model.patch eco/0003-counter-clear-bench.patch
ECO_COPIED    := design.json $(shell find rtl tb tests model -type f -not -name '*.pyc' | sort)
ECO_DESIGN    := $(ECO_SOURCES)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_CONES     := $(ECO_DIR)/cones.tcl
ECO_VARIANT   := eco1
ECO_RESULTS    = $(FLOW_WORK)/results/sky130hd/godetia_cgp/$(ECO_VARIANT)
ECO_REPORTS    = $(FLOW_WORK)/reports/sky130hd/godetia_cgp/$(ECO_VARIANT)
ECO_FINAL      = $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# The end points whose next state the patches change. The sign-off's equivalence check proves every other
# register of the final netlist equal to the patched synthesis.
ECO_TARGETS := u_regs.count_q*/D u_phase.max_line_cycles_q*/D \
	u_regs.u_gate_counters.u_cell/GATE u_phase.u_maximum_gate.u_cell/GATE

# PATCHED SOURCES
# The bench of the copy reads its cases from the copy, through a plusarg that the patched bench takes.
$(ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES))

$(ECO_DESIGN): $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py --design $(ECO_SOURCES)/design.json --root $(ECO_SOURCES)

eco-sources: $(ECO_DESIGN)

# SYNTHESIS
# The synthesis rule of the frozen design, on the patched copy.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

eco-synth: $(ECO_NETLIST)

# CONES
ECO_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)

$(ECO_CONES): $(SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py eco/eco.mk
	$(PYTHON) scripts/eco_cones.py --frozen $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	    $(ECO_LIBERTY:%=--liberty %) $(foreach target,$(ECO_TARGETS),--target '$(target)') --prefix $(ECO_VARIANT)_ \
	    --output $@ --summary $(ECO_DIR)/difference.rst

eco-cones: $(ECO_CONES)

# LAYOUT
# The routed database of release 1.4 is copied in as the start, edited, routed incrementally and finished
# as any other run of the flow.
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

# Percent of the slew and load limits that the repair of the new nets keeps in hand: their routed wires came
# out up to twice as long as the placement's estimate where they detour round full tracks.
ECO_REPAIR_MARGIN := 30

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.def ;

$(FLOW_STAMPS)/$(ECO_VARIANT).sha256: $(FLOW_RESULTS)/6_final.odb $(ECO_CONES) FORCE
	$(call stamp,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_CONES) eco/eco_layout.tcl \
	    flow/route.mk flow/global_route_setup.tcl $(FINISH_SCRIPTS),$(ECO_REPAIR_MARGIN))

$(ECO_RESULTS)/6_final.def: $(FLOW_STAMPS)/$(ECO_VARIANT).sha256
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_frozen.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_CONES=$(CURDIR)/$(ECO_CONES) ECO_PREFIX=$(ECO_VARIANT)_ ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW_MAKE) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@

eco-layout: $(ECO_FINAL)

# The ECO's cells among the frozen ones, for the run record.
pictures: doc/layout_eco.png

doc/layout_eco.png: $(ECO_RESULTS)/6_final.def eco/picture_eco.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ VIEWS_DIR=$(FLOW_VIEWS) PICTURE_PREFIX=$(ECO_VARIANT)_ \
	    PICTURE_CHANGES=$(ECO_RESULTS)/eco_changes.tsv QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -gui eco/picture_eco.tcl

# The removed cells go into the except list of the ECO's frozen check, which is committed.
eco-except: $(ECO_FINAL)
	$(PYTHON) scripts/eco_except.py --changes $(ECO_RESULTS)/eco_changes.tsv --config signoff/$(TOP)_$(ECO_VARIANT).toml

.PHONY: eco-sources eco-synth eco-cones eco-layout eco-except

# OWN TESTS OF THE CHANGE
# The unit bench puts each update in the cycle of a clear, which the ports can't show. The mutants of the
# lines that the RTL patch adds run against it and the backpressure run of the patched bench.
ECO_MUTANTS_DIR := $(ECO_DIR)/mutants

eco-mutants: $(ECO_DESIGN)
	$(PYTHON) eco/new_logic_mutants.py --source $(ECO_SOURCES) --unit $(CURDIR)/eco/cgp_clear_tb.sv \
	    --work $(CURDIR)/$(ECO_MUTANTS_DIR) --jobs 3 --threads 2 > $(ECO_DIR)/mutants.log 2>&1; status=$$?; \
	    tail -n 48 $(ECO_DIR)/mutants.log; exit $$status

# The bench checks of the ECO's configuration, on the patched copy, as the frozen design's `make bench`.
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(ECO_SIGNOFF_DIR)-bench

# SIGN-OFF
# The ECO's sign-off runs after release 1.4's, with its own checks on the ECO's database. Its floorplan and
# placement are release 1.4's, which the ECO keeps.
ECO_CONFIG      := signoff/$(TOP)_$(ECO_VARIANT).toml
ECO_CASES       := +cases=$(ECO_SOURCES)/tests/cases
ECO_SIGNOFF_DIR := build/signoff-$(ECO_VARIANT)
ECO_OWN          = $(MAKE) --no-print-directory own OWN_DIR=build/own-$(ECO_VARIANT) \
	OWN_RESULTS=$(patsubst $(CURDIR)/%,%,$(ECO_RESULTS)) OWN_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	OWN_FLOORPLAN_DEF=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/2_floorplan.def \
	OWN_PLACED_DEF=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/3_place.def \
	OWN_DESIGN=$(ECO_DESIGN) RTL_FILES="$(ECO_RTL_FILES)" \
	OWN_POWER_RUN_idle="$(OWN_POWER_RUN_idle) $(ECO_CASES)" OWN_POWER_RUN_full="$(OWN_POWER_RUN_full) $(ECO_CASES)"

eco-signoff: $(ECO_NETLIST) $(ECO_FINAL) $(ECO_DESIGN) layout-views signoff/$(TOP).power.toml
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_RECORD); status=$$?; \
	    $(ECO_OWN) || status=1; \
	    if [ -n "$(SIGNOFF_MUTANTS)" ]; then $(MAKE) --no-print-directory eco-mutants || status=1; fi; exit $$status

eco-own:
	$(ECO_OWN)

.PHONY: eco-mutants eco-bench eco-signoff eco-own
