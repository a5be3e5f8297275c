# Tools of the flow, and how each step calls them

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
VIEW_EXE ?= openroad
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

# Standard cells for synthesis, slow corner, every Vt
# Each Vt's files in the order the platform lists them
asap7_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

SYNTH_VT ?= R L SL
SYNTH_CELL_LIBS = $(call asap7_libs,SS,$(SYNTH_VT))

# Cells barred at every step, one pattern a line in flow/dont_use.txt
DONT_USE_FILE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../flow/dont_use.txt)
DONT_USE := $(shell sed 's/\#.*//' '$(DONT_USE_FILE)' | awk 'NF { print $$1 }')
ifeq ($(strip $(DONT_USE)),)
$(error no dont-use patterns in $(DONT_USE_FILE))
endif

# synth_run: level folder, top, RTL files, SDC, macro Liberty, black boxes
define synth_run
SYNTH_TOP='$(2)' SYNTH_OUT='$(1)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(SYNTH_CELL_LIBS) $(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1
endef

# pnr_stage: level folder, design config, extra make variables, ORFS targets
# The stock flow runs on the place-and-route tool, with our netlist in
# place of its own synthesis. Its steps read each other's results, so they
# run one after another even under make -j.
define pnr_stage
$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(abspath $(1))/orfs \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='$(DONT_USE)' $(3) $(4) > $(1)/$(lastword $(4)).log 2>&1
endef

# pnr_script: level folder, Tcl script, log name; the script reads LEVEL_DIR
# and, where it chooses or sizes cells, DONT_USE_CELLS
define pnr_script
LEVEL_DIR=$(abspath $(1)) FLOW_DIR=$(CURDIR)/flow DONT_USE_CELLS='$(DONT_USE)' $(PNR_EXE) -threads $(THREADS) -exit $(2) > $(1)/$(3).log 2>&1
endef

# picture: level folder, DEF, PNG
define picture
LEVEL_DIR=$(abspath $(1)) PICTURE_DEF=$(abspath $(2)) PICTURE_PNG=$(abspath $(3)) \
	QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -exit flow/picture.tcl > $(1)/picture.log 2>&1
endef
