# UNIT BENCHES
# Each bench runs in the simulator of the own checks and passes on its own pass line with exit 0. A missing
# tool, file or pass line, or a run past the time limit, fails.
UNIT_DIR     := build/unit
UNIT_TIMEOUT := 300
UNIT_CELLS   := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

UNIT_FILES_clear     := $(UNIT_CELLS) rtl/cgp_sync.sv rtl/cgp_clock_gate.sv rtl/cgp_regs.sv rtl/cgp_phase.sv \
                        tb/unit/cgp_clear_tb.sv
UNIT_FILES_threshold := $(UNIT_CELLS) rtl/cgp_sync.sv rtl/cgp_clock_gate.sv rtl/cgp_regs.sv \
                        tb/unit/cgp_threshold_tb.sv
UNIT_PASS_clear      := CLEAR BENCH PASS
UNIT_PASS_threshold  := THRESHOLD BENCH PASS

define unit_bench
unit-$(1): tools/sim.mk
	@mkdir -p $(UNIT_DIR)/$(1)
	printf '%s\n' $(UNIT_FILES_$(1)) > $(UNIT_DIR)/$(1)/files.f
	timeout $(UNIT_TIMEOUT) $$(call own_sim,$(UNIT_DIR)/$(1)/files.f,cgp_$(1)_tb,) > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	    echo "simulator exit $$$$?" >> $(UNIT_DIR)/$(1)/run.log
	@grep -h "ERROR\|checks\|checked" $(UNIT_DIR)/$(1)/run.log | head -n 20
	@if grep -qx "$(UNIT_PASS_$(1))" $(UNIT_DIR)/$(1)/run.log && grep -qx "simulator exit 0" $(UNIT_DIR)/$(1)/run.log; \
	    then echo "UNIT $(1) PASS"; else echo "UNIT $(1) FAIL, see $(UNIT_DIR)/$(1)/run.log"; exit 1; fi
endef
$(eval $(call unit_bench,clear))
$(eval $(call unit_bench,threshold))

unit: unit-clear unit-threshold rate pause regport raywrite drops

# TOP-LEVEL BENCH IN THE SIMULATOR
# Each run plays the locked top-level bench, alone or inside a top module of its own, and passes on BENCH PASS
# with exit 0. The rate run sets EDGES_PER_LINE to 24 and plays the line-rate case. The pause run does the same
# with the pause case and plays its cameras' pauses, which it must report played. The regport run adds the
# register port monitor to the regs run, which must also report reads checked and none changed. The raywrite
# run plays its case as the workload run does and the drops run as the stop run does, with the bench alone.
TOP_RUN_DIR     := build/top
TOP_RUN_TIMEOUT := 600
TOP_RUN_FILES   := $(UNIT_CELLS) $(SRAMS:%=tb/models/%.sv) $(RTL_FILES) \
                   $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

TOP_RUN_BENCH_rate          := cgp_rate_tb
TOP_RUN_BENCH_pause         := cgp_pause_tb
TOP_RUN_BENCH_regport       := cgp_regport_tb
TOP_RUN_BENCH_raywrite      := godetia_cgp_tb
TOP_RUN_BENCH_drops         := godetia_cgp_tb
TOP_RUN_SOURCE_rate         := tb/rate/cgp_rate_tb.sv
TOP_RUN_SOURCE_pause        := tb/pause/cgp_pause_tb.sv
TOP_RUN_SOURCE_regport      := tb/regport/cgp_regport_tb.sv
TOP_RUN_SOURCE_raywrite     :=
TOP_RUN_SOURCE_drops        :=
TOP_RUN_ARGS_rate           := +test=workload +cases=tests/cases24 +case=rate +seed=1
TOP_RUN_ARGS_pause          := +test=workload +cases=tests/cases24 +case=pause +seed=1
TOP_RUN_ARGS_regport        := +test=regs +seed=9
TOP_RUN_ARGS_raywrite       := +test=workload +cases=tests/cases12 +case=raywrite +seed=21
TOP_RUN_ARGS_drops          := +test=stop +cases=tests/cases12 +case=drops +seed=23
TOP_RUN_PASS_rate           := BENCH PASS
TOP_RUN_PASS_pause          := PAUSE [1-9][0-9]* of [1-9][0-9]* pauses played
TOP_RUN_PASS_regport        := REGPORT [1-9][0-9]* reads checked, 0 with reg_rdata changing as reg_ack rose
TOP_RUN_PASS_raywrite       := BENCH PASS
TOP_RUN_PASS_drops          := BENCH PASS

