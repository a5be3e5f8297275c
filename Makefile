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

# Python with the klayout module, for pictures and the GDS checks
PYTHON_EXE ?= python3

BUILD := build
LEVELS := cluster top_a top_b
FLOW_LEVELS := cluster top_a top_b
METAL_LEVELS :=
STAGES := synth floorplan place cts groute route final

.PHONY: all $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))) FORCE
all: $(LEVELS)

# Core clock period in ps, from the one place each level's SDC sets it. Both
# levels must agree; the scripts that price a share of the period take it
# from here.
CORE_PERIOD_PS := $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' constraints/sc_cluster.sdc)
ifneq ($(CORE_PERIOD_PS),$(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' constraints/sc_top.sdc))
$(error the core period of constraints/sc_cluster.sdc and constraints/sc_top.sdc differ)
endif
ifeq ($(strip $(CORE_PERIOD_PS)),)
$(error no core period in constraints/sc_cluster.sdc)
endif
export CORE_PERIOD_PS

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

# sc_top in both outlines, synthesized once
top_a_design := sc_top
top_a_config := flow/sc_top/config.mk
top_a_rtl := $(top_rtl)
top_a_sdc := constraints/sc_top.sdc
top_a_macros := $(top_macros)
top_a_boxes := sc_cluster
top_a_box_libs := $(BUILD)/cluster/sc_cluster_slow.lib
top_a_box_views := $(BUILD)/cluster/sc_cluster
top_a_vars := OUTLINE=a CLUSTER_DIR=$(abspath $(BUILD)/cluster)

top_b_design := sc_top
top_b_config := flow/sc_top/config.mk
top_b_rtl := $(top_rtl)
top_b_sdc := constraints/sc_top.sdc
top_b_macros := $(top_macros)
top_b_boxes := sc_cluster
top_b_box_views := $(BUILD)/cluster/sc_cluster
top_b_vars := OUTLINE=b CLUSTER_DIR=$(abspath $(BUILD)/cluster)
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
final_scripts = scripts/gds_stamp.py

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

$$($(1)_dir)/synth.sum: $$($(1)_rtl) $$($(1)_sdc) $$($(1)_box_libs) tools/synth.tcl tools/tools.mk flow/dont_use.txt FORCE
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

$$($(1)_dir)/$(2).sum: $$($(1)_dir)/$(previous_$(2)) $$($(1)_config) tools/tools.mk flow/dont_use.txt flow/dont_use.tcl \
    $$($(1)_sdc) $$(call $(2)_scripts,$$($(1)_flow)) FORCE
	$$(call sum_file,$$($(1)_vars) $(if $(filter final,$(2)),$$(GDS_TIME)) $(if $(filter place,$(2)),$$(SPARE_KIND_REACH)))

$$($(1)_dir)/$(2).odb: $$($(1)_dir)/$(2).sum
	@mkdir -p $$($(1)_results)
	$(if $(filter floorplan,$(2)),cp $$($(1)_dir)/synth.v $$($(1)_results)/1_2_yosys.v)
	$(if $(filter floorplan,$(2)),cp $$($(1)_sdc) $$($(1)_results)/1_2_yosys.sdc)
	$(if $(filter final,$(2)),cp $$($(1)_dir)/eco.odb $$($(1)_results)/5_route.odb)
	$$(call pnr_stage,$$($(1)_dir),$$($(1)_config),LEVEL_DIR=$$(abspath $$($(1)_dir)) $$($(1)_vars),$(orfs_$(2)))
	$(if $(filter final,$(2)),python3 scripts/gds_stamp.py --time '$$(GDS_TIME)' $$($(1)_results)/6_final.gds)
	cp $$($(1)_results)/$(orfs_out_$(2)).odb $$@
	STAGE_ODB=$$(abspath $$@) STAGE_DEF=$$(abspath $$($(1)_dir)/$(2).def) \
	  $$(call pnr_script,$$($(1)_dir),flow/save_def.tcl,$(2)_def)
	PICTURE_LEFS='$$(if $$($(1)_boxes),$$(abspath $$(BUILD)/cluster/sc_cluster.lef))' \
	  $$(call picture,$$($(1)_dir),$$($(1)_dir)/$(2).def,$$($(1)_dir)/$(2).png)
endef

# report_rules: level, stage
define report_rules
$(1)-$(2)-report: $$($(1)_dir)/$(2).rpt

$$($(1)_dir)/$(2).rpt: $$($(1)_dir)/$(2).odb flow/report.tcl
	STAGE_ODB=$$(abspath $$<) FLOW_SDC=$$(abspath $$($(1)_sdc)) CLOCK_TREE_BUILT=$(if $(filter floorplan place,$(2)),0,1) \
	  PARASITICS=$(if $(filter floorplan place cts,$(2)),placement,$(if $(filter groute,$(2)),global_routing,extraction)) \
	  REPORT_SLOW_LIBS='$$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$(addsuffix _slow.lib,$$($(1)_box_views))' \
	  REPORT_FAST_LIBS='$$(foreach macro,$$($(1)_macros),$$(PLATFORM_LIB)/$$(macro).lib) $$(addsuffix _fast.lib,$$($(1)_box_views))' \
	  MACRO_HALO=2 REPORT_PATHS=$$(abspath $$($(1)_dir)/$(2)_paths.rpt) \
	  $$(call pnr_script,$$($(1)_dir),flow/report.tcl,$(2)_report)
	grep '^figure' $$($(1)_dir)/$(2)_report.log > $$@
endef

# The GDS carries this time in its headers in place of the time it was
# written, so that its sum repeats: the date of the release
GDS_TIME := 2026-12-25 00:00:00

$(foreach level,$(FLOW_LEVELS) $(METAL_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(FLOW_LEVELS),$(foreach stage,floorplan place cts groute route final,\
  $(eval $(call stage_rules,$(level),$(stage)))$(eval $(call report_rules,$(level),$(stage)))))
$(foreach level,$(METAL_LEVELS),$(eval $(call report_rules,$(level),final)))

# ECO stage on the routed database: threshold-voltage recovery, repair on
# extracted wires and incremental routing of what changed (flow/eco.tcl).
# It writes over the flow's routed database, which the final stage reads.
# A route stage that runs again writes that database too, and the ECO stage
# is then skipped if its input came out the same, so the final stage copies
# eco.odb over it each time.
# The hold margin is 10 ps: on extracted wires sign-off reads hold 2 to 3 ps
# below this stage, while every hold cell on a shared path costs setup, which
# sign-off read up to 27 ps below this stage on a path of long wires.
ECO_SETTINGS := ECO_SETUP_MARGIN=15 ECO_SETUP_FLOOR=10 ECO_HOLD_MARGIN=10 ECO_HOLD_CELLS=300 ECO_VT_BANDS='200 150 100 80 60'

# eco_rules: level
define eco_rules
$(1)-eco: $$($(1)_dir)/eco.odb

$$($(1)_dir)/eco.sum: $$($(1)_dir)/route.odb flow/eco.tcl $$($(1)_sdc) tools/tools.mk flow/dont_use.txt flow/dont_use.tcl FORCE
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
$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_rules,$(level))))

