# SPARE CELLS
# Spare gates are added to ECO 1's routed database as base layers for later metal-only changes. Every cell
# of ECO 1 stays where it is, and only the spares' tie nets are routed, with every other net held.
SPARE_DIR     := build/spare
SPARE_PLAN    := $(SPARE_DIR)/plan.tcl
SPARE_VARIANT := spare
SPARE_RESULTS  = $(FLOW_WORK)/results/sky130hd/godetia_cgp/$(SPARE_VARIANT)
SPARE_REPORTS  = $(FLOW_WORK)/reports/sky130hd/godetia_cgp/$(SPARE_VARIANT)
SPARE_FINAL    = $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.gds
SPARE_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(SPARE_VARIANT)
HOLD_SCRIPTS  := flow/hold_route.tcl flow/def_to_db.tcl scripts/def_splice.py

# Distance in um from every spare to the clock trunks' wires, whose spacing holds clk_cam within its
# insertion limit.
SPARE_TRUNK_KEEP := 5

# PLAN
$(SPARE_PLAN): $(ECO_RESULTS)/6_final.def scripts/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --def $< --tcl $@ --summary $(SPARE_DIR)/plan.tsv

spare-plan: $(SPARE_PLAN)

# LAYOUT
# Placement in a session of the router on ECO 1's database, the tie nets' routing in a scratch session of
# its own, and the spliced layout finished as any other run of the flow.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc: $(ECO_RESULTS)/6_final.def ;

$(FLOW_STAMPS)/$(SPARE_VARIANT).sha256: $(ECO_RESULTS)/6_final.odb $(SPARE_PLAN) FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(SPARE_PLAN) spare/spare_place.tcl \
	    $(HOLD_SCRIPTS) $(FINISH_SCRIPTS),$(SPARE_TRUNK_KEEP))

$(SPARE_RESULTS)/6_final.def: $(FLOW_STAMPS)/$(SPARE_VARIANT).sha256
	rm -rf $(SPARE_RESULTS) $(SPARE_REPORTS)
	mkdir -p $(SPARE_RESULTS) $(SPARE_REPORTS)
	cp $(ECO_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_0_frozen.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_0_frozen.sdc
	$(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/spare/spare_place.tcl RUN_LOG_NAME_STEM=6_0_spare \
	    SPARE_PLAN=$(CURDIR)/$(SPARE_PLAN) SPARE_TRUNK_KEEP=$(SPARE_TRUNK_KEEP)
	$(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/hold_route.tcl RUN_LOG_NAME_STEM=6_0_hold_route \
	    HOLD_DEF=$(SPARE_RESULTS)/6_0_placed.def HOLD_NETS=$(SPARE_RESULTS)/spare_nets.txt \
	    HOLD_OUTPUT=$(SPARE_RESULTS)/6_0_routed.def HOLD_REPORTS=$(SPARE_REPORTS)
	$(PYTHON) scripts/def_splice.py --base $(SPARE_RESULTS)/6_0_placed.def --routed $(SPARE_RESULTS)/6_0_routed.def \
	    --nets $(SPARE_RESULTS)/spare_nets.txt --output $(SPARE_RESULTS)/6_1_fill.def
	$(SPARE_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/def_to_db.tcl RUN_LOG_NAME_STEM=6_1_def_to_db \
	    DB_DEF=$(SPARE_RESULTS)/6_1_fill.def DB_OUTPUT=$(SPARE_RESULTS)/6_1_fill.odb
	cp $(SPARE_RESULTS)/6_0_frozen.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_FLOW_MAKE) do-6_report
	$(PYTHON) scripts/spare_plan.py --measure --def $@ --cell-keep $(SPARE_TRUNK_KEEP) --summary $(SPARE_DIR)/measured.tsv

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.def
	$(SPARE_FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@

spare-layout: $(SPARE_FINAL)

.PHONY: spare-plan spare-layout

# SIGN-OFF
# The spare stage is signed off against ECO 1's patched synthesis, with the own checks on its database.
SPARE_CONFIG      := signoff/$(TOP)_$(SPARE_VARIANT).toml
SPARE_SIGNOFF_DIR := build/signoff-$(SPARE_VARIANT)
SPARE_OWN          = $(MAKE) --no-print-directory own OWN_DIR=build/own-$(SPARE_VARIANT) \
	OWN_RESULTS=$(patsubst $(CURDIR)/%,%,$(SPARE_RESULTS)) OWN_SPEF_DIR=$(SPARE_SIGNOFF_DIR)/parasitics \
	OWN_FLOORPLAN_DEF=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/2_floorplan.def \
	OWN_PLACED_DEF=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS))/3_place.def \
	OWN_DESIGN=$(ECO_DESIGN) RTL_FILES="$(ECO_RTL_FILES)" \
	OWN_POWER_RUN_idle="$(OWN_POWER_RUN_idle) $(ECO_CASES)" OWN_POWER_RUN_full="$(OWN_POWER_RUN_full) $(ECO_CASES)"

spare-signoff: $(ECO_NETLIST) $(SPARE_FINAL) $(ECO_DESIGN) layout-views signoff/$(TOP).power.toml
	signoff run $(SPARE_CONFIG) -j $(THREADS) --out $(SPARE_SIGNOFF_DIR) $(SIGNOFF_RECORD); status=$$?; \
	    $(SPARE_OWN) || status=1; exit $$status

spare-own:
	$(SPARE_OWN)

.PHONY: spare-signoff spare-own
