# POWER AND IR REPORTS
# Power by group and static IR drop of the final databases of both levels, for the testbench's full-load, quarter-load
# and idle runs. The activity is that of the power checks (power_checks.mk).
POWER_REPORTS = build/power_reports
POWER_REPORTS_TOP ?= build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base-eco5
POWER_REPORTS_PARTITION ?= build/spb_partition/results/ihp-sg13g2/spb_partition/base-eco
POWER_REPORTS_RUNS = workload quarter idle
POWER_REPORTS_CASES = $(POWER_REPORTS_RUNS) limit
POWER_REPORTS_SRAM_LEF = $(POWER_CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
POWER_REPORTS_SESSION = SPB_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME)

.PHONY: power-reports power-reports-runs power-reports-activity

power-reports:
	@mkdir -p $(POWER_REPORTS)
	@$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) power-reports-runs \
	  || { echo "POWER REPORTS FAIL: a step did not complete"; exit 1; }
	@cat $(POWER_REPORTS)/power.txt $(POWER_REPORTS)/ir.txt

power-reports-runs: $(POWER_REPORTS)/power.txt $(POWER_REPORTS)/ir.txt \
                    $(foreach net,VDD VSS,$(POWER_REPORTS)/ir_limit_$(net).png)

# ACTIVITY
# The dumps of the power checks are made only when missing: they take half an hour, and a checkout's file dates say
# nothing about their content. A dump is used only if it was made from the databases reported here.
POWER_REPORTS_DUMPS = $(foreach run,$(POWER_REPORTS_RUNS),$(POWER_CHECK)/$(run)_window.vcd $(POWER_FLAT)/$(run)_window.vcd)

power-reports-activity:
	@mkdir -p $(POWER_REPORTS)
	@for dump in $(POWER_REPORTS_DUMPS); do [ -s $$dump ] && [ -s $${dump%.vcd}.txt ] || missing=1; done; \
	if [ -n "$$missing" ]; then \
	  $(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) $(POWER_REPORTS_DUMPS) \
	    POWER_CHECK_RESULTS=$(POWER_REPORTS_PARTITION) POWER_CHECK_TOP_RESULTS=$(POWER_REPORTS_TOP) || exit 1; \
	fi
	@test "$$(cat $(POWER_CHECK)/partition.sha)" = "$$(sha256sum $(POWER_REPORTS_PARTITION)/6_final.odb | cut -c1-16)" \
	  || { echo "$(POWER_CHECK): dumps of another partition database"; exit 1; }
	@cmp -s $(POWER_CHECK)/spb_partition.v $(POWER_REPORTS_PARTITION)/6_final.v \
	  || { echo "$(POWER_CHECK): dumps of another partition netlist"; exit 1; }
	@cmp -s $(POWER_FLAT)/top.v $(POWER_REPORTS_TOP)/6_final.v \
	  || { echo "$(POWER_FLAT): dumps of another top netlist"; exit 1; }

# NETLISTS AND PARASITICS
# Netlists are written from the databases, since the finish stage's netlists lack the antenna diodes that the SPEFs
# name. The SPEFs are copied, because the sessions write a copy scaled to their corner beside them.
$(POWER_REPORTS)/inputs/chamoli_spb.v: $(POWER_REPORTS_TOP)/6_final.odb
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/checks/netlist.tcl > $@.log 2>&1

$(POWER_REPORTS)/inputs/spb_partition.v: $(POWER_REPORTS_PARTITION)/6_final.odb
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/checks/netlist.tcl > $@.log 2>&1

$(POWER_REPORTS)/inputs/chamoli_spb.spef: $(POWER_REPORTS_TOP)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(POWER_REPORTS)/inputs/spb_partition.spef: $(POWER_REPORTS_PARTITION)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# POWER SESSIONS
# One session for each run and corner: block_<run>_<corner> links both levels flat, partition_<run>_<corner> reads
# the partition alone with the activity of u_part0 from the run with the partition's netlist in all four places.
power_reports_run = $(word 1,$(subst _, ,$(1)))
power_reports_corner = $(word 2,$(subst _, ,$(1)))

$(POWER_REPORTS)/block_%.rpt: $(POWER_REPORTS)/inputs/chamoli_spb.v $(POWER_REPORTS)/inputs/spb_partition.v \
                              $(POWER_REPORTS)/inputs/chamoli_spb.spef $(POWER_REPORTS)/inputs/spb_partition.spef \
                              flow/power/groups.tcl | power-reports-activity
	$(POWER_REPORTS_SESSION) CHECK_TOP_STAGE=final CHECK_PARTITION_STAGE=final CHECK_CORNER=$(call power_reports_corner,$*) \
	  CHECK_TOP_NETLIST=$(word 1,$^) CHECK_PARTITION_NETLIST=$(word 2,$^) CHECK_TOP_SPEF=$(word 3,$^) \
	  CHECK_PARTITION_SPEF=$(word 4,$^) CHECK_SDC=constraints/chamoli_spb.func.sdc \
	  POWER_SCOPE=chamoli_spb_flat_power/bench/dut POWER_VCD=$(POWER_FLAT)/$(call power_reports_run,$*)_window.vcd \
	  POWER_INSTANCES=$(POWER_REPORTS)/block_$*_instances.txt \
	  $(STA) -threads 4 -no_splash -exit flow/power/groups.tcl > $@ 2>&1 || { tail -n 5 $@; exit 1; }

