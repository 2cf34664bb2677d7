# LAYOUT
# The router's executable (OPENROAD_EXE) comes from the tools include. Each
# run works in its own folder, build/flow/$(FLOW_RUN).

FLOW_RUN      ?= base
FLOW_THREADS  ?= 8
FLOW_CONFIG    = $(CURDIR)/flow/config.mk
FLOW_WORK      = $(CURDIR)/build/flow/$(FLOW_RUN)
FLOW_RESULTS   = $(FLOW_WORK)/results/sky130hd/godetia_cgp/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/sky130hd/godetia_cgp/base
FLOW_STAMPS    = $(FLOW_WORK)/stamps
FLOW_VIEWS     = $(CURDIR)/build/flow/views
FLOW_POWER_SOURCES = $(FLOW_RESULTS)/power_sources.toml
FLOW_NETLIST  ?= $(CURDIR)/$(or $(SYNTH_NETLIST),build/synth/godetia_cgp.v)
FLOW_SDC      ?= $(CURDIR)/constraints/func.sdc
PICTURE_EXE   ?= openroad
PYTHON_EXE    ?= python3

# The files that sign-off reads from the last stage.
FLOW_FINAL     = $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds

SRAM_VIEWS_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW_FILES   = $(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name).lef \
	$(FLOW_VIEWS)/$(name)_slow.lib $(FLOW_VIEWS)/$(name)_fast.lib)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) VIEWS_DIR=$(FLOW_VIEWS)
FLOW_SCRIPT = $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

# Each stage has a stamp with the checksums of its scripts, its settings and
# the database it starts from. A stage is redone when its stamp changes, so
# an edit redoes it and a touch or a fresh checkout does not.
FLOORPLAN_SCRIPTS = $(addprefix flow/,config.mk outline.tcl geometry.tcl pins.tcl scan_swap.tcl macros.tcl \
	regions.tcl tapcell.tcl clock_taps.tcl pdn.tcl power_sources.tcl)
PLACE_SCRIPTS     = $(addprefix flow/,config.mk geometry.tcl scan_stitch.tcl region_members.tcl post_resize.tcl \
	port_buffers.tcl conb_padding.tcl spare_place.tcl spare_fix.tcl) scripts/spare_plan.py
CTS_SCRIPTS       = $(addprefix flow/,clock.mk geometry.tcl conb_padding.tcl clock_trunk.tcl clock_leaf_gates.tcl \
	clock_pad.tcl clock_regions.tcl cts_repair.tcl report_clock.tcl)
ROUTE_SCRIPTS     = $(addprefix flow/,route.mk clock.mk conb_padding.tcl global_route_setup.tcl spare_hold.tcl global_route_post.tcl \
	clock_pad.tcl clock_regions.tcl report_clock.tcl geometry.tcl)
ECO_SCRIPTS       = $(addprefix flow/,route.mk clock.mk eco.tcl extract.tcl conb_padding.tcl global_route_setup.tcl \
	geometry.tcl clock_regions.tcl clock_pad.tcl clock_pairs.tcl spare_hold.tcl spare_release.tcl hold_route.tcl \
	def_to_db.tcl) scripts/def_splice.py
REPORT_SCRIPTS    = $(addprefix flow/,extract.tcl report_route.tcl report_clock.tcl clock_regions.tcl geometry.tcl)
FINISH_SCRIPTS    = $(addprefix flow/,route.mk gds_pins.py)

.PHONY: floorplan place cts route global-route eco finish check-floorplan check-place picture pictures outline-freeze \
	layout-views report-route

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/place_timing.rpt
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_FINAL) $(FLOW_RESULTS)/6_final.v $(FLOW_REPORTS)/route_timing.rpt

# SRAM VIEWS
# Run-time copies. The Liberty loses the 0.04 ns slew limit on the address and
# mask pins, which no cell meets. The LEF gets an antenna gate area on every
# input pin, since the kit's LEF has none and the antenna check would pass
# unprotected nets.
layout-views: $(SRAM_VIEW_FILES)

$(FLOW_VIEWS)/%.lef: $(SRAM_VIEWS_SOURCE)/lef/%.lef
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(FLOW_VIEWS)/%_slow.lib: $(SRAM_VIEWS_SOURCE)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\)_lib)/library (\1_slow_lib)/' $< > $@

