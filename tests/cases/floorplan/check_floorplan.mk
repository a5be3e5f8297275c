# Floorplan check on a hand-written cluster with one pin on the east edge.
# The check must fail, and must name the pin.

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
	  echo "check-floorplan-case: failed as expected"