$(POWER_REPORTS)/partition_%.rpt: $(POWER_REPORTS_PARTITION)/6_final.odb $(POWER_REPORTS)/inputs/spb_partition.spef \
                                  flow/power/groups.tcl | power-reports-activity
	read edges window < $(POWER_CHECK)/$(call power_reports_run,$*)_window.txt; \
	$(POWER_REPORTS_SESSION) POWER_ODB=$< POWER_CORNER=$(call power_reports_corner,$*) \
	  POWER_SDC=constraints/spb_partition.func.sdc POWER_SPEF=$(word 2,$^) POWER_CLOCK_EDGES=$$edges \
	  POWER_WINDOW_NS=$$window POWER_SCOPE=chamoli_spb_power/bench/dut/u_part0 \
	  POWER_VCD=$(POWER_CHECK)/$(call power_reports_run,$*)_window.vcd \
	  POWER_INSTANCES=$(POWER_REPORTS)/partition_$*_instances.txt \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/power/groups.tcl > $@ 2>&1 || { tail -n 5 $@; exit 1; }

POWER_REPORTS_SESSIONS = $(foreach level,block partition,$(foreach run,$(POWER_REPORTS_RUNS),$(level)_$(run)_typ) \
                                                         $(level)_workload_slow)

$(POWER_REPORTS)/power.txt: $(foreach session,$(POWER_REPORTS_SESSIONS),$(POWER_REPORTS)/$(session).rpt) \
                            flow/power/groups.awk
	awk -v idle_limit=$(POWER_CHECK_IDLE_PCT) -v quarter_limit=$(POWER_CHECK_QUARTER_PCT) \
	  -v top=$(POWER_REPORTS_TOP) -v partition=$(POWER_REPORTS_PARTITION) -f flow/power/groups.awk \
	  $(filter %.rpt,$^) > $@ || { cat $@; exit 1; }

# FLAT GRID
# One database holds the top's grid and the four partitions' grids and cells, fed only at the chip's taps.
$(POWER_REPORTS)/grid/flat.odb: $(POWER_REPORTS_TOP)/6_final.odb $(POWER_REPORTS_PARTITION)/6_final.odb \
                                flow/power/flat_grid.tcl
	@mkdir -p $(@D)
	GRID_TOP_ODB=$(word 1,$^) GRID_PARTITION_ODB=$(word 2,$^) GRID_SRAM_LEF=$(POWER_REPORTS_SRAM_LEF) GRID_FLAT_ODB=$@ \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/power/flat_grid.tcl > $(@D)/flat.log 2>&1 \
	  || { tail -n 5 $(@D)/flat.log; exit 1; }

$(POWER_REPORTS)/grid/%.sources: signoff/chamoli_spb.toml flow/checks/power/taps.py
	@mkdir -p $(@D)
	python3 flow/checks/power/taps.py $< $* $(if $(filter VSS,$*),0,$(IR_FLAT_SUPPLY)) 10 > $@
	test -s $@

# STATIC IR DROP
# ir_<case>_<net>: each run at its own power, and the limit case at 1.25 times the full-load power.
power_reports_case = $(word 1,$(subst _, ,$(1)))
power_reports_net = $(word 2,$(subst _, ,$(1)))

$(POWER_REPORTS)/ir_%.log: $(POWER_REPORTS)/grid/flat.odb $(POWER_REPORTS)/grid/VDD.sources $(POWER_REPORTS)/grid/VSS.sources \
                           $(foreach run,$(POWER_REPORTS_RUNS),$(POWER_REPORTS)/block_$(run)_typ.rpt) flow/checks/power/ir_grid.tcl
	IR_ODB=$< IR_NET=$(call power_reports_net,$*) IR_SOURCES=$(POWER_REPORTS)/grid/$(call power_reports_net,$*).sources \
	  IR_POWERS=$(POWER_REPORTS)/block_$(patsubst limit,workload,$(call power_reports_case,$*))_typ_instances.txt \
	  IR_SCALE=$(if $(filter limit,$(call power_reports_case,$*)),$(IR_FLAT_SCALE),1) IR_VOLTAGES=$(@:.log=.csv) IR_PINS= \
	  IR_SUPPLY=$(IR_FLAT_SUPPLY) IR_TECH_LEF=$(IR_FLAT_TECH_LEF) \
	  $(POWER_CHECK_SESSION) flow/checks/power/ir_grid.tcl > $@ 2>&1 || { tail -n 5 $@; exit 1; }

$(POWER_REPORTS)/ir.txt: $(foreach case,$(POWER_REPORTS_CASES),$(foreach net,VDD VSS,$(POWER_REPORTS)/ir_$(case)_$(net).log)) \
                         flow/power/ir_reports.awk
	awk -v limit_pct=$(IR_FLAT_LIMIT_PCT) -v supply=$(IR_FLAT_SUPPLY) -v scale=$(IR_FLAT_SCALE) \
	  -v grid=$(POWER_REPORTS)/grid/flat.odb -v top=$(POWER_REPORTS_TOP) -v partition=$(POWER_REPORTS_PARTITION) \
	  -f flow/power/ir_reports.awk $(filter %.log,$^) > $@ || { cat $@; exit 1; }

$(POWER_REPORTS)/ir_limit_%.png: $(POWER_REPORTS)/ir_limit_%.log flow/power/ir_map.py
	python3 flow/power/ir_map.py $(<:.log=.csv) $(POWER_REPORTS)/grid/$*.sources $* $(IR_FLAT_SUPPLY) $@