$(FLOW_VIEWS)/%_fast.lib: $(SRAM_VIEWS_SOURCE)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\(.*\)_lib)/library (\1_fast_lib)/' $< > $@

# INPUTS
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

# FLOORPLAN
# Die, macros, pins, scan flops, regions, taps, clock taps and power grid. The
# make calls of the stock flow run their steps unconditionally; this file
# decides when.
$(FLOW_STAMPS)/floorplan.sha256: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(SRAM_VIEW_FILES) FORCE
	$(call stamp,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(SRAM_VIEW_FILES) $(FLOORPLAN_SCRIPTS),)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set; the tools include names the router))
	$(FLOW_MAKE) do-1_synth do-floorplan

# The power grid step writes the supply feed points beside the floorplan.
$(FLOW_POWER_SOURCES): $(FLOW_RESULTS)/2_floorplan.odb ;

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	$(call FLOW_SCRIPT,export_def.tcl,2_export_def) EXPORT_STAGE=2_floorplan

outline-freeze: $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/outline.mk flow/outline.mk

# PLACEMENT
# Timing-driven global placement, scan stitched by location, repair and
# detailed placement.
$(FLOW_STAMPS)/place.sha256: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS),)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha256
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	$(call FLOW_SCRIPT,export_def.tcl,3_export_def) EXPORT_STAGE=3_place

$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(call FLOW_SCRIPT,report_place.tcl,3_report_place)

# CLOCK TREE
# Our trunk, the trees below the taps, padding, then timing repair against the
# built tree. cts_clock.rpt has the figures of each region.
$(FLOW_STAMPS)/cts.sha256: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS),)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha256
	$(FLOW_MAKE) do-cts

# ROUTING
# Global route with antenna repair, detailed route and fill cells.
$(FLOW_STAMPS)/route.sha256: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS),)

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.sha256
	$(FLOW_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell

# Clock trials are judged at global routing, before the detailed route.
global-route: $(FLOW_STAMPS)/route.sha256
	$(FLOW_MAKE) do-5_1_grt

# ECO
# The last setup, hold and skew misses of the extracted design are repaired
# on the routed database, in the functional mode and then in scan shift. A
# round with nothing failing copies its database through unchanged. Paired
# trunk stages, where built, are joined after the last repair. The spares'
# tie nets are routed last, with every other net held, once the blockages
# over the spares are gone.
$(FLOW_STAMPS)/eco.sha256: $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS) constraints/shift.sdc,)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco.sha256
	cp $(CURDIR)/constraints/shift.sdc $(FLOW_RESULTS)/shift.sdc
	$(call FLOW_SCRIPT,extract.tcl,5_4_extract) EXTRACT_STAGE=5_3_fillcell EXTRACT_SDC=5_1_grt.sdc
	$(call FLOW_SCRIPT,eco.tcl,5_4_eco) ECO_MODE=func ECO_INPUT=5_3_fillcell ECO_SDC=5_1_grt.sdc ECO_OUTPUT=5_4_eco
	$(call FLOW_SCRIPT,extract.tcl,5_5_extract) EXTRACT_STAGE=5_4_eco EXTRACT_SDC=5_4_eco.sdc
	$(call FLOW_SCRIPT,eco.tcl,5_5_eco_shift) ECO_MODE=shift ECO_INPUT=5_4_eco ECO_SDC=shift.sdc ECO_OUTPUT=5_5_eco_shift
	$(call FLOW_SCRIPT,clock_pairs.tcl,5_6_clock_pairs) PAIR_INPUT=5_5_eco_shift PAIR_OUTPUT=5_6_clock_pairs
	$(call FLOW_SCRIPT,spare_release.tcl,5_6_spare_release) SPARE_INPUT=5_6_clock_pairs SPARE_OUTPUT=5_6_spare_held
	$(call FLOW_SCRIPT,hold_route.tcl,5_6_spare_route) HOLD_DEF=$(FLOW_RESULTS)/5_6_spare_held.def \
		HOLD_NETS=$(FLOW_RESULTS)/spare_nets.txt HOLD_OUTPUT=$(FLOW_RESULTS)/5_6_spare_routed.def HOLD_REPORTS=$(FLOW_REPORTS)
	$(PYTHON_EXE) scripts/def_splice.py --base $(FLOW_RESULTS)/5_6_spare_held.def \
		--routed $(FLOW_RESULTS)/5_6_spare_routed.def --nets $(FLOW_RESULTS)/spare_nets.txt --output $(FLOW_RESULTS)/5_6_spare.def
	$(call FLOW_SCRIPT,def_to_db.tcl,5_6_def_to_db) DB_DEF=$(FLOW_RESULTS)/5_6_spare.def DB_OUTPUT=$(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_5_eco_shift.sdc $(FLOW_RESULTS)/5_route.sdc

# FINISH
# Final database, DEF, netlist and SPEF, then the GDS. Streamed from the
# results folder, where the generated .lyt finds its LEF files. The pin
# shapes are then copied from datatype 16 to 20, where a wire of the chip
# would otherwise stop short of them.
$(FLOW_STAMPS)/finish.sha256: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$(FLOW_RESULTS)/5_route.odb $(FINISH_SCRIPTS),)

