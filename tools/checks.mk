# Project checks: X after reset, equivalence, scan shift
# Read after the Makefile, for its levels: make -f Makefile -f tools/checks.mk TARGET
# Each *-case target passes only when its check fails on the broken input of
# tests/cases/ in the way that input is meant to show.

CHECKS_DIR ?= $(shell mkdir -p $(BUILD) && realpath $(BUILD))/checks
EQ_BUDGET ?= 3600
CHECK_THREADS ?= 3
# Stage whose DEF gives the stitched netlist of the layout checks
SCAN_STAGE ?= final

.PHONY: checks xcheck xcheck-case equivalence-cluster equivalence-cluster-layout equivalence-top equivalence-case \
  equivalence-top-layout scan-cluster scan-case scan-top_a scan-top_b scan-top-case reset-split reset-split-case \
  $(addprefix equivalence-,$(CHANGES)) $(addprefix scan-,$(CHANGES)) equivalence-change-case
checks: xcheck reset-split equivalence-cluster equivalence-cluster-layout equivalence-top equivalence-top-layout scan-cluster scan-top_a scan-top_b

# X after reset
xcheck:
	tools/xcheck.sh rtl $(CHECKS_DIR)/xcheck

xcheck-case:
	rm -rf $(CHECKS_DIR)/xcheck-case && mkdir -p $(CHECKS_DIR)/xcheck-case/rtl
	cp rtl/*.sv $(CHECKS_DIR)/xcheck-case/rtl/
	sed -i -f tests/cases/xcheck/clearing_without_reset.sed $(CHECKS_DIR)/xcheck-case/rtl/sc_top.sv
	! cmp -s rtl/sc_top.sv $(CHECKS_DIR)/xcheck-case/rtl/sc_top.sv
	! tools/xcheck.sh $(CHECKS_DIR)/xcheck-case/rtl $(CHECKS_DIR)/xcheck-case/run
	grep -q '^xcheck: unknown samples after core reset [1-9]' $(CHECKS_DIR)/xcheck-case/run/xcheck.log

# Ring stop and ring link across resets whose first edges part their flops
reset_split_case := tests/cases/reset_split
reset_split_log := ring_split.log

reset-split:
	tools/reset_split.sh rtl/sc_ring_stop.sv rtl/sc_ring_link.sv $(CHECKS_DIR)/reset_split

# Cases: the ring stop of release 3.1, which loads STATUS under two
# handshake flops, and the stop and link of release 3.0, whose loads
# followed the reset nets
reset-split-case:
	rm -rf $(CHECKS_DIR)/reset_split-case
	! tools/reset_split.sh $(reset_split_case)/sc_ring_stop_3_1.sv rtl/sc_ring_link.sv \
	  $(CHECKS_DIR)/reset_split-case/3_1 STOP_3_1
	grep -q '^FAIL ring_split: STATUS took [1-9][0-9]* words that the core did not send' \
	  $(CHECKS_DIR)/reset_split-case/3_1/$(reset_split_log)
	test $$(grep -c '^FAIL ring_split' $(CHECKS_DIR)/reset_split-case/3_1/$(reset_split_log)) -eq 1
	! tools/reset_split.sh $(reset_split_case)/sc_ring_stop_3_0.sv $(reset_split_case)/sc_ring_link_3_0.sv \
	  $(CHECKS_DIR)/reset_split-case/3_0 STOP_3_0 LINK_3_0
	grep -q '^FAIL ring_split: STATUS took [1-9][0-9]* words' $(CHECKS_DIR)/reset_split-case/3_0/$(reset_split_log)
	grep -q '^FAIL ring_split: the enables and seeds took [1-9][0-9]* images' \
	  $(CHECKS_DIR)/reset_split-case/3_0/$(reset_split_log)
	grep -q '^FAIL ring_split: [1-9][0-9]* packets left neither served whole nor refused whole' \
	  $(CHECKS_DIR)/reset_split-case/3_0/$(reset_split_log)

# Equivalence
# eq_run: level, top, clocks, black boxes, netlist
define eq_run
EQ_DIR=$(CHECKS_DIR)/eqcheck/$(1)$(if $(5),-case) EQ_TOP=$(2) EQ_NETLIST=$(or $(5),$(BUILD)/$(1)/synth.v) \
	  EQ_STAGES=$(BUILD)/$(1)/stages EQ_RTL='$($(1)_rtl)' EQ_CLOCKS='$(3)' EQ_BOXES='$(4)' \
	  EQ_LIBS='$(SYNTH_CELL_LIBS) $(foreach macro,$($(1)_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  EQ_BUDGET=$(EQ_BUDGET) EQ_THREADS=$(CHECK_THREADS) tools/eqcheck.sh
endef

equivalence-cluster:
	$(call eq_run,cluster,sc_cluster,clk,)

# The stitched netlist that scan-cluster writes from the layout's DEF
equivalence-cluster-layout: scan-cluster
	EQ_DIR=$(CHECKS_DIR)/eqcheck/cluster-layout EQ_TOP=sc_cluster EQ_NETLIST=$(CHECKS_DIR)/scan/cluster/netlist.v \
	  EQ_STAGES=$(BUILD)/cluster/stages EQ_RTL='$(cluster_rtl)' EQ_CLOCKS=clk \
	  EQ_LIBS='$(SYNTH_CELL_LIBS) $(foreach macro,$(cluster_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  EQ_BUDGET=$(EQ_BUDGET) EQ_THREADS=$(CHECK_THREADS) tools/eqcheck.sh

equivalence-top: $(BUILD)/top_a/synth.v
	$(call eq_run,top_a,sc_top,clk ring_clk,sc_cluster)

# Both layouts against the RTL, from the stitched netlists that scan-top_a
# and scan-top_b write, with the hints of the one synthesis of the top
equivalence-top-layout: scan-top_a scan-top_b
	$(foreach level,top_a top_b,EQ_DIR=$(CHECKS_DIR)/eqcheck/$(level)-layout EQ_TOP=sc_top \
	  EQ_NETLIST=$(CHECKS_DIR)/scan/$(level)/netlist.v EQ_STAGES=$(BUILD)/top_a/stages \
	  EQ_RTL='$($(level)_rtl)' EQ_CLOCKS='clk ring_clk' EQ_BOXES=sc_cluster \
	  EQ_LIBS='$(SYNTH_CELL_LIBS) $(foreach macro,$($(level)_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  EQ_BUDGET=$(EQ_BUDGET) EQ_THREADS=$(CHECK_THREADS) tools/eqcheck.sh &&) true

# Each metal-only change against its patched RTL, from the stitched netlist
# that scan-CHANGE writes, with the hints of the change's own synthesis
$(addprefix equivalence-,$(CHANGES)): equivalence-%: scan-% $(BUILD)/%/synth.v
	EQ_DIR=$(CHECKS_DIR)/eqcheck/$*-layout EQ_TOP=$($*_design) \
	  EQ_NETLIST=$(CHECKS_DIR)/scan/$*/netlist.v EQ_STAGES=$(BUILD)/$(or $($*_synth_from),$*)/stages \
	  EQ_RTL='$($*_rtl)' EQ_CLOCKS='clk ring_clk' EQ_BOXES='$($*_boxes)' \
	  EQ_LIBS='$(SYNTH_CELL_LIBS) $(foreach macro,$($*_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  EQ_BUDGET=$(EQ_BUDGET) EQ_THREADS=$(CHECK_THREADS) tools/eqcheck.sh

