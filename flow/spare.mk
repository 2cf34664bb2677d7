# SPARE ACCESS
# Every pin of every spare in the final layout must be reached by the router
# with every other net held, as a metal-only fix would route. Each spare's
# pins are joined into a test net of its own, its tie connection cut. The
# distance figures of the spares follow. SPARE_ACCESS_COVER names a spare
# that gets a met1 wire laid across it first, a case that the check must
# fail.
SPARE_ACCESS_DIR   ?= $(OWN_DIR)/spares
SPARE_ACCESS_DEF   ?= $(OWN_DEF)
SPARE_ACCESS_COVER ?=
SPARE_TRUNK_KEEP   := $(shell sed -n 's/^export SPARE_TRUNK_KEEP *= *//p' flow/config.mk)
SPARE_ACCESS_WORK   = $(abspath $(SPARE_ACCESS_DIR))

own-spares: flow/spare_access.tcl flow/hold_route.tcl scripts/spare_access.py scripts/spare_plan.py
	@mkdir -p $(SPARE_ACCESS_DIR)
	$(call FLOW_SCRIPT,spare_access.tcl,6_spare_access) ACCESS_DEF=$(abspath $(SPARE_ACCESS_DEF)) \
	    ACCESS_OUTPUT=$(SPARE_ACCESS_WORK)/access.def ACCESS_PINS=$(SPARE_ACCESS_WORK)/pins.tsv \
	    ACCESS_NETS=$(SPARE_ACCESS_WORK)/nets.txt SPARE_ACCESS_COVER=$(SPARE_ACCESS_COVER) \
	    > $(SPARE_ACCESS_DIR)/prepare.log 2>&1 || { tail -n 20 $(SPARE_ACCESS_DIR)/prepare.log; exit 1; }
	@grep "^Spare access" $(SPARE_ACCESS_DIR)/prepare.log
	@rm -f $(SPARE_ACCESS_DIR)/routed.def
	status=0; $(call FLOW_SCRIPT,hold_route.tcl,6_spare_access_route) HOLD_DEF=$(SPARE_ACCESS_WORK)/access.def \
	    HOLD_NETS=$(SPARE_ACCESS_WORK)/nets.txt HOLD_OUTPUT=$(SPARE_ACCESS_WORK)/routed.def \
	    HOLD_REPORTS=$(SPARE_ACCESS_WORK) > $(SPARE_ACCESS_DIR)/route.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/spare_access.py --pins $(SPARE_ACCESS_DIR)/pins.tsv --log $(SPARE_ACCESS_DIR)/route.log \
	    --routed $(SPARE_ACCESS_DIR)/routed.def --status $$status --summary $(SPARE_ACCESS_DIR)/access.tsv || status=1; \
	$(PYTHON) scripts/spare_plan.py --measure --def $(SPARE_ACCESS_DEF) --cell-keep $(SPARE_TRUNK_KEEP) \
	    --summary $(SPARE_ACCESS_DIR)/distance.tsv || status=1; \
	exit $$status

.PHONY: own-spares
