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

# The bench checks of ECO 2's configuration, on its patched copy.
eco2-bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(ECO2_SIGNOFF_DIR)-bench

.PHONY: eco2-sources eco2-synth eco2-bench

# OWN TESTS OF THE CHANGE
# The unit bench looks at the stored pattern of EDGE_THRESHOLD, which the ports can't show. The mutants of the
# lines that the RTL patch changes run against it and the regs and resets runs of the patched bench.
ECO2_MUTANTS_DIR := $(ECO2_DIR)/mutants

eco2-mutants: $(ECO2_DESIGN)
	$(PYTHON) eco/threshold_mutants.py --source $(ECO2_SOURCES) --unit $(CURDIR)/eco/cgp_threshold_tb.sv \
	    --work $(CURDIR)/$(ECO2_MUTANTS_DIR) --jobs 2 --threads 2 > $(ECO2_DIR)/mutants.log 2>&1; status=$$?; \
	    tail -n 110 $(ECO2_DIR)/mutants.log; exit $$status

.PHONY: eco2-mutants
