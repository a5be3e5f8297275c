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

.PHONY: ci signoff check-flow check-flow-case check-layout-case \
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
	sed -f tests/cases/targets/lvt_to_slvt.sed $(TARGETS_CASE_DEF) > $(TARGETS_DIR)/case/lvt_to_slvt.def
	! cmp -s $(TARGETS_CASE_DEF) $(TARGETS_DIR)/case/lvt_to_slvt.def
	! python3 scripts/check_targets.py slvt cluster=$(TARGETS_DIR)/case/lvt_to_slvt.def > $(TARGETS_DIR)/case/slvt.log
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

# Cells of the dont-use set in the final layouts
# check-dont-use-case passes only when the check fails on each layout of
# tests/cases/dont_use/ (a copy of the cluster's changed by the case's sed
# script, and a cut-off copy) with the line that case is meant to show.

DONT_USE_DIR ?= $(BUILD)/checks/dont_use
DONT_USE_CASE_DEF ?= $(BUILD)/cluster/final.def

.PHONY: check-dont-use check-dont-use-case
check-dont-use:
	python3 scripts/check_dont_use.py --build $(BUILD) $(LEVELS)

check-dont-use-case:
	rm -rf $(DONT_USE_DIR)/case && mkdir -p $(DONT_USE_DIR)/case
	sed -f tests/cases/dont_use/xp_drive.sed $(DONT_USE_CASE_DEF) > $(DONT_USE_DIR)/case/xp_drive.def
	! cmp -s $(DONT_USE_CASE_DEF) $(DONT_USE_DIR)/case/xp_drive.def
	! python3 scripts/check_dont_use.py --build $(BUILD) cluster=$(DONT_USE_DIR)/case/xp_drive.def > $(DONT_USE_DIR)/case/xp_drive.log
	grep '^figure\|^FAIL' $(DONT_USE_DIR)/case/xp_drive.log
	grep -qxF 'FAIL dont_use cluster: spare_g000_inv_0 is INVxp67_ASAP7_75t_L, barred by *xp*_ASAP7* (drive)' \
	  $(DONT_USE_DIR)/case/xp_drive.log
	sed -f tests/cases/dont_use/flop_sizes.sed $(DONT_USE_CASE_DEF) > $(DONT_USE_DIR)/case/flop_sizes.def
	! cmp -s $(DONT_USE_CASE_DEF) $(DONT_USE_DIR)/case/flop_sizes.def
	! python3 scripts/check_dont_use.py --build $(BUILD) cluster=$(DONT_USE_DIR)/case/flop_sizes.def > $(DONT_USE_DIR)/case/flop_sizes.log
	grep '^figure\|^FAIL' $(DONT_USE_DIR)/case/flop_sizes.log
	grep -qxF 'FAIL dont_use cluster: g_slot\[0\].u_adder.partial\[0\]$$_DFF_P_ is SDFHx2_ASAP7_75t_R, barred by SDF* (named), where the scan swap placed SDFHx1_ASAP7_75t_R' \
	  $(DONT_USE_DIR)/case/flop_sizes.log
	grep -qxF 'FAIL dont_use cluster: spare_g000_flop_0 is SDFHx4_ASAP7_75t_R, barred by SDF* (named), where the spare groups place SDFHx1_ASAP7_75t_R' \
	  $(DONT_USE_DIR)/case/flop_sizes.log
	head -n 2000 $(DONT_USE_CASE_DEF) > $(DONT_USE_DIR)/case/cut_off.def
	! python3 scripts/check_dont_use.py --build $(BUILD) cluster=$(DONT_USE_DIR)/case/cut_off.def > $(DONT_USE_DIR)/case/cut_off.log
	grep '^figure\|^FAIL' $(DONT_USE_DIR)/case/cut_off.log
	grep -q '^FAIL dont_use cluster: .*/cut_off.def: [0-9]* components read, [0-9]* declared$$' $(DONT_USE_DIR)/case/cut_off.log
	@echo "check-dont-use-case: the check failed on every case as expected"

# Flat timing of the tops with the four clusters as routed netlists and SPEF
#
# make flat-timing-top_a   SS and FF, func and shift, of outline A
# make flat-timing-top_b   the same of outline B
# make flat-timing-views-top_a, flat-timing-views-top_b, flat-timing-cluster
#                          the same sessions on the cluster's views, and on
#                          the cluster alone, for comparison
# make flat-timing-case    the check must fail on the cases of
#                          tests/cases/flat_timing/
#
# Each session reads final.odb and final.spef of its levels (the SPEF is
# written by LEVEL-final-report) and does not build them. Every session of a
# target runs, and the target then fails if any of them did not pass.

