TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK = $(TOP_ROOT)/build/chamoli_spb
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/chamoli_spb/$(TOP_VARIANT)
TOP_OBJECTS = $(TOP_WORK)/objects/ihp-sg13g2/chamoli_spb/$(TOP_VARIANT)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/chamoli_spb/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-antenna top-eco top-final
.PHONY: top-check top-early top-early-synth top-report top-congestion top-image top-clean

# FLOW
top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-grt:
	$(TOP_ORFS) grt

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish

# Antenna repair as a stage of its own (flow/chamoli_spb/antenna.tcl), on a copy of the routed database in the
# variant `<variant>-antenna`; then fill, the final report and the GDS there. The synthesized netlist goes along, so
# that the variant's folder serves sign-off as `top_results`.
TOP_ANTENNA_VARIANT = $(TOP_VARIANT)-antenna
TOP_ANTENNA_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/chamoli_spb/$(TOP_ANTENNA_VARIANT)
top-antenna:
	rm -rf $(TOP_ANTENNA_RESULTS) && mkdir -p $(TOP_ANTENNA_RESULTS)
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ANTENNA_RESULTS)/
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ANTENNA_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ANTENNA_VARIANT) run RUN_SCRIPT=$(TOP_ROOT)/flow/chamoli_spb/antenna.tcl \
	  RUN_LOG_NAME_STEM=5_2_antenna
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ANTENNA_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Timing ECO on the routed top (flow/chamoli_spb/eco.tcl), on a copy of the variant's final database in the variant
# `<variant>-eco`; then the flow's final report and the GDS there.
TOP_ECO_VARIANT = $(TOP_VARIANT)-eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/chamoli_spb/$(TOP_ECO_VARIANT)
# TOP_ECO_PASS=final runs the final pass (see eco.tcl), which reads two more scripts; TOP_ECO_PASS=clock_pins runs
# eco_clock_pins.tcl in place of eco.tcl (partition clock pin drivers and the point_* ports' hold).
TOP_ECO_PASS ?=
TOP_ECO_SCRIPT = $(if $(filter clock_pins,$(TOP_ECO_PASS)),eco_clock_pins.tcl,eco.tcl)
TOP_ECO_SOURCES = $(if $(filter clock_pins,$(TOP_ECO_PASS)),eco_clock_pins.tcl eco_diodes.tcl,eco.tcl eco_sizing.tcl \
	eco_diodes.tcl $(if $(filter final,$(TOP_ECO_PASS)),eco_drivers.tcl eco_clock.tcl))
TOP_ECO_INPUTS = $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v 1_2_yosys.sdc) \
	$(addprefix $(TOP_ROOT)/flow/chamoli_spb/,$(TOP_ECO_SOURCES) config.mk flow.sdc layers.tcl route.tcl) \
	$(TOP_ROOT)/flow/lib/session.tcl $(TOP_ROOT)/flow/lib/skew.tcl $(TOP_ROOT)/flow/lib/gate_diodes.tcl \
	$(TOP_VIEWS)/spb_partition.lef $(TOP_VIEWS)/spb_partition_slow.lib $(TOP_VIEWS)/spb_partition_typ.lib \
	$(TOP_VIEWS)/spb_partition_fast.lib $(PARTITION_GDS)
.PHONY: top-eco top-eco-run
top-eco:
	@$(call eco_if_changed,$(TOP_ECO_INPUTS),$(TOP_ECO_RESULTS),top-eco-run)

top-eco-run:
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_routed.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_routed.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_0_routed.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/
	TOP_ECO_PASS=$(TOP_ECO_PASS) $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(TOP_ROOT)/flow/chamoli_spb/$(TOP_ECO_SCRIPT) \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds

# WIRE RC CALIBRATION
# Fits flow/chamoli_spb/rc_table.tcl, the wire RC that the top's global route uses (route.tcl), to a routed top's DEF
# and extracted SPEF: make rc-calibration TOP_VARIANT=base RC_LABEL="which run". The table is committed with the run
# it names; ORFS goes by dates, so a new table reaches the global route with a new date on route.tcl.
RC_LABEL ?= variant $(TOP_VARIANT) of $(TOP_RESULTS)
.PHONY: rc-calibration
rc-calibration:
	python3 $(TOP_ROOT)/flow/lib/rc_fit.py $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef \
	  $(TOP_ROOT)/flow/chamoli_spb/rc_table.tcl "$(RC_LABEL)"

# CHECKS
top-check: top-place
	$(TOP_ORFS) vars
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_VARS=$(TOP_OBJECTS)/vars.tcl FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 4 $(TOP_ROOT)/flow/check_targets.tcl

top-early: top-place
	cd $(TOP_ROOT) && signoff run signoff/chamoli_spb.toml --early $(TOP_RESULTS)/3_place.odb

# Without the partition's views, only the netlist is built, with the partition as a black box.
top-early-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cd $(TOP_ROOT) && signoff run signoff/chamoli_spb.toml --early $(TOP_RESULTS)/1_2_yosys.v

# REPORTS
TOP_REPORTS = $(TOP_WORK)/reports
TOP_VIEWS = $(or $(PARTITION_VIEWS),$(TOP_ROOT)/build/spb_partition/views)
top-report: top-place
	mkdir -p $(TOP_REPORTS)
	REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_CORNER=slow REPORT_SDC=$(TOP_ROOT)/constraints/chamoli_spb.func.sdc \
	  PARTITION_VIEWS=$(TOP_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 4 $(TOP_ROOT)/flow/chamoli_spb/report.tcl > $(TOP_REPORTS)/placed_slow.rpt
	grep -E "^(wns|tns|worst|standard)" $(TOP_REPORTS)/placed_slow.rpt

top-congestion: top-place
	mkdir -p $(TOP_REPORTS)
	CONGESTION_ODB=$(TOP_RESULTS)/3_place.odb CONGESTION_REPORT=$(TOP_REPORTS)/placed_congestion.rpt \
	  SPB_ROOT=$(TOP_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 4 $(TOP_ROOT)/flow/chamoli_spb/congestion.tcl > $(TOP_REPORTS)/placed_grt.log
	grep -E "spine crossing|Total|Metal|TopMetal" $(TOP_REPORTS)/placed_grt.log | tail -12

TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_PARTITION_LEF = $(TOP_VIEWS)/spb_partition.lef
top-image: top-place
	$(TOP_ORFS) $(TOP_RESULTS)/3_place.def
	klayout -b -r $(TOP_ROOT)/flow/chamoli_spb/image.py -rd def_file=$(TOP_RESULTS)/3_place.def \
	  -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PARTITION_LEF)" \
	  -rd layer_properties=$(TOP_PLATFORM)/sg13g2.lyp -rd png=$(TOP_ROOT)/runs/chamoli_spb_placed.png

# The routed top's picture (runs/chamoli_spb_routed.png), from the variant's final DEF: make top-routed-image
# TOP_VARIANT=base-eco2.
.PHONY: top-routed-image
top-routed-image:
	klayout -b -r $(TOP_ROOT)/flow/chamoli_spb/image.py -rd def_file=$(TOP_RESULTS)/6_final.def \
	  -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_PARTITION_LEF)" \
	  -rd layer_properties=$(TOP_PLATFORM)/sg13g2.lyp -rd png=$(TOP_ROOT)/runs/chamoli_spb_routed.png

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