# The case change's base layout must fail against the case change's RTL
equivalence-change-case: scan-$(metal_change_base) $(BUILD)/metal_change/synth.v
	EQ_DIR=$(CHECKS_DIR)/eqcheck/metal_change-base-case EQ_TOP=$(metal_change_design) \
	  EQ_NETLIST=$(CHECKS_DIR)/scan/$(metal_change_base)/netlist.v EQ_STAGES=$(BUILD)/metal_change/stages \
	  EQ_RTL='$(metal_change_rtl)' EQ_CLOCKS='clk ring_clk' EQ_BOXES='$(metal_change_boxes)' \
	  EQ_LIBS='$(SYNTH_CELL_LIBS) $(foreach macro,$(metal_change_macros),$(PLATFORM_LIB)/$(macro).lib)' \
	  EQ_BUDGET=$(EQ_BUDGET) EQ_THREADS=$(CHECK_THREADS) tools/eqcheck.sh; \
	  status=$$?; echo "expected exit 1 (not equivalent), got $$status"; test $$status -eq 1

equivalence-case:
	mkdir -p $(CHECKS_DIR)/equivalence-case-input
	sed -f tests/cases/equivalence/and_to_or.sed $(BUILD)/cluster/synth.v > $(CHECKS_DIR)/equivalence-case-input/synth.v
	! cmp -s $(BUILD)/cluster/synth.v $(CHECKS_DIR)/equivalence-case-input/synth.v
	$(call eq_run,cluster,sc_cluster,clk,,$(CHECKS_DIR)/equivalence-case-input/synth.v); \
	  status=$$?; echo "expected exit 1 (not equivalent), got $$status"; test $$status -eq 1