# Congestion map of a global route: demand over capacity per gcell, with the
# router's edges over capacity marked (flow/congestion_map.tcl writes the
# CSV, scripts/congestion_map.py draws it)
# congestion_rules: level
define congestion_rules
.PHONY: $(1)-congestion-map
$(1)-congestion-map: $$($(1)_dir)/groute_congestion.png

$$($(1)_dir)/groute_congestion.png $$($(1)_dir)/groute_congestion.csv &: $$($(1)_dir)/groute.odb \
    flow/congestion_map.tcl scripts/congestion_map.py flow/$$($(1)_flow)/fastroute.tcl
	STAGE_ODB=$$(abspath $$<) FASTROUTE_TCL=$$(CURDIR)/flow/$$($(1)_flow)/fastroute.tcl \
	  CONGESTION_CSV=$$(abspath $$($(1)_dir)/groute_congestion.csv).new \
	  $$(call pnr_script,$$($(1)_dir),flow/congestion_map.tcl,congestion_map)
	mv $$($(1)_dir)/groute_congestion.csv.new $$($(1)_dir)/groute_congestion.csv
	python3 scripts/congestion_map.py $$($(1)_dir)/groute_congestion.csv --def $$($(1)_dir)/groute.def \
	  --lef $$(foreach macro,$$($(1)_macros),$$(PLATFORM_LEF)/$$(macro).lef) $$(if $$($(1)_boxes),$$(BUILD)/cluster/sc_cluster.lef) \
	  --report $$($(1)_dir)/orfs/reports/asap7/$$($(1)_design)/base/congestion_final.rpt \
	  --level $(1) --stage groute -o $$($(1)_dir)/groute_congestion.png > $$($(1)_dir)/groute_congestion.log
	grep '^figure' $$($(1)_dir)/groute_congestion.log
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call congestion_rules,$(level))))

# Metal-only change on a base layout's spare cells (flow/metal_eco.tcl)
# The changed database takes the place of the flow's fill result, and the
# flow's final report and GDS merge go on from it. The reach is the detour
# that costs a tenth of the period, taken along each leg of a gate: 397
# routed detours through the spares of the 1.1 layouts cost 31 ps plus
# 3.14 ps per um, which is 95 ps at 20.3 um (21.2 um in the 1.2 cluster and
# 19.0 um in outline A, within the 20 ps scatter of the fit); at 909 ps the
# same fit gives 90.9 ps at 19.1 um. The stage takes 18 um, the shortest of
# the kinds' own reaches (the NAND2's), since it checks every kind against
# one figure. A spare beyond it stands only
# if its paths keep 50 ps on placement wires: routing moved a changed path
# by up to 20 ps from that figure, and sign-off read paths of long wires up
# to 27 ps below the flow's extraction. Routed, every changed path must keep
# those 27 ps of setup, and the 3 ps of hold by which sign-off read hold
# below the ECO stage.
METAL_SETTINGS := METAL_ECO_REACH=18 METAL_ECO_FAR_MARGIN=50 METAL_ECO_SETUP_MARGIN=27 METAL_ECO_HOLD_MARGIN=3

