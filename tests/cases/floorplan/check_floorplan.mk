# Floorplan check on hand-written clusters. With one pin on the east edge the
# check must fail and name the pin. With two overlapping placement blockages
# and one past the core's edge, it must count their union inside the core:
# 32.805 um2 free of the 58.32 um2 core, where the sum of the boxes leaves 24.

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CASE_DIR := tests/cases/floorplan
CASE_OUT ?= /tmp/check_floorplan_case.log

.PHONY: check-floorplan-case
check-floorplan-case:
	@CHECK_DESIGN=sc_cluster CHECK_LAYOUT=$(CASE_DIR)/pin_on_east_edge.def \
	  CHECK_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef" \
	  CHECK_CONFIG=$(CASE_DIR)/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CASE_OUT) 2>&1; \
	  status=$$?; cat $(CASE_OUT); \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-case: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL pins .*scan_out\[3\] east' $(CASE_OUT) || { echo "check-floorplan-case: the east pin was not named"; exit 1; }; \
	  echo "check-floorplan-case: failed as expected" && \
	CHECK_PENDING=/dev/null CHECK_DESIGN=sc_cluster CHECK_LAYOUT=$(CASE_DIR)/overlapping_blockages.def \
	  CHECK_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef" \
	  CHECK_CONFIG=$(CASE_DIR)/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CASE_OUT).union 2>&1; \
	  status=$$?; grep '^FAIL utilization\|^PASS utilization\|^FLOORPLAN' $(CASE_OUT).union; \
	  if [ $$status -ne 1 ]; then echo "check-floorplan-case: expected exit 1, got $$status"; exit 1; fi; \
	  grep -q '^FAIL utilization  4.4% of 33 um2 free core area' $(CASE_OUT).union || { echo "check-floorplan-case: the blockages' union was not counted"; exit 1; }; \
	  echo "check-floorplan-case: the union of the blockages was counted"
