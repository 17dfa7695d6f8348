# POWER CHECKS
# The partition's netlist of one stage stands in all four places, with the top as RTL. Set POWER_CHECK_STAGE=4_cts
# to run on the clock tree database before the partition is routed.
POWER_CHECK_STAGE ?= 6_final
POWER_CHECK_RESULTS ?= build/spb_partition/results/ihp-sg13g2/spb_partition/base
POWER_CHECK_ODB ?= $(POWER_CHECK_RESULTS)/$(POWER_CHECK_STAGE).odb
POWER_CHECK_SDC ?= $(POWER_CHECK_RESULTS)/$(POWER_CHECK_STAGE).sdc
POWER_CHECK_NETLIST ?= $(POWER_CHECK_RESULTS)/$(POWER_CHECK_STAGE).v
POWER_CHECK_TOP_RESULTS ?= build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base
POWER_CHECK = build/powercheck/$(POWER_CHECK_STAGE)
ifeq ($(POWER_CHECK_STAGE),6_final)
POWER_CHECK_SPEF ?= $(POWER_CHECK_RESULTS)/6_final.spef
endif
POWER_CHECK_PARASITICS = $(if $(POWER_CHECK_SPEF),$(POWER_CHECK)/partition.spef)
POWER_CHECK_RUNS = workload quarter idle
POWER_CHECK_PERIOD_NS = 8.3167
POWER_CHECK_IDLE_PCT ?= 15
POWER_CHECK_QUARTER_PCT ?= 40
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
IVERILOG ?= iverilog
VVP ?= vvp

