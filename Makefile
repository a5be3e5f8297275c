# Build of sc_cluster and of sc_top in outlines A and B
#
# make                     every level to its final layout
# make cluster-place       one level up to one stage
# make cluster-views       the cluster's LEF and its slow, typical and fast Liberty
# make top_b-groute-check  global route of a placed top, with the ring nets
# make handoff             GDS, LEF, Liberty (slow, typical, fast), netlist,
#                          SPEF and SDC of both outlines and the cluster, and
#                          the pin order, under build/handoff/
#
# Each stage keeps its database, DEF and picture under build/LEVEL/. A
# stage runs again only when the content of its inputs changes: its .sum
# file lists their hashes and is rewritten only when one of them differs.

include tools/tools.mk

BUILD := build
LEVELS := cluster top_a top_b
STAGES := synth floorplan place cts groute route final

.PHONY: all $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))) FORCE
all: $(LEVELS)

# Levels
PLATFORM_LIB := $(ASAP7)/lib/NLDM
PLATFORM_LEF := $(ASAP7)/lef

cluster_design := sc_cluster
cluster_config := flow/sc_cluster/config.mk
cluster_rtl := $(sort $(wildcard rtl/sc_cluster*.sv)) rtl/sc_sram_256x64.sv \
  rtl/sc_sram_64x256.sv rtl/sc_clock_gate.sv
cluster_sdc := constraints/sc_cluster.sdc
cluster_macros := fakeram_256x64 fakeram7_64x256
cluster_vars :=