$(FLOW_RESULTS)/6_final.def: $(FLOW_STAMPS)/finish.sha256
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $@

# ROUTED REPORTS
# Extracted timing at both corners, the clock regions, antennas, router DRC
# and wire length of the final database.
report-route: $(FLOW_REPORTS)/route_timing.rpt

$(FLOW_REPORTS)/route_timing.rpt: $(FLOW_RESULTS)/6_final.def $(REPORT_SCRIPTS)
	$(call FLOW_SCRIPT,extract.tcl,6_extract) EXTRACT_STAGE=6_final EXTRACT_SDC=6_final.sdc
	$(call FLOW_SCRIPT,report_route.tcl,6_report_route)

# CHECKS AND PICTURES
# check-place fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal placement or an unconnected supply.
CHECK_FUNC_SDC  ?= $(CURDIR)/constraints/func.sdc
CHECK_SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc

check-place: $(FLOW_RESULTS)/3_place.odb
	$(call FLOW_SCRIPT,check_place.tcl,3_check_place_func) \
		CHECK_PLACE_SDC=$(CHECK_FUNC_SDC) CHECK_PLACE_UNTIMED=$(FLOW_REPORTS)/untimed_func.txt
	$(call FLOW_SCRIPT,check_place.tcl,3_check_place_shift) \
		CHECK_PLACE_SDC=$(CHECK_SHIFT_SDC) CHECK_PLACE_UNTIMED=$(FLOW_REPORTS)/untimed_shift.txt
	@sort $(FLOW_REPORTS)/untimed_func.txt > $(FLOW_REPORTS)/untimed_func.sorted
	@sort $(FLOW_REPORTS)/untimed_shift.txt > $(FLOW_REPORTS)/untimed_shift.sorted
	@comm -12 $(FLOW_REPORTS)/untimed_func.sorted $(FLOW_REPORTS)/untimed_shift.sorted > $(FLOW_REPORTS)/untimed.txt
	@if [ -s $(FLOW_REPORTS)/untimed.txt ]; then echo "Endpoints that no mode times:"; cat $(FLOW_REPORTS)/untimed.txt; exit 1; fi
	@echo "Every endpoint is timed in some mode"



PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef

check-floorplan: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def \
		--floorplan-def $(FLOW_RESULTS)/2_floorplan.def --config flow/config.mk \
		--lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
		$(foreach name,$(SRAM_NAMES),--lef $(FLOW_VIEWS)/$(name).lef)

picture: $(FLOW_WORK)/godetia_cgp_placed.png

$(FLOW_WORK)/godetia_cgp_placed.png: $(FLOW_RESULTS)/3_place.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$@ VIEWS_DIR=$(FLOW_VIEWS) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit flow/picture.tcl

# The pictures in doc/ are committed: the placed layout and the routed one,
# which the README shows.
pictures: doc/layout_placed.png doc/layout.png

doc/layout_placed.png: $(FLOW_RESULTS)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ VIEWS_DIR=$(FLOW_VIEWS) \
		QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit flow/picture.tcl

doc/layout.png: $(FLOW_RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(CURDIR)/$@ VIEWS_DIR=$(FLOW_VIEWS) PICTURE_ROUTED=1 \
		QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit flow/picture.tcl
