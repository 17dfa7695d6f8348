SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
SIM_STAGE ?= place
SIM_ODB_NAME = $(if $(filter final,$(SIM_STAGE)),6_final.odb,3_place.odb)
SIM_PARTITION_ODB ?= $(SIM_ROOT)/build/spb_partition/results/ihp-sg13g2/spb_partition/base/$(SIM_ODB_NAME)
SIM_TOP_ODB ?= $(SIM_ROOT)/build/chamoli_spb/results/ihp-sg13g2/chamoli_spb/base/$(SIM_ODB_NAME)
SIM_CHECK = SIM_DIR=$(SIM_ROOT)/build/simcheck/$(SIM_STAGE) SIM_PARTITION_ODB=$(SIM_PARTITION_ODB) \
            SIM_TOP_ODB=$(SIM_TOP_ODB) bash $(SIM_ROOT)/flow/checks/sim/check.sh

.PHONY: sim-checks sim-reset-x sim-scan-shift sim-check-faults

# GATE-LEVEL CHECKS
# One simulation at a time, each on one thread. The top's shift takes about three minutes.
sim-checks:
	status=0; \
	for check in reset_x scan_shift; do \
	  for level in spb_partition chamoli_spb; do \
	    $(SIM_CHECK) $$check $$level || status=1; \
	  done; \
	done; \
	exit $$status

sim-reset-x:
	status=0; \
	for level in spb_partition chamoli_spb; do $(SIM_CHECK) reset_x $$level || status=1; done; \
	exit $$status

sim-scan-shift:
	status=0; \
	for level in spb_partition chamoli_spb; do $(SIM_CHECK) scan_shift $$level || status=1; done; \
	exit $$status

# FAULTS
# Each check runs on a copy of the netlists with one fault and must fail: busy or
# point_valid[0] loaded from an undriven net, or a chain cut in the middle. The
# stage's netlists come from an earlier sim-checks run.
SIM_NETLISTS = $(SIM_ROOT)/build/simcheck/$(SIM_STAGE)
SIM_FAULTS = $(SIM_ROOT)/build/simcheck/faults
SIM_FAULT = python3 $(SIM_ROOT)/flow/checks/sim/netlist_fault.py
sim-check-faults:
	test -s $(SIM_NETLISTS)/spb_partition.v -a -s $(SIM_NETLISTS)/chamoli_spb.v
	rm -rf $(SIM_FAULTS)
	mkdir -p $(addprefix $(SIM_FAULTS)/,partition_x top_x partition_chain top_chain)
	$(SIM_FAULT) $(SIM_NETLISTS)/spb_partition.v --unknown busy --out $(SIM_FAULTS)/partition_x/spb_partition.v
	$(SIM_FAULT) $(SIM_NETLISTS)/chamoli_spb.v --unknown 'point_valid[0]' --out $(SIM_FAULTS)/top_x/chamoli_spb.v
	cp $(SIM_NETLISTS)/spb_partition.v $(SIM_FAULTS)/top_x/
	$(SIM_FAULT) $(SIM_NETLISTS)/spb_partition.v --cut 1 --out $(SIM_FAULTS)/partition_chain/spb_partition.v
	$(SIM_FAULT) $(SIM_NETLISTS)/chamoli_spb.v --cut 6 --out $(SIM_FAULTS)/top_chain/chamoli_spb.v
	cp $(SIM_NETLISTS)/spb_partition.v $(SIM_FAULTS)/top_chain/
	status=0; \
	for run in "partition_x reset_x spb_partition" "top_x reset_x chamoli_spb" \
	           "partition_chain scan_shift spb_partition" "top_chain scan_shift chamoli_spb"; do \
	  set -- $$run; \
	  if SIM_DIR=$(SIM_FAULTS)/$$1 SIM_WRITE_NETLISTS=0 SIM_PARTITION_ODB=- SIM_TOP_ODB=- \
	      bash $(SIM_ROOT)/flow/checks/sim/check.sh $$2 $$3; then \
	    echo "fault in $$1 not found"; status=1; \
	  fi; \
	done; \
	exit $$status