# Scan shift
# scan_run: level, top, chains, clocks, sed script that cuts the netlist,
# netlist in place of the one from the DEF, block instances
define scan_run
SCAN_DIR=$(CHECKS_DIR)/scan/$(1)$(if $(5),-case) SCAN_DEF=$(BUILD)/$(1)/$(SCAN_STAGE).def SCAN_TOP=$(2) \
	  SCAN_CHAINS=$(3) SCAN_CLOCKS='$(4)' SCAN_MACROS='$(sort $($(1)_macros) $(if $(7),$(cluster_macros)))' \
	  SCAN_STITCH='$(shell sed -n 's/^export SCAN_CHAINS = //p' $($(1)_config))' SCAN_CUT=$(5) SCAN_NETLIST=$(6) \
	  SCAN_BLOCKS='$(7)' $(if $(7),SCAN_BLOCK_NETLISTS=$(CHECKS_DIR)/scan/cluster/netlist.v \
	  SCAN_BLOCK_LEFS=$(BUILD)/cluster/sc_cluster.lef) tools/scan.sh
endef

# The top's chains after its own four run through the clusters in this order
scan_top_blocks := u_cluster0 u_cluster1 u_cluster2 u_cluster3

scan-cluster:
	$(call scan_run,cluster,sc_cluster,4,clk,,$(SCAN_NETLIST))

scan-case:
	! $(call scan_run,cluster,sc_cluster,4,clk,tests/cases/scan/cut_chain_3.sed,$(SCAN_NETLIST))
	grep -q '^FAIL chain 3: broken: the chain from scan_out\[3\] starts at an open' $(CHECKS_DIR)/scan/cluster-case/chains.log
	grep -q 'chain 3: scan_out x' $(CHECKS_DIR)/scan/cluster-case/shift.log

# The cluster's netlist in the top's run is the one that scan-cluster shifted
scan-top_a scan-top_b $(addprefix scan-,$(CHANGES)): scan-%: scan-cluster
	$(call scan_run,$*,sc_top,20,clk ring_clk,,$(SCAN_TOP_NETLIST),$(scan_top_blocks))

# Chain 15 is cut at the top, where it enters u_cluster2, so it must be the
# only chain to fail, after the trace has gone through the cluster
scan-top-case: scan-cluster
	! $(call scan_run,top_a,sc_top,20,clk ring_clk,tests/cases/scan/cut_top_chain_15.sed,,$(scan_top_blocks))
	grep -q '^FAIL chain 15: broken: the chain from scan_out\[15\] starts at undriven net scan_cut$$' \
	  $(CHECKS_DIR)/scan/top_a-case/chains.log
	grep -q '^chain 15: [1-9][0-9]* flops, .*through u_cluster2, broken' $(CHECKS_DIR)/scan/top_a-case/chains.log
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/scan/top_a-case/chains.log) -eq 1
	grep -q 'chain 15: scan_out x' $(CHECKS_DIR)/scan/top_a-case/shift.log
	test $$(grep -c '^chain [0-9]*: .*, [1-9][0-9]* samples wrong' $(CHECKS_DIR)/scan/top_a-case/shift.log) -eq 1
	grep -q '^chain 15: .*, [1-9][0-9]* samples wrong' $(CHECKS_DIR)/scan/top_a-case/shift.log
