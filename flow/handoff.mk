# HAND-OFF VIEWS
# Only the router (OPENROAD_EXE, from the tools include) reads its own
# database, so it writes the views, and openroad reads them back.

HANDOFF_DIR        = $(CURDIR)/build/handoff
HANDOFF_WORK       = $(CURDIR)/build/handoff-work
HANDOFF_STAMPS     = $(HANDOFF_WORK)/stamps
HANDOFF_LOGS       = $(HANDOFF_WORK)/logs
HANDOFF_FINAL      = $(HANDOFF_WORK)/final
HANDOFF_CHECK_EXE ?= openroad
HANDOFF_CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES      = func shift

HANDOFF_SPEFS  = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SDCS   = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/%.sdc)
HANDOFF_VIEWS  = $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(TOP)_scan_chains.txt

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/abstract.passed $(HANDOFF_WORK)/netlist.passed

# Each session runs on one thread, so that make -j sets the load.
handoff_run = $(1) -no_init -no_splash -threads 1 -exit flow/$(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

# CORNERS
# The kit's extraction rules and the SRAM view of each corner. The SRAMs have a
# typical view only, whose slow copy also serves the typical corner.
HANDOFF_RC_ss_100C_1v60   = max
HANDOFF_RC_tt_025C_1v80   = nom
HANDOFF_RC_ff_n40C_1v95   = min
HANDOFF_SRAM_ss_100C_1v60 = slow
HANDOFF_SRAM_tt_025C_1v80 = slow
HANDOFF_SRAM_ff_n40C_1v95 = fast

handoff_rules   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre
handoff_liberty = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	$(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name)_$(HANDOFF_SRAM_$(1)).lib)

# SNAPSHOT
# The final files are copied in one step, so that every view comes from the
# same layout while the flow may run again. The snapshot's stamp holds their
# checksums and stands for the copies in the later stamps.
HANDOFF_SOURCES = $(addprefix $(FLOW_RESULTS)/6_final.,odb gds v sdc) $(FLOW_RESULTS)/scan_chains.txt
HANDOFF_COPIES  = $(addprefix $(HANDOFF_FINAL)/6_final.,odb gds v sdc) $(HANDOFF_FINAL)/scan_chains.txt

$(HANDOFF_STAMPS)/final.sha256: $(FLOW_FINAL) $(FLOW_RESULTS)/6_final.v FORCE
	$(call stamp,$(HANDOFF_SOURCES),)

$(HANDOFF_COPIES) &: $(HANDOFF_STAMPS)/final.sha256
	$(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set; the tools include names the router))
	mkdir -p $(HANDOFF_FINAL) $(HANDOFF_LOGS)
	cp $(HANDOFF_SOURCES) $(HANDOFF_FINAL)

# COPIES
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FINAL)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(HANDOFF_FINAL)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT
# write_abstract_lef blocks met5 too. The blockage is taken out again, since
# met5 holds nothing but the supply straps, which are pins, and the chip may
# route met5 between them.
$(HANDOFF_STAMPS)/lef.sha256: $(HANDOFF_STAMPS)/final.sha256 FORCE
	$(call stamp,$(HANDOFF_STAMPS)/final.sha256 flow/handoff_lef.tcl,)

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAMPS)/lef.sha256 | $(HANDOFF_COPIES)
	mkdir -p $(@D)
	env HANDOFF_DATABASE=$(HANDOFF_FINAL)/6_final.odb HANDOFF_LEF=$(HANDOFF_WORK)/$(TOP)_blocked.lef \
	    $(call handoff_run,$(OPENROAD_EXE),handoff_lef.tcl,lef)
	awk '/^  OBS/ { obs = 1 } obs && /LAYER/ { skip = /LAYER met5 ;/ } /^  END$$/ { obs = 0; skip = 0 } !skip' \
	    $(HANDOFF_WORK)/$(TOP)_blocked.lef > $@

# PARASITICS
# The kit's max, nom and min rules, one corner a session.
$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/spef_%.sha256): $(HANDOFF_STAMPS)/spef_%.sha256: \
		$(HANDOFF_STAMPS)/final.sha256 FORCE
	$(call stamp,$(HANDOFF_STAMPS)/final.sha256 flow/handoff_extract.tcl $(call handoff_rules,$*),)

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_STAMPS)/spef_%.sha256 | $(HANDOFF_COPIES)
	mkdir -p $(@D)
	env HANDOFF_DATABASE=$(HANDOFF_FINAL)/6_final.odb HANDOFF_RC_RULES=$(call handoff_rules,$*) HANDOFF_SPEF=$@ \
	    $(call handoff_run,$(OPENROAD_EXE),handoff_extract.tcl,extract_$*)

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc, and
# the flow's SDC takes that cell from the slow library at every corner, so the
# model's SDC drops every set_driving_cell.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_FINAL)/6_final.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/lib_%.sha256): $(HANDOFF_STAMPS)/lib_%.sha256: \
		$(HANDOFF_STAMPS)/final.sha256 $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/model.sdc $(SRAM_VIEW_FILES) FORCE
	$(call stamp,$(HANDOFF_STAMPS)/final.sha256 $(HANDOFF_DIR)/$(TOP)_$*.spef $(HANDOFF_WORK)/model.sdc \
	    flow/handoff_timing.tcl $(call handoff_liberty,$*),)

