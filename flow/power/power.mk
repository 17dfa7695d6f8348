POWER_ODB ?= build/spb_partition/placed.odb
POWER_SDC ?= build/spb_partition/placed.sdc
POWER_PLACED = build/power/placed
POWER_DIR ?= $(POWER_PLACED)
POWER_RUNS = workload quarter idle
POWER_PERIOD_NS = 8.3167
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
IVERILOG ?= iverilog
VVP ?= vvp

POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS = $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
POWER_TOP_RTL = rtl/chamoli_spb.v $(sort $(wildcard rtl/spb_top_*.v)) rtl/spb_clock_gate.v rtl/spb_clock_mux.v \
                rtl/spb_reset_sync.v
POWER_BENCH = flow/power/chamoli_spb_power.v tb/chamoli_spb_tb.v

.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: spb_partition-power
spb_partition-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_power.rpt)
	awk -f flow/power/summary.awk $^ | tee $(POWER_DIR)/summary.txt

# STEADY WINDOWS FROM THE RTL
build/power/rtl/bench.vvp: $(POWER_BENCH) $(POWER_TOP_RTL) rtl/spb_partition.v $(wildcard rtl/spb_part_*.v) rtl/spb_sram_2p.v
	@mkdir -p $(@D)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s chamoli_spb_tb -o $@ $^ $(POWER_MODELS) 2> $(@D)/iverilog.log

build/power/rtl/%.log: build/power/rtl/bench.vvp
	$(VVP) -n $< +test=$* +period_ns=$(POWER_PERIOD_NS) > $@
	grep -q "^BENCH PASS" $@

# GATE-LEVEL RUNS
# The database is copied first, because the partition run may replace it while these runs go on. All four
# partitions are its netlist, and the SRAMs run on the kit's functional model.
$(POWER_DIR)/partition.odb: $(POWER_ODB) $(POWER_SDC)
	@mkdir -p $(@D)
	cp $(POWER_ODB) $@
	cp $(POWER_SDC) $(POWER_DIR)/partition.sdc
	sha256sum $@ | cut -c1-16 > $(POWER_DIR)/partition.sha

$(POWER_DIR)/spb_partition.v: $(POWER_DIR)/partition.odb
	POWER_ODB=$< POWER_NETLIST=$@ $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/power/netlist.tcl

$(POWER_DIR)/bench.vvp: $(POWER_DIR)/spb_partition.v $(POWER_BENCH) $(POWER_TOP_RTL)
	$(IVERILOG) -g2012 -DFUNCTIONAL -s chamoli_spb_power -o $@ $(POWER_BENCH) $(POWER_TOP_RTL) $< $(POWER_MODELS) \
	  2> $(@D)/iverilog.log

$(POWER_DIR)/%.vcd: $(POWER_DIR)/bench.vvp build/power/rtl/%.log
	start=$$(awk '$$2 == "window_start_ns" { print $$3 }' build/power/rtl/$*.log); \
	test -n "$$start"; \
	$(VVP) -n $< +test=$* +period_ns=$(POWER_PERIOD_NS) +dump_file=$@ +dump_start_ns=$$start > $(POWER_DIR)/$*.log
	grep -q "^BENCH PASS" $(POWER_DIR)/$*.log
	grep "FIGURE window" build/power/rtl/$*.log > $(POWER_DIR)/$*.rtl_window
	grep "FIGURE window" $(POWER_DIR)/$*.log | cmp - $(POWER_DIR)/$*.rtl_window

# The dump runs on to the end of the test, so it is cut at the window's end.
$(POWER_DIR)/%_window.vcd: $(POWER_DIR)/%.vcd flow/power/window.awk
	end=$$(awk '$$2 == "window_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $(POWER_DIR)/$*.log); \
	awk -v end=$$end -v summary=$(POWER_DIR)/$*_window.txt -f flow/power/window.awk $< > $@

# POWER
# A tree database takes the activity of the placed netlist it was built from, so that no gate-level run has to
# go through a zero-delay clock tree. The cells that the clock step added then take activity propagated from
# their inputs, at the clock's rate ahead of the gates.
POWER_VCD_DIR ?= $(POWER_DIR)

$(POWER_DIR)/%_power.rpt: $(POWER_VCD_DIR)/%_window.vcd $(POWER_DIR)/partition.odb flow/power/power.tcl
	read edges window < $(POWER_VCD_DIR)/$*_window.txt; \
	SPB_ROOT=$(CURDIR) POWER_ODB=$(POWER_DIR)/partition.odb POWER_SDC=$(POWER_DIR)/partition.sdc POWER_VCD=$< \
	  POWER_INSTANCES=$(POWER_DIR)/$*_instances.txt POWER_CLOCK_EDGES=$$edges POWER_WINDOW_NS=$$window \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit flow/power/power.tcl > $@
	grep -q "^Total " $@

# TRIAL TREE
# The flow's own clock step on a copy of the placed database, so that the tree's power is counted before the
# partition run keeps a clock tree database of its own.
POWER_TREE = build/power/cts
POWER_TREE_RESULTS = $(POWER_TREE)/results/ihp-sg13g2/spb_partition/base

$(POWER_TREE_RESULTS)/4_1_cts.odb: $(POWER_PLACED)/partition.odb
	@mkdir -p $(@D)
	cp $< $(@D)/3_place.odb
	cp $(POWER_PLACED)/partition.sdc $(@D)/3_place.sdc
	$(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/flow/spb_partition/config.mk \
	  WORK_HOME=$(CURDIR)/$(POWER_TREE) FLOW_VARIANT=base SPB_ROOT=$(CURDIR) do-4_1_cts > $(POWER_TREE)/cts.log

.PHONY: spb_partition-power-tree
spb_partition-power-tree: spb_partition-power $(POWER_TREE_RESULTS)/4_1_cts.odb
	$(MAKE) -f flow/power/power.mk --no-print-directory POWER_ODB=$(POWER_TREE_RESULTS)/4_1_cts.odb \
	  POWER_SDC=$(POWER_TREE_RESULTS)/4_cts.sdc POWER_DIR=$(POWER_TREE)/power POWER_VCD_DIR=$(POWER_PLACED) \
	  spb_partition-power
