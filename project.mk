# Project targets: landing checks, sign-off, floorplan and layout checks
# Included at the end of the Makefile, which defines the levels and stages.

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
cluster_lefs := $(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_64x256.lef
top_lefs := $(CELL_LEFS) $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeram7_64x256.lef \
  $(BUILD)/cluster/sc_cluster.lef
top_a_lefs := $(top_lefs)
top_b_lefs := $(top_lefs)

# Stage that each level's checks read: the furthest one the flow reaches
cluster_check_stage ?= final
top_a_check_stage ?= final
top_b_check_stage ?= final

include tools/checks.mk

.PHONY: ci signoff check-flow check-layout-case \
  $(foreach level,$(LEVELS),check-floorplan-$(level))

# The landing checks (the README's test command)
ci:
	scripts/ci.sh

# Floorplan and scan targets of a level at its checked stage
define floorplan_check
check-floorplan-$(1):
	CHECK_DESIGN=$$($(1)_design) CHECK_LAYOUT=$(BUILD)/$(1)/$$($(1)_check_stage).def \
	  CHECK_LEFS='$$($(1)_lefs)' CHECK_CONFIG=$$($(1)_config) \
	  CHECK_OUTLINE=$(lastword $(subst _, ,$(1))) \
	  openroad -no_init -exit scripts/check_floorplan.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_check,$(level))))

# Timing, router violations, placement, supplies and routed nets per level
check-flow:
	python3 scripts/check_flow.py cluster:$(cluster_check_stage) \
	  top_a:$(top_a_check_stage) top_b:$(top_b_check_stage)

# The layout check must catch a filler cell moved onto its neighbour
check-layout-case: $(BUILD)/cluster/final.def
	mkdir -p $(BUILD)/cases
	sed -f tests/cases/layout/overlapping_filler.sed $< > $(BUILD)/cases/overlapping_filler.def
	! cmp -s $< $(BUILD)/cases/overlapping_filler.def
	CHECK_LAYOUT=$(BUILD)/cases/overlapping_filler.def CHECK_ROUTED=1 CHECK_LEFS='$(cluster_lefs)' \
	  openroad -no_init -exit scripts/check_layout.tcl > $(BUILD)/cases/overlapping_filler.log 2>&1
	grep -q '^figure illegal_placement 1' $(BUILD)/cases/overlapping_filler.log

# Targets that sign-off does not measure: SLVT share, IR split, latency
# check-targets-case passes only when each check fails on its input of
# tests/cases/targets/ in the way that input is meant to show.

TARGETS_DIR ?= $(BUILD)/checks/targets
TARGETS_CASE_DEF ?= $(BUILD)/cluster/final.def

.PHONY: check-targets check-targets-slvt check-targets-ir check-targets-latency check-targets-case
check-targets: check-targets-slvt check-targets-ir check-targets-latency

check-targets-slvt:
	python3 scripts/check_targets.py slvt cluster=$(BUILD)/cluster/final.def \
	  top_a=$(BUILD)/top_a/final.def top_b=$(BUILD)/top_b/final.def

check-targets-ir:
	python3 scripts/check_targets.py ir --cluster $(BUILD)/signoff/sc_cluster/report.json \
	  --top a=$(BUILD)/signoff/sc_top-a/report.json --top b=$(BUILD)/signoff/sc_top-b/report.json

check-targets-latency:
	tools/latency.sh rtl $(TARGETS_DIR)/latency

check-targets-case:
	rm -rf $(TARGETS_DIR)/case && mkdir -p $(TARGETS_DIR)/case/rtl
	sed -f tests/cases/targets/slvt_buffers.sed $(TARGETS_CASE_DEF) > $(TARGETS_DIR)/case/slvt_buffers.def
	! cmp -s $(TARGETS_CASE_DEF) $(TARGETS_DIR)/case/slvt_buffers.def
	! python3 scripts/check_targets.py slvt cluster=$(TARGETS_DIR)/case/slvt_buffers.def > $(TARGETS_DIR)/case/slvt.log
	grep '^figure\|^FAIL' $(TARGETS_DIR)/case/slvt.log
	grep -q '^FAIL slvt cluster: SLVT [0-9.]*% of logic cells, above 32%' $(TARGETS_DIR)/case/slvt.log
	! python3 scripts/check_targets.py ir --cluster tests/cases/targets/ir_cluster.json \
	  --top a=tests/cases/targets/ir_top_over_share.json --top b=tests/cases/targets/ir_top_without_vss.json \
	  > $(TARGETS_DIR)/case/ir.log
	grep '^figure\|^FAIL' $(TARGETS_DIR)/case/ir.log
	grep -q '^FAIL ir top_a: VDD drop 1.6200% above its share of 1.5%' $(TARGETS_DIR)/case/ir.log
	grep -q '^FAIL ir .*ir_top_without_vss.json: no drop item for rail VSS' $(TARGETS_DIR)/case/ir.log
	cp rtl/*.sv $(TARGETS_DIR)/case/rtl/
	sed -i -f tests/cases/targets/late_prediction.sed $(TARGETS_DIR)/case/rtl/sc_top.sv
	! cmp -s rtl/sc_top.sv $(TARGETS_DIR)/case/rtl/sc_top.sv
	! tools/latency.sh $(TARGETS_DIR)/case/rtl $(TARGETS_DIR)/case/latency
	grep -q '^figure latency_cycles_max 8' $(TARGETS_DIR)/case/latency/latency.log
	grep -q '^FAIL latency: latency of 8 cycles, above 7' $(TARGETS_DIR)/case/latency/latency.log
	@echo "check-targets-case: every check failed as expected"

# Every level from this checkout to GDS, then the sign-off command and the
# project's own checks. Run it alone: a whole sign-off run takes much memory.
signoff: cluster top_a top_b
	signoff run signoff/sc_cluster.toml --out $(BUILD)/signoff/sc_cluster
	signoff run signoff/sc_top.toml --out $(BUILD)/signoff/sc_top-a
	signoff run signoff/sc_top.toml -D outline=b --out $(BUILD)/signoff/sc_top-b
	$(MAKE) checks check-targets
	$(MAKE) check-flow cluster_check_stage=final top_a_check_stage=final top_b_check_stage=final
	$(foreach level,$(LEVELS),$(MAKE) check-floorplan-$(level) $(level)_check_stage=final &&) true

# A variable's value, for scripts
print-%:
	@echo $($*)