.PHONY: flat-timing-top_a flat-timing-top_b flat-timing-views-top_a \
  flat-timing-views-top_b flat-timing-cluster flat-timing-case

FLAT_CORNERS := ss ff
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(addprefix $(corner)_,$(FLAT_MODES)))
flat_clusters := u_cluster0 u_cluster1 u_cluster2 u_cluster3
flat_macro_libs := $(foreach macro,$(sort $(top_macros) $(cluster_macros)),$(abspath $(PLATFORM_LIB)/$(macro).lib))
flat_view = $(abspath $(BUILD)/cluster/sc_cluster_$(if $(filter ss,$(1)),slow,fast).lib)

# Content hashes of a level's layout and wires
# The Makefile's rule for final.odb would rebuild every stage of a folder
# that holds only the final files, so the inputs are hashed here instead of
# being prerequisites.
define flat_sum
$$(BUILD)/$(1)/flat/$(2).sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.$$$$$$$$.new; \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; echo "inputs of $$@ changed"; fi
endef

$(foreach level,cluster top_a top_b,$(eval $(call flat_sum,$(level),inputs,\
  $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef)))

# A SPEF older than its database is from before the last ECO
$(foreach level,cluster top_a top_b,$(BUILD)/$(level)/flat/inputs.sum): spef_current
.PHONY: spef_current
spef_current:
	@for level in cluster top_a top_b; do \
	  if [ -e $(BUILD)/$$level/final.odb ] && [ ! $(BUILD)/$$level/final.spef -nt $(BUILD)/$$level/final.odb ]; then \
	    echo "$(BUILD)/$$level/final.spef is missing or older than final.odb: make $$level-final-report"; exit 1; fi; \
	done
$(eval $(call flat_sum,cluster,views,$(call flat_view,ss) $(call flat_view,ff)))

# Netlists of the routed databases
$(BUILD)/%/flat/netlist.v: $(BUILD)/%/flat/inputs.sum flow/flat_timing.tcl
	FLAT_WRITE_ODB=$(abspath $(BUILD)/$*/final.odb) FLAT_WRITE_NETLIST=$(abspath $@) \
	  $(call pnr_script,$(@D),flow/flat_timing.tcl,netlist)

# flat_run: folder, session name, corner, mode, environment of the session
# The session's log keeps its exit status, and the report its verdict.
define flat_run
	FLOW_HOME='$(FLOW_HOME)' FLAT_CORNER=$(3) FLAT_MODE=$(4) $(5) \
	  $(call pnr_script,$(1),flow/flat_timing.tcl,$(2)); \
	  echo "exit $$?" >> $(1)/$(2).log
	grep -E '^(figure|path|reference|unannotated|unannotated_in|fail|pass|exit) ' $(1)/$(2).log > $(1)/$(2).rpt
endef

# flat_verdict: reports
# A failed report is shown and removed, so that the next call runs it again.
define flat_verdict
	@status=0; for report in $(1); do \
	  echo "== $$report"; cat $$report; \
	  if ! grep -q '^pass ' $$report || ! grep -q '^exit 0$$' $$report; then rm $$report; status=1; fi; \
	done; exit $$status
endef

# Sessions of a top: flat, and against the cluster's views
# flat_top: level, corner_mode
define flat_top
$$(BUILD)/$(1)/flat/$(2).rpt: $$(BUILD)/$(1)/flat/netlist.v $$(BUILD)/cluster/flat/netlist.v \
    $$(BUILD)/$(1)/flat/inputs.sum $$(BUILD)/cluster/flat/inputs.sum flow/flat_timing.tcl $$($(1)_sdc) \
    $$(BUILD)/$(1)/flat/views_$(2).rpt
	@grep -q '^pass ' $$(BUILD)/$(1)/flat/views_$(2).rpt && grep -q '^exit 0$$$$' $$(BUILD)/$(1)/flat/views_$(2).rpt \
	  || { echo "$$(BUILD)/$(1)/flat/views_$(2).rpt did not pass, and the flat session takes its reference registers from it"; exit 1; }
	$$(call flat_run,$$(BUILD)/$(1)/flat,$(2),$$(word 1,$$(subst _, ,$(2))),$$(word 2,$$(subst _, ,$(2))),\
	  FLAT_PORT_REFERENCE=$$(abspath $$(BUILD)/$(1)/flat/views_$(2).rpt) FLAT_DESIGN=sc_top FLAT_SDC=$$(abspath $$($(1)_sdc)) FLAT_MACRO_LIBS='$$(flat_macro_libs)' \
	  FLAT_NETLISTS='$$(abspath $$(BUILD)/$(1)/flat/netlist.v $$(BUILD)/cluster/flat/netlist.v)' \
	  FLAT_SPEF=$$(abspath $$(BUILD)/$(1)/final.spef) \
	  FLAT_BLOCK_SPEFS='$$(foreach cluster,$$(flat_clusters),$$(cluster) $$(abspath $$(BUILD)/cluster/final.spef))')

