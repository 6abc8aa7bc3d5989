# =============================================================================
# Makefile    Implementation flow of noia_rake
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN            = noia_rake
FINGERS_PER_BANK ?= 3
THREADS          ?= 8

# Scan replacement and stitching run inside the floorplan and placement
# stages. SCAN=0 leaves them out, with a warning in each stage's log.
SCAN             ?= 1

.DEFAULT_GOAL := synth

# Pictures come from the open tool, which reads the layout as DEF.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# The layout stream is merged with the cell layouts in KLayout.
STREAM = klayout -zz

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
PLATFORM_DIR  = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_CORNER    = ss_100C_1v60
TYPICAL_CORNER = tt_025C_1v80
FAST_CORNER    = ff_n40C_1v95
CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
TYPICAL_LIB   = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib
FAST_LIB      = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib
CELL_GDS      = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
# Extraction rules of the kit: largest capacitance for the slow corner,
# smallest for the fast one
RC_RULES_DIR     = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_SLOW    = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_TYPICAL = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_FAST    = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
LAYER_TECH    = $(PLATFORM_DIR)/sky130hd.lyt
SRAM_MASTER   = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_LEF  = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_GDS      = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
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
SHIFT_SDC    ?= constraints/shift.sdc
SDC_HELPER_DIR = /opt/signoff

BUILD         = build/$(DESIGN)
LOGS          = $(BUILD)/logs
# Equivalence checking refuses paths through the build link, so the stages
# of synthesis go to the real folder.
SYNTH_STAGES  = $(shell realpath -m $(BUILD))/synth_stages
REPORTS       = $(BUILD)/reports
STAMPS        = $(BUILD)/stamps
HANDOFF       = $(BUILD)/handoff
# The final database is the one repaired on extracted parasitics.
FINAL_INPUT  ?= 7_eco.odb

