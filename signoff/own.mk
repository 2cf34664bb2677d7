include tools/sim.mk

# SETTINGS
# OWN_STAGE=place or OWN_STAGE=cts measures an earlier layout of the flow run, with parasitics estimated from
# placement in place of the sign-off extraction.
OWN_STAGE   ?= final
OWN_DIR     := build/own
OWN_WORK    ?= $(OWN_DIR)/$(OWN_STAGE)
OWN_THREADS := 4
OWN_PYTHON  := $(or $(PYTHON),python3)

# LAYOUT
# The layout is taken as it lies. A path relative to the checkout keeps make from rebuilding it through the
# layout's own rules, which name it by its full path.
OWN_RESULTS       ?= $(patsubst $(CURDIR)/%,%,$(or $(FLOW_RESULTS),build/flow/base/results/sky130hd/godetia_cgp/base))
own_stage_def      = $(OWN_RESULTS)/$(if $(filter place,$(1)),3_place,$(if $(filter cts,$(1)),4_cts,6_final)).def
OWN_DEF           ?= $(call own_stage_def,$(OWN_STAGE))
OWN_FLOORPLAN_DEF ?= $(OWN_RESULTS)/2_floorplan.def
OWN_PLACED_DEF    ?= $(OWN_RESULTS)/3_place.def

OWN_VIEWS := $(patsubst $(CURDIR)/%,%,$(or $(FLOW_VIEWS),build/flow/views))
OWN_LEFS  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
             $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
             $(foreach name,$(SRAMS),$(OWN_VIEWS)/$(name).lef)