# Changes
# A change is made in metal on the final layout of its base level, which may
# carry earlier changes. NAME_patch changes rtl/, tb/, models/ and designs/
# (patch -p1, from the repository's root), NAME_eco is the change file and
# NAME_signoff the change's own sign-off configuration. A release keeps these
# in eco/ and signoff/, a case in tests/cases/. The change of a second
# outline may take the synthesis of the first (NAME_synth_from).
metal_change_base := top_a
metal_change_patch := tests/cases/metal_change/bucket_bits.patch
metal_change_eco := tests/cases/metal_change/bucket_bits.eco
metal_change_signoff := tests/cases/metal_change/sc_top.toml

CHANGES := metal_change
METAL_LEVELS := $(CHANGES)

# change_settings: change
# The base's settings, and the base's RTL files taken from the patched copy
# of the sources, with those that the patch adds
define change_settings
$(1)_design := $$($$($(1)_base)_design)
$(1)_config := $$($$($(1)_base)_config)
$(1)_sdc := $$($$($(1)_base)_sdc)
$(1)_macros := $$($$($(1)_base)_macros)
$(1)_boxes := $$($$($(1)_base)_boxes)
$(1)_box_views := $$($$($(1)_base)_box_views)
$(1)_box_libs := $$(addsuffix _slow.lib,$$($(1)_box_views))
$(1)_vars := $$($$($(1)_base)_vars)
$(1)_src := $$(BUILD)/$(1)/src
$(1)_added := $$(filter-out $$(wildcard rtl/*.sv),$$(filter rtl/%.sv,$$(patsubst b/%,%,$$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $$($(1)_patch)))))
$(1)_rtl := $$(addprefix $$($(1)_src)/,$$($$($(1)_base)_rtl) $$($(1)_added))
$(1)_change := $$(BUILD)/$(1)/change.eco
endef

# change_sources: change
# The design file of the copy names the copied files, so that sign-off reads
# the changed RTL and testbench. A hunk that does not apply exactly stops.
define change_sources
$$($(1)_src)/designs/$$($(1)_design).json: $$($(1)_patch) $$(wildcard rtl/* tb/* models/* designs/*)
	rm -rf $$($(1)_src) && mkdir -p $$($(1)_src)
	cp -r rtl tb models designs $$($(1)_src)/
	patch -d $$($(1)_src) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$($(1)_patch) > $$(BUILD)/$(1)/patch.log
	sed -i -E 's,"(rtl|tb|models)/,"$$($(1)_src)/\1/,' $$@

$$($(1)_rtl): $$($(1)_src)/designs/$$($(1)_design).json ;
endef

# metal_eco_run: change, folder, start, result, other settings
define metal_eco_run
METAL_ECO_START=$(abspath $(3)) METAL_ECO_ODB=$(abspath $(4)) \
	  METAL_ECO_CHANGE=$(abspath $($(1)_eco)) METAL_ECO_REPORT=$(abspath $(2)/metal_eco.rpt) \
	  FLOW_SDC=$(abspath $($(1)_sdc)) FLOW_HOME=$(FLOW_HOME) FASTROUTE_TCL=$(abspath flow/$($(1)_flow)/fastroute.tcl) \
	  METAL_ECO_SLOW_LIBS='$(foreach macro,$($(1)_macros),$(abspath $(PLATFORM_LIB)/$(macro).lib)) $(abspath $(addsuffix _slow.lib,$($(1)_box_views)))' \
	  METAL_ECO_FAST_LIBS='$(foreach macro,$($(1)_macros),$(abspath $(PLATFORM_LIB)/$(macro).lib)) $(abspath $(addsuffix _fast.lib,$($(1)_box_views)))' \
	  $(METAL_SETTINGS) $(5) $(call pnr_script,$(2),flow/metal_eco.tcl,metal_eco)
endef

# metal_rules: change
define metal_rules
$(1): $(1)-synth
$(1)-final: $$($(1)_dir)/final.odb
$(1)_base_results := $$(BUILD)/$$($(1)_base)/orfs/results/asap7/$$($(1)_design)/base
$(if $($(1)_synth_from),
$$($(1)_dir)/synth.v: $$(BUILD)/$$($(1)_synth_from)/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
)
# The change files of the layout, earlier changes first, for the spare report
$$($(1)_change): $$($$($(1)_base)_change) $$($(1)_eco)
	@mkdir -p $$(@D)
	cat $$^ > $$@

$$($(1)_dir)/final.sum: $$(BUILD)/$$($(1)_base)/final.odb $$($(1)_eco) flow/metal_eco.tcl flow/metal_eco_check.tcl \
    $$($(1)_sdc) flow/$$($(1)_flow)/fastroute.tcl $$($(1)_config) tools/tools.mk flow/dont_use.txt flow/dont_use.tcl \
    scripts/gds_stamp.py FORCE
	$$(call sum_file,$$(METAL_SETTINGS) $$($(1)_vars) $$(GDS_TIME))

$$($(1)_dir)/final.odb: $$($(1)_dir)/final.sum $$(foreach view,$$($(1)_box_views),$$(view).lef $$(view)_slow.lib $$(view)_fast.lib)
	@mkdir -p $$($(1)_results)
	for name in 5_route 6_1_fill 6_final; do cp $$($(1)_base_results)/6_final.sdc $$($(1)_results)/$$$$name.sdc; done
	$$(call metal_eco_run,$(1),$$($(1)_dir),$$(BUILD)/$$($(1)_base)/final.odb,$$($(1)_results)/6_1_fill.odb)
	$$(call pnr_stage,$$($(1)_dir),$$($(1)_config),LEVEL_DIR=$$(abspath $$($(1)_dir)) $$($(1)_vars),do-6_report do-gds)
	python3 scripts/gds_stamp.py --time '$$(GDS_TIME)' $$($(1)_results)/6_final.gds
	cp $$($(1)_results)/6_final.odb $$@
	STAGE_ODB=$$(abspath $$@) STAGE_DEF=$$(abspath $$($(1)_dir)/final.def) \
	  $$(call pnr_script,$$($(1)_dir),flow/save_def.tcl,final_def)
	PICTURE_LEFS='$$(abspath $$(addsuffix .lef,$$($(1)_box_views)))' \
	  $$(call picture,$$($(1)_dir),$$($(1)_dir)/final.def,$$($(1)_dir)/final.png)
endef

$(foreach change,$(CHANGES),$(eval $(call change_settings,$(change))))
$(foreach change,$(CHANGES),$(eval $(call level_rules,$(change))))
$(foreach change,$(CHANGES),$(eval $(call change_sources,$(change))))
$(foreach change,$(CHANGES),$(eval $(call metal_rules,$(change))))
$(foreach change,$(CHANGES),$(eval $(call report_rules,$(change),final)))

# Close view of each change: its used spares, the cells whose pins moved and
# its new nets' wires, over the area they span
$(foreach change,$(CHANGES),$(BUILD)/$(change)/change.png): $(BUILD)/%/change.png: \
    $(BUILD)/%/final.odb $(BUILD)/%/spares.csv scripts/change_picture.py
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/change_picture.py $(BUILD)/$*/final.def $(BUILD)/$*/spares.csv $($*_eco) $@

# Sign-off of each change by its own configuration, on this build folder
.PHONY: $(addsuffix -signoff,$(CHANGES))
$(addsuffix -signoff,$(CHANGES)): %-signoff: % $(BUILD)/%/final.rpt $(BUILD)/cluster/sc_cluster_typical.lib
	signoff run $($*_signoff) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# The case change on outline A: made in metal alone, with the stage's checks,
# the spare report and the final report, and the stitched netlist of its
# layout equal to the patched RTL
.PHONY: change-case
change-case: metal_change $(BUILD)/metal_change/final.rpt $(BUILD)/metal_change/change.png equivalence-metal_change
	@echo "change-case: the case change was made in metal on $(metal_change_base) and equals its patched RTL"

# The metal-only stage must stop on each fault of tests/cases/metal_eco, made
# on the case change's base layout or on its result: spares beyond the reach,
# a gate whose inputs lie far apart, a second run of the change, overflow, a
# router violation, too little setup on a changed path, a gate that feeds
# both kinds of register left uncopied, a gate input left unnamed, and cells
# that moved. A failed run's report ends with the failing step. A second
# change on the result must pass, spare report included.
metal_case_dir = $(BUILD)/cases/metal_eco
metal_case_start = $(BUILD)/$(metal_change_base)/final.odb
metal_case_result = $(BUILD)/metal_change/final.odb

# Every gate of the case change finds a spare within the reach on the 1.2
# layouts, so the far case takes a reach of 5 um to put several beyond it.
metal_case_reach := 5
metal_reach = $(patsubst METAL_ECO_REACH=%,%,$(filter METAL_ECO_REACH=%,$(METAL_SETTINGS)))

.PHONY: metal-eco-case
metal-eco-case: $(metal_case_start) $(metal_case_result) $(BUILD)/metal_change/spares.csv $(metal_change_change) \
    flow/metal_eco.tcl flow/metal_eco_check.tcl $(wildcard tests/cases/metal_eco/*)
	rm -rf $(metal_case_dir) && mkdir -p $(addprefix $(metal_case_dir)/,far spread rerun second overflow blocked slack copy input cells)
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/far,$(metal_case_start),$(metal_case_dir)/far/result.odb,\
	  METAL_ECO_REACH=$(metal_case_reach) METAL_ECO_FAR_MARGIN=1000)
	grep -q 'FLW-1009 no free spare within $(metal_case_reach) um, and less than 1000 ps of setup on placement wires, for ' $(metal_case_dir)/far/metal_eco.log
	far=$$(awk '$$1 == "gate" && $$7 == "um" && $$6 > $(metal_case_reach)' $(metal_case_dir)/far/metal_eco.rpt | wc -l); \
	  named=$$(grep '^stopped: FLW-1009 ' $(metal_case_dir)/far/metal_eco.rpt | grep -o ' ps)' | wc -l); \
	  echo "far: $$far gates beyond the reach, $$named named"; test $$far -ge 2 -a $$named -eq $$far
	grep -q '^gate  *spare  *um | placed before' $(metal_case_dir)/far/metal_eco.rpt
	tail -n 1 $(metal_case_dir)/far/metal_eco.rpt | grep -q '^stopped: FLW-1009 '
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/spread,$(metal_case_start),$(metal_case_dir)/spread/result.odb,\
	  METAL_ECO_FAR_MARGIN=1000 METAL_ECO_CHANGE=$(abspath tests/cases/metal_eco/far_inputs.eco))
	grep -Eq 'FLW-1009 .*spread \(xor2, [0-9.]+ um' $(metal_case_dir)/spread/metal_eco.log
	spread=$$(awk '$$1 == "gate" && $$2 == "spread" && $$7 == "um" {print $$6}' $(metal_case_dir)/spread/metal_eco.rpt); \
	  echo "spread: $$spread um to the farther input"; awk -v um="$$spread" 'BEGIN {exit !(um > $(metal_reach))}'
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/rerun,$(metal_case_result),$(metal_case_dir)/rerun/result.odb)
	grep -q 'FLW-1003 gate .* is already in the start layout' $(metal_case_dir)/rerun/metal_eco.log
	$(call metal_eco_run,metal_change,$(metal_case_dir)/second,$(metal_case_result),$(metal_case_dir)/second/result.odb,\
	  METAL_ECO_CHANGE=$(abspath tests/cases/metal_eco/second_change.eco))
	grep -q '^the start carries [1-9][0-9]* gates of earlier changes' $(metal_case_dir)/second/metal_eco.rpt
	cat $(metal_change_change) tests/cases/metal_eco/second_change.eco > $(metal_case_dir)/second/change.eco
	STAGE_ODB=$(abspath $(metal_case_dir)/second/result.odb) SPARE_CSV=$(abspath $(metal_case_dir)/second/spares.csv) \
	  $(call spare_settings,metal_change) SPARE_CHANGE_FILE=$(abspath $(metal_case_dir)/second/change.eco) \
	  SPARE_BASE_CSV=$(abspath $(BUILD)/metal_change/spares.csv) \
	  $(call pnr_script,$(metal_case_dir)/second,flow/spare_report.tcl,spare_report)
	grep -q '^figure spare_faults 0$$' $(metal_case_dir)/second/spare_report.log
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/overflow,$(metal_case_start),$(metal_case_dir)/overflow/result.odb,\
	  FASTROUTE_TCL=$(abspath tests/cases/metal_eco/no_capacity.tcl))
	grep -q 'FLW-1010.*gcell edges over capacity' $(metal_case_dir)/overflow/metal_eco.log
	CASE_IN=$(abspath $(metal_case_start)) CASE_OUT=$(abspath $(metal_case_dir)/blocked/start.odb) \
	  CASE_SPARES=$(abspath $(BUILD)/metal_change/spares.csv) \
	  $(call pnr_script,$(metal_case_dir)/blocked,tests/cases/metal_eco/blocked_spare.tcl,make_case)
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/blocked,$(metal_case_dir)/blocked/start.odb,$(metal_case_dir)/blocked/result.odb)
	grep -q 'FLW-1010.*[1-9][0-9]* router and 0 antenna violations' $(metal_case_dir)/blocked/metal_eco.log
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/slack,$(metal_case_start),$(metal_case_dir)/slack/result.odb,\
	  FLOW_SDC='$(abspath $(metal_change_sdc) tests/cases/metal_eco/tight_clock.sdc)' METAL_ECO_FAR_MARGIN=-1000)
	grep -q 'FLW-1012.*changed paths have setup at SS under 27 ps' $(metal_case_dir)/slack/metal_eco.log
	sed -f tests/cases/metal_eco/no_copy.sed $(metal_change_eco) > $(metal_case_dir)/copy/change.eco
	! cmp -s $(metal_change_eco) $(metal_case_dir)/copy/change.eco
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/copy,$(metal_case_start),$(metal_case_dir)/copy/result.odb,\
	  METAL_ECO_CHANGE=$(abspath $(metal_case_dir)/copy/change.eco))
	grep -q 'FLW-1005.* feeds both the moved and other registers' $(metal_case_dir)/copy/metal_eco.log
	sed -f tests/cases/metal_eco/missing_input.sed $(metal_change_eco) > $(metal_case_dir)/input/change.eco
	! cmp -s $(metal_change_eco) $(metal_case_dir)/input/change.eco
	! $(call metal_eco_run,metal_change,$(metal_case_dir)/input,$(metal_case_start),$(metal_case_dir)/input/result.odb,\
	  METAL_ECO_CHANGE=$(abspath $(metal_case_dir)/input/change.eco))
	grep -q 'FLW-1001.*buf needs A' $(metal_case_dir)/input/metal_eco.log
	CASE_IN=$(abspath $(metal_case_result)) CASE_OUT=$(abspath $(metal_case_dir)/cells/changed.odb) \
	  $(call pnr_script,$(metal_case_dir)/cells,tests/cases/metal_eco/disturbed_cells.tcl,make_case)
	! STAGE_ODB=$(abspath $(metal_case_dir)/cells/changed.odb) METAL_ECO_STATE=$(abspath $(BUILD)/metal_change/metal_eco_start.state) \
	  $(call pnr_script,$(metal_case_dir)/cells,flow/metal_eco_check.tcl,check)
	grep -q '^figure cells_added 1$$' $(metal_case_dir)/cells/check.log
	grep -q '^figure cells_removed 1$$' $(metal_case_dir)/cells/check.log
	grep -q '^figure cells_resized 1$$' $(metal_case_dir)/cells/check.log
	grep -q '^figure cells_moved 1$$' $(metal_case_dir)/cells/check.log
	grep -q 'FLW-1011.*4 cells other than wiring changed' $(metal_case_dir)/cells/check.log
	@echo "metal-eco-case: the stage stopped on each of the nine faults, and the second change passed"

# Spare cells of each level: place list, share, ties and reach
# A site holds two groups of nine cells, each on a tie cell of its own, and
# a tie holds at most one group's 18 inputs, each within 5 um of it. Spares
# are 1 to 2% of a level's cells. The reach is the one the level's spares
# were placed for: SPARE_REACH of its configuration, or of the command line.
SPARE_GROUP_CELLS := 9
SPARE_TIE_FANOUT := 18
SPARE_TIE_DISTANCE := 5
SPARE_SHARE_MIN := 1
SPARE_SHARE_MAX := 2

# Own reach of each gate kind, in um: the distance at which a routed detour
# through one input of the kind costs a tenth of the period, the least of
# the figures of make LEVEL-spare-reach at the three levels, rounded down.
# At 909 ps a tenth of the period is 90.9 ps, 4.3 ps less than at 952 ps.
# These are the least figures of two sets of 3.0 layouts, one with release
# 2.0's sites and one with sites for the first set's figures: outline A's
# NAND2 measured 19.6 and then 18.7 um, about the scatter of the fit. The
# flops take SPARE_REACH, 19 um at 909 ps, and the NAND2's sites are planned
# for its own, shorter reach. The placement reads this line as well, and its
# stage redoes when the line changes.
export SPARE_KIND_REACH := nand2=18 nor2=21 inv=27 aoi22=20 oai22=20 mux=20 xor2=19 buf=25

# spare_settings: level
spare_settings = SPARE_GROUP_CELLS=$(SPARE_GROUP_CELLS) SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) \
  SPARE_TIE_DISTANCE=$(SPARE_TIE_DISTANCE) SPARE_SHARE_MIN=$(SPARE_SHARE_MIN) SPARE_SHARE_MAX=$(SPARE_SHARE_MAX) \
  SPARE_KIND_REACH='$(SPARE_KIND_REACH)' SPARE_REACH=$(or $(SPARE_REACH),$(shell sed -n 's/^export SPARE_REACH *= *//p' $($(1)_config)))

# spare_rules: level
# A level that carries a metal-only change names the change file and the
# place list of the layout the change started from
define spare_rules
$(1)-spares: $$($(1)_dir)/spares.csv

$$($(1)_dir)/spares.csv: $$($(1)_dir)/final.odb flow/spare_report.tcl $$($(1)_config) $$($(1)_change) \
    $$(if $$($(1)_base),$$(BUILD)/$$($(1)_base)/spares.csv)
	STAGE_ODB=$$(abspath $$<) SPARE_CSV=$$(abspath $$@).new $$(call spare_settings,$(1)) \
	  SPARE_CHANGE_FILE='$$(if $$($(1)_change),$$(abspath $$($(1)_change)))' \
	  SPARE_BASE_CSV='$$(if $$($(1)_base),$$(abspath $$(BUILD)/$$($(1)_base)/spares.csv))' \
	  $$(call pnr_script,$$($(1)_dir),flow/spare_report.tcl,spare_report)
	grep -E '^(figure|used|left_out) ' $$($(1)_dir)/spare_report.log > $$($(1)_dir)/spares.rpt
	mv $$@.new $$@

endef
$(foreach level,$(FLOW_LEVELS) $(METAL_LEVELS),$(eval $(call spare_rules,$(level))))

# Detours through free spares on a level's final layout, for the reach
# (scripts/spare_reach.py --measured); nothing is written back.
# LEVEL-spare-detours times NAND2s with both inputs on the register, as
# SPARE_REACH was measured. LEVEL-spare-reach times every gate kind with one
# input on the register and the others open, and writes each kind's reach
# to spare_reach.csv. The flops take no detour.
SPARE_DETOUR_KINDS := nand2 nor2 inv aoi22 oai22 mux xor2 buf
SPARE_DETOUR_SETTINGS := SPARE_DETOUR_CLOCK=clk SPARE_DETOUR_SEED=1 SPARE_DETOUR_SAMPLES=4 \
  SPARE_DETOUR_DISTANCES='6 10 14 18 22 26 30 34 38 42'

# detour_run: level, kind, inputs, CSV, log name
define detour_run
STAGE_ODB=$(abspath $($(1)_dir)/final.odb) SPARE_DETOUR_CSV=$(abspath $(4)) FLOW_SDC=$(abspath $($(1)_sdc)) FLOW_HOME=$(FLOW_HOME) \
	  SPARE_DETOUR_LIBS='$(foreach macro,$($(1)_macros),$(abspath $(PLATFORM_LIB)/$(macro).lib)) $(abspath $(addsuffix _slow.lib,$($(1)_box_views)))' \
	  FASTROUTE_TCL=$(abspath flow/$($(1)_flow)/fastroute.tcl) $(SPARE_DETOUR_SETTINGS) SPARE_DETOUR_KIND=$(2) SPARE_DETOUR_INPUTS=$(3) \
	  MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' $($(1)_config)) \
	  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' $($(1)_config)) \
	  $(call pnr_script,$($(1)_dir),flow/spare_detours.tcl,$(5))
endef

# detour_rules: level
define detour_rules
.PHONY: $(1)-spare-detours $(1)-spare-reach
$(1)-spare-detours: $$($(1)_dir)/spare_detours.csv
$(1)-spare-reach: $$($(1)_dir)/spare_reach.csv

$$($(1)_dir)/spare_detours.csv: $$($(1)_dir)/final.odb flow/spare_detours.tcl
	$$(call detour_run,$(1),nand2,all,$$@,spare_detours)
	python3 scripts/spare_reach.py --platform $$(ASAP7) --period $$(CORE_PERIOD_PS) --measured $$@ | grep '^measured'

$$($(1)_dir)/spare_detours_%.csv: $$($(1)_dir)/final.odb flow/spare_detours.tcl
	$$(call detour_run,$(1),$$*,one,$$@,spare_detours_$$*)

$$($(1)_dir)/spare_reach.csv: $$(foreach kind,$$(SPARE_DETOUR_KINDS),$$($(1)_dir)/spare_detours_$$(kind).csv) scripts/spare_reach.py
	python3 scripts/spare_reach.py --platform $$(ASAP7) --period $$(CORE_PERIOD_PS) --by-kind --reach-csv $$@.new \
	  --measured $$(filter %.csv,$$^) > $$($(1)_dir)/spare_reach.log
	grep '^figure' $$($(1)_dir)/spare_reach.log
	mv $$@.new $$@

endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call detour_rules,$(level))))