$$(BUILD)/$(1)/flat/views_$(2).rpt: $$(BUILD)/$(1)/flat/netlist.v $$(BUILD)/$(1)/flat/inputs.sum \
    $$(BUILD)/cluster/flat/views.sum flow/flat_timing.tcl $$($(1)_sdc)
	$$(call flat_run,$$(BUILD)/$(1)/flat,views_$(2),$$(word 1,$$(subst _, ,$(2))),$$(word 2,$$(subst _, ,$(2))),\
	  FLAT_DESIGN=sc_top FLAT_SDC=$$(abspath $$($(1)_sdc)) \
	  FLAT_MACRO_LIBS='$$(flat_macro_libs) $$(call flat_view,$$(word 1,$$(subst _, ,$(2))))' \
	  FLAT_NETLISTS=$$(abspath $$(BUILD)/$(1)/flat/netlist.v) FLAT_SPEF=$$(abspath $$(BUILD)/$(1)/final.spef))
endef
$(foreach level,top_a top_b,$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_top,$(level),$(session)))))

# Sessions of the cluster alone
# flat_cluster: corner_mode
define flat_cluster
$$(BUILD)/cluster/flat/$(1).rpt: $$(BUILD)/cluster/flat/netlist.v $$(BUILD)/cluster/flat/inputs.sum \
    flow/flat_timing.tcl $$(cluster_sdc)
	$$(call flat_run,$$(BUILD)/cluster/flat,$(1),$$(word 1,$$(subst _, ,$(1))),$$(word 2,$$(subst _, ,$(1))),\
	  FLAT_DESIGN=sc_cluster FLAT_SDC=$$(abspath $$(cluster_sdc)) FLAT_MACRO_LIBS='$$(flat_macro_libs)' \
	  FLAT_NETLISTS=$$(abspath $$(BUILD)/cluster/flat/netlist.v) FLAT_SPEF=$$(abspath $$(BUILD)/cluster/final.spef))
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_cluster,$(session))))

flat-timing-top_a: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/top_a/flat/$(session).rpt)
	$(call flat_verdict,$^)

flat-timing-top_b: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/top_b/flat/$(session).rpt)
	$(call flat_verdict,$^)

flat-timing-views-top_a: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/top_a/flat/views_$(session).rpt)
	$(call flat_verdict,$^)

flat-timing-views-top_b: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/top_b/flat/views_$(session).rpt)
	$(call flat_verdict,$^)

flat-timing-cluster: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/cluster/flat/$(session).rpt)
	$(call flat_verdict,$^)

# Cases: a clock tightened by a setup uncertainty, and a cluster without SPEF
# Both run on outline A at FF in the functional mode, where the layout has
# setup slack of its own to lose, and each must fail for its own reason.
flat_case_dir := $(BUILD)/top_a/flat/cases
flat_case_env = FLAT_PORT_REFERENCE=$(abspath $(BUILD)/top_a/flat/views_ff_func.rpt) \
  FLAT_DESIGN=sc_top FLAT_MACRO_LIBS='$(flat_macro_libs)' \
  FLAT_NETLISTS='$(abspath $(BUILD)/top_a/flat/netlist.v $(BUILD)/cluster/flat/netlist.v)' \
  FLAT_SPEF=$(abspath $(BUILD)/top_a/final.spef)