OWN_RC_SETTINGS := $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# CORNERS AND PARASITICS
# The power corner is the one that the locked limits give.
OWN_KIT          := $(PDK_ROOT)/sky130A/libs.ref
OWN_SLOW_CORNER  := ss_100C_1v60
OWN_FAST_CORNER  := ff_n40C_1v95
OWN_POWER_CORNER := $(shell $(OWN_PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/godetia_cgp.limits.toml", "rb"))["power"]["corner"])')
own_liberty       = $(OWN_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
                    $(foreach name,$(SRAMS),$(OWN_KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)

ifeq ($(OWN_STAGE),final)
OWN_SPEF_DIR ?= build/signoff-all/parasitics
OWN_SPEF_$(OWN_SLOW_CORNER) ?= $(OWN_SPEF_DIR)/$(OWN_SLOW_CORNER).spef
OWN_SPEF_$(OWN_FAST_CORNER) ?= $(OWN_SPEF_DIR)/$(OWN_FAST_CORNER).spef
endif

OWN_SDC := $(or $(FUNC_SDC),constraints/func.sdc)
OPENROAD_OWN := openroad -no_init -threads $(OWN_THREADS) -exit

# SIMULATION INPUTS
OWN_CELL_MODELS := $(OWN_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(OWN_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
OWN_SRAM_MODELS := $(foreach name,$(SRAMS),tb/models/$(name).sv)
OWN_DESIGN      ?= design.json
OWN_BENCH_FILES := $(shell $(OWN_PYTHON) -c 'import json; print(" ".join(json.load(open("$(OWN_DESIGN)"))["bench"]["files"]))')
OWN_PERIOD      := +period_ns=$(shell $(OWN_PYTHON) -c 'import json; print(json.load(open("$(OWN_DESIGN)"))["clocks"][0]["period_ns"])')
OWN_NETLIST     := $(OWN_WORK)/netlist/godetia_cgp.v
OWN_SIM_TIMEOUT := 3600

$(OWN_NETLIST): $(OWN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	env NETLIST_LEFS="$(OWN_LEFS)" NETLIST_DEF=$(OWN_DEF) NETLIST_OUTPUT=$@ \
	    $(OPENROAD_OWN) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }
	@grep "^Netlist" $(@D)/netlist.log

# CLOCK TABLE
define own_clock_arrivals
$(OWN_WORK)/clock/$(1).tsv: $(OWN_DEF) $(OWN_SDC) scripts/clock_arrivals.tcl $(OWN_SPEF_$(1))
	@mkdir -p $$(@D)
	env CLOCK_CORNER=$(1) CLOCK_OUTPUT=$$@ CLOCK_DEF=$(OWN_DEF) CLOCK_SDC="$(OWN_SDC)" CLOCK_LEFS="$(OWN_LEFS)" \
	    CLOCK_LIBERTY="$(call own_liberty,$(1))" CLOCK_SPEF="$(OWN_SPEF_$(1))" CLOCK_RC_SETTINGS=$(OWN_RC_SETTINGS) \
	    $(OPENROAD_OWN) scripts/clock_arrivals.tcl > $$(@D)/$(1).log 2>&1 || { tail -n 20 $$(@D)/$(1).log; exit 1; }
	@grep "^Clock network" $$(@D)/$(1).log
endef
$(eval $(call own_clock_arrivals,$(OWN_SLOW_CORNER)))
$(eval $(call own_clock_arrivals,$(OWN_FAST_CORNER)))

own-clock-table: $(OWN_WORK)/clock/$(OWN_SLOW_CORNER).tsv $(OWN_WORK)/clock/$(OWN_FAST_CORNER).tsv scripts/clock_table.py
	$(OWN_PYTHON) scripts/clock_table.py --slow $< --fast $(word 2,$^) --output $(OWN_DIR)/clock_table.rst

# IDLE-TO-FULL POWER RATIO
# A first pass of each run finds its window, and a second pass of the same run writes the activity there.
OWN_POWER_RUN_idle := +test=stop +seed=6
OWN_POWER_RUN_full := +test=workload +seed=1
OWN_POWER := $(OWN_WORK)/power

$(OWN_POWER)/files.f: $(OWN_NETLIST) $(OWN_DESIGN) $(OWN_BENCH_FILES) $(OWN_SRAM_MODELS) scripts/power_ratio.py
	$(OWN_PYTHON) scripts/power_ratio.py prepare --design $(OWN_DESIGN) --netlist $< --output-dir $(@D) \
	    --run "$(OWN_POWER_RUN_idle)" --run "$(OWN_POWER_RUN_full)" --cells $(OWN_CELL_MODELS) --models $(OWN_SRAM_MODELS)

$(OWN_POWER)/%.first.log: $(OWN_POWER)/files.f tools/sim.mk
	timeout $(OWN_SIM_TIMEOUT) $(call own_sim,$<,cgp_power_tb,$(OWN_POWER_RUN_$*) $(OWN_PERIOD)) > $@.new 2>&1 || \
	    { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(OWN_POWER)/%.window: $(OWN_POWER)/%.first.log
	$(OWN_PYTHON) scripts/power_ratio.py window --kind $* --log $< --output $@

$(OWN_POWER)/%.vcd: $(OWN_POWER)/%.window $(OWN_POWER)/files.f
	timeout $(OWN_SIM_TIMEOUT) $(call own_sim,$(OWN_POWER)/files.f,cgp_power_tb,$(OWN_POWER_RUN_$*) $(OWN_PERIOD) \
	    $$(cat $<) +dump_file=$@) > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(OWN_POWER)/%.power: $(OWN_POWER)/%.vcd $(OWN_SDC) scripts/power_report.tcl $(OWN_SPEF_$(OWN_POWER_CORNER))
	env POWER_OUTPUT=$@ POWER_DEF=$(OWN_DEF) POWER_SDC="$(OWN_SDC)" POWER_LEFS="$(OWN_LEFS)" \
	    POWER_LIBERTY="$(call own_liberty,$(OWN_POWER_CORNER))" POWER_SPEF="$(OWN_SPEF_$(OWN_POWER_CORNER))" \
	    POWER_RC_SETTINGS=$(OWN_RC_SETTINGS) POWER_SCOPE=cgp_power_tb/bench/dut POWER_VCD=$< \
	    $(OPENROAD_OWN) scripts/power_report.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

own-power: $(OWN_POWER)/idle.power $(OWN_POWER)/full.power scripts/power_ratio.py
	$(OWN_PYTHON) scripts/power_ratio.py table --corner $(OWN_POWER_CORNER) --output $(OWN_DIR)/power_ratio.rst \
	    --idle $(OWN_POWER)/idle.power --idle-log $(OWN_POWER)/idle.vcd.log --idle-window $(OWN_POWER)/idle.window \
	    --full $(OWN_POWER)/full.power --full-log $(OWN_POWER)/full.vcd.log --full-window $(OWN_POWER)/full.window

# FOUR-STATE CONTROL OUTPUTS
# One run of the bench on the RTL and on the netlist. A simulator error still leaves a log to judge.
OWN_FOURSTATE_RUN := +test=resets +seed=8

$(OWN_DIR)/fourstate/rtl/files.f: $(OWN_DESIGN) $(RTL_FILES) $(OWN_BENCH_FILES) $(OWN_SRAM_MODELS) scripts/fourstate_check.py
	$(OWN_PYTHON) scripts/fourstate_check.py prepare --design $(OWN_DESIGN) --output-dir $(@D) \
	    --cells $(OWN_CELL_MODELS) --models $(OWN_SRAM_MODELS)

$(OWN_WORK)/fourstate/netlist/files.f: $(OWN_NETLIST) $(OWN_DESIGN) $(OWN_BENCH_FILES) $(OWN_SRAM_MODELS) \
		scripts/fourstate_check.py
	$(OWN_PYTHON) scripts/fourstate_check.py prepare --design $(OWN_DESIGN) --netlist $< --output-dir $(@D) \
	    --cells $(OWN_CELL_MODELS) --models $(OWN_SRAM_MODELS)

%/fourstate.log: %/files.f tools/sim.mk
	timeout $(OWN_SIM_TIMEOUT) $(call own_sim,$<,cgp_xcheck_tb,$(OWN_FOURSTATE_RUN) $(OWN_PERIOD)) > $@ 2>&1; \
	    echo "simulator exit $$?" >> $@

own-fourstate: $(OWN_DIR)/fourstate/rtl/fourstate.log $(OWN_WORK)/fourstate/netlist/fourstate.log
	$(OWN_PYTHON) scripts/fourstate_check.py judge --run rtl=$< --run netlist=$(word 2,$^)

# SCAN SHIFT
$(OWN_WORK)/scan/chains.args: $(OWN_DEF) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(OWN_PYTHON) scripts/scan_chains.py trace --def $< --plusargs $@

$(OWN_WORK)/scan/files.f: $(OWN_NETLIST) tb/scan/cgp_scan_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $^ > $@

$(OWN_WORK)/scan/shift.log: $(OWN_WORK)/scan/files.f $(OWN_WORK)/scan/chains.args tools/sim.mk
	timeout $(OWN_SIM_TIMEOUT) $(call own_sim,$<,cgp_scan_tb,$$(cat $(word 2,$^)) +seed=1) > $@ 2>&1; \
	    echo "simulator exit $$?" >> $@

own-scan: $(OWN_WORK)/scan/shift.log
	$(OWN_PYTHON) scripts/scan_chains.py judge --log $<

# SCAN UNLOAD AFTER RESET
# Reset levels come from the synthesis netlist that the layout started from, and the settings registers
# from the register map. OWN_SCAN_RESET_EXPECT="NAME=VALUE ..." replaces a register's value, as for a
# layout revision that stores it otherwise. The stamp reruns the expectations when it changes.
OWN_SYNTH_NETLIST     ?= $(OWN_RESULTS)/1_2_yosys.v
OWN_REGISTER_MAP      := doc/interface.rst
OWN_SCAN_RESET_EXPECT ?=
OWN_SCAN_RESET        := $(OWN_WORK)/scan_reset

$(OWN_SCAN_RESET)/settings.sha256: FORCE
	$(call stamp,$(OWN_REGISTER_MAP),$(OWN_SYNTH_NETLIST) $(OWN_SCAN_RESET_EXPECT))

$(OWN_SCAN_RESET)/expected.txt: $(OWN_DEF) $(OWN_SYNTH_NETLIST) $(OWN_SCAN_RESET)/settings.sha256 \
		scripts/scan_reset.py scripts/scan_chains.py
	$(OWN_PYTHON) scripts/scan_reset.py expect --def $(OWN_DEF) --synthesis $(OWN_SYNTH_NETLIST) \
	    --registers $(OWN_REGISTER_MAP) $(addprefix --expect ,$(OWN_SCAN_RESET_EXPECT)) --output $@

$(OWN_SCAN_RESET)/files.f: $(OWN_NETLIST) tb/scan_reset/cgp_scan_reset_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $^ > $@

$(OWN_SCAN_RESET)/unload.log: $(OWN_SCAN_RESET)/files.f $(OWN_SCAN_RESET)/expected.txt tools/sim.mk
	timeout $(OWN_SIM_TIMEOUT) $(call own_sim,$<,cgp_scan_reset_tb,+expected=$(word 2,$^)) > $@ 2>&1; \
	    echo "simulator exit $$?" >> $@

own-scan-reset: $(OWN_SCAN_RESET)/unload.log $(OWN_SCAN_RESET)/expected.txt
	$(OWN_PYTHON) scripts/scan_reset.py judge --log $< --expected $(word 2,$^)

.PHONY: own-scan-reset

# WRITE-SIDE GATES
# The bench sees only the ports, where a write-side gate that never closes looks like one that works. A
# monitor around the bench's stop run counts each gate's closed stretches and wakes on the RTL.
OWN_WAKE_RUN := +test=stop +seed=6

$(OWN_DIR)/wake/files.f: $(OWN_DESIGN) $(RTL_FILES) $(OWN_BENCH_FILES) $(OWN_SRAM_MODELS) tb/wake/cgp_wake_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(RTL_FILES) $(OWN_BENCH_FILES) tb/wake/cgp_wake_tb.sv > $@

$(OWN_DIR)/wake/stop.log: $(OWN_DIR)/wake/files.f tools/sim.mk
	timeout $(OWN_SIM_TIMEOUT) $(call own_sim,$<,cgp_wake_tb,$(OWN_WAKE_RUN) $(OWN_PERIOD)) > $@ 2>&1; \
	    echo "simulator exit $$?" >> $@

own-wake: $(OWN_DIR)/wake/stop.log
	@grep "write-side gate closed\|ERROR" $< | head -n 20
	@if grep -q "^BENCH PASS" $< && grep -qx "simulator exit 0" $< && \
	    [ "$$(grep -c '^FIGURE wake_count_ch[0-3] [1-9]' $<)" -eq 4 ]; then echo "WAKE PASS"; \
	    else echo "WAKE FAIL, see $<"; exit 1; fi

# UTILIZATION
# The outline is compared with flow/outline.mk once it is frozen.
OWN_GROWTH_MAX := 10

own-utilization: $(OWN_FLOORPLAN_DEF) $(sort $(OWN_PLACED_DEF) $(OWN_DEF)) scripts/utilization.py
	$(OWN_PYTHON) scripts/utilization.py --floorplan-def $(OWN_FLOORPLAN_DEF) \
	    --def place=$(OWN_PLACED_DEF) $(if $(filter-out $(OWN_PLACED_DEF),$(OWN_DEF)),--def $(OWN_STAGE)=$(OWN_DEF)) \
	    $(foreach lef,$(OWN_LEFS),--lef $(lef)) --config flow/config.mk $(patsubst %,--config %,$(wildcard flow/outline.mk)) \
	    --growth-max $(OWN_GROWTH_MAX)

# ALL
# Every check runs, and the target fails if any of them did.
OWN_CHECKS := clock-table power fourstate scan scan-reset wake utilization spares

own:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check || failed="$$failed $$check"; done; \
	    if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; echo "OWN CHECKS PASS"

.PHONY: own own-clock-table own-power own-fourstate own-scan own-wake own-utilization
.SECONDARY: $(foreach kind,idle full,$(addprefix $(OWN_POWER)/$(kind).,first.log window vcd))