define top_run
$(1): tools/sim.mk
	@mkdir -p $(TOP_RUN_DIR)/$(1)
	printf '%s\n' $(TOP_RUN_FILES) $(TOP_RUN_SOURCE_$(1)) > $(TOP_RUN_DIR)/$(1)/files.f
	timeout $(TOP_RUN_TIMEOUT) $$(call own_sim,$(TOP_RUN_DIR)/$(1)/files.f,$(TOP_RUN_BENCH_$(1)),$(TOP_RUN_ARGS_$(1))) \
	    > $(TOP_RUN_DIR)/$(1)/run.log 2>&1; echo "simulator exit $$$$?" >> $(TOP_RUN_DIR)/$(1)/run.log
	@grep -h "ERROR\|FIGURE\|^records\|^REGPORT\|^PAUSE\|^BENCH" $(TOP_RUN_DIR)/$(1)/run.log | head -n 30
	@if grep -qx "BENCH PASS" $(TOP_RUN_DIR)/$(1)/run.log && grep -qx "$(TOP_RUN_PASS_$(1))" $(TOP_RUN_DIR)/$(1)/run.log && \
	    grep -qx "simulator exit 0" $(TOP_RUN_DIR)/$(1)/run.log; \
	    then echo "$(1) PASS"; else echo "$(1) FAIL, see $(TOP_RUN_DIR)/$(1)/run.log"; exit 1; fi
endef
$(eval $(call top_run,rate))
$(eval $(call top_run,pause))
$(eval $(call top_run,regport))
$(eval $(call top_run,raywrite))
$(eval $(call top_run,drops))

# The rate and pause cases are written for their own edge count, and the raywrite and drops cases belong to
# these runs alone, so the general check of the cases leaves them out.
rate: rate-case
pause: pause-case
raywrite: raywrite-case
drops: drops-case

rate-case:
	$(PYTHON) model/gen_cases.py --edges-per-line 24 --case rate --out tests/cases24 --check

pause-case:
	$(PYTHON) model/gen_cases.py --edges-per-line 24 --case pause --out tests/cases24 --check

raywrite-case:
	$(PYTHON) model/gen_cases.py --case raywrite --out tests/cases12 --check

drops-case:
	$(PYTHON) model/gen_cases.py --case drops --out tests/cases12 --check

# MUTANTS OF THE REGISTER CHANGES
# The scripts plant each mutant in a copy of rtl/ under build/unit and compile the unit bench and the
# top-level bench with Verilator, as they did for both ECOs. Jobs times threads stays at four cores, since
# make signoff runs them beside the layout.
UNIT_MUTANT_JOBS    ?= 4
UNIT_MUTANT_THREADS ?= 1
unit_mutants = $(PYTHON) tb/unit/$(1)_mutants.py --source $(CURDIR) --work $(CURDIR)/$(UNIT_DIR)/$(1)_mutants \
	--jobs $(UNIT_MUTANT_JOBS) --threads $(UNIT_MUTANT_THREADS) > $(UNIT_DIR)/$(1)_mutants.log 2>&1

# MUTANTS OF THE MERGE WAIT, THE READ ACKNOWLEDGE AND THE LIST WAIT
# Each mutant runs the rate, pause and regport runs above on a copy of rtl/, through this makefile.
rate-mutants:
	@mkdir -p $(UNIT_DIR)
	$(PYTHON) tb/unit/rate_mutants.py --work $(CURDIR)/$(UNIT_DIR)/rate_mutants --jobs $(UNIT_MUTANT_JOBS) \
	    > $(UNIT_DIR)/rate_mutants.log 2>&1; status=$$?; cat $(UNIT_DIR)/rate_mutants.log; exit $$status

# MUTANTS OF THE RAY-TABLE WRITE DATA AND OF THE DISCARDS
# Each mutant runs the raywrite and drops runs above on a copy of rtl/, through this makefile.
ray-discard-mutants:
	@mkdir -p $(UNIT_DIR)
	$(PYTHON) tb/unit/ray_discard_mutants.py --work $(CURDIR)/$(UNIT_DIR)/ray_discard_mutants \
	    --jobs $(UNIT_MUTANT_JOBS) > $(UNIT_DIR)/ray_discard_mutants.log 2>&1; status=$$?; \
	    cat $(UNIT_DIR)/ray_discard_mutants.log; exit $$status

# The scripts run even when one fails, so that one failure does not hide another.
unit-mutants:
	@mkdir -p $(UNIT_DIR)
	@status=0; \
	    $(call unit_mutants,clear) || status=1; tail -n 46 $(UNIT_DIR)/clear_mutants.log; \
	    $(call unit_mutants,threshold) || status=1; tail -n 124 $(UNIT_DIR)/threshold_mutants.log; \
	    $(MAKE) --no-print-directory rate-mutants || status=1; \
	    $(MAKE) --no-print-directory ray-discard-mutants || status=1; \
	    if [ $$status -ne 0 ]; then echo "UNIT MUTANTS FAIL"; exit 1; fi; echo "UNIT MUTANTS PASS"

.PHONY: unit unit-clear unit-threshold unit-mutants rate pause regport raywrite drops rate-case \
	pause-case raywrite-case drops-case rate-mutants ray-discard-mutants