top_rtl := $(filter-out rtl/sc_cluster_%,$(sort $(wildcard rtl/*.sv)))
top_macros := fakeram7_256x32 fakeram7_64x256

top_a_design := sc_top
top_a_config := flow/sc_top/config.mk
top_a_rtl := $(top_rtl)
top_a_sdc := constraints/sc_top.sdc
top_a_macros := $(top_macros)
top_a_boxes := sc_cluster
top_a_box_libs := $(BUILD)/cluster/sc_cluster_slow.lib
top_a_box_views := $(BUILD)/cluster/sc_cluster
top_a_vars := OUTLINE=a

top_b_design := sc_top
top_b_config := flow/sc_top/config.mk
top_b_rtl := $(top_rtl)
top_b_sdc := constraints/sc_top.sdc
top_b_macros := $(top_macros)
top_b_boxes := sc_cluster
top_b_box_views := $(BUILD)/cluster/sc_cluster
top_b_vars := OUTLINE=b
top_b_synth_from := top_a

# Content hashes
# sum_file: the hashes of the prerequisites and the words given
# The list goes to a file of the shell's own, so that makes run side by side
# do not share it.
define sum_file
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs of $@ changed"; fi
endef

# Stage scripts
floorplan_scripts = $(wildcard flow/$(1)/*.tcl flow/$(1).pins) flow/scan_swap.tcl
place_scripts = flow/global_place_post.tcl flow/scan_stitch.tcl flow/spares.tcl flow/$(1)/spare_keepout.txt flow/place_repair.tcl $(if $(filter sc_top,$(1)),tools/top_place.tcl flow/sc_top/tie_nets.tcl flow/sc_top/detail_place.tcl)
cts_scripts = flow/cts_pre.tcl flow/cts_post.tcl $(wildcard flow/$(1)/cts_post.tcl)
groute_scripts = $(wildcard flow/$(1)/fastroute.tcl) flow/groute_post.tcl
route_scripts =
final_scripts =

orfs_floorplan = do-1_synth do-floorplan
orfs_place = do-place
orfs_cts = do-cts
orfs_groute = do-grt
orfs_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
orfs_final = do-finish do-gds

orfs_out_floorplan = 2_floorplan
orfs_out_place = 3_place
orfs_out_cts = 4_cts
orfs_out_groute = 5_1_grt
orfs_out_route = 5_route
orfs_out_final = 6_final

previous_floorplan = synth.v
previous_place = floorplan.odb
previous_cts = place.odb
previous_groute = cts.odb
previous_route = groute.odb
previous_final = eco.odb

# level_rules: level
define level_rules
$(1)_dir := $(BUILD)/$(1)
$(1)_results := $$($(1)_dir)/orfs/results/asap7/$$($(1)_design)/base
$(1)_flow := $$(patsubst flow/%/config.mk,%,$$($(1)_config))

$(1): $(1)-final $(1)-spares
$(1)-synth: $$($(1)_dir)/synth.v

$$($(1)_dir)/synth.sum: $$($(1)_rtl) $$($(1)_sdc) $$($(1)_box_libs) tools/synth.tcl tools/tools.mk FORCE
	$$(call sum_file,$$($(1)_macros) $$($(1)_boxes) $$(DONT_USE) $$(SYNTH_VT))

$(if $($(1)_synth_from),,$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.sum
	$$(call synth_run,$$($(1)_dir),$$($(1)_design),$$($(1)_rtl),$$($(1)_sdc),\
	  $$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$($(1)_box_libs),\
	  $$($(1)_macros) $$($(1)_boxes))
	@grep -h 'FLOW-040' $$($(1)_dir)/synth.log)
endef

# stage_rules: level, stage
define stage_rules
$(1)-$(2): $$($(1)_dir)/$(2).odb

$$($(1)_dir)/$(2).sum: $$($(1)_dir)/$(previous_$(2)) $$($(1)_config) tools/tools.mk \
    $$($(1)_sdc) $$(call $(2)_scripts,$$($(1)_flow)) FORCE
	$$(call sum_file,$$($(1)_vars))

$(1)-$(2)-report: $$($(1)_dir)/$(2).rpt

$$($(1)_dir)/$(2).rpt: $$($(1)_dir)/$(2).odb flow/report.tcl
	STAGE_ODB=$$(abspath $$<) FLOW_SDC=$$(abspath $$($(1)_sdc)) CLOCK_TREE_BUILT=$(if $(filter floorplan place,$(2)),0,1) \
	  PARASITICS=$(if $(filter floorplan place cts,$(2)),placement,$(if $(filter groute,$(2)),global_routing,extraction)) \
	  REPORT_SLOW_LIBS='$$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_box_views))' \
	  REPORT_FAST_LIBS='$$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$(addsuffix _fast.lib,$$($(1)_box_views))' \
	  MACRO_HALO=2 \
	  $$(call pnr_script,$$($(1)_dir),flow/report.tcl,$(2)_report)
	grep '^figure' $$($(1)_dir)/$(2)_report.log > $$@

$$($(1)_dir)/$(2).odb: $$($(1)_dir)/$(2).sum
	@mkdir -p $$($(1)_results)
	$(if $(filter floorplan,$(2)),cp $$($(1)_dir)/synth.v $$($(1)_results)/1_2_yosys.v)
	$(if $(filter floorplan,$(2)),cp $$($(1)_sdc) $$($(1)_results)/1_2_yosys.sdc)
	$$(call pnr_stage,$$($(1)_dir),$$($(1)_config),LEVEL_DIR=$$(abspath $$($(1)_dir)) $$($(1)_vars),$(orfs_$(2)))
	cp $$($(1)_results)/$(orfs_out_$(2)).odb $$@
	STAGE_ODB=$$(abspath $$@) STAGE_DEF=$$(abspath $$($(1)_dir)/$(2).def) \
	  $$(call pnr_script,$$($(1)_dir),flow/save_def.tcl,$(2)_def)
	PICTURE_LEFS='$$(if $$($(1)_boxes),$$(abspath $$(BUILD)/cluster/sc_cluster.lef))' \
	  $$(call picture,$$($(1)_dir),$$($(1)_dir)/$(2).def,$$($(1)_dir)/$(2).png)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,floorplan place cts groute route final,\
  $(eval $(call stage_rules,$(level),$(stage)))))

# ECO stage on the routed database: threshold-voltage recovery, repair on
# extracted wires and incremental routing of what changed (flow/eco.tcl).
# It writes over the flow's routed database, which the final stage reads.
# The hold margin is 10 ps: on extracted wires sign-off reads hold 2 to 3 ps
# below this stage, while every hold cell on a shared path costs setup, which
# sign-off read up to 27 ps below this stage on a path of long wires.
ECO_SETTINGS := ECO_SETUP_MARGIN=15 ECO_SETUP_FLOOR=10 ECO_HOLD_MARGIN=10 ECO_HOLD_CELLS=300 ECO_VT_BANDS='200 150 100 80 60'

# eco_rules: level
define eco_rules
$(1)-eco: $$($(1)_dir)/eco.odb

$$($(1)_dir)/eco.sum: $$($(1)_dir)/route.odb flow/eco.tcl $$($(1)_sdc) tools/tools.mk FORCE
	$$(call sum_file,$$(ECO_SETTINGS))

$$($(1)_dir)/eco.odb: $$($(1)_dir)/eco.sum
	STAGE_ODB=$$(abspath $$($(1)_dir)/route.odb) ECO_ODB=$$(abspath $$@) FLOW_SDC=$$(abspath $$($(1)_sdc)) \
	  ECO_SLOW_LIBS='$$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_box_views))' \
	  ECO_FAST_LIBS='$$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$(addsuffix _fast.lib,$$($(1)_box_views))' \
	  $$(ECO_SETTINGS) $$(call pnr_script,$$($(1)_dir),flow/eco.tcl,eco)
	grep 'FLW-095' $$($(1)_dir)/eco.log
	cp $$@ $$($(1)_results)/5_route.odb
	STAGE_ODB=$$(abspath $$@) STAGE_DEF=$$(abspath $$($(1)_dir)/eco.def) \
	  $$(call pnr_script,$$($(1)_dir),flow/save_def.tcl,eco_def)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Spare cells of each level: place list, share and reach
SPARE_GROUP_CELLS := 17

# spare_rules: level
define spare_rules
$(1)-spares: $$($(1)_dir)/spares.csv

$$($(1)_dir)/spares.csv: $$($(1)_dir)/final.odb flow/spare_report.tcl
	STAGE_ODB=$$(abspath $$<) SPARE_CSV=$$(abspath $$@).new SPARE_GROUP_CELLS=$$(SPARE_GROUP_CELLS) \
	  $$(call pnr_script,$$($(1)_dir),flow/spare_report.tcl,spare_report)
	grep '^figure' $$($(1)_dir)/spare_report.log > $$($(1)_dir)/spares.rpt
	mv $$@.new $$@

endef
$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# The spare report must fail on a cluster whose spares were disturbed
.PHONY: spares-case
spares-case: $(BUILD)/cluster/spares.csv tests/cases/spares/input_off_tie.tcl
	mkdir -p $(BUILD)/cases/spares
	CASE_IN=$(abspath $(BUILD)/cluster/final.odb) CASE_OUT=$(abspath $(BUILD)/cases/spares/case.odb) \
	  $(call pnr_script,$(BUILD)/cases/spares,tests/cases/spares/input_off_tie.tcl,make_case)
	! STAGE_ODB=$(abspath $(BUILD)/cases/spares/case.odb) SPARE_CSV=$(abspath $(BUILD)/cases/spares/spares.csv) \
	  SPARE_GROUP_CELLS=$(SPARE_GROUP_CELLS) $(call pnr_script,$(BUILD)/cases/spares,flow/spare_report.tcl,spare_report)
	grep -q 'FLW-0981.*spare_g000_nand2_0/A is open' $(BUILD)/cases/spares/spare_report.log
	grep -q 'FLW-0980.*spare_g001_xor2 is not fixed' $(BUILD)/cases/spares/spare_report.log
	grep -q 'FLW-0987.*2 spare cell faults' $(BUILD)/cases/spares/spare_report.log
	@echo "spares-case: both faults were found"

# Global route of a placed top, for overflow by layer and the ring nets
.PHONY: top_a-groute-check top_b-groute-check
top_a-groute-check top_b-groute-check: top_%-groute-check: $(BUILD)/top_%/place.odb flow/groute_check.tcl
	STAGE_ODB=$(abspath $<) FASTROUTE_TCL=$(CURDIR)/flow/sc_top/fastroute.tcl \
	  $(foreach name,BAND_WIDTH CLUSTER_HEIGHT CLUSTER_CHANNEL,$(name)=$$(sed -n 's/^export $(name) = //p' flow/sc_top/config.mk)) \
	  $(call pnr_script,$(BUILD)/top_$*,flow/groute_check.tcl,groute_check)

# Views of the hardened cluster, one session a corner
cluster_views := $(BUILD)/cluster/sc_cluster.lef $(BUILD)/cluster/sc_cluster_slow.lib $(BUILD)/cluster/sc_cluster_fast.lib
cluster_typical_view := $(BUILD)/cluster/sc_cluster_typical.lib
.PHONY: cluster-views
cluster-views: $(cluster_views) $(cluster_typical_view)

$(BUILD)/cluster/sc_cluster_slow.lib $(BUILD)/cluster/sc_cluster.lef &: $(BUILD)/cluster/final.odb flow/write_views.tcl $(cluster_sdc)
	STAGE_ODB=$(abspath $<) FLOW_SDC=$(abspath $(cluster_sdc)) VIEW_CORNER=slow \
	  VIEW_MACRO_LIBS='$(foreach macro,$(cluster_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  VIEW_LIB=$(abspath $(BUILD)/cluster/sc_cluster_slow.lib) VIEW_LEF=$(abspath $(BUILD)/cluster/sc_cluster.lef) \
	  $(call pnr_script,$(BUILD)/cluster,flow/write_views.tcl,views_slow)

$(BUILD)/cluster/sc_cluster_fast.lib $(BUILD)/cluster/sc_cluster_typical.lib: $(BUILD)/cluster/sc_cluster_%.lib: \
    $(BUILD)/cluster/final.odb flow/write_views.tcl $(cluster_sdc)
	STAGE_ODB=$(abspath $<) FLOW_SDC=$(abspath $(cluster_sdc)) VIEW_CORNER=$* \
	  VIEW_MACRO_LIBS='$(foreach macro,$(cluster_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  VIEW_LIB=$(abspath $@) VIEW_LEF= \
	  $(call pnr_script,$(BUILD)/cluster,flow/write_views.tcl,views_$*)

# Views of the routed tops, one session a corner
# top_views: level
define top_views
$$($(1)_dir)/sc_top_slow.lib $$($(1)_dir)/sc_top.lef &: $$($(1)_dir)/final.odb flow/write_views.tcl $$($(1)_sdc) $$(cluster_views)
	STAGE_ODB=$$(abspath $$<) FLOW_SDC=$$(abspath $$($(1)_sdc)) VIEW_CORNER=slow \
	  VIEW_MACRO_LIBS='$$(foreach macro,$$($(1)_macros),$$(abspath $$(PLATFORM_LIB)/$$(macro).lib)) $$(abspath $$(BUILD)/cluster/sc_cluster_slow.lib)' \
	  VIEW_LIB=$$(abspath $$($(1)_dir)/sc_top_slow.lib) VIEW_LEF=$$(abspath $$($(1)_dir)/sc_top.lef) \
	  $$(call pnr_script,$$($(1)_dir),flow/write_views.tcl,views_slow)

$$($(1)_dir)/sc_top_fast.lib: $$($(1)_dir)/final.odb flow/write_views.tcl $$($(1)_sdc) $$(cluster_views)
	STAGE_ODB=$$(abspath $$<) FLOW_SDC=$$(abspath $$($(1)_sdc)) VIEW_CORNER=fast \
	  VIEW_MACRO_LIBS='$$(foreach macro,$$($(1)_macros),$$(abspath $$(PLATFORM_LIB)/$$(macro).lib)) $$(abspath $$(BUILD)/cluster/sc_cluster_fast.lib)' \
	  VIEW_LIB=$$(abspath $$@) VIEW_LEF= \
	  $$(call pnr_script,$$($(1)_dir),flow/write_views.tcl,views_fast)

$$($(1)_dir)/sc_top_typical.lib: $$($(1)_dir)/final.odb flow/write_views.tcl $$($(1)_sdc) $$(cluster_views) $$(cluster_typical_view)
	STAGE_ODB=$$(abspath $$<) FLOW_SDC=$$(abspath $$($(1)_sdc)) VIEW_CORNER=typical \
	  VIEW_MACRO_LIBS='$$(foreach macro,$$($(1)_macros),$$(abspath $$(PLATFORM_LIB)/$$(macro).lib)) $$(abspath $$(BUILD)/cluster/sc_cluster_typical.lib)' \
	  VIEW_LIB=$$(abspath $$@) VIEW_LEF= \
	  $$(call pnr_script,$$($(1)_dir),flow/write_views.tcl,views_typical)
endef
$(foreach level,top_a top_b,$(eval $(call top_views,$(level))))

include handoff.mk

# The top is synthesized once for both outlines
$(BUILD)/top_b/synth.v: $(BUILD)/top_a/synth.v
	@mkdir -p $(@D)
	cp $< $@

# The top's layouts need the cluster's views
$(BUILD)/top_a/floorplan.odb $(BUILD)/top_b/floorplan.odb: $(cluster_views)

# Pictures
%.png: %.def
	PICTURE_LEFS='$(if $(findstring top_,$(@D)),$(abspath $(BUILD)/cluster/sc_cluster.lef))' \
	  $(call picture,$(@D),$<,$@)

FORCE:

include project.mk
