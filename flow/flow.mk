# LAYOUT
# The router's executable (OPENROAD_EXE) comes from the tools include. Each
# run works in its own folder, build/flow/$(FLOW_RUN).

FLOW_RUN      ?= base
FLOW_THREADS  ?= 8
FLOW_CONFIG    = $(CURDIR)/flow/config.mk
FLOW_WORK      = $(CURDIR)/build/flow/$(FLOW_RUN)
FLOW_RESULTS   = $(FLOW_WORK)/results/sky130hd/godetia_cgp/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/sky130hd/godetia_cgp/base
FLOW_VIEWS     = $(CURDIR)/build/flow/views
FLOW_POWER_SOURCES = $(FLOW_RESULTS)/power_sources.toml
FLOW_NETLIST  ?= $(CURDIR)/$(or $(SYNTH_NETLIST),build/synth/godetia_cgp.v)
FLOW_SDC      ?= $(CURDIR)/constraints/func.sdc
PICTURE_EXE   ?= openroad

SRAM_VIEWS_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW_FILES   = $(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name).lef \
	$(FLOW_VIEWS)/$(name)_slow.lib $(FLOW_VIEWS)/$(name)_fast.lib)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) VIEWS_DIR=$(FLOW_VIEWS)

FLOORPLAN_SCRIPTS = $(addprefix flow/,config.mk outline.tcl geometry.tcl pins.tcl scan_swap.tcl macros.tcl \
	regions.tcl tapcell.tcl pdn.tcl power_sources.tcl)
PLACE_SCRIPTS     = $(addprefix flow/,scan_stitch.tcl region_members.tcl)

.PHONY: floorplan place check-floorplan check-place picture outline-freeze layout-views

floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/place_timing.rpt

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
# Die, macros, pins, scan flops, regions, taps and power grid. The make calls
# of the stock flow run their steps unconditionally; this file decides when.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
		$(SRAM_VIEW_FILES) $(FLOORPLAN_SCRIPTS)
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set; the tools include names the router))
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/export_def.tcl RUN_LOG_NAME_STEM=2_export_def \
		EXPORT_STAGE=2_floorplan

outline-freeze: $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/outline.mk flow/outline.mk

# PLACEMENT
# Timing-driven global placement, scan stitched by location, repair and
# detailed placement.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/export_def.tcl RUN_LOG_NAME_STEM=3_export_def \
		EXPORT_STAGE=3_place

$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# CHECKS AND PICTURE
# check-place fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal placement or an unconnected supply.
check-place: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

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