$(HANDOFF_MODELS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_STAMPS)/lib_%.sha256 | $(HANDOFF_COPIES)
	env HANDOFF_LIBERTY="$(call handoff_liberty,$*)" HANDOFF_DATABASE=$(HANDOFF_FINAL)/6_final.odb \
	    HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	    HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_TIMING_MODEL=$@ \
	    $(call handoff_run,$(OPENROAD_EXE),handoff_timing.tcl,timing_$*)

# PORT CLOCKS
# The port budgets count from the mean clock arrival at the registers, which
# only the extracted layout gives. Each mode is measured in a session of its
# own at every corner, and the hand-off SDC, which must stand alone, sets the
# slow corner's figures and lists the others.
HANDOFF_ARRIVALS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/arrivals/$(mode).%.txt))

$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/arrivals_%.sha256): $(HANDOFF_STAMPS)/arrivals_%.sha256: \
		$(HANDOFF_STAMPS)/final.sha256 $(HANDOFF_DIR)/$(TOP)_%.spef $(SRAM_VIEW_FILES) FORCE
	$(call stamp,$(HANDOFF_STAMPS)/final.sha256 $(HANDOFF_DIR)/$(TOP)_$*.spef $(HANDOFF_MODES:%=constraints/%.sdc) \
	    flow/handoff_latency.tcl $(call handoff_liberty,$*),)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/arrivals/$(mode).%.txt): $(HANDOFF_STAMPS)/arrivals_%.sha256 | $(HANDOFF_COPIES)
	mkdir -p $(@D)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_arrivals,$(mode),$*))

define handoff_arrivals
	env HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" HANDOFF_DATABASE=$(HANDOFF_FINAL)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef HANDOFF_MODE_SDC=constraints/$(1).sdc \
	    HANDOFF_LATENCY=$(HANDOFF_WORK)/arrivals/$(1).$(2).txt \
	    $(call handoff_run,$(OPENROAD_EXE),handoff_latency.tcl,arrivals_$(1)_$(2))

endef

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc flow/handoff_sdc.py $(HANDOFF_ARRIVALS)
	mkdir -p $(@D)
	$(PYTHON) flow/handoff_sdc.py --sdc $< --output $@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--arrivals $(corner)=$(HANDOFF_WORK)/arrivals/$*.$(corner).txt)

# READ-BACK CHECKS
# The abstract's pins, on their layers, against each timing model, and then
# the routed netlist, linked with the cells' and SRAMs' LEF, against the
# abstract's pins and both modes' SDC. The SDC is read once more on each
# timing model, in a netlist that holds only the block's cell, as the top
# level sees it.
HANDOFF_TECH_LEF = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef
HANDOFF_LEFS     = $(HANDOFF_TECH_LEF) $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	$(foreach name,$(SRAM_NAMES),$(FLOW_VIEWS)/$(name).lef)

$(HANDOFF_STAMPS)/abstract_check.sha256: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) FORCE
	$(call stamp,$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(HANDOFF_TECH_LEF) flow/handoff_check_abstract.tcl,)

$(HANDOFF_WORK)/abstract.passed: $(HANDOFF_STAMPS)/abstract_check.sha256
	rm -f $@
	env HANDOFF_TOP=$(TOP) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef \
	    HANDOFF_TIMING_MODELS="$(HANDOFF_MODELS)" HANDOFF_LIBRARY_NAMES="$(HANDOFF_CORNERS:%=$(TOP)_%)" \
	    HANDOFF_PINS=$(HANDOFF_WORK)/pins.txt \
	    $(call handoff_run,$(HANDOFF_CHECK_EXE),handoff_check_abstract.tcl,check_abstract)
	@tail -n 1 $(HANDOFF_LOGS)/check_abstract.log
	touch $@

$(HANDOFF_STAMPS)/netlist_check.sha256: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SDCS) $(HANDOFF_MODELS) \
		$(HANDOFF_WORK)/abstract.passed $(SRAM_VIEW_FILES) FORCE
	$(call stamp,$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SDCS) $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(TOP).lef \
	    $(HANDOFF_WORK)/pins.txt $(HANDOFF_LEFS) $(call handoff_liberty,ss_100C_1v60) \
	    flow/handoff_check_netlist.tcl flow/handoff_check_model.tcl,)

$(HANDOFF_WORK)/netlist.passed: $(HANDOFF_STAMPS)/netlist_check.sha256
	rm -f $@
	env HANDOFF_TOP=$(TOP) HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBERTY="$(call handoff_liberty,ss_100C_1v60)" \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SDCS="$(HANDOFF_SDCS)" HANDOFF_PINS=$(HANDOFF_WORK)/pins.txt \
	    $(call handoff_run,$(HANDOFF_CHECK_EXE),handoff_check_netlist.tcl,check_netlist)
	@tail -n 1 $(HANDOFF_LOGS)/check_netlist.log
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_check_model,$(corner)))
	touch $@

define handoff_check_model
	env HANDOFF_TOP=$(TOP) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef \
	    HANDOFF_LIBERTY=$(firstword $(call handoff_liberty,$(1))) HANDOFF_TIMING_MODEL=$(HANDOFF_DIR)/$(TOP)_$(1).lib \
	    HANDOFF_LIBRARY=$(TOP)_$(1) HANDOFF_SOCKET=$(HANDOFF_WORK)/socket_$(1).v HANDOFF_SDCS="$(HANDOFF_SDCS)" \
	    $(call handoff_run,$(HANDOFF_CHECK_EXE),handoff_check_model.tcl,check_model_$(1))
	@tail -n 1 $(HANDOFF_LOGS)/check_model_$(1).log

endef
