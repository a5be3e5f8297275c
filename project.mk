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

# Every level from this checkout to GDS, then the sign-off command and the
# project's own checks. Run it alone: a whole sign-off run takes much memory.
signoff: cluster top_a top_b
	signoff run signoff/sc_cluster.toml --out $(BUILD)/signoff/sc_cluster
	signoff run signoff/sc_top.toml --out $(BUILD)/signoff/sc_top-a
	signoff run signoff/sc_top.toml -D outline=b --out $(BUILD)/signoff/sc_top-b
	$(MAKE) checks
	$(MAKE) check-flow cluster_check_stage=final top_a_check_stage=final top_b_check_stage=final
	$(foreach level,$(LEVELS),$(MAKE) check-floorplan-$(level) $(level)_check_stage=final &&) true

# A variable's value, for scripts
print-%:
	@echo $($*)