flat-timing-case: $(BUILD)/top_a/flat/netlist.v $(BUILD)/cluster/flat/netlist.v \
    $(BUILD)/top_a/flat/inputs.sum $(BUILD)/cluster/flat/inputs.sum flow/flat_timing.tcl \
    tests/cases/flat_timing/tight_clock.sdc $(BUILD)/top_a/flat/views_ff_func.rpt
	@mkdir -p $(flat_case_dir)
	$(call flat_run,$(flat_case_dir),tight_clock,ff,func,$(flat_case_env) \
	  FLAT_SDC='$(abspath $(top_a_sdc) tests/cases/flat_timing/tight_clock.sdc)' \
	  FLAT_BLOCK_SPEFS='$(foreach cluster,$(flat_clusters),$(cluster) $(abspath $(BUILD)/cluster/final.spef))')
	grep -q '^exit 1$$' $(flat_case_dir)/tight_clock.rpt
	grep -q '^fail negative slack at ff_func: setup -' $(flat_case_dir)/tight_clock.rpt
	grep -q '^figure unannotated_ff_func 0$$' $(flat_case_dir)/tight_clock.rpt
	$(call flat_run,$(flat_case_dir),missing_spef,ff,func,$(flat_case_env) \
	  FLAT_SDC=$(abspath $(top_a_sdc)) \
	  FLAT_BLOCK_SPEFS='$(foreach cluster,$(filter-out u_cluster2,$(flat_clusters)),$(cluster) $(abspath $(BUILD)/cluster/final.spef))')
	grep -q '^exit 1$$' $(flat_case_dir)/missing_spef.rpt
	grep -Eq '^fail [0-9]+ drivers without parasitics at ff_func$$' $(flat_case_dir)/missing_spef.rpt
	grep -q '^unannotated_in u_cluster2 ' $(flat_case_dir)/missing_spef.rpt
	! grep -Eq '^unannotated_in (top|u_cluster[013]) ' $(flat_case_dir)/missing_spef.rpt
	@echo "flat timing fails on both cases as intended"

# SRAM activity and partial-sum hold, with monitors bound into the design
ACTIVITY_DIR ?= $(BUILD)/checks/activity

.PHONY: activity activity-case
activity:
	tools/activity.sh rtl $(ACTIVITY_DIR)/run

