# =============================================================================
# Makefile    Implementation flow of noia_rake
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN            = noia_rake
FINGERS_PER_BANK ?= 3
THREADS          ?= 6

# Scan replacement and stitching run inside the floorplan and placement
# stages. SCAN=0 leaves them out, with a warning in each stage's log.
SCAN             ?= 1

.DEFAULT_GOAL := synth

# Pictures come from the open tool, which reads the layout as DEF.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MASTER   = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF      = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_TYP_LIB  = $(SRAM_DIR)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib

# Probe cells carry metal on every layer, and the low-power cells need
# supplies that the block does not have.
DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_*

# -----------------------------------------------------------------------------
# Sources and build folders
# -----------------------------------------------------------------------------
RTL_PACKAGES  = $(wildcard rtl/*_pkg.sv)
RTL_FILES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC    ?= constraints/func.sdc
FLOW_SDC     ?= constraints/func.sdc
SDC_HELPER_DIR = /opt/signoff

BUILD         = build/$(DESIGN)
LOGS          = $(BUILD)/logs
# Equivalence checking refuses paths through the build link, so the stages
# of synthesis go to the real folder.
SYNTH_STAGES  = $(shell realpath -m $(BUILD))/synth_stages
REPORTS       = $(BUILD)/reports
STAMPS        = $(BUILD)/stamps

# The included rules name build files, so they follow the folders.
include tools/tools.mk
include tools/sim.mk

SCAN_SCRIPTS  = $(if $(filter 1,$(SCAN)),flow/scan_replace.tcl flow/scan_stitch.tcl)
FLOW_COMMON   = flow/settings.tcl flow/read_design.tcl tools/tools.mk $(FLOW_SDC)

export DESIGN FINGERS_PER_BANK THREADS SCAN
export TECH_LEF CELL_LEF SLOW_LIB SRAM_MASTER SRAM_LEF PLATFORM_DIR
export DONT_USE_CELLS CLOCK_GATE_CELL SDC_HELPER_DIR FLOW_SDC
export BUILD_DIR = $(BUILD)
export REPORT_DIR = $(REPORTS)
export REPORTS_DIR = $(REPORTS)
export SRAM_LIB = $(BUILD)/views/$(SRAM_MASTER).lib

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: synth floorplan pdn global_place place ci-flow image floorplan-check floorplan-check-bad \
        clean-flow FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place:        $(BUILD)/5_detail_place.odb $(BUILD)/placed.png
image:        $(BUILD)/placed.png

# Each stage stops on an endpoint without a constraint, on a constraint that
# matches nothing, on an illegal SRAM placement and on an unconnected supply
# pin, so the flow through global placement serves as the CI check.
ci-flow:      $(BUILD)/4_global_place.odb

# Floorplan and scan rules on the stitched placement, and a layout that must
# fail them
CHECK_VIEWS = --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --settings flow/settings.tcl

floorplan-check: $(BUILD)/4_global_place.def
	python3 flow/checks/floorplan_check.py --def $< $(CHECK_VIEWS) | tee $(REPORTS)/floorplan_check.rpt

floorplan-check-bad:
	python3 flow/checks/floorplan_check.py --def tests/cases/floorplan_bad/floorplan_bad.def $(CHECK_VIEWS) \
	  --expect-fail macros,pin_sides

clean-flow:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again only when the sum over its inputs' contents and its
# settings changes, whatever the files' dates say.
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f "$$file" ] || { echo "missing input: $$file"; exit 1; }; done
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SYNTH_SDC),$(FINGERS_PER_BANK) $(SLOW_LIB) $(SRAM_TYP_LIB) $(DONT_USE_CELLS))

$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v $(SRAM_LIB) FORCE
	$(call stamp,flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v $(SRAM_LIB) $(filter %replace.tcl,$(SCAN_SCRIPTS)),$(SCAN))

$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb,)

$(STAMPS)/global_place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl $(FLOW_COMMON) $(BUILD)/3_pdn.odb $(filter %stitch.tcl,$(SCAN_SCRIPTS)),$(SCAN))

$(STAMPS)/detail_place.sum: $(BUILD)/4_global_place.odb FORCE
	$(call stamp,flow/detail_place.tcl $(FLOW_COMMON) $(BUILD)/4_global_place.odb,)

$(STAMPS)/image.sum: $(BUILD)/5_detail_place.def FORCE
	$(call stamp,flow/save_image.tcl $(BUILD)/5_detail_place.def,)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS) $(REPORTS)
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_STAGES) \
	  LIB_SLOW=$(SLOW_LIB) SRAM_LIB=$(SRAM_TYP_LIB) \
	  $(SYNTHESIS) 2>&1 | tee $(LOGS)/1_synth.log

# The SRAM's own view limits the slew at its address and mask pins to
# 0.04 ns, which no cell meets, so repair would stop there. The layout reads a
# copy without that limit; the constraints bound those pins instead.
$(SRAM_LIB): $(SRAM_TYP_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_global_place.log

$(BUILD)/5_detail_place.odb: $(STAMPS)/detail_place.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(LOGS)/5_detail_place.log

$(BUILD)/4_global_place.def $(BUILD)/4_global_place.v: $(BUILD)/4_global_place.odb
$(BUILD)/5_detail_place.def: $(BUILD)/5_detail_place.odb

$(BUILD)/placed.png: $(STAMPS)/image.sum
	@mkdir -p $(LOGS)
	$(VIEWER) flow/save_image.tcl 2>&1 | tee $(LOGS)/placed_image.log
