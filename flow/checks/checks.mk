FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta

# STAGES
# place, cts, grt, route or final at each level. The levels can be checked at different stages while the top is
# behind the partition.
CHECKS_STAGE ?= final
CHECKS_TOP_STAGE ?= $(CHECKS_STAGE)
CHECKS_PARTITION_STAGE ?= $(CHECKS_STAGE)
CHECKS_LABEL = $(if $(filter $(CHECKS_TOP_STAGE),$(CHECKS_PARTITION_STAGE)),$(CHECKS_TOP_STAGE),$(CHECKS_TOP_STAGE)-$(CHECKS_PARTITION_STAGE))
checks_stem = $(subst final,6_final,$(subst route,5_route,$(subst grt,5_1_grt,$(subst cts,4_cts,$(subst place,3_place,$(1))))))

# DATABASES, NETLISTS AND PARASITICS
CHECKS_BUILD = build/checks
CHECKS_TOP_RESULTS = build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base
CHECKS_PARTITION_RESULTS = build/spb_partition/results/ihp-sg13g2/spb_partition/$(or $(SPB_PARTITION_VARIANT),base)
CHECKS_TOP_ODB = $(CHECKS_TOP_RESULTS)/$(call checks_stem,$(CHECKS_TOP_STAGE)).odb
CHECKS_PARTITION_ODB = $(CHECKS_PARTITION_RESULTS)/$(call checks_stem,$(CHECKS_PARTITION_STAGE)).odb
CHECKS_TOP_SPEF = $(CHECKS_TOP_RESULTS)/$(call checks_stem,$(CHECKS_TOP_STAGE)).spef
CHECKS_PARTITION_SPEF = $(CHECKS_PARTITION_RESULTS)/$(call checks_stem,$(CHECKS_PARTITION_STAGE)).spef
# Each netlist is written from the database, in a folder named after the results folder. The finish stage's own
# netlist leaves out the antenna diodes, whose pins the extracted SPEF names, so that OpenSTA dropped the parasitics
# of every net with a diode (2,276 drivers unannotated on base-eco2, and a hold miss that sign-off does not see).
CHECKS_TOP_NETLIST = $(CHECKS_BUILD)/netlist/$(notdir $(CHECKS_TOP_RESULTS))/chamoli_spb_$(CHECKS_TOP_STAGE).v
CHECKS_PARTITION_NETLIST = $(CHECKS_BUILD)/netlist/$(notdir $(CHECKS_PARTITION_RESULTS))/spb_partition_$(CHECKS_PARTITION_STAGE).v

define checks_write_netlist
@mkdir -p $(@D)
@[ -s "$(1)" ] || { echo "CHECK FAIL inputs: no database $(1)"; exit 1; }
NETLIST_ODB=$(1) NETLIST_FILE=$@ $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/checks/netlist.tcl > $@.log 2>&1 \
  || { tail -n 5 $@.log; rm -f $@; echo "CHECK FAIL inputs: no netlist from $(1)"; exit 1; }
endef

$(CHECKS_TOP_NETLIST): $(wildcard $(CHECKS_TOP_ODB))
	$(call checks_write_netlist,$(CHECKS_TOP_ODB))

$(CHECKS_PARTITION_NETLIST): $(wildcard $(CHECKS_PARTITION_ODB))
	$(call checks_write_netlist,$(CHECKS_PARTITION_ODB))

CHECKS_SESSION = FLOW_HOME=$(FLOW_HOME) \
  CHECK_TOP_STAGE=$(CHECKS_TOP_STAGE) CHECK_PARTITION_STAGE=$(CHECKS_PARTITION_STAGE) \
  CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECKS_PARTITION_NETLIST) \
  CHECK_TOP_SPEF=$(CHECKS_TOP_SPEF) CHECK_PARTITION_SPEF=$(CHECKS_PARTITION_SPEF)

.PHONY: check-flat check-clock check-clock-partition check-area