# The weight SRAMs read in every cycle: the check must name the extra reads
activity-case:
	rm -rf $(ACTIVITY_DIR)/case && mkdir -p $(ACTIVITY_DIR)/case/rtl
	cp rtl/*.sv $(ACTIVITY_DIR)/case/rtl/
	sed -i -f tests/cases/activity/weights_read_always.sed $(ACTIVITY_DIR)/case/rtl/sc_cluster_weights.sv
	! cmp -s rtl/sc_cluster_weights.sv $(ACTIVITY_DIR)/case/rtl/sc_cluster_weights.sv
	! tools/activity.sh $(ACTIVITY_DIR)/case/rtl $(ACTIVITY_DIR)/case/run
	grep -q 'BENCH FAIL .*u_weights.g_sram\[[0-9]\] made [0-9]* reads .*(SRAM activity)' $(ACTIVITY_DIR)/case/run/workload.log

# Every level from this checkout to GDS, then the sign-off command under the
# release bars and the project's own checks. Run it alone: a whole sign-off
# run of a top takes up to 25 GB, and two side by side with other work ran
# the machine out of memory. The tops run one after the other, after the
# cluster, whose run their levels check reads.
SIGNOFF_FLAGS ?= --release
signoff: cluster top_a top_b $(cluster_typical_view) $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.rpt)
	signoff run signoff/sc_cluster.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sc_cluster
	status=0; \
	  signoff run signoff/sc_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sc_top-a || status=1; \
	  signoff run signoff/sc_top.toml -D outline=b $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sc_top-b || status=1; \
	  exit $$status
	$(MAKE) checks check-targets check-pins flat-timing-top_a flat-timing-top_b activity
	$(MAKE) check-flow check-flow-case cluster_check_stage=final top_a_check_stage=final top_b_check_stage=final
	$(foreach level,$(LEVELS),$(MAKE) check-floorplan-$(level) $(level)_check_stage=final &&) true
	$(MAKE) spares-case check-models check-models-case check-dont-use check-reset-cones check-reset-cones-case \
	  check-abstract-pins change-case handoff

# A variable's value, for scripts
print-%:
	@echo $($*)
# Pin places of sc_top in outlines A and B
# check-pins-case passes only when the check passes on the two final layouts
# and fails on each case of tests/cases/pins/ (a copy of B's layout changed
# by the case's sed script) with the difference that case is meant to show.

PINS_DIR ?= $(BUILD)/checks/pins
pins_a := $(BUILD)/top_a/final.def
pins_b := $(BUILD)/top_b/final.def

.PHONY: check-pins check-pins-case
check-pins:
	python3 scripts/check_pins.py $(pins_a) $(pins_b)

check-pins-case:
	rm -rf $(PINS_DIR)/case && mkdir -p $(PINS_DIR)/case
	python3 scripts/check_pins.py $(pins_a) $(pins_b) > $(PINS_DIR)/case/pair.log
	grep -q '^pins: PASS' $(PINS_DIR)/case/pair.log
	sed -f tests/cases/pins/west_pin_one_track.sed $(pins_b) > $(PINS_DIR)/case/west_pin_one_track.def
	! cmp -s $(pins_b) $(PINS_DIR)/case/west_pin_one_track.def
	! python3 scripts/check_pins.py $(pins_a) $(PINS_DIR)/case/west_pin_one_track.def > $(PINS_DIR)/case/west_pin_one_track.log
	grep '^FAIL\|^figure' $(PINS_DIR)/case/west_pin_one_track.log
	grep -qxF 'FAIL pins clk: at (0.016, 221.392) in A, (0.016, 221.456) in B' $(PINS_DIR)/case/west_pin_one_track.log
	sed -f tests/cases/pins/east_pins_swapped.sed $(pins_b) > $(PINS_DIR)/case/east_pins_swapped.def
	! cmp -s $(pins_b) $(PINS_DIR)/case/east_pins_swapped.def
	! python3 scripts/check_pins.py $(pins_a) $(PINS_DIR)/case/east_pins_swapped.def > $(PINS_DIR)/case/east_pins_swapped.log
	grep '^FAIL\|^figure' $(PINS_DIR)/case/east_pins_swapped.log
	grep -qxF 'FAIL pins east edge order: place 18 is ring_in_data[4] in A, ring_in_data[6] in B' $(PINS_DIR)/case/east_pins_swapped.log
	sed -f tests/cases/pins/south_pin_layer.sed $(pins_b) > $(PINS_DIR)/case/south_pin_layer.def
	! cmp -s $(pins_b) $(PINS_DIR)/case/south_pin_layer.def
	! python3 scripts/check_pins.py $(pins_a) $(PINS_DIR)/case/south_pin_layer.def > $(PINS_DIR)/case/south_pin_layer.log
	grep '^FAIL\|^figure' $(PINS_DIR)/case/south_pin_layer.log
	grep -qxF 'FAIL pins scan_en: layer M5 in A, M4 in B' $(PINS_DIR)/case/south_pin_layer.log
	@echo "check-pins-case: the pair passed and every case failed as expected"

# Pins of the tops' and the cluster's abstracts against their pin orders and
# the place lists of release 2.0, which the chip's integration reads. East
# pins may follow the east edge along x only where an outline's width
# changes; release 3.0 keeps 2.0's outlines, so every pin must repeat its
# place exactly. check-abstract-pins-case passes only when the check
# fails on copies of A's abstract with a west pin moved by a track and with
# an east pin moved along the edge by a track.
abstract_pins = $(foreach outline,a b,$(outline)=$(BUILD)/top_$(outline)/sc_top.lef:signoff/sc_top.outline_$(outline).toml)

.PHONY: check-abstract-pins check-abstract-pins-case
check-abstract-pins: $(BUILD)/top_a/sc_top.lef $(BUILD)/top_b/sc_top.lef $(BUILD)/cluster/sc_cluster.lef
	python3 scripts/check_abstract_pins.py --order flow/sc_top.pins --places flow/sc_top.pin_places $(abstract_pins)
	python3 scripts/check_abstract_pins.py --order flow/sc_cluster.pins --places flow/sc_cluster.pin_places \
	  cluster=$(BUILD)/cluster/sc_cluster.lef:signoff/sc_cluster.toml

check-abstract-pins-case: $(BUILD)/top_a/sc_top.lef
	rm -rf $(PINS_DIR)/abstract && mkdir -p $(PINS_DIR)/abstract
	sed -f tests/cases/pins/abstract_pin_moved.sed $< > $(PINS_DIR)/abstract/sc_top.lef
	! cmp -s $< $(PINS_DIR)/abstract/sc_top.lef
	! python3 scripts/check_abstract_pins.py --order flow/sc_top.pins --places flow/sc_top.pin_places \
	  a=$(PINS_DIR)/abstract/sc_top.lef:signoff/sc_top.outline_a.toml > $(PINS_DIR)/abstract/check.log
	grep '^FAIL\|^figure' $(PINS_DIR)/abstract/check.log
	grep -qxF 'FAIL abstract pins a: req_valid: M6 (0 108.544 0.032 108.576), M6 (0 108.48 0.032 108.512) in the place list' \
	  $(PINS_DIR)/abstract/check.log
	test $$(grep -c '^FAIL abstract pins a:' $(PINS_DIR)/abstract/check.log) -eq 1
	sed -f tests/cases/pins/abstract_east_pin_y.sed $< > $(PINS_DIR)/abstract/east_y.lef
	! cmp -s $< $(PINS_DIR)/abstract/east_y.lef
	! python3 scripts/check_abstract_pins.py --order flow/sc_top.pins --places flow/sc_top.pin_places \
	  a=$(PINS_DIR)/abstract/east_y.lef:signoff/sc_top.outline_a.toml > $(PINS_DIR)/abstract/east_y.log
	grep '^FAIL\|^figure' $(PINS_DIR)/abstract/east_y.log
	grep -q '^FAIL abstract pins a: ring_in_valid: M4 ([0-9.]* 227.232 [0-9.]* 227.256), M4 (248.052 227.184 248.076 227.208) in the place list$$' \
	  $(PINS_DIR)/abstract/east_y.log
	grep -qxF 'FAIL abstract pins a: ring_in_valid: at 227.232 um along the east edge, 227.184 in the pin order' \
	  $(PINS_DIR)/abstract/east_y.log
	test $$(grep -c '^FAIL abstract pins a:' $(PINS_DIR)/abstract/east_y.log) -eq 2
	@echo "check-abstract-pins-case: the moved pins failed as expected"

# Clock arrival and skew of the tops, flat, by register group
#
# make clock-report-top_a   SS and FF, func and shift, of outline A
# make clock-report-top_b   the same of outline B
#
# A session reads the same routed netlists and SPEF as flat timing. Its
# report keeps the figures and the clock paths; the verdict shows the figures.

.PHONY: clock-report-top_a clock-report-top_b

# clock_report: level, corner_mode
define clock_report
$$(BUILD)/$(1)/flat/clock_$(2).rpt: $$(BUILD)/$(1)/flat/netlist.v $$(BUILD)/cluster/flat/netlist.v \
    $$(BUILD)/$(1)/flat/inputs.sum $$(BUILD)/cluster/flat/inputs.sum flow/clock_report.tcl $$($(1)_sdc)
	FLOW_HOME='$$(FLOW_HOME)' FLAT_CORNER=$$(word 1,$$(subst _, ,$(2))) FLAT_MODE=$$(word 2,$$(subst _, ,$(2))) \
	  FLAT_DESIGN=sc_top FLAT_SDC=$$(abspath $$($(1)_sdc)) FLAT_MACRO_LIBS='$$(flat_macro_libs)' \
	  FLAT_NETLISTS='$$(abspath $$(BUILD)/$(1)/flat/netlist.v $$(BUILD)/cluster/flat/netlist.v)' \
	  FLAT_SPEF=$$(abspath $$(BUILD)/$(1)/final.spef) \
	  FLAT_BLOCK_SPEFS='$$(foreach cluster,$$(flat_clusters),$$(cluster) $$(abspath $$(BUILD)/cluster/final.spef))' \
	  $$(call pnr_script,$$(BUILD)/$(1)/flat,flow/clock_report.tcl,clock_$(2)); \
	  echo "exit $$$$?" >> $$(BUILD)/$(1)/flat/clock_$(2).log
	grep -E '^(figure|point|fail|pass|exit) ' $$(BUILD)/$(1)/flat/clock_$(2).log > $$@
endef

$(foreach level,top_a top_b,$(foreach session,$(FLAT_SESSIONS),$(eval $(call clock_report,$(level),$(session)))))

# clock_verdict: reports
# A failed report is shown and removed, so that the next call runs it again.
define clock_verdict
	@status=0; for report in $(1); do \
	  echo "== $$report"; grep -v '^point ' $$report; \
	  if ! grep -q '^pass ' $$report || ! grep -q '^exit 0$$' $$report; then rm $$report; status=1; fi; \
	done; exit $$status
endef

clock-report-top_a: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/top_a/flat/clock_$(session).rpt)
	$(call clock_verdict,$^)

clock-report-top_b: $(foreach session,$(FLAT_SESSIONS),$(BUILD)/top_b/flat/clock_$(session).rpt)
	$(call clock_verdict,$^)

# Slack classes (scripts/slack_classes.py) of a stage's or a flat session's
# path report. The script must fail on a path cut short, on a report without
# a path, on a line it cannot read and on a path whose lines no longer add up
# to its arrival, and must sort a hold, a port, an SRAM and a reset path into
# their classes; slack-classes-case passes only then.
slack_pass_cases := hold_path:hold port_path:ports sram_path:SRAM reset_path:reset
.PHONY: slack-classes-case
slack-classes-case: scripts/slack_classes.py $(wildcard tests/cases/slack_classes/*.rpt)
	@mkdir -p $(BUILD)
	@for case in cut_path no_path unread_line altered_delay; do \
	  if python3 scripts/slack_classes.py tests/cases/slack_classes/$$case.rpt --level top --period $(CORE_PERIOD_PS) \
	      > $(BUILD)/slack_classes_$$case.log 2>&1; then \
	    echo "slack-classes-case: $$case passed where it must fail"; exit 1; fi; \
	  grep -q '^fail ' $(BUILD)/slack_classes_$$case.log || { echo "slack-classes-case: $$case gave no reason"; exit 1; }; \
	  echo "$$case: $$(head -n 1 $(BUILD)/slack_classes_$$case.log)"; \
	done
	@for item in $(slack_pass_cases); do \
	  case=$${item%%:*}; class=$${item#*:}; \
	  python3 scripts/slack_classes.py tests/cases/slack_classes/$$case.rpt --level top --period $(CORE_PERIOD_PS) \
	    > $(BUILD)/slack_classes_$$case.log 2>&1 || { cat $(BUILD)/slack_classes_$$case.log; exit 1; }; \
	  tail -n 1 $(BUILD)/slack_classes_$$case.log | grep -q "^$$class" \
	    || { echo "slack-classes-case: $$case not in class $$class"; exit 1; }; \
	  echo "$$case: $$(tail -n 1 $(BUILD)/slack_classes_$$case.log | cut -f 1-4)"; \
	done
	@echo "slack-classes-case: every bad case failed and every path went to its class"

# The flow check must fail on a clock pin over its slew bound: the cluster's
# final report with the figure raised to 300 ps, and nothing else changed
check-flow-case: $(BUILD)/cluster/final.rpt
	mkdir -p $(BUILD)/cases
	sed 's/^figure clock_pin_slew_worst_ps [0-9.]*/figure clock_pin_slew_worst_ps 300.0/' $< > $(BUILD)/cases/clock_slew_final.rpt
	grep -q '^figure clock_pin_slew_worst_ps 300.0 ' $(BUILD)/cases/clock_slew_final.rpt
	! CHECK_FLOW_REPORT=$(BUILD)/cases/clock_slew_final.rpt python3 scripts/check_flow.py cluster:final > $(BUILD)/cases/clock_slew.log
	grep '^FAIL' $(BUILD)/cases/clock_slew.log
	grep -qxF 'FAIL cluster: clock_pin_slew_worst_ps is 300.0 ps at final, over 288 ps' $(BUILD)/cases/clock_slew.log
	test $$(grep -c '^FAIL' $(BUILD)/cases/clock_slew.log) -eq 1
	@echo "check-flow-case: the raised clock slew failed, and nothing else"

