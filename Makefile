FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

.PHONY: all ci
all: spb_partition-place

# The test command of the repository, run by .ci/run
ci:
	bash tests/ci.sh

# PARTITION
PARTITION_BUILD = build/spb_partition
SPB_PARTITION_VARIANT ?= base
PARTITION_WORK = $(PARTITION_BUILD)/results/ihp-sg13g2/spb_partition/$(SPB_PARTITION_VARIANT)
PARTITION_STAMPS = $(PARTITION_BUILD)/stamps/$(SPB_PARTITION_VARIANT)
PARTITION_REPORTS = $(PARTITION_BUILD)/reports/$(SPB_PARTITION_VARIANT)
PARTITION_CONFIG = flow/spb_partition/config.mk
PARTITION_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) \
	WORK_HOME=$(CURDIR)/$(PARTITION_BUILD) \
	FLOW_VARIANT=$(SPB_PARTITION_VARIANT) \
	SPB_ROOT=$(CURDIR)

# Hash of the config.mk sections that a stage reads.
config_sections = awk -v want='$(1)' '/^\# [A-Z ]+$$/ { keep = index(want, substr($$0, 3) ",") > 0 } keep' $(PARTITION_CONFIG)

# A stage whose inputs changed in content loses its first result, so the flow restarts there.
define restart_stage
new=$$( { $(call config_sections,$(2)); cat $(3); } | sha256sum | cut -c1-64 ); \
old=$$(cat $(PARTITION_STAMPS)/$(1) 2>/dev/null); \
if [ "$$new" != "$$old" ]; then \
  [ -z "$$old" ] || echo "restart at $(1): inputs changed"; \
  rm -f $(addprefix $(PARTITION_WORK)/,$(4)); \
  echo "$$new" > $(PARTITION_STAMPS)/$(1); \
fi
endef

PARTITION_RTL = rtl/spb_partition.v $(sort $(wildcard rtl/spb_part_*.v)) rtl/spb_sram_2p.v rtl/spb_clock_gate.v

.PHONY: spb_partition-stamps
spb_partition-stamps:
	@mkdir -p $(PARTITION_STAMPS) $(PARTITION_REPORTS)
	@$(call restart_stage,synth,DESIGN$(,)SRAM VIEWS$(,)CORNERS$(,)SYNTHESIS$(,),$(wildcard $(PARTITION_RTL) $(SPB_PARTITION_RTL)) constraints/spb_partition.func.sdc,1_1_yosys_canonicalize.rtlil 1_2_yosys.v)
	@$(call restart_stage,floorplan,FLOORPLAN$(,),flow/spb_partition/scan.tcl flow/spb_partition/pins.tcl flow/lib/scan.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl,2_1_floorplan.odb)
	@$(call restart_stage,macros,,flow/spb_partition/floorplan.tcl,2_2_floorplan_macro.odb)
	@$(call restart_stage,grid,,flow/spb_partition/pdn.tcl flow/spb_partition/pdn_pins.tcl,2_4_floorplan_pdn.odb)
	@$(call restart_stage,place,PLACEMENT$(,),flow/spb_partition/place.tcl flow/spb_partition/place_detail.tcl flow/lib/scan.tcl,3_1_place_gp_skip_io.odb)
	@$(call restart_stage,cts,CLOCK TREE$(,),flow/spb_partition/clock_entry.tcl flow/spb_partition/cts.tcl flow/spb_partition/useful_skew.tcl flow/lib/skew.tcl flow/lib/reset_tree.tcl,4_1_cts.odb)
	@$(call restart_stage,grt,ROUTING$(,),flow/spb_partition/route.tcl flow/spb_partition/route_repair.tcl flow/lib/corner_rc.tcl flow/lib/chains.tcl flow/lib/skew.tcl flow/lib/session.tcl flow/lib/fastroute.tcl flow/lib/gate_diodes.tcl,5_1_grt.odb)

, := ,

# An ECO stage runs again only when its inputs change in content: the hash of its input databases, scripts and
# configuration is kept beside its results (.inputs) once it has ended well, and a stage whose hash matches and whose
# GDS is there is kept. A stage that fails leaves no hash, so it runs again.
define eco_if_changed
for input in $(1); do [ -f $$input ] || { echo "$$input: missing input"; exit 1; }; done; \
new=$$(cat $(1) | sha256sum | cut -c1-64); \
if [ -f $(2)/6_final.gds ] && [ "$$new" = "$$(cat $(2)/.inputs 2>/dev/null)" ]; then \
  echo "$(notdir $(2)): inputs unchanged since its last run, kept"; \
