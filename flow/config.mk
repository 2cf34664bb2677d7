export DESIGN_NAME     = godetia_cgp
export DESIGN_NICKNAME = godetia_cgp
export PLATFORM        = sky130hd

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR     := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR       ?= $(PROJECT_DIR)/build/flow/views

# INPUTS
# flow.mk copies the netlist and the SDC into the results folder, so the flow
# starts at its 1_synth step.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/godetia_cgp.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES AND MACROS
SC_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_512     = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_256     = sky130_sram_1kbyte_1rw1r_32x256_8

# The SRAM views are run-time copies made by flow.mk. The one typical view
# serves both corners under a library name of its own for each, since a name
# read twice is skipped and would leave the fast corner without the macros.
SRAM_LIBS_SLOW = $(VIEWS_DIR)/$(SRAM_512)_slow.lib $(VIEWS_DIR)/$(SRAM_256)_slow.lib
SRAM_LIBS_FAST = $(VIEWS_DIR)/$(SRAM_512)_fast.lib $(VIEWS_DIR)/$(SRAM_256)_fast.lib

export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM_512).lef $(VIEWS_DIR)/$(SRAM_256).lef
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_512).gds \
                         $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_256).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS_SLOW)
export FAST_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS_FAST)
export LIB_FILES       = $(SLOW_LIB_FILES)

# FLOORPLAN
# Die and core are derived from the netlist's area by outline.tcl until the
# outline is frozen; then outline.mk holds them.
export OUTLINE_FROZEN       ?= 1
export FLOORPLAN_UTILIZATION = 45
export DIE_ASPECT_RATIO      = 5
export DIE_MARGIN_MIN        = 10
export CORE_WEST_MARGIN      = 10
export MACRO_TOP_PITCH       = 6.9
export MACRO_TOP_OFFSET_MIN  = 0.7
export MACRO_TOP_OFFSET_MAX  = 1.2
export CENTRE_WIDTH_SHARE    = 0.28
export MACRO_KEEPOUT         = 5
export MACRO_PIN_CHANNEL     = 40
export REGION_LANE           = 20

# The stock macro step still runs its placer after macros.tcl. It leaves the
# fixed macros alone but keeps cells off them by this halo.
export MACRO_PLACE_HALO      = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)

ifeq ($(OUTLINE_FROZEN),1)
include $(FLOW_DIR)/outline.mk
endif

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/clock_taps.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/power_sources.tcl

# POWER GRID
# Cell power is the placed design's vectorless figure at ss (10% activity,
# clock gates open) until the workload run measures it. The macros draw
# 5 mW per 512x32 and 3.5 mW per 256x32.
export SUPPLY_VOLTAGE      = 1.60
export IR_BUDGET_PCT       = 2.0
export IR_STRAP_SHARE      = 0.5
export CELL_POWER_MW       = 72
export MACRO_POWER_MW      = 39
export STRAP_PITCH         = 180

# PLACEMENT
# Timing-driven only. With layout revision 5's netlist the routability and
# timing modes together spread the cells over the whole band (run 040: final
# HPWL 3.90 m against 3.12 m for revision 4), which lengthened the clock trunk
# and leaves. Either mode alone placed it at 2.86 to 2.95 m, and without the
# routability mode the placement repairs to no failing path and a trial global
# route overflows less than revision 4's placement (run 040's record).
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/spare_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/spare_fix.tcl
export SCAN_CHAINS            = 8
export SCAN_CAMERA_CHAIN      = 7

# SPARE CELLS
# Clusters are planned on the globally placed design and kept this far from
# the clock trunks' rows (um): a cluster's centre, and each of its cells.
export SPARE_CLUSTER_KEEP     = 20
export SPARE_TRUNK_KEEP       = 5
export SPARE_CLUSTERS         = chan0 5 chan1 5 chan2 4 chan3 5 matcher 14 tracker 10 centre 4

# ROUTING LAYERS
# met5 carries the supply straps only.
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

# LATER STAGES
# Each stage after placement keeps its settings in a file of its own, so that
# make redoes only that stage and the ones after it when they change.
include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/route.mk