POWER_CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CHECK_SRAM_MODELS = $(POWER_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                          $(POWER_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_CHECK_CELL_MODELS = build/powercheck/models/sg13g2_stdcell.v $(POWER_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
POWER_CHECK_TOP_RTL = rtl/chamoli_spb.v $(sort $(wildcard rtl/spb_top_*.v)) rtl/spb_clock_gate.v rtl/spb_clock_mux.v \
                      rtl/spb_reset_sync.v
POWER_CHECK_BENCH = flow/power/chamoli_spb_power.v tb/chamoli_spb_tb.v
POWER_CHECK_SESSION = SPB_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads 4 -no_init -no_splash -exit

.PHONY: power-ratio power-ratio-runs power-ratio-flat-runs ir-flat ir-flat-runs
.DELETE_ON_ERROR:

# RATIO CHECK
# The runs are made in a make of their own, so that a run that fails leaves no older report to be judged.
power-ratio:
	@mkdir -p $(POWER_CHECK)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-ratio-runs || { echo "CHECK FAIL power_ratio: power runs on $(POWER_CHECK_STAGE) did not complete"; exit 1; }
	@awk -v idle_limit=$(POWER_CHECK_IDLE_PCT) -v quarter_limit=$(POWER_CHECK_QUARTER_PCT) -v level=spb_partition \
	  -v stage=$(POWER_CHECK_STAGE) -f flow/checks/power/power_ratio.awk \
	  $(foreach run,$(POWER_CHECK_RUNS),$(POWER_CHECK)/$(run)_power.rpt) > $(POWER_CHECK)/power_ratio.txt; \
	  status=$$?; \
	  cat $(POWER_CHECK)/power_ratio.txt; \
	  echo; \
	  if [ ! -f $(POWER_CHECK_TOP_NETLIST) ]; then \
	    echo "CHECK FAIL power_ratio chamoli_spb: no final top netlist ($(POWER_CHECK_TOP_NETLIST))"; \
	    exit 1; \
	  fi; \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-ratio-flat-runs; then \
	    echo "CHECK FAIL power_ratio chamoli_spb: flat runs on the final top did not complete"; \
	    exit 1; \
	  fi; \
	  awk -v idle_limit=$(POWER_CHECK_IDLE_PCT) -v quarter_limit=$(POWER_CHECK_QUARTER_PCT) -v stage=6_final \
	    -f flow/checks/power/flat_ratio.awk \
	    $(foreach run,$(POWER_CHECK_RUNS),$(POWER_FLAT)/$(run)_power.rpt $(POWER_FLAT)/$(run)_clocks.txt) \
	    > $(POWER_FLAT)/power_ratio.txt || status=1; \
	  echo "top netlist $(POWER_CHECK_TOP_NETLIST), partition netlist $(POWER_CHECK_NETLIST)"; \
	  cat $(POWER_FLAT)/power_ratio.txt; \
	  exit $$status

power-ratio-runs: $(foreach run,$(POWER_CHECK_RUNS),$(POWER_CHECK)/$(run)_power.rpt)

# The dumps are kept for the grid check and for a rerun of the power step alone.
.SECONDARY: $(foreach run,$(POWER_CHECK_RUNS),build/powercheck/rtl/$(run).log $(POWER_CHECK)/$(run).vcd \
                                               $(POWER_CHECK)/$(run)_window.vcd)

# SNAPSHOT OF THE STAGE
# The database is copied first, because the partition run may replace it while these runs go on.
$(POWER_CHECK)/partition.odb: $(POWER_CHECK_ODB) $(POWER_CHECK_SDC)
	@mkdir -p $(@D)
	cp $(POWER_CHECK_ODB) $@
	cp $(POWER_CHECK_SDC) $(POWER_CHECK)/partition.sdc
	sha256sum $@ | cut -c1-16 > $(POWER_CHECK)/partition.sha

# A stage before routing has no SPEF and takes placement parasitics. The final stage is extracted here if the
# finish step left no SPEF.
$(POWER_CHECK)/partition.spef: $(POWER_CHECK)/partition.odb
	if [ -f $(POWER_CHECK_SPEF) ]; then \
	  cp $(POWER_CHECK_SPEF) $@; \
	elif [ "$(POWER_CHECK_STAGE)" = 6_final ]; then \
	  POWER_ODB=$< POWER_SPEF=$@ $(POWER_CHECK_SESSION) flow/checks/power/extract.tcl > $(POWER_CHECK)/extract.log; \
	else \
	  echo "no SPEF at $(POWER_CHECK_SPEF)"; \
	  exit 1; \
	fi
	grep -q "^\*D_NET" $@

$(POWER_CHECK)/spb_partition.v: $(POWER_CHECK)/partition.odb
	if [ -f $(POWER_CHECK_NETLIST) ]; then \
	  cp $(POWER_CHECK_NETLIST) $@; \
	else \
	  POWER_ODB=$< POWER_NETLIST=$@ $(POWER_CHECK_SESSION) flow/power/netlist.tcl; \
	fi

# CELL MODELS
# A run-time copy of the kit's cell models with 50 ps on every flip-flop's output. The cells have no delay, so a
# flop on a deep branch of the clock tree would otherwise take data that a flop on a shallow branch launched in
# the same edge. The SRAM model writes its outputs nonblocking and needs no change.
build/powercheck/models/sg13g2_stdcell.v: $(POWER_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*)(ihp_dff_[a-z0-9_]+)[[:space:]]*\(/\1\2 #0.05 (/' $< > $@
	test $$(grep -c 'ihp_dff_[a-z0-9_]* #0.05 (' $@) -eq $$(grep -c '^[[:space:]]*ihp_dff_' $<)

# STEADY WINDOWS FROM THE RTL
build/powercheck/rtl/bench.vvp: $(POWER_CHECK_BENCH) $(POWER_CHECK_TOP_RTL) rtl/spb_partition.v $(wildcard rtl/spb_part_*.v) \
                                rtl/spb_sram_2p.v
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s chamoli_spb_tb -o $@ $^ $(POWER_CHECK_SRAM_MODELS) $(POWER_CHECK_CELL_MODELS) \
	  2> $(@D)/iverilog.log

build/powercheck/rtl/%.log: build/powercheck/rtl/bench.vvp
	$(VVP) -n $< +test=$* +period_ns=$(POWER_CHECK_PERIOD_NS) > $@
	grep -q "^BENCH PASS" $@

# GATE-LEVEL RUNS
$(POWER_CHECK)/bench.vvp: $(POWER_CHECK)/spb_partition.v $(POWER_CHECK_BENCH) $(POWER_CHECK_TOP_RTL) $(POWER_CHECK_CELL_MODELS)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s chamoli_spb_power -o $@ $(POWER_CHECK_BENCH) $(POWER_CHECK_TOP_RTL) $< \
	  $(POWER_CHECK_SRAM_MODELS) $(POWER_CHECK_CELL_MODELS) 2> $(@D)/iverilog.log

$(POWER_CHECK)/%.vcd: $(POWER_CHECK)/bench.vvp build/powercheck/rtl/%.log
	start=$$(awk '$$2 == "window_start_ns" { print $$3 }' build/powercheck/rtl/$*.log); \
	test -n "$$start"; \
	$(VVP) -n $< +test=$* +period_ns=$(POWER_CHECK_PERIOD_NS) +dump_file=$@ +dump_start_ns=$$start > $(POWER_CHECK)/$*.log
	grep -q "^BENCH PASS" $(POWER_CHECK)/$*.log
	grep "FIGURE window" build/powercheck/rtl/$*.log > $(POWER_CHECK)/$*.rtl_window
	grep "FIGURE window" $(POWER_CHECK)/$*.log | cmp - $(POWER_CHECK)/$*.rtl_window

$(POWER_CHECK)/%_window.vcd: $(POWER_CHECK)/%.vcd flow/power/window.awk
	end=$$(awk '$$2 == "window_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_CHECK)/$*.log); \
	awk -v end=$$end -v summary=$(POWER_CHECK)/$*_window.txt -f flow/power/window.awk $< > $@

# POWER PER RUN
$(POWER_CHECK)/%_power.rpt: $(POWER_CHECK)/%_window.vcd $(POWER_CHECK_PARASITICS) flow/checks/power/cell_power.tcl
	read edges window < $(POWER_CHECK)/$*_window.txt; \
	POWER_ODB=$(POWER_CHECK)/partition.odb POWER_SDC=$(POWER_CHECK)/partition.sdc \
	  POWER_SPEF=$(POWER_CHECK_PARASITICS) POWER_VCD=$< POWER_SCOPE=chamoli_spb_power/bench/dut/u_part0 \
	  POWER_INSTANCES=$(POWER_CHECK)/$*_instances.txt POWER_CLOCK_EDGES=$$edges POWER_WINDOW_NS=$$window \
	  $(POWER_CHECK_SESSION) flow/checks/power/cell_power.tcl > $@ 2>&1

# FLAT DROP CHECK
# One database cannot hold the partition's grid inside the top's, so the two levels are solved apart and added
# (ir_flat.awk). Both draw 1.25 times the full-load power of the partition's workload run, SRAMs included, in
# every partition. The top takes its final database once it has one, else its placed one.
IR_FLAT = build/powercheck/ir_$(POWER_CHECK_STAGE)
IR_FLAT_SCALE = 1.25
IR_FLAT_SUPPLY = 1.2
IR_FLAT_LIMIT_PCT ?= 2.0
IR_FLAT_TOP_ODB ?= $(firstword $(wildcard $(POWER_CHECK_TOP_RESULTS)/6_final.odb) $(POWER_CHECK_TOP_RESULTS)/3_place.odb)
IR_FLAT_TOP_SDC ?= $(IR_FLAT_TOP_ODB:.odb=.sdc)
IR_FLAT_TOP_VCD ?= $(IR_FLAT)/top_workload_window.vcd
IR_FLAT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
IR_FLAT_SESSION = IR_SUPPLY=$(IR_FLAT_SUPPLY) IR_SCALE=$(IR_FLAT_SCALE) IR_TECH_LEF=$(IR_FLAT_TECH_LEF) $(POWER_CHECK_SESSION) \
                  flow/checks/power/ir_grid.tcl

ir-flat:
	@mkdir -p $(IR_FLAT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-flat-runs || { echo "CHECK FAIL ir_flat: grid runs on $(POWER_CHECK_STAGE) did not complete"; exit 1; }
	@awk -v stage=$(POWER_CHECK_STAGE) -v limit_pct=$(IR_FLAT_LIMIT_PCT) -v supply=$(IR_FLAT_SUPPLY) -v scale=$(IR_FLAT_SCALE) \
	  -f flow/checks/power/ir_flat.awk $(IR_FLAT)/top_power.rpt \
	  $(foreach net,VDD VSS,$(IR_FLAT)/partition_$(net).log $(IR_FLAT)/top_$(net).log) > $(IR_FLAT)/ir_flat.txt; \
	  status=$$?; \
	  echo "top database $(IR_FLAT_TOP_ODB), partition database $(POWER_CHECK_ODB)"; \
	  cat $(IR_FLAT)/ir_flat.txt; \
	  exit $$status

ir-flat-runs: $(foreach net,VDD VSS,$(IR_FLAT)/partition_$(net).log $(IR_FLAT)/top_$(net).log)

# PARTITION ALONE
$(IR_FLAT)/partition_powers.txt: $(POWER_CHECK)/workload_power.rpt
	@mkdir -p $(@D)
	cp $(POWER_CHECK)/workload_instances.txt $@

$(IR_FLAT)/partition_%.log: $(IR_FLAT)/partition_powers.txt flow/checks/power/ir_grid.tcl
	IR_ODB=$(POWER_CHECK)/partition.odb IR_NET=$* IR_POWERS=$< IR_VOLTAGES=$(IR_FLAT)/partition_$*.csv IR_SOURCES= \
	  IR_PINS= $(IR_FLAT_SESSION) > $@ 2>&1
	grep -q "^IR worst $* all " $@

# TOP WITH THE PARTITIONS AS LOADS
$(IR_FLAT)/top.odb: $(IR_FLAT_TOP_ODB)
	@mkdir -p $(@D)
	cp $< $@
	cp $(IR_FLAT_TOP_SDC) $(IR_FLAT)/top.sdc

# The top's own activity comes from the workload run with the top's netlist and the partition's in all four places,
# dumped two levels deep. That holds the pins of the top's own cells and the nets of each partition, but not the
# partitions' cells.
$(IR_FLAT)/chamoli_spb.v: $(IR_FLAT)/top.odb
	POWER_ODB=$< POWER_NETLIST=$@ $(POWER_CHECK_SESSION) flow/power/netlist.tcl

$(IR_FLAT)/top_bench.vvp: $(IR_FLAT)/chamoli_spb.v $(POWER_CHECK)/spb_partition.v $(POWER_CHECK_BENCH) $(POWER_CHECK_CELL_MODELS)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s chamoli_spb_power -o $@ $(POWER_CHECK_BENCH) $< $(POWER_CHECK)/spb_partition.v \
	  $(POWER_CHECK_SRAM_MODELS) $(POWER_CHECK_CELL_MODELS) 2> $(IR_FLAT)/iverilog.log

$(IR_FLAT)/top_workload.vcd: $(IR_FLAT)/top_bench.vvp build/powercheck/rtl/workload.log
	start=$$(awk '$$2 == "window_start_ns" { print $$3 }' build/powercheck/rtl/workload.log); \
	test -n "$$start"; \
	$(VVP) -n $< +test=workload +period_ns=$(POWER_CHECK_PERIOD_NS) +dump_file=$@ +dump_start_ns=$$start +dump_top \
	  > $(IR_FLAT)/top_workload.log
	grep -q "^BENCH PASS" $(IR_FLAT)/top_workload.log
	grep "FIGURE window" build/powercheck/rtl/workload.log > $(IR_FLAT)/top_workload.rtl_window
	grep "FIGURE window" $(IR_FLAT)/top_workload.log | cmp - $(IR_FLAT)/top_workload.rtl_window

$(IR_FLAT)/top_workload_window.vcd: $(IR_FLAT)/top_workload.vcd flow/power/window.awk
	end=$$(awk '$$2 == "window_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(IR_FLAT)/top_workload.log); \
	awk -v end=$$end -v summary=$(IR_FLAT)/top_workload_window.txt -f flow/power/window.awk $< > $@

.SECONDARY: $(IR_FLAT)/top_workload.vcd $(IR_FLAT)/top_workload_window.vcd

$(IR_FLAT)/top_cells.txt: $(IR_FLAT)/top.odb flow/checks/power/top_power.tcl $(IR_FLAT_TOP_VCD)
	POWER_ODB=$< POWER_SDC=$(IR_FLAT)/top.sdc POWER_VCD=$(IR_FLAT_TOP_VCD) POWER_SCOPE=chamoli_spb_power/bench/dut \
	  POWER_INSTANCES=$@ $(POWER_CHECK_SESSION) flow/checks/power/top_power.tcl > $(IR_FLAT)/top_power.rpt 2>&1
	grep -q "^POWER cells " $(IR_FLAT)/top_power.rpt

$(IR_FLAT)/top_powers.txt: $(IR_FLAT)/top_cells.txt $(IR_FLAT)/partition_powers.txt
	{ cat $(IR_FLAT)/top_cells.txt; \
	  awk '{ sum += $$3 } END { for (k = 0; k < 4; k++) printf "u_part%d spb_partition %.9g\n", k, sum }' \
	    $(IR_FLAT)/partition_powers.txt; } > $@

# The chip's taps are 10 um squares at the points of the sign-off configuration.
$(IR_FLAT)/top_%.sources: signoff/chamoli_spb.toml flow/checks/power/taps.py
	@mkdir -p $(@D)
	python3 flow/checks/power/taps.py $< $* $(if $(filter VSS,$*),0,$(IR_FLAT_SUPPLY)) 10 > $@
	test -s $@

$(IR_FLAT)/top_%.log: $(IR_FLAT)/top_powers.txt $(IR_FLAT)/top_%.sources flow/checks/power/ir_grid.tcl
	IR_ODB=$(IR_FLAT)/top.odb IR_NET=$* IR_POWERS=$< IR_VOLTAGES=$(IR_FLAT)/top_$*.csv IR_SOURCES=$(IR_FLAT)/top_$*.sources \
	  IR_PINS="u_part0 u_part1 u_part2 u_part3" $(IR_FLAT_SESSION) > $@ 2>&1
	grep -q "^IR worst $* all " $@

# FLAT TOP RUNS
# The top's final netlist with the partition's in all four places, dumped in full, so that the top's own cells and
# each partition take their own activity. One session links the two netlists flat and reads both SPEFs.
POWER_FLAT = $(POWER_CHECK)_flat
POWER_CHECK_TOP_NETLIST ?= $(POWER_CHECK_TOP_RESULTS)/6_final.v
POWER_CHECK_TOP_SPEF ?= $(POWER_CHECK_TOP_RESULTS)/6_final.spef
POWER_CHECK_TOP_SDC ?= $(POWER_CHECK_TOP_RESULTS)/6_final.sdc
POWER_FLAT_BENCH = flow/checks/power/chamoli_spb_flat_power.v tb/chamoli_spb_tb.v

power-ratio-flat-runs: $(foreach run,$(POWER_CHECK_RUNS),$(POWER_FLAT)/$(run)_power.rpt $(POWER_FLAT)/$(run)_clocks.txt)

$(POWER_FLAT)/top.v: $(POWER_CHECK_TOP_NETLIST) $(POWER_CHECK_TOP_SPEF) $(POWER_CHECK_TOP_SDC)
	@mkdir -p $(@D)
	cp $(POWER_CHECK_TOP_SPEF) $(POWER_FLAT)/top.spef
	cp $(POWER_CHECK_TOP_SDC) $(POWER_FLAT)/top.sdc
	grep -q "^\*D_NET" $(POWER_FLAT)/top.spef
	cp $(POWER_CHECK_TOP_NETLIST) $@

$(POWER_FLAT)/bench.vvp: $(POWER_FLAT)/top.v $(POWER_CHECK)/spb_partition.v $(POWER_FLAT_BENCH) $(POWER_CHECK_CELL_MODELS)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s chamoli_spb_flat_power -o $@ $(POWER_FLAT_BENCH) $< $(POWER_CHECK)/spb_partition.v \
	  $(POWER_CHECK_SRAM_MODELS) $(POWER_CHECK_CELL_MODELS) 2> $(POWER_FLAT)/iverilog.log

$(POWER_FLAT)/%.vcd: $(POWER_FLAT)/bench.vvp build/powercheck/rtl/%.log
	start=$$(awk '$$2 == "window_start_ns" { print $$3 }' build/powercheck/rtl/$*.log); \
	test -n "$$start"; \
	$(VVP) -n $< +test=$* +period_ns=$(POWER_CHECK_PERIOD_NS) +dump_file=$@ +dump_start_ns=$$start > $(POWER_FLAT)/$*.log
	grep -q "^BENCH PASS" $(POWER_FLAT)/$*.log
	grep "FIGURE window" build/powercheck/rtl/$*.log > $(POWER_FLAT)/$*.rtl_window
	grep "FIGURE window" $(POWER_FLAT)/$*.log | cmp - $(POWER_FLAT)/$*.rtl_window

# Make removes the full dump at the end and keeps only its window, because the dump is the largest file of the check.
$(POWER_FLAT)/%_window.vcd: $(POWER_FLAT)/%.vcd flow/power/window.awk
	end=$$(awk '$$2 == "window_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_FLAT)/$*.log); \
	awk -v end=$$end -v summary=$(POWER_FLAT)/$*_window.txt -f flow/power/window.awk $< > $@

.SECONDARY: $(foreach run,$(POWER_CHECK_RUNS),$(POWER_FLAT)/$(run)_window.vcd)

$(POWER_FLAT)/%_clocks.txt: $(POWER_FLAT)/%_window.vcd flow/checks/power/clock_edges.awk
	awk -v expected="top u_part0 u_part1 u_part2 u_part3" -f flow/checks/power/clock_edges.awk $< > $@

$(POWER_FLAT)/%_power.rpt: $(POWER_FLAT)/%_window.vcd $(POWER_CHECK)/partition.spef flow/checks/power/flat_power.tcl
	POWER_TOP_NETLIST=$(POWER_FLAT)/top.v POWER_PARTITION_NETLIST=$(POWER_CHECK)/spb_partition.v \
	  POWER_TOP_SPEF=$(POWER_FLAT)/top.spef POWER_PARTITION_SPEF=$(POWER_CHECK)/partition.spef \
	  POWER_SDC=$(POWER_FLAT)/top.sdc POWER_VCD=$< POWER_SCOPE=chamoli_spb_flat_power/bench/dut \
	  POWER_INSTANCES=$(POWER_FLAT)/$*_instances.txt POWER_WINDOW_SUMMARY=$(POWER_FLAT)/$*_window.txt \
	  FLOW_HOME=$(FLOW_HOME) $(STA) -threads 4 -no_splash -exit flow/checks/power/flat_power.tcl > $@ 2>&1
	grep -q "^POWER total " $@
