TOP := godetia_cgp
CONFIG := signoff/$(TOP).toml
PYTHON := python3
THREADS := 8
KIT := $(PDK_ROOT)/sky130A/libs.ref

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# DESIGN SOURCES
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/func.sdc

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Cells that neither synthesis nor the layout may place.
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# EDGES_PER_LINE from the command line builds a trial netlist in a folder of its own.
ifeq ($(origin EDGES_PER_LINE),command line)
SYNTH_DIR := build/synth/edges$(EDGES_PER_LINE)
else
EDGES_PER_LINE :=
SYNTH_DIR := build/synth
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and settings and is rewritten only when they change, so a
# stage is redone after an edit and not after a checkout or a touch.
# The scratch file is the shell's own, since sign-offs that run side by side check the same stamps.
stamp = @mkdir -p $(@D); { echo '$(strip $(2))'; sha256sum $(1); } > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:
.PHONY: FORCE

# TOOLS AND LAYOUT
# The tools' own commands stand in tools/tools.mk, and the layout's stages, with the run-time SRAM views that
# sign-off reads too, in flow/flow.mk.
-include flow/flow.mk
-include flow/spare.mk

# The layout names the netlist by its full path.
$(CURDIR)/$(SYNTH_NETLIST): $(SYNTH_NETLIST) ;

PLACED_DEF := $(if $(FLOW_RESULTS),$(FLOW_RESULTS)/3_place.def)
PLACED_DATABASE := $(if $(FLOW_RESULTS),$(FLOW_RESULTS)/3_place.odb)

include tools/tools.mk
-include signoff/own.mk
include flow/handoff.mk
include tb/unit/unit.mk

# SYNTHESIS
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),$(RTL_FILES) $(EDGES_PER_LINE) $(DONT_USE_CELLS))

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
equiv: equiv-synth $(if $(PLACED_DATABASE),equiv-place)

# LINT
lint: build/lint/passed

# SIGN-OFF
# The power feed points follow the grid, so the committed copy is renewed from the layout's own file.
ifdef FLOW_RESULTS
signoff/$(TOP).power.toml: $(FLOW_RESULTS)/power_sources.toml
	cp $< $@
endif

# Each partial run keeps its own report folder.
SIGNOFF := signoff run $(CONFIG) -j $(THREADS) -D synthesis=$(SYNTH_DIR)
BENCH_CHECKS := lock,design,bench,coverage,mutants
EARLY_INPUT := $(or $(PLACED_DEF),$(SYNTH_NETLIST))

validate:
	signoff validate $(CONFIG)

bench:
	$(SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff-bench

size: $(SYNTH_NETLIST)
	$(SIGNOFF) --only size --out build/signoff-size$(if $(EDGES_PER_LINE),-edges$(EDGES_PER_LINE))

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT) --out build/signoff-early

# The sign-off command and the project's own checks both run, so that one failure does not hide the other.
# The own utilization check reads the floorplan's and the placement's DEF, which the flow writes only on request.
# The whole run writes its figures to runs/signoff.csv; SIGNOFF_RECORD= leaves the record alone.
# The mutants of the register lines that layout revisions 2 and 3 changed take about an hour on four cores.
# They run beside the layout and its sign-off, and their log is printed at the end.
SIGNOFF_RECORD ?= --record
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_LAYOUT := $(SYNTH_NETLIST) layout-views signoff/$(TOP).power.toml $(FLOW_FINAL) $(FLOW_RESULTS)/2_floorplan.def \
	$(PLACED_DEF)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; $(MAKE) --no-print-directory unit-mutants > $(SIGNOFF_LOGS)/unit-mutants.log 2>&1 & mutants=$$!; \
	    $(MAKE) --no-print-directory signoff-base || status=1; \
	    wait $$mutants || status=1; cat $(SIGNOFF_LOGS)/unit-mutants.log; exit $$status

signoff-layout: $(SIGNOFF_LAYOUT)

signoff-base: $(SIGNOFF_LAYOUT)
	$(SIGNOFF) --out build/signoff-all $(SIGNOFF_RECORD); status=$$?; $(MAKE) --no-print-directory own || status=1; \
	    exit $$status

ci: bench equiv early $(if $(FLOW_RESULTS),check-place check-floorplan) unit

clean:
	rm -rf build/synth build/lint build/equiv build/signoff-*

.PHONY: synth equiv lint validate bench size early signoff signoff-layout signoff-base ci clean