else \
  $(MAKE) --no-print-directory $(3) && echo "$$new" > $(2)/.inputs; \
fi
endef

.PHONY: spb_partition-synth spb_partition-floorplan spb_partition-gp spb_partition-place spb_partition-cts
.PHONY: spb_partition-grt spb_partition-route spb_partition-final
spb_partition-synth: spb_partition-stamps
	$(PARTITION_ORFS) synth
	@grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(PARTITION_BUILD)/reports/ihp-sg13g2/spb_partition/$(SPB_PARTITION_VARIANT)/synth_stat.txt

spb_partition-floorplan: spb_partition-stamps
	$(PARTITION_ORFS) floorplan

spb_partition-gp: spb_partition-stamps
	$(PARTITION_ORFS) 3_3_place_gp

spb_partition-place: spb_partition-stamps
	$(PARTITION_ORFS) place place_repair_timing
	cp $(PARTITION_WORK)/3_6_place_repair_timing.odb $(PARTITION_BUILD)/placed.odb
	cp $(PARTITION_WORK)/3_place.sdc $(PARTITION_BUILD)/placed.sdc
	$(MAKE) --no-print-directory spb_partition-report STAGE_ODB=$(PARTITION_BUILD)/placed.odb

spb_partition-cts: spb_partition-stamps
	$(PARTITION_ORFS) cts

spb_partition-grt: spb_partition-stamps
	$(PARTITION_ORFS) grt

spb_partition-route: spb_partition-stamps
	$(PARTITION_ORFS) route

spb_partition-final: spb_partition-stamps
	$(PARTITION_ORFS) finish

# TIMING ECO ON THE ROUTED PARTITION
# flow/spb_partition/eco.tcl resizes cells against the extracted parasitics of the variant's routed database and
# routes their nets again, in the variant `<variant>-eco`; the flow's final report and GDS steps then run there. The
# synthesized netlist goes along, so that the ECO variant's folder serves sign-off as `partition_results`.
PARTITION_ECO_VARIANT = $(SPB_PARTITION_VARIANT)-eco
PARTITION_ECO_WORK = $(PARTITION_BUILD)/results/ihp-sg13g2/spb_partition/$(PARTITION_ECO_VARIANT)
PARTITION_ECO_INPUTS = $(addprefix $(PARTITION_WORK)/,6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v 1_2_yosys.sdc) \
	flow/spb_partition/eco.tcl flow/spb_partition/eco_clock.tcl flow/spb_partition/route.tcl flow/lib/session.tcl \
	flow/lib/skew.tcl flow/lib/fastroute.tcl flow/lib/gate_diodes.tcl $(PARTITION_CONFIG)
.PHONY: spb_partition-eco spb_partition-eco-run
spb_partition-eco:
	@$(call eco_if_changed,$(PARTITION_ECO_INPUTS),$(PARTITION_ECO_WORK),spb_partition-eco-run)

