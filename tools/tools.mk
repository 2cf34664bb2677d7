SYNTH_SCRIPT := tools/synth.tcl
OPENROAD_EXE := $(shell command -v laypnr)

LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
           $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
TOP_PARAMETERS := $(if $(EDGES_PER_LINE),-G EDGES_PER_LINE=$(EDGES_PER_LINE))

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	env TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	    EDGES_PER_LINE=$(EDGES_PER_LINE) DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) \
	    gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so each job runs in the real folder
# with its inputs in in/ below it.
comma := ,
LIBERTY_LIST := [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(LIBERTY))))]
eqcheck_job = sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(THREADS)|" $(1) > $(2)

build/equiv/jobs.sha256: FORCE
	$(call stamp,tools/eqcheck/*,$(LIBERTY))

$(SYNTH_DIR)/eqcheck/in/reference.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(LIBERTY:%=--lib %) $(TOP_PARAMETERS) --findings $(@D)/findings.txt \
	    -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

$(SYNTH_DIR)/eqcheck/passed: $(SYNTH_NETLIST) $(SYNTH_DIR)/eqcheck/in/reference.v build/equiv/jobs.sha256
	rm -rf $(@D)/in/hints $(@D)/in/netlist.v $@
	cp -r $(SYNTH_DIR)/hints $(@D)/in/hints
	cp $(SYNTH_NETLIST) $(@D)/in/netlist.v
	$(call eqcheck_job,tools/eqcheck/synth.yaml,$(@D)/job.yaml)
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.txt 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.txt; exit $$status
	touch $@

equiv-synth: $(SYNTH_DIR)/eqcheck/passed

# The placed netlist has the scan chains, so the proof holds scan_en at 0 and leaves scan_out out of both sides.
build/equiv/place/in/reference.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(LIBERTY:%=--lib %) --remove-port scan_out --findings $(@D)/findings.txt \
	    -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

# The placed database is the router's own, so the router writes its netlist.
build/equiv/place/placed.v: $(PLACED_DATABASE)
	@mkdir -p $(@D)
	printf '%s\n' 'read_db $(PLACED_DATABASE)' 'write_verilog $@' > $(@D)/write.tcl
	$(OPENROAD_EXE) -no_init -exit $(@D)/write.tcl > $(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; exit 1; }

build/equiv/place/passed: build/equiv/place/placed.v build/equiv/place/in/reference.v build/equiv/jobs.sha256
	rm -rf $(@D)/in/hints $@
	cp -r $(SYNTH_DIR)/hints $(@D)/in/hints
	$(PYTHON) tools/eqcheck/drop_output.py scan_out $< $(@D)/in/netlist.v
	$(call eqcheck_job,tools/eqcheck/place.yaml,$(@D)/job.yaml)
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.txt 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.txt; exit $$status
	touch $@

equiv-place: build/equiv/place/passed

# LINT
# The kit's cells of the clock root select and the clock gate are declared here by their pins only, for the lint's own reading.
build/lint/kit_cells.sv:
	@mkdir -p $(@D)
	printf '%s\n' 'module sky130_fd_sc_hd__clkinv_1 (input A, output Y);' '  assign Y = ~A;' 'endmodule' \
	    'module sky130_fd_sc_hd__nand2_4 (input A, input B, output Y);' '  assign Y = ~(A & B);' 'endmodule' \
	    'module sky130_fd_sc_hd__nand2_8 (input A, input B, output Y);' '  assign Y = ~(A & B);' 'endmodule' \
	    'module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);' 'endmodule' > $@

build/lint/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES),$(RTL_FILES))

build/lint/passed: build/lint/inputs.sha256 build/lint/kit_cells.sv
	gatesyn lint --top $(TOP) --rules chip --gate sky130_fd_sc_hd__sdlclkp_4 --empty-blackboxes \
	    --ours build/lint/kit_cells.sv $(foreach model,$(wildcard tb/models/*.sv),--ours $(model)) \
	    $(RTL_FILES) > build/lint/lint.log 2>&1 || { cat build/lint/lint.log; exit 1; }
	touch $@

.PHONY: equiv-synth equiv-place