# FLAT TIMING
# Six flat sessions, one for each mode and corner, run one after another. Every session runs even when an earlier one
# failed, and the target fails if any did.
CHECKS_MODES = func shift
CHECKS_CORNERS = slow typ fast
check-flat: $(CHECKS_TOP_NETLIST) $(CHECKS_PARTITION_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/flat
	@status=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    name=$(CHECKS_BUILD)/flat/$(CHECKS_LABEL)_$${mode}_$${corner}; \
	    $(CHECKS_SESSION) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/chamoli_spb.$$mode.sdc \
	      CHECK_REPORT=$$name.rpt CHECK_BOUNDARY=$$name.boundary \
	      $(STA) -threads 4 -no_splash -exit flow/checks/flat_timing.tcl > $$name.log 2>&1 || status=1; \
	    grep -h "^CHECK\|^no parasitics\|^clocks" $$name.log || { echo "CHECK FAIL session/$$mode/$$corner: see $$name.log"; status=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory check-flat-views || status=1; \
	exit $$status

# PARTITION VIEWS AGAINST FLAT TIMING
# At slow and fast each flat session above also writes the worst slack through every partition pin group. A session
# of the top with the partitions as their Liberty views (CHECKS_PARTITION_VIEWS) times the same groups, and a view
# more than 20 ps optimistic against flat timing fails (view_timing.tcl). The target can be run alone on the flat
# sessions' tables, to compare other views.
CHECKS_PARTITION_VIEWS ?= build/spb_partition/views
.PHONY: check-flat-views
check-flat-views: $(CHECKS_TOP_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/views
	@status=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in slow fast; do \
	    name=$(CHECKS_BUILD)/views/$(CHECKS_LABEL)_$${mode}_$${corner}; \
	    $(CHECKS_SESSION) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/chamoli_spb.$$mode.sdc \
	      CHECK_VIEWS=$(CHECKS_PARTITION_VIEWS) CHECK_FLAT_BOUNDARY=$(CHECKS_BUILD)/flat/$(CHECKS_LABEL)_$${mode}_$${corner}.boundary \
	      CHECK_REPORT=$$name.rpt $(STA) -threads 4 -no_splash -exit flow/checks/view_timing.tcl > $$name.log 2>&1 || status=1; \
	    grep -h "^CHECK\|^table\|^no parasitics" $$name.log || { echo "CHECK FAIL session/views/$$mode/$$corner: see $$name.log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# CLOCK TREE
check-clock: $(CHECKS_TOP_NETLIST) $(CHECKS_PARTITION_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  name=$(CHECKS_BUILD)/clock/$(CHECKS_LABEL)_$${corner}; \
	  $(CHECKS_SESSION) CHECK_CORNER=$$corner CHECK_SDC=constraints/chamoli_spb.func.sdc CHECK_REPORT=$$name.rpt \
	    $(STA) -threads 4 -no_splash -exit flow/checks/clock_tree.tcl > $$name.log 2>&1 || status=1; \
	  grep -h "^CHECK\|^level\|^no parasitics" $$name.log || { echo "CHECK FAIL session/$$corner: see $$name.log"; status=1; }; \
	done; \
	exit $$status

# The partition's own tree, linked alone, while the top has none yet. The flat run above is the one that counts.
check-clock-partition: $(CHECKS_PARTITION_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  name=$(CHECKS_BUILD)/clock/spb_partition_$(CHECKS_PARTITION_STAGE)_$${corner}; \
	  $(CHECKS_SESSION) CHECK_DESIGN=spb_partition CHECK_CORNER=$$corner CHECK_SDC=constraints/spb_partition.func.sdc \
	    CHECK_REPORT=$$name.rpt $(STA) -threads 4 -no_splash -exit flow/checks/clock_tree.tcl > $$name.log 2>&1 || status=1; \
	  grep -h "^CHECK\|^level\|^no parasitics" $$name.log || { echo "CHECK FAIL session/$$corner: see $$name.log"; status=1; }; \
	done; \
	exit $$status

# AREA AND CHANNELS
check-area:
	@mkdir -p $(CHECKS_BUILD)/area
	@status=0; \
	for level in spb_partition,$(CHECKS_PARTITION_STAGE),$(CHECKS_PARTITION_ODB) chamoli_spb,$(CHECKS_TOP_STAGE),$(CHECKS_TOP_ODB); do \
	  design=$${level%%,*}; stage=$${level#*,}; odb=$${stage#*,}; stage=$${stage%%,*}; \
	  name=$(CHECKS_BUILD)/area/$${design}_$${stage}; \
	  CHECK_ODB=$$odb $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/checks/area.tcl > $$name.log 2>&1 || status=1; \
	  grep -h "^CHECK\|^utilization\|^hold buffers" $$name.log || { echo "CHECK FAIL session/$$design: see $$name.log"; status=1; }; \
	done; \
	exit $$status

# STRICT ANTENNAS
# The top's GDS with the partitions' layouts merged, through a copy of the kit's antenna deck that counts only
# diodes on the judged layer's net (flow/checks/antenna/strict.sh). ANTENNA_LEVEL=spb_partition runs it on the
# partition alone, whose input pins have no driver or diode inside it.
ANTENNA_LEVEL ?= chamoli_spb
ANTENNA_GDS ?= build/$(ANTENNA_LEVEL)/results/ihp-sg13g2/$(ANTENNA_LEVEL)/base/6_final.gds
.PHONY: check-antenna-strict
check-antenna-strict:
	bash flow/checks/antenna/strict.sh $(ANTENNA_GDS) $(ANTENNA_LEVEL) $(CHECKS_BUILD)/antenna

# TM2.bR on the top's GDS (flow/checks/drc/topmetal.sh), a recommended rule that signoff's DRC leaves out, and its
# fault case: two 30 um TopMetal2 lines 4 um apart, which the check must fail.
DRC_TOPMETAL_GDS ?= build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base/6_final.gds
.PHONY: check-drc-topmetal2 check-drc-topmetal2-fault
check-drc-topmetal2:
	bash flow/checks/drc/topmetal.sh $(DRC_TOPMETAL_GDS) chamoli_spb $(CHECKS_BUILD)/drc_topmetal2

check-drc-topmetal2-fault:
	@mkdir -p $(CHECKS_BUILD)/drc_topmetal2_fault
	klayout -b -r flow/checks/drc/bad_case.py -rd out=$(CHECKS_BUILD)/drc_topmetal2_fault/topmetal_fault.gds
	@bash flow/checks/drc/topmetal.sh $(CHECKS_BUILD)/drc_topmetal2_fault/topmetal_fault.gds topmetal_fault \
	  $(CHECKS_BUILD)/drc_topmetal2_fault > $(CHECKS_BUILD)/drc_topmetal2_fault/result.txt; \
	  cat $(CHECKS_BUILD)/drc_topmetal2_fault/result.txt
	@if grep -q "^CHECK FAIL drc_topmetal2 topmetal_fault: 1 markers" $(CHECKS_BUILD)/drc_topmetal2_fault/result.txt; \
	then echo "CHECK PASS drc_topmetal2_fault: the check failed the faulty GDS on its one TM2.bR marker"; \
	else echo "CHECK FAIL drc_topmetal2_fault: the check did not mark two 30 um TopMetal2 lines 4 um apart"; exit 1; fi

# Where the strict check's items sit: the cell under each marked gate, at the top or inside a partition, with the
# driver of each of its input nets and the diodes on them (flow/checks/antenna/cells.sh). A report, not a check.
ANTENNA_TOP_ODB ?= $(dir $(ANTENNA_GDS))6_final.odb
ANTENNA_PARTITION_ODB ?= build/spb_partition/results/ihp-sg13g2/spb_partition/base-eco/6_final.odb
.PHONY: antenna-strict-cells
antenna-strict-cells:
	bash flow/checks/antenna/cells.sh $(CHECKS_BUILD)/antenna/$(ANTENNA_LEVEL).lyrdb $(ANTENNA_TOP_ODB) \
	  $(ANTENNA_PARTITION_ODB) $(CHECKS_BUILD)/antenna/cells

# The check must fail on a GDS with a known fault (flow/checks/antenna/bad_case.py).
.PHONY: check-antenna-strict-fault
check-antenna-strict-fault:
	@mkdir -p $(CHECKS_BUILD)/antenna_fault
	klayout -b -r flow/checks/antenna/bad_case.py -rd out=$(CHECKS_BUILD)/antenna_fault/antenna_fault.gds
	@bash flow/checks/antenna/strict.sh $(CHECKS_BUILD)/antenna_fault/antenna_fault.gds antenna_fault \
	  $(CHECKS_BUILD)/antenna_fault > $(CHECKS_BUILD)/antenna_fault/result.txt; cat $(CHECKS_BUILD)/antenna_fault/result.txt
	@if grep -q "^CHECK FAIL antenna_strict antenna_fault: [1-9][0-9]* items" $(CHECKS_BUILD)/antenna_fault/result.txt; \
	then echo "CHECK PASS antenna_strict_fault: the check failed the faulty GDS on its antenna items"; \
	else echo "CHECK FAIL antenna_strict_fault: the check did not report the fault of a 400 um wire on a gate without a diode"; exit 1; fi
