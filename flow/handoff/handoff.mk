# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, SPEF and standalone SDC of both levels from their final databases, each level in
# build/handoff/<design>/ with its manifest, then the checks of each view against its source.
HANDOFF_TOP_RESULTS ?= build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base-eco5
HANDOFF_PARTITION_RESULTS ?= build/spb_partition/results/ihp-sg13g2/spb_partition/base-eco
HANDOFF_PARTITION_VIEWS ?= build/spb_partition/views
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS)

.PHONY: views views-build views-check
views: views-build
	$(MAKE) --no-print-directory views-check

# The partition first, whose LEF gives the antenna areas of its pins to the top's.
views-build:
	$(HANDOFF_ENV) bash flow/handoff/build.sh spb_partition $(HANDOFF_PARTITION_RESULTS) $(HANDOFF_OUT)/spb_partition \
	  $(HANDOFF_WORK)/spb_partition
	$(HANDOFF_ENV) HANDOFF_PARTITION_LEF=$(HANDOFF_OUT)/spb_partition/spb_partition.lef \
	  HANDOFF_PARTITION_GDS=$(HANDOFF_PARTITION_RESULTS)/6_final.gds \
	  bash flow/handoff/build.sh chamoli_spb $(HANDOFF_TOP_RESULTS) $(HANDOFF_OUT)/chamoli_spb $(HANDOFF_WORK)/chamoli_spb \
	  spb_partition

# Every check runs, and the target fails at the end if any did.
views-check:
	@status=0; \
	$(HANDOFF_ENV) bash flow/handoff/check.sh spb_partition $(HANDOFF_PARTITION_RESULTS) $(HANDOFF_OUT)/spb_partition \
	  $(HANDOFF_WORK)/spb_partition || status=1; \
	$(HANDOFF_ENV) bash flow/handoff/check.sh chamoli_spb $(HANDOFF_TOP_RESULTS) $(HANDOFF_OUT)/chamoli_spb \
	  $(HANDOFF_WORK)/chamoli_spb liberty || status=1; \
	exit $$status
