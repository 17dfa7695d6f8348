FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# DATABASES
INTEGRATION_RESULTS ?= build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base-eco5
INTEGRATION_VIEWS ?= build/spb_partition/views
INTEGRATION_BUILD ?= build/integration
INTEGRATION_THREADS ?= 2

# FIGURES
# Pin map, taps and port antenna state from the database, then one timing session per mode and corner on the
# routed database with its extracted SPEF. Every session runs, and the target fails if any did.
.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_BUILD)
	@status=0; \
	INTEGRATION_ODB=$(INTEGRATION_RESULTS)/6_final.odb $(OPENROAD) -threads $(INTEGRATION_THREADS) -no_splash -exit \
	  flow/handoff/integration/pins.tcl > $(INTEGRATION_BUILD)/pins.log 2>&1 || status=1; \
	grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(INTEGRATION_BUILD)/pins.log; \
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    log=$(INTEGRATION_BUILD)/timing_$${mode}_$${corner}.log; \
	    FLOW_HOME=$(FLOW_HOME) INTEGRATION_MODE=$$mode INTEGRATION_CORNER=$$corner \
	      INTEGRATION_RESULTS=$(INTEGRATION_RESULTS) INTEGRATION_VIEWS=$(INTEGRATION_VIEWS) \
	      $(OPENROAD) -threads $(INTEGRATION_THREADS) -no_splash -exit flow/handoff/integration/timing.tcl \
	      > $$log 2>&1 || status=1; \
	    grep "^session\|^parasitics\|^clock\|^reference\|^partition\|^ports\|^FIGURE\|ERROR\|^Error\|failed$$" $$log \
	      || { echo "FIGURE FAIL session $$mode $$corner: see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