# The spare report must fail on a cluster whose spares were disturbed, whose
# register lost every group within the reach, whose ties hold too many
# inputs or too far ones, or whose registers lie past a kind's own reach,
# stop on an own reach list that leaves out a kind, and pass on one whose
# used spare carries a gate of the case's change file
spare_case_dir = $(BUILD)/cases/spares

# spare_case: case script, database it starts from
define spare_case
CASE_IN=$(abspath $(2)) CASE_OUT=$(abspath $(spare_case_dir)/$(1).odb) SPARE_REACH=$(SPARE_CASE_REACH) \
	  $(call pnr_script,$(spare_case_dir),tests/cases/spares/$(1).tcl,$(1))
endef

# spare_case_report: case, report variables
define spare_case_report
STAGE_ODB=$(abspath $(spare_case_dir)/$(1).odb) SPARE_CSV=$(abspath $(spare_case_dir)/$(1).csv) \
	  $(call spare_settings,cluster) $(2) \
	  $(call pnr_script,$(spare_case_dir),flow/spare_report.tcl,$(1)_report)
endef
SPARE_CASE_REACH = $(or $(SPARE_REACH),$(shell sed -n 's/^export SPARE_REACH *= *//p' $(cluster_config)))

# spare_reach_case: case, on the cluster's final layout with the own reach
# list of tests/cases/spares/CASE.txt
define spare_reach_case
STAGE_ODB=$(abspath $(BUILD)/cluster/final.odb) SPARE_CSV=$(abspath $(spare_case_dir)/$(1).csv) \
	  $(call spare_settings,cluster) SPARE_KIND_REACH='$(shell sed 's/#.*//' tests/cases/spares/$(1).txt)' \
	  $(call pnr_script,$(spare_case_dir),flow/spare_report.tcl,$(1)_report)