# Reset assertion
# Both resets are asserted between clock edges. check-reset-cones runs
# scripts/reset_cones.py on the synthesized netlist of each level and on its
# final netlist: every register, macro input, clock-gate enable and output
# port that a reset pin, or a flop that the pin clears, reaches in functional
# mode must be reset by that reset. check-reset-cones-case passes only when
# the check fails on tests/cases/reset_cones/old_pattern.v with exactly the
# two findings that file is written to show, stops on a cut-off netlist and
# on an unknown cell, and passes on the same file's registers that follow
# the rule.

RESET_CONES_DIR ?= $(BUILD)/checks/reset_cones
reset_cone_flags = --constant test_mode=0 --constant scan_en=0 $(addprefix --lib ,$(SYNTH_CELL_LIBS))
cluster_reset_cones := --top sc_cluster --async-port rst_n \
  $(addprefix --lib $(PLATFORM_LIB)/,$(addsuffix .lib,$(cluster_macros)))
top_reset_cones := --top sc_top --async-port rst_n --async-port ring_rst_n \
  $(addprefix --lib $(PLATFORM_LIB)/,$(addsuffix .lib,$(top_macros))) --lib $(BUILD)/cluster/sc_cluster_slow.lib

.PHONY: check-reset-cones check-reset-cones-case
check-reset-cones: $(BUILD)/cluster/synth.v $(BUILD)/top_a/synth.v $(cluster_views) \
    $(cluster_results)/6_final.v $(top_a_results)/6_final.v $(top_b_results)/6_final.v
	rm -rf $(RESET_CONES_DIR)/levels && mkdir -p $(RESET_CONES_DIR)/levels
	status=0; \
	for item in cluster-synth:$(BUILD)/cluster/synth.v:cluster cluster-final:$(cluster_results)/6_final.v:cluster \
	    top-synth:$(BUILD)/top_a/synth.v:top top_a-final:$(top_a_results)/6_final.v:top \
	    top_b-final:$(top_b_results)/6_final.v:top; do \
	  name=$${item%%:*}; rest=$${item#*:}; netlist=$${rest%%:*}; level=$${rest#*:}; \
	  if [ $$level = cluster ]; then flags='$(cluster_reset_cones)'; else flags='$(top_reset_cones)'; fi; \
	  python3 scripts/reset_cones.py $$netlist $$flags $(reset_cone_flags) > $(RESET_CONES_DIR)/levels/$$name.log 2>&1 \
	    || status=1; \
	  echo "$$name: $$(grep -v '^  cleared:' $(RESET_CONES_DIR)/levels/$$name.log | tr '\n' ' ')"; \
	done; exit $$status

check-reset-cones-case: scripts/reset_cones.py tests/cases/reset_cones/old_pattern.v
	rm -rf $(RESET_CONES_DIR)/case && mkdir -p $(RESET_CONES_DIR)/case
	! python3 scripts/reset_cones.py tests/cases/reset_cones/old_pattern.v --top case_top --async-port rst_n \
	  --async-port ring_rst_n --constant test_mode=0 $(addprefix --lib ,$(SYNTH_CELL_LIBS)) \
	  > $(RESET_CONES_DIR)/case/old_pattern.log
	cat $(RESET_CONES_DIR)/case/old_pattern.log
	grep -qxF 'finding: kept (1 bits) is not reset by rst_n, and its next value is reached from u_core_reset.held' \
	  $(RESET_CONES_DIR)/case/old_pattern.log
	grep -qxF 'finding: status (1 bits) is not reset by rst_n, and its next value is reached from u_core_reset.held' \
	  $(RESET_CONES_DIR)/case/old_pattern.log
	grep -qxF 'reset cones: 2 endpoints in 2 registers not reset by a reset that reaches them' \
	  $(RESET_CONES_DIR)/case/old_pattern.log
	grep -q '^reset ring_rst_n: 2 asynchronously cleared cells, [1-9][0-9]* endpoints reached$$' \
	  $(RESET_CONES_DIR)/case/old_pattern.log
	python3 scripts/reset_cones.py tests/cases/reset_cones/old_pattern.v --top case_top --async-port rst_n \
	  --async-port ring_rst_n --constant test_mode=0 $(addprefix --lib ,$(SYNTH_CELL_LIBS)) \
	  --expect kept --expect status > $(RESET_CONES_DIR)/case/expected.log
	head -n 40 tests/cases/reset_cones/old_pattern.v > $(RESET_CONES_DIR)/case/cut_off.v
	python3 scripts/reset_cones.py $(RESET_CONES_DIR)/case/cut_off.v --top case_top --async-port rst_n \
	  $(addprefix --lib ,$(SYNTH_CELL_LIBS)) > $(RESET_CONES_DIR)/case/cut_off.log; test $$? -eq 2
	grep -qxF 'reset cones: ERROR $(RESET_CONES_DIR)/case/cut_off.v: the netlist ends inside a module' $(RESET_CONES_DIR)/case/cut_off.log
	sed 's/AND2x2_ASAP7_75t_R kept_and/AND2x9_ASAP7_75t_R kept_and/' tests/cases/reset_cones/old_pattern.v \
	  > $(RESET_CONES_DIR)/case/unknown_cell.v
	python3 scripts/reset_cones.py $(RESET_CONES_DIR)/case/unknown_cell.v --top case_top --async-port rst_n \
	  $(addprefix --lib ,$(SYNTH_CELL_LIBS)) > $(RESET_CONES_DIR)/case/unknown_cell.log; test $$? -eq 2
	grep -qxF 'reset cones: ERROR no library has cell AND2x9_ASAP7_75t_R (instance kept_and)' \
	  $(RESET_CONES_DIR)/case/unknown_cell.log
	@echo "check-reset-cones-case: the check found the case's two registers and stopped on both broken inputs"