CORNERS       = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
# Synthesis-only constraints (NAME_synth.sdc) are no mode.
MODES         = $(filter-out %_synth,$(basename $(notdir $(wildcard constraints/*.sdc))))
LIB_$(SLOW_CORNER)    = $(SLOW_LIB)
LIB_$(TYPICAL_CORNER) = $(TYPICAL_LIB)
LIB_$(FAST_CORNER)    = $(FAST_LIB)

# The design file names the RTL; the ECO's names the patched copy.
DESIGN_JSON  ?= design.json

# The included rules name build files, so they follow the folders.
include tools/tools.mk
include tools/sim.mk
include tools/synth_check.mk
include flow/checks/clock_targets.mk
include flow/checks/views_check.mk

SCAN_SCRIPTS  = $(if $(filter 1,$(SCAN)),flow/scan_replace.tcl flow/scan_stitch.tcl)
# A derivative level names its own settings, read after the block's, and its
# own floorplan script; a candidate floorplan of it names its SRAM pattern.
LEVEL_SETTINGS   ?=
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
SRAM_PATTERN     ?=
# A level's settings of the route stage alone, read after its own, so that
# a change there does not rebuild the stages before it; the same for the
# repair stage on the routed layout
ROUTE_SETTINGS   ?=
REPAIR_SETTINGS  ?=
CLOCK_SETTINGS   ?=
export LEVEL_SETTINGS SRAM_PATTERN ROUTE_SETTINGS REPAIR_SETTINGS CLOCK_SETTINGS
FLOW_COMMON   = flow/settings.tcl $(LEVEL_SETTINGS) flow/read_design.tcl tools/tools.mk $(FLOW_SDC)
LATE_COMMON   = flow/settings.tcl $(LEVEL_SETTINGS) flow/clock_settings.tcl $(CLOCK_SETTINGS) flow/read_corners.tcl flow/clock_procs.tcl flow/clock_report.tcl \
                tools/tools.mk tools/layout_hooks.tcl $(FLOW_SDC) $(SHIFT_SDC)

export DESIGN FINGERS_PER_BANK THREADS SCAN
export TECH_LEF CELL_LEF SLOW_LIB TYPICAL_LIB FAST_LIB SRAM_MASTER SRAM_LEF PLATFORM_DIR
export SLOW_CORNER TYPICAL_CORNER FAST_CORNER RC_RULES_SLOW RC_RULES_TYPICAL RC_RULES_FAST
export DONT_USE_CELLS CLOCK_GATE_CELL SDC_HELPER_DIR FLOW_SDC SHIFT_SDC
export BUILD_DIR = $(BUILD)
export REPORT_DIR = $(REPORTS)
export REPORTS_DIR = $(REPORTS)
export SRAM_LIB = $(BUILD)/views/$(SRAM_MASTER).lib
export SRAM_LEF = $(BUILD)/views/$(SRAM_MASTER).lef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: synth floorplan pdn global_place place cts route repair final gds views ci-flow image floorplan-check floorplan-check-bad \
        floorplan-check-scan-bad spare-list channel-tracks \
        clean-flow FORCE

synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
pdn:          $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place:        $(BUILD)/5_detail_place.odb $(BUILD)/placed.png
cts:          $(BUILD)/6_cts.odb
route:        $(BUILD)/7_route.odb
repair:       $(BUILD)/7_eco.odb
final:        $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/routed.png
gds:          $(BUILD)/final.gds
image:        $(BUILD)/placed.png

# Each stage stops on an endpoint without a constraint, on a constraint that
# matches nothing, on an illegal SRAM placement and on an unconnected supply
# pin, so the flow through global placement serves as the CI check.
ci-flow:      $(BUILD)/4_global_place.odb

# Floorplan and scan rules on the stitched placement, and a layout that must
# fail them
CHECK_VIEWS = --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --settings flow/settings.tcl $(if $(LEVEL_SETTINGS),--settings $(LEVEL_SETTINGS))

floorplan-check: $(BUILD)/4_global_place.def
	python3 flow/checks/floorplan_check.py --def $< $(CHECK_VIEWS) | tee $(REPORTS)/floorplan_check.rpt

# Worst placed paths, and those into the allocator's merged-path test and
# assignment, at the slow corner with ideal clocks
.PHONY: placed-paths
placed-paths: $(BUILD)/5_detail_place.odb flow/checks/placed_paths.tcl
	PATH_STAGE=5_detail_place PATH_REPORT=$(REPORTS)/placed_paths.rpt $(LAYOUT) flow/checks/placed_paths.tcl \
	  > $(LOGS)/placed_paths.log 2>&1 || { tail -20 $(LOGS)/placed_paths.log; exit 1; }
	@sed -n '1,3p' $(REPORTS)/placed_paths.rpt
	@grep -E 'worst path into|slack \(' $(REPORTS)/placed_paths.rpt | tail -8

# Power of a sign-off run by unit. POWER_SCALE multiplies the fingers' and
# the deskew SRAMs' power, as for a build with another finger count.
POWER_RUN   ?= build/signoff/$(notdir $(BUILD))
POWER_SCALE ?= 1.0
.PHONY: power-by-unit
power-by-unit:
	@mkdir -p $(REPORTS)
	python3 flow/checks/power_by_unit.py $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --label "$(POWER_RUN)" --scale $(POWER_SCALE) | tee $(REPORTS)/power_by_unit.rpt

# Channel heights from the nets that cross the channels and the tracks that
# they offer, on the routed layout
channel-tracks: $(BUILD)/7_route.def
	python3 flow/checks/channel_tracks.py --def $< --tech-lef $(TECH_LEF) --sram-lef $(SRAM_KIT_LEF) \
	  --settings flow/settings.tcl --congestion-report $(REPORTS)/7_route_congestion.rpt | tee $(REPORTS)/channel_tracks.rpt

floorplan-check-bad:
	python3 flow/checks/floorplan_check.py --def tests/cases/floorplan_bad/floorplan_bad.def $(CHECK_VIEWS) \
	  --expect-fail macros,pin_sides,keepouts

# The scan rule on a fixture with a spare cluster apart from the chains and
# one functional register left out of them (tests/cases/scan_spare_bad,
# written by its generate.py). It must fail on that register alone.
SCAN_BAD_CASE = tests/cases/scan_spare_bad/scan_spare_bad.def
SCAN_BAD_SAYS = '^scan_chains +FAIL +8 chains, 8 of 9 registers, 0 lockup latches, 1 spare registers outside the chains$$' \
                '^ +1 scan registers are in no chain, such as u_loose\.data_q_reg$$' \
                '^ +spare registers: 1 named spare_\*, 1 with the clock tied low, 0 in a chain$$'

floorplan-check-scan-bad: $(SRAM_LEF)
	@mkdir -p $(REPORTS)
	@python3 flow/checks/floorplan_check.py --def $(SCAN_BAD_CASE) $(CHECK_VIEWS) --expect-fail scan_chains \
	  > $(REPORTS)/floorplan_check_scan_bad.rpt; status=$$?; cat $(REPORTS)/floorplan_check_scan_bad.rpt; \
	if [ $$status -ne 0 ]; then echo "floorplan-check-scan-bad: exit $$status, the scan rule did not fail"; exit 1; fi; \
	problems=$$(sed -n '/^scan_chains/,/^[a-z]/p' $(REPORTS)/floorplan_check_scan_bad.rpt | grep -vc '^ *chain [0-7]:\|^[a-z]\|spare registers:'); \
	if [ $$problems -ne 1 ]; then echo "floorplan-check-scan-bad: $$problems faults under scan_chains, where 1 was expected"; exit 1; fi; \
	for says in $(SCAN_BAD_SAYS); do \
	  if ! grep -Eq "$$says" $(REPORTS)/floorplan_check_scan_bad.rpt; then \
	    echo "floorplan-check-scan-bad: no line matches '$$says'"; exit 1; fi; \
	done; \
	echo "floorplan-check-scan-bad: the loose register fails the scan rule, the spare register is counted apart"

# Spare cells of the final layout against those that global placement
# made, with their places, for the hand-off
SPARE_LAYOUT ?= $(BUILD)/final.def

spare-list: $(SPARE_LAYOUT)
	@mkdir -p $(HANDOFF)
	python3 flow/checks/spare_list.py --def $< $(CHECK_VIEWS) --placement-report $(REPORTS)/spare_cells.rpt \
	  --output $(HANDOFF)/spare_cells.rpt | tee $(REPORTS)/spare_list.rpt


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

# The derivative's synthesis constraints source the flow's, so both count.
$(STAMPS)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl tools/tools.mk $(RTL_FILES) $(sort $(SYNTH_SDC) $(FLOW_SDC)),$(FINGERS_PER_BANK) $(SLOW_LIB) $(SRAM_TYP_LIB) $(DONT_USE_CELLS))

# The floorplan waits for the check of synthesis's clocks and worst slack,
# which is no input of its sum.
$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v $(SRAM_LIB) $(SRAM_LEF) $(SYNTH_CHECK_REPORT) FORCE
	$(call stamp,$(FLOORPLAN_SCRIPT) flow/floorplan_common.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v $(SRAM_LIB) $(SRAM_LEF) $(filter %replace.tcl,$(SCAN_SCRIPTS)),$(SCAN)$(if $(SRAM_PATTERN), $(SRAM_PATTERN)))

$(STAMPS)/pdn.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/2_floorplan.odb,)

$(STAMPS)/global_place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,flow/global_place.tcl flow/spare_cells.tcl flow/free_sites.tcl $(wildcard flow/regions*.tcl) $(FLOW_COMMON) $(BUILD)/3_pdn.odb $(filter %stitch.tcl,$(SCAN_SCRIPTS)),$(SCAN))

$(STAMPS)/detail_place.sum: $(BUILD)/4_global_place.odb FORCE
	$(call stamp,flow/detail_place.tcl flow/free_sites.tcl $(FLOW_COMMON) tools/layout_hooks.tcl $(BUILD)/4_global_place.odb,)

$(STAMPS)/cts.sum: $(BUILD)/5_detail_place.odb $(SRAM_LIB) FORCE
	$(call stamp,flow/cts.tcl flow/clock_top.tcl $(LATE_COMMON) $(BUILD)/5_detail_place.odb $(SRAM_LIB),$(FAST_LIB))

$(STAMPS)/route.sum: $(BUILD)/6_cts.odb FORCE
	$(call stamp,flow/route.tcl $(LATE_COMMON) $(ROUTE_SETTINGS) $(BUILD)/6_cts.odb $(SRAM_LIB),$(FAST_LIB) $(RC_RULES_SLOW) $(RC_RULES_FAST))

$(STAMPS)/eco.sum: $(BUILD)/7_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_procs.tcl flow/free_sites.tcl $(LATE_COMMON) $(REPAIR_SETTINGS) $(BUILD)/7_route.odb $(SRAM_LIB),$(FAST_LIB) $(RC_RULES_SLOW) $(RC_RULES_FAST))

$(STAMPS)/final.sum: $(BUILD)/$(FINAL_INPUT) FORCE
	$(call stamp,flow/finish.tcl $(LATE_COMMON) $(BUILD)/$(FINAL_INPUT),$(RC_RULES_SLOW) $(RC_RULES_TYPICAL) $(RC_RULES_FAST))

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

# The SRAM's abstract states no gate area on its inputs, so the antenna
# check would pass nets that break the rule in the layout. The layout reads
# a copy with a gate area on every input pin.
$(SRAM_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_global_place.odb: $(STAMPS)/global_place.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(LOGS)/4_global_place.log

$(BUILD)/5_detail_place.odb: $(STAMPS)/detail_place.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(LOGS)/5_detail_place.log

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(BUILD)/7_route.odb: $(STAMPS)/route.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log

$(BUILD)/7_eco.odb: $(STAMPS)/eco.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log

$(BUILD)/final.odb: $(STAMPS)/final.sum
	@mkdir -p $(LOGS) $(REPORTS) $(HANDOFF)
	FINAL_INPUT=$(FINAL_INPUT) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/8_final.log

$(BUILD)/final.gds: $(BUILD)/final.def $(SRAM_LEF) flow/stream_gds.py
	$(STREAM) -rd def_file=$(BUILD)/final.def -rd tech_file=$(LAYER_TECH) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" \
	  -rd out_file=$@ -r flow/stream_gds.py 2>&1 | tee $(LOGS)/8_stream.log

$(BUILD)/routed.png: $(BUILD)/final.def flow/routed_image.tcl
	$(VIEWER) flow/routed_image.tcl 2>&1 | tee $(LOGS)/routed_image.log

# The README's small picture of the routed layout, and the picture of the
# first global route's overflow over the placement
README_IMAGE     ?= doc/images/layout.png
CONGESTION_IMAGE ?= doc/images/congestion.png
.PHONY: readme-image congestion-image
readme-image: $(BUILD)/final.def flow/routed_image.tcl
	@mkdir -p doc/images
	IMAGE_RESOLUTION=4.0 IMAGE_FILE=$(README_IMAGE) $(VIEWER) flow/routed_image.tcl 2>&1 | tee $(LOGS)/readme_image.log

congestion-image: $(BUILD)/5_detail_place.def flow/congestion_image.py
	@mkdir -p doc/images
	python3 flow/congestion_image.py --report $(REPORTS)/5_detail_place_congestion.rpt --def $< \
	  --sram-lef $(SRAM_LEF) --output $(CONGESTION_IMAGE)

# A designed clock top level: spine, ribs, node buffers and taps over the
# die and the SRAMs, with the cells' connections
CLOCK_TOP_IMAGE ?= $(BUILD)/clock_top.png
.PHONY: clock-top-image
clock-top-image: $(BUILD)/final.def flow/clock_top_image.py
	@mkdir -p $(dir $(CLOCK_TOP_IMAGE))
	$(PYTHON_EXE) flow/clock_top_image.py --def $< --sram-lef $(SRAM_LEF) --sram-master $(SRAM_MASTER) \
	  --output $(CLOCK_TOP_IMAGE)

$(BUILD)/4_global_place.def $(BUILD)/4_global_place.v: $(BUILD)/4_global_place.odb
$(BUILD)/5_detail_place.def: $(BUILD)/5_detail_place.odb
$(BUILD)/6_cts.def: $(BUILD)/6_cts.odb
$(BUILD)/7_route.def: $(BUILD)/7_route.odb
$(BUILD)/7_eco.def: $(BUILD)/7_eco.odb
$(BUILD)/final.def $(BUILD)/final.v $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pwr.v: $(BUILD)/final.odb
$(foreach corner,$(CORNERS),$(BUILD)/final.$(corner).spef): $(BUILD)/final.odb

$(BUILD)/placed.png: $(STAMPS)/image.sum
	@mkdir -p $(LOGS)
	$(VIEWER) flow/save_image.tcl 2>&1 | tee $(LOGS)/placed_image.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pwr.v \
                $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN).$(corner).spef) \
                $(foreach mode,$(MODES),$(HANDOFF)/$(mode).sdc)

views: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).%.spef: $(BUILD)/final.%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# A timing view counts from the block's clock pins, so the constraints that
# write it leave out the driving cell that the functional mode puts on the
# ports. Each corner is written in a session of its own.
$(HANDOFF)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(BUILD)/final.%.spef $(HANDOFF)/model.sdc flow/timing_view.tcl \
                             tools/layout_hooks.tcl
	VIEW_CORNER=$* VIEW_LIB=$(LIB_$*) VIEW_SDC=$(HANDOFF)/model.sdc HANDOFF_DIR=$(HANDOFF) \
	  $(LAYOUT) flow/timing_view.tcl 2>&1 | tee $(LOGS)/view_$*.log

# -----------------------------------------------------------------------------
# Release 1.3: functional ECO on the release 1.2 layout
# -----------------------------------------------------------------------------
# rtl/ stays the RTL of release 1.2. The change is release 1.3's patch to it
# and the corrections of releases 1.3.2 and 1.3.3 after it, applied in turn to
# a copy in the ECO's build folder. Release 1.3.2's change file,
# eco/corrected.change, stays for its commit and is not used here.
ECO_BUILD     = build/$(DESIGN)_eco
BASE_BUILD    = build/$(DESIGN)
ECO_PATCHES   = eco/merge_retire.patch eco/corrections.patch eco/second_corrections.patch
ECO_CHANGE    = eco/second_corrected.change
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))

.PHONY: eco-rtl
eco-rtl: $(ECO_BUILD)/rtl/patch.sum

$(ECO_BUILD)/rtl/patch.sum: $(ECO_PATCHES) $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for file in $(ECO_PATCHES); do patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_BUILD) < $$file || exit 1; done
	sha256sum $(ECO_PATCHES) $(RTL_FILES) > $@

# The ECO runs in a make of its own on the ECO's build folder, with the
# patched RTL. Its base is the routed, repaired layout of the base flow, which
# the first make builds or finds up to date.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" FINAL_INPUT=9_eco_fix.odb DESIGN_JSON=design_eco.json

.PHONY: eco eco-change eco-change-update
eco:
	$(MAKE) final
	$(MAKE) eco-rtl
	$(ECO_MAKE) final views

# Sign-off of the ECO: the ECO's configuration and the project's own checks
# on the ECO layout. The scan runs take the final netlist with the chains as
# the ECO's placement step stitched them.
ECO_CHECKS = clock-targets floorplan-check-routed views-check xstate xstate-synth xstate-placed scan-sim scan-sim-cut \
             equivalence-final eco-change

.PHONY: eco-signoff eco-signoff-command eco-signoff-checks
eco-signoff: eco
	$(ECO_MAKE) -k eco-signoff-command eco-signoff-checks

eco-signoff-command: views
	signoff run signoff/noia_rake_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

eco-signoff-checks: $(BUILD)/final.def
	$(MAKE) -k $(ECO_CHECKS) SCAN_NETLIST=$(BUILD)/final.v

# Release 1.2's worst setup path and each layout's worst ends, before and
# after the ECO, by the layout's timer on the final extracted parasitics
.PHONY: eco-paths
eco-paths: $(BASE_BUILD)/final.odb $(ECO_BUILD)/final.odb flow/checks/eco_paths.tcl
	@mkdir -p $(ECO_BUILD)/reports
	rm -f $(ECO_BUILD)/reports/eco_paths.rpt
	PATH_LABEL=base PATH_REPORT=$(ECO_BUILD)/reports/eco_paths.rpt $(LAYOUT) flow/checks/eco_paths.tcl \
	  > $(ECO_BUILD)/logs/eco_paths_base.log 2>&1
	BUILD_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_BUILD)/reports PATH_LABEL=eco PATH_REPORT=$(ECO_BUILD)/reports/eco_paths.rpt \
	  $(LAYOUT) flow/checks/eco_paths.tcl > $(ECO_BUILD)/logs/eco_paths_eco.log 2>&1
	cat $(ECO_BUILD)/reports/eco_paths.rpt

# The ECO layout's changed nets against the base layout, by cause
.PHONY: eco-rerouted
eco-rerouted: $(BASE_BUILD)/final.def $(ECO_BUILD)/final.def flow/checks/eco_rerouted.py
	python3 flow/checks/eco_rerouted.py --base $(BASE_BUILD)/final.def --eco $(ECO_BUILD)/final.def

# The flow's extraction against sign-off's on the change's nets, from the
# files of a sign-off run on the ECO layout
ECO_SIGNOFF_RUN ?= build/signoff/$(DESIGN)_eco
.PHONY: eco-correlation
eco-correlation: $(ECO_BUILD)/final.def flow/checks/eco_slew_correlation.py flow/checks/eco_pin_slews.tcl
	@mkdir -p $(ECO_BUILD)/reports
	SRAM_TYP_LIB=$(SRAM_TYP_LIB) python3 flow/checks/eco_slew_correlation.py \
	  --signoff-spef $(ECO_SIGNOFF_RUN)/parasitics/$(SLOW_CORNER).spef --signoff-odb $(ECO_SIGNOFF_RUN)/layout/final.odb \
	  --stage-spef $(ECO_BUILD)/final.$(SLOW_CORNER).spef \
	  --cells $(ECO_CHANGE) $(ECO_BUILD)/9_eco_repair.cells $(ECO_BUILD)/9_eco_fix.cells \
	  --openroad "openroad -no_init -no_splash -exit -threads $(THREADS)" --work $(ECO_BUILD)/correlation \
	  | tee $(ECO_BUILD)/reports/eco_correlation.rpt

# The README's picture of the ECO layout, the change's cells marked
.PHONY: eco-image
eco-image: $(ECO_BUILD)/final.def $(BASE_BUILD)/final.def $(ECO_CHANGE) flow/eco_image.py
	@mkdir -p doc/images
	python3 flow/eco_image.py --def $(ECO_BUILD)/final.def --base-def $(BASE_BUILD)/final.def --change $(ECO_CHANGE) \
	  --fix-cells $(ECO_BUILD)/9_eco_fix.cells --sram-lef $(SRAM_KIT_LEF) --output doc/images/eco_layout.png

# Step 3: the change, generated from the reference netlist and the base
# layout's netlist, is committed; the layout takes the committed file, and
# the flow stops where a new generation differs from it.
ECO_GENERATED = $(BUILD)/eco_change.txt
# 0 lets a trial take another change file without the comparison
ECO_CHECK_CHANGE ?= 1

# Proofs hold scan_en at 0, where a scan register takes D. test_mode stays
# free, since capture takes D with test_mode at 1: a base net that equals
# the new logic only in the functional mode is not taken over.
ECO_HOLDS = --hold scan_en=0

$(STAMPS)/eco_change.sum: $(BUILD)/1_synth.v $(BASE_BUILD)/final.v FORCE
	$(call stamp,flow/eco_change.py $(BUILD)/1_synth.v $(BASE_BUILD)/final.v $(BASE_BUILD)/final.def,$(SLOW_LIB) $(SRAM_TYP_LIB) $(ECO_HOLDS))

$(ECO_GENERATED): $(STAMPS)/eco_change.sum
	python3 flow/eco_change.py --base $(BASE_BUILD)/final.v --base-def $(BASE_BUILD)/final.def \
	  --reference $(BUILD)/1_synth.v --lib $(SLOW_LIB) --lib $(SRAM_TYP_LIB) \
	  $(ECO_HOLDS) --out $@ 2>&1 | tee $(LOGS)/9_eco_change.log

eco-change: $(ECO_GENERATED)
	@cmp -s $(ECO_CHANGE) $< || { diff $(ECO_CHANGE) $< | head -20; \
	  echo "eco-change: $(ECO_CHANGE) is not the change that the reference gives ($<)"; exit 1; }
	@echo "eco-change: $(ECO_CHANGE) equals the generated change"

eco-change-update: $(ECO_GENERATED)
	cp $< $(ECO_CHANGE)

# Step 4: the change on the base layout, placed, clocked and stitched
$(STAMPS)/eco_place.sum: $(BASE_BUILD)/7_eco.odb $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,flow/eco_place.tcl flow/eco_settings.tcl $(LATE_COMMON) $(BASE_BUILD)/7_eco.odb $(ECO_CHANGE) $(BASE_BUILD)/reports/scan_chains.rpt,)

$(BUILD)/9_eco_place.odb: $(STAMPS)/eco_place.sum
	@mkdir -p $(LOGS) $(REPORTS)
	$(if $(filter 1,$(ECO_CHECK_CHANGE)),$(MAKE) --no-print-directory eco-change)
	ECO_BASE_ODB=$(shell realpath -m --relative-to=$(BUILD) $(BASE_BUILD))/7_eco.odb ECO_CHANGE=$(ECO_CHANGE) ECO_BASE_CHAINS=$(BASE_BUILD)/reports/scan_chains.rpt \
	  $(LAYOUT) flow/eco_place.tcl 2>&1 | tee $(LOGS)/9_eco_place.log

# Step 5: routes of the changed nets, and repair of their paths
$(STAMPS)/eco_route.sum: $(BUILD)/9_eco_place.odb FORCE
	$(call stamp,flow/eco_route.tcl flow/eco_procs.tcl flow/eco_settings.tcl $(LATE_COMMON) $(BUILD)/9_eco_place.odb $(ECO_CHANGE) $(SRAM_LIB),$(FAST_LIB) $(RC_RULES_SLOW) $(RC_RULES_FAST))

$(BUILD)/9_eco_route.odb: $(STAMPS)/eco_route.sum
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_CHANGE=$(ECO_CHANGE) $(LAYOUT) flow/eco_route.tcl 2>&1 | tee $(LOGS)/9_eco_route.log

# The last violations, mended on the routed database
$(STAMPS)/eco_fix.sum: $(BUILD)/9_eco_route.odb FORCE
	$(call stamp,flow/eco_fix.tcl flow/eco_procs.tcl flow/eco_settings.tcl $(LATE_COMMON) $(BUILD)/9_eco_route.odb $(ECO_CHANGE) $(SRAM_LIB),$(FAST_LIB) $(RC_RULES_SLOW) $(RC_RULES_FAST))

$(BUILD)/9_eco_fix.odb: $(STAMPS)/eco_fix.sum
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_CHANGE=$(ECO_CHANGE) $(LAYOUT) flow/eco_fix.tcl 2>&1 | tee $(LOGS)/9_eco_fix.log

# -----------------------------------------------------------------------------
# Derivative noia_rake8: four fingers per bank, eight deskew SRAMs
# -----------------------------------------------------------------------------
# Its RTL is release 1.2's with release 1.3's merged-path retirement and the
# derivative's own patch applied, in a copy in its build folder. Its layout
# takes the level's settings on top of the block's.
RAKE8_BUILD     = build/noia_rake8
RAKE8_CLOCK_SETTINGS = flow/noia_rake8_clock.tcl
RAKE8_PATCHES   = $(ECO_PATCHES) derivative/noia_rake8.patch
RAKE8_RTL_FILES = $(patsubst rtl/%,$(RAKE8_BUILD)/rtl/%,$(RTL_FILES))
RAKE8_MAKE      = $(MAKE) BUILD=$(RAKE8_BUILD) FINGERS_PER_BANK=4 RTL_FILES="$(RAKE8_RTL_FILES)" \
                  DESIGN_JSON=design8.json LEVEL_SETTINGS=flow/noia_rake8_settings.tcl FLOORPLAN_SCRIPT=flow/floorplan8.tcl \
                  ROUTE_SETTINGS=flow/noia_rake8_route.tcl REPAIR_SETTINGS=flow/noia_rake8_repair.tcl \
                  CLOCK_SETTINGS="$(RAKE8_CLOCK_SETTINGS)" \
                  SYNTH_SDC=constraints/noia_rake8_synth.sdc SIGNOFF_CONFIG=signoff/noia_rake8.toml \
                  CLOCK_ROUTED_SCHEDULE=doc/rake8_skew_schedule.rst CLOCK_CHECK_DESIGN=noia_rake8 \
                  README_IMAGE=doc/images/rake8_layout.png CONGESTION_IMAGE=doc/images/rake8_congestion.png \
                  CLOCK_TOP_IMAGE=doc/images/rake8_clock_top.png

.PHONY: rake8-rtl rake8
rake8-rtl: $(RAKE8_BUILD)/rtl/patch.sum

$(RAKE8_BUILD)/rtl/patch.sum: $(RAKE8_PATCHES) $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	for file in $(RAKE8_PATCHES); do patch -p1 -s -f --no-backup-if-mismatch -d $(RAKE8_BUILD) < $$file || exit 1; done
	sha256sum $(RAKE8_PATCHES) $(RTL_FILES) > $@

rake8: rake8-rtl
	$(RAKE8_MAKE) final views

# The derivative's whole sign-off and the project's checks on its layout
.PHONY: rake8-signoff
rake8-signoff: rake8
	$(RAKE8_MAKE) -k signoff-command signoff-checks spare-list SCAN_NETLIST=$(RAKE8_BUILD)/final.v

# Vectors of the derivative's testbench, from the reference model
.PHONY: cases8
cases8:
	python3 model/gen_cases.py --fingers-per-bank 4

# Any target of the block on the derivative, such as rake8-global_place
rake8-%: rake8-rtl
	$(RAKE8_MAKE) $*

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Bench and mutants on the RTL, the flow through global placement with its
# checks, equivalence, early sign-off and the project's own simulations.
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Rebuilds every stage to GDS and the hand-off views, runs the whole sign-off
# and the project's own checks on the routed layout. A failing step does not
# stop the others (-k); the first failure is the next work.
.PHONY: signoff signoff-command signoff-checks
signoff:
	$(MAKE) -k signoff-command signoff-checks

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

SIGNOFF_CONFIG ?= signoff/noia_rake.toml

signoff-command: views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

signoff-checks: $(BUILD)/final.def
	$(MAKE) -k clock-targets floorplan-check-routed views-check sim-checks

.PHONY: floorplan-check-routed
floorplan-check-routed: $(BUILD)/final.def
	python3 flow/checks/floorplan_check.py --def $< $(CHECK_VIEWS) --stage routed | tee $(REPORTS)/floorplan_check_routed.rpt