endef

.PHONY: spares-case
spares-case: $(BUILD)/cluster/spares.csv flow/spare_report.tcl $(wildcard tests/cases/spares/*)
	mkdir -p $(spare_case_dir)
	$(call spare_case,input_off_tie,$(BUILD)/cluster/final.odb)
	! $(call spare_case_report,input_off_tie)
	grep -q 'FLW-0981.*spare_g000_nand2_0/A is open' $(spare_case_dir)/input_off_tie_report.log
	grep -q 'FLW-0980.*spare_g001_xor2 is not fixed' $(spare_case_dir)/input_off_tie_report.log
	grep -q 'FLW-0987.*2 spare cell faults' $(spare_case_dir)/input_off_tie_report.log
	$(call spare_case,used_spare,$(BUILD)/cluster/final.odb)
	$(call spare_case_report,used_spare,SPARE_CHANGE_FILE=$(abspath tests/cases/spares/change.eco))
	grep -q '^used case_inv  *spare_g000_inv_0  *INVx2_ASAP7_75t_L$$' $(spare_case_dir)/used_spare_report.log
	grep -q '^figure spare_inv 1 used, [1-9][0-9]* free$$' $(spare_case_dir)/used_spare_report.log
	grep -q '^spare_g000_inv_0,INVx2_ASAP7_75t_L,.*,case_inv$$' $(spare_case_dir)/used_spare.csv
	$(call spare_case,unnamed_spare,$(spare_case_dir)/used_spare.odb)
	! $(call spare_case_report,unnamed_spare,SPARE_CHANGE_FILE=$(abspath tests/cases/spares/change.eco))
	grep -q 'FLW-0984.*spare_g001_nand2_1/Y drives eco_case_nand, and .* carries no eco_gate property' $(spare_case_dir)/unnamed_spare_report.log
	grep -q 'FLW-0987.*1 spare cell faults' $(spare_case_dir)/unnamed_spare_report.log
	$(call spare_case,moved_spare,$(BUILD)/cluster/final.odb)
	! $(call spare_case_report,moved_spare,SPARE_BASE_CSV=$(abspath $(BUILD)/cluster/spares.csv))
	grep -q 'FLW-0997.*spare_g003_buf_0 moved' $(spare_case_dir)/moved_spare_report.log
	grep -q 'FLW-0987.*1 spare cell faults' $(spare_case_dir)/moved_spare_report.log
	$(call spare_case,far_register,$(BUILD)/cluster/final.odb)
	! $(call spare_case_report,far_register)
	grep -qF "far register $$(cat $(spare_case_dir)/far_register.odb.register): " $(spare_case_dir)/far_register_report.log
	grep -Eq '^far register .* at [0-9.]+ um, beyond the reach of [0-9.]+ um$$' $(spare_case_dir)/far_register_report.log
	grep -q '^figure registers_beyond_reach [1-9]' $(spare_case_dir)/far_register_report.log
	grep -q '^figure registers_beyond_own_reach_any [1-9]' $(spare_case_dir)/far_register_report.log
	$(call spare_case,tie_fanout,$(BUILD)/cluster/final.odb)
	! $(call spare_case_report,tie_fanout)
	grep -q 'FLW-1052.*spare_g000_tie_lo holds 36 inputs, more than $(SPARE_TIE_FANOUT)$$' $(spare_case_dir)/tie_fanout_report.log
	grep -q '^figure tie_fanout_max 36 (spare_g000_zero)$$' $(spare_case_dir)/tie_fanout_report.log
	$(call spare_case,tie_distance,$(BUILD)/cluster/final.odb)
	! $(call spare_case_report,tie_distance)
	grep -Eq 'FLW-1053.*spare_g002_.* is [0-9.]+ um from its tie spare_g002_tie_lo, more than $(SPARE_TIE_DISTANCE) um$$' $(spare_case_dir)/tie_distance_report.log
	! $(call spare_reach_case,short_kind_reach)
	grep -Eq '^far register .*: nearest free aoi22 .* at [0-9.]+ um, beyond the aoi22 reach of 14 um$$' $(spare_case_dir)/short_kind_reach_report.log
	grep -q '^figure registers_beyond_own_reach_aoi22 [1-9][0-9]* (past 14 um)$$' $(spare_case_dir)/short_kind_reach_report.log
	grep -q '^figure registers_beyond_own_reach_nand2 0 (past 20 um)$$' $(spare_case_dir)/short_kind_reach_report.log
	grep -q '^figure registers_beyond_reach 0 ' $(spare_case_dir)/short_kind_reach_report.log
	! $(call spare_reach_case,missing_kind_reach)
	grep -q 'FLW-1057.*SPARE_KIND_REACH gives no reach for xor2$$' $(spare_case_dir)/missing_kind_reach_report.log
	@echo "spares-case: the eight faulty cases failed as expected and the used spare passed"

# The stamp must make equal two GDS files that differ only in their time
# stamps, and refuse a truncated or malformed stream
.PHONY: gds-stamp-case
gds-stamp-case: scripts/gds_stamp.py tests/cases/gds_stamp/check.py
	rm -rf $(BUILD)/cases/gds_stamp && mkdir -p $(BUILD)/cases/gds_stamp
	$(PYTHON_EXE) tests/cases/gds_stamp/check.py --stamp scripts/gds_stamp.py --work $(BUILD)/cases/gds_stamp \
	  > $(BUILD)/cases/gds_stamp/check.log 2>&1 || { cat $(BUILD)/cases/gds_stamp/check.log; exit 1; }
	grep -q '^gds stamp: 12 passed, 0 failed$$' $(BUILD)/cases/gds_stamp/check.log
	@echo "gds-stamp-case: stamped files agree and the faulty streams were refused"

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
# The README's picture of outline A's final layout, and the final layouts of
# every level for runs/
.PHONY: run-pictures
run-pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def) flow/picture.tcl
	PICTURE_WIDTH=240 PICTURE_LEFS='$(abspath $(BUILD)/cluster/sc_cluster.lef)' \
	  $(call picture,$(BUILD)/top_a,$(BUILD)/top_a/final.def,runs/readme_top_a.png)
	$(foreach level,$(LEVELS),PICTURE_WIDTH=700 \
	  PICTURE_LEFS='$(if $(filter top_%,$(level)),$(abspath $(BUILD)/cluster/sc_cluster.lef))' \
	  $(call picture,$(BUILD)/$(level),$(BUILD)/$(level)/final.def,runs/$(level)_final.png) &&) true

%.png: %.def
	PICTURE_LEFS='$(if $(findstring /cluster,$(@D)),,$(abspath $(BUILD)/cluster/sc_cluster.lef))' \
	  $(call picture,$(@D),$<,$@)

FORCE:

include project.mk