spb_partition-eco-run:
	rm -rf $(PARTITION_ECO_WORK) && mkdir -p $(PARTITION_ECO_WORK)
	cp $(PARTITION_WORK)/6_final.odb $(PARTITION_ECO_WORK)/6_0_routed.odb
	cp $(PARTITION_WORK)/6_final.sdc $(PARTITION_ECO_WORK)/6_0_routed.sdc
	cp $(PARTITION_WORK)/6_final.spef $(PARTITION_ECO_WORK)/6_0_routed.spef
	cp $(PARTITION_WORK)/6_final.sdc $(PARTITION_ECO_WORK)/6_1_fill.sdc
	cp $(PARTITION_WORK)/6_final.sdc $(PARTITION_ECO_WORK)/6_final.sdc
	cp $(PARTITION_WORK)/1_2_yosys.v $(PARTITION_WORK)/1_2_yosys.sdc $(PARTITION_ECO_WORK)/
	$(PARTITION_ORFS) FLOW_VARIANT=$(PARTITION_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/spb_partition/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(PARTITION_ORFS) FLOW_VARIANT=$(PARTITION_ECO_VARIANT) do-6_report do-gds

# REPORTS AND CHECKS
PARTITION_SESSION = SPB_ROOT=$(CURDIR) $(OPENROAD) -threads 4 -no_init -exit

.PHONY: spb_partition-report
spb_partition-report:
	@mkdir -p $(PARTITION_REPORTS)
	STAGE_ODB=$(STAGE_ODB) $(PARTITION_SESSION) flow/spb_partition/report.tcl \
		> $(PARTITION_REPORTS)/$(notdir $(basename $(STAGE_ODB))).rpt 2>&1
	STAGE_ODB=$(STAGE_ODB) STAGE_CORNER=fast $(PARTITION_SESSION) flow/spb_partition/report.tcl \
		> $(PARTITION_REPORTS)/$(notdir $(basename $(STAGE_ODB)))_hold.rpt 2>&1
	grep -h "^core\|^utilization\|^worst slack\|^tns" $(PARTITION_REPORTS)/$(notdir $(basename $(STAGE_ODB))).rpt \
		$(PARTITION_REPORTS)/$(notdir $(basename $(STAGE_ODB)))_hold.rpt

# CI runs the partition through global placement and fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, in both modes.
CHECK_ODB ?= $(PARTITION_WORK)/3_3_place_gp.odb
.PHONY: spb_partition-ci spb_partition-check
spb_partition-ci: spb_partition-gp
	$(MAKE) --no-print-directory spb_partition-check

spb_partition-check:
	@mkdir -p $(PARTITION_REPORTS)
	for mode in func shift; do \
	  CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode CHECK_SDC=$${CHECK_SDC:-constraints/spb_partition.$$mode.sdc} \
	    $(PARTITION_SESSION) flow/lib/checks.tcl > $(PARTITION_REPORTS)/check_$$mode.log 2>&1; \
	  status=$$?; grep "^CHECK" $(PARTITION_REPORTS)/check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

.PHONY: spb_partition-early spb_partition-targets
spb_partition-early:
	$(SIGNOFF) run signoff/spb_partition.toml --early $(PARTITION_BUILD)/placed.odb

spb_partition-targets:
	$(PARTITION_ORFS) vars
	CHECK_ODB=$(CHECK_ODB) CHECK_VARS=$(PARTITION_BUILD)/objects/ihp-sg13g2/spb_partition/$(SPB_PARTITION_VARIANT)/vars.tcl \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 4 flow/check_targets.tcl

# VIEWS FOR THE TOP
# Each corner is written in a session of its own, because with several corners loaded every view gets the slow
# clock-to-output. The three sessions run side by side, since the derated input checks take about five minutes each.
VIEW_ODB ?= $(PARTITION_BUILD)/placed.odb
VIEW_SPEF ?=
.PHONY: spb_partition-views spb_partition-final-views
spb_partition-final-views:
	$(MAKE) --no-print-directory spb_partition-views VIEW_ODB=$(PARTITION_WORK)/6_final.odb VIEW_SPEF=$(PARTITION_WORK)/6_final.spef

# The views are written to a folder of their own and a view replaces the one in use only if its content differs, so
# that the top's flow, which goes by dates, starts again only when a view has changed.
PARTITION_VIEW_DIR ?= $(PARTITION_BUILD)/views
spb_partition-views:
	@rm -rf $(PARTITION_VIEW_DIR).new && mkdir -p $(PARTITION_VIEW_DIR) $(PARTITION_VIEW_DIR).new
	for corner in slow typ fast; do \
	  VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_CORNER=$$corner VIEW_DIR=$(PARTITION_VIEW_DIR).new SPB_VIEWS=1 \
	    SPB_SCAN_FREE=1 $(PARTITION_SESSION) flow/spb_partition/views.tcl > $(PARTITION_VIEW_DIR).new/views_$$corner.log 2>&1 \
	    && touch $(PARTITION_VIEW_DIR).new/views_$$corner.done & \
	done; \
	wait; \
	for corner in slow typ fast; do \
	  [ -f $(PARTITION_VIEW_DIR).new/views_$$corner.done ] || { tail -n 20 $(PARTITION_VIEW_DIR).new/views_$$corner.log; exit 1; }; \
	  rm $(PARTITION_VIEW_DIR).new/views_$$corner.done; \
	done
	@cd $(PARTITION_VIEW_DIR).new && for view in *; do \
	  if cmp -s $$view ../$(notdir $(PARTITION_VIEW_DIR))/$$view; then echo "$$view: unchanged"; \
	  else echo "$$view: new"; mv -f $$view ../$(notdir $(PARTITION_VIEW_DIR))/$$view; fi; \
	done
	rm -rf $(PARTITION_VIEW_DIR).new
	ls -l $(PARTITION_VIEW_DIR)

.PHONY: spb_partition-image
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
IMAGE_STAGE ?= placed
IMAGE_ODB ?= $(PARTITION_BUILD)/placed.odb
spb_partition-image:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_DEF=$(PARTITION_BUILD)/$(IMAGE_STAGE).def \
	  $(OPENROAD) -no_init -exit flow/lib/image.tcl
	IMAGE_DEF=$(PARTITION_BUILD)/$(IMAGE_STAGE).def IMAGE_PNG=$(PARTITION_BUILD)/$(IMAGE_STAGE).png IMAGE_LEFS=$(SRAM_LEF) \
	  klayout -zz -r flow/lib/image.py

.PHONY: spb_partition-clean
spb_partition-clean:
	rm -rf $(PARTITION_BUILD)/results/ihp-sg13g2/spb_partition/$(SPB_PARTITION_VARIANT) \
	  $(PARTITION_BUILD)/objects/ihp-sg13g2/spb_partition/$(SPB_PARTITION_VARIANT) \
	  $(PARTITION_BUILD)/logs/ihp-sg13g2/spb_partition/$(SPB_PARTITION_VARIANT) $(PARTITION_STAMPS)

# TOP LEVEL
-include flow/chamoli_spb/chamoli_spb.mk

# OWN CHECKS
include flow/checks/checks.mk
include flow/checks/sim/sim.mk
include flow/power/power.mk
include flow/checks/power/power_checks.mk
include flow/power/reports.mk
include flow/handoff/handoff.mk
include flow/handoff/integration/integration.mk
include flow/lib/clock_image.mk

# FULL BUILD AND SIGN-OFF
# Both levels from a clean checkout to GDS, then sign-off and the project's own checks. Every step runs, and the
# target fails at the end if any did. The partition's final layout is its timing ECO's variant (base-eco). The top
# is built on the partition ECO's views and GDS; its ECO, which repairs antennas as well, runs five times: two repair
# passes, the second (base-eco2) on the first's extracted result, whose own routing moves a few paths, loads and
# antenna nets; the final pass, which adds no fanout buffers and works on the extracted wires (see
# flow/chamoli_spb/eco.tcl), twice: base-eco3 on the second repair pass, and base-eco4 on base-eco3's extraction, whose
# hold repair then sees the wires of the clock nets that base-eco3 split; and the clock pin pass (base-eco5,
# flow/chamoli_spb/eco_clock_pins.tcl), which drives each partition's clock pin at the edge its views were written for
# and repairs the point_* ports' hold against flat timing's reference. An ECO pass whose inputs are unchanged in
# content is kept. The partition's sign-off runs
# beside the top's layout, and the top's sign-off beside the own checks; the top's waits for the partition's, whose
# run folder its level check reads. The own checks run in three lanes beside it: timing, clock, area and simulation;
# power and IR; strict antennas and TM2.bR. Each step leaves PASS or FAIL in build/signoff/<step>.result.
SIGNOFF_OUT = build/signoff
PARTITION_FINAL = build/spb_partition/results/ihp-sg13g2/spb_partition/base-eco
TOP_FINAL = build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base-eco5
FINAL_CHECKS = CHECKS_TOP_RESULTS=$(TOP_FINAL) SPB_PARTITION_VARIANT=base-eco
# Threads of the layout steps; a run repeats exactly only at the same count.
SIGNOFF_CORES ?= 8
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/*.result
	@run() { name=$$1; shift; echo "== $$name"; \
	  if "$$@" > $(SIGNOFF_OUT)/$$name.log 2>&1; then echo PASS > $(SIGNOFF_OUT)/$$name.result; echo "PASS $$name"; \
	  else echo FAIL > $(SIGNOFF_OUT)/$$name.result; echo "FAIL $$name"; tail -n 5 $(SIGNOFF_OUT)/$$name.log; fi; }; \
	run partition_layout $(MAKE) --no-print-directory spb_partition-final NUM_CORES=$(SIGNOFF_CORES); \
	run partition_eco $(MAKE) --no-print-directory spb_partition-eco NUM_CORES=$(SIGNOFF_CORES); \
	run partition_views $(MAKE) --no-print-directory spb_partition-final-views SPB_PARTITION_VARIANT=base-eco; \
	run partition_signoff $(SIGNOFF) run signoff/spb_partition.toml -j 4 -D partition_results=$(PARTITION_FINAL) \
	  --out $(SIGNOFF_OUT)/spb_partition & partition_signoff=$$!; \
	run top_layout $(MAKE) --no-print-directory top-route NUM_CORES=$(SIGNOFF_CORES) PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	run top_final $(MAKE) --no-print-directory top-final NUM_CORES=$(SIGNOFF_CORES) PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	run top_eco $(MAKE) --no-print-directory top-eco NUM_CORES=$(SIGNOFF_CORES) PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	run top_eco2 $(MAKE) --no-print-directory top-eco TOP_VARIANT=base-eco TOP_ECO_VARIANT=base-eco2 NUM_CORES=$(SIGNOFF_CORES) \
	  PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	run top_eco3 $(MAKE) --no-print-directory top-eco TOP_VARIANT=base-eco2 TOP_ECO_VARIANT=base-eco3 TOP_ECO_PASS=final \
	  NUM_CORES=$(SIGNOFF_CORES) PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	run top_eco4 $(MAKE) --no-print-directory top-eco TOP_VARIANT=base-eco3 TOP_ECO_VARIANT=base-eco4 TOP_ECO_PASS=final \
	  NUM_CORES=$(SIGNOFF_CORES) PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	run top_eco5 $(MAKE) --no-print-directory top-eco TOP_VARIANT=base-eco4 TOP_ECO_VARIANT=base-eco5 TOP_ECO_PASS=clock_pins \
	  NUM_CORES=$(SIGNOFF_CORES) PARTITION_GDS=$(CURDIR)/$(PARTITION_FINAL)/6_final.gds; \
	wait $$partition_signoff; \
	run top_signoff $(SIGNOFF) run signoff/chamoli_spb.toml -j 8 -D top_results=$(TOP_FINAL) \
	  -D partition_results=$(PARTITION_FINAL) --out $(SIGNOFF_OUT)/chamoli_spb & top_signoff=$$!; \
	{ run flat_timing $(MAKE) --no-print-directory check-flat $(FINAL_CHECKS); \
	run clock_tree $(MAKE) --no-print-directory check-clock $(FINAL_CHECKS); \
	run area $(MAKE) --no-print-directory check-area $(FINAL_CHECKS); \
	run simulation $(MAKE) --no-print-directory sim-checks SIM_STAGE=final SIM_PARTITION_ODB=$(CURDIR)/$(PARTITION_FINAL)/6_final.odb \
	  SIM_TOP_ODB=$(CURDIR)/$(TOP_FINAL)/6_final.odb; } & timing_checks=$$!; \
	{ run power_ratio $(MAKE) --no-print-directory power-ratio POWER_CHECK_RESULTS=$(PARTITION_FINAL) POWER_CHECK_TOP_RESULTS=$(TOP_FINAL); \
	run ir_flat $(MAKE) --no-print-directory ir-flat POWER_CHECK_RESULTS=$(PARTITION_FINAL) POWER_CHECK_TOP_RESULTS=$(TOP_FINAL); } \
	  & power_checks=$$!; \
	run antenna_strict $(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(TOP_FINAL)/6_final.gds; \
	run drc_topmetal2 $(MAKE) --no-print-directory check-drc-topmetal2 DRC_TOPMETAL_GDS=$(TOP_FINAL)/6_final.gds; \
	wait $$timing_checks; \
	wait $$power_checks; \
	wait $$top_signoff; \
	grep -h "^SIGNOFF\|^CHECK" $(SIGNOFF_OUT)/*.log; \
	grep -H . $(SIGNOFF_OUT)/*.result; \
	[ $$(grep -l FAIL $(SIGNOFF_OUT)/*.result | wc -l) -eq 0 ] && [ $$(ls $(SIGNOFF_OUT)/*.result | wc -l) -eq 20 ]
