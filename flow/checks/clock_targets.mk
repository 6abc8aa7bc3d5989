# =============================================================================
# clock_targets.mk    Clock tree, skew schedule and hold-buffer targets
# =============================================================================

# The routed layout by default. CLOCK_CHECK_LAYOUT=6_cts measures the tree
# on placement estimates, and CLOCK_CHECK_DEF names any other layout.
CLOCK_CHECK_LAYOUT  ?= final
CLOCK_CHECK_DEF     ?= $(BUILD)/$(CLOCK_CHECK_LAYOUT).def
CLOCK_CHECK_NAME     = $(basename $(notdir $(CLOCK_CHECK_DEF)))
CLOCK_CHECK_DIR     ?= $(REPORTS)/clock_targets
CLOCK_CHECK_THREADS ?= $(THREADS)
CLOCK_CHECK_CORNERS  = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
CLOCK_CHECK_MODES    = func shift
CLOCK_CHECK_SESSIONS = $(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(CLOCK_CHECK_CORNERS),$(mode).$(corner)))
CLOCK_CHECK_FILES    = $(foreach session,$(CLOCK_CHECK_SESSIONS),$(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).$(session).tsv)
CLOCK_CHECK_VIEWS    = --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_KIT_LEF) --settings flow/settings.tcl \
                       $(if $(LEVEL_SETTINGS),--settings $(LEVEL_SETTINGS))
CLOCK_CHECK_SDC_func  = $(FLOW_SDC)
CLOCK_CHECK_SDC_shift = $(SHIFT_SDC)

# Only a routed layout writes the committed schedule, and it is timed on
# its extraction.
CLOCK_CHECK_ROUTED   = $(if $(findstring cts,$(CLOCK_CHECK_NAME)),,yes)
# A derivative names its own file and its own level.
CLOCK_ROUTED_SCHEDULE ?= doc/skew_schedule.rst
CLOCK_CHECK_DESIGN   ?= $(DESIGN)
CLOCK_SCHEDULE       = $(if $(CLOCK_CHECK_ROUTED),$(CLOCK_ROUTED_SCHEDULE),$(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).skew_schedule.rst)

# Timing is measured in the open timer, one session for each mode and corner.
CLOCK_TIMER = openroad -no_init -no_splash -exit -threads $(CLOCK_CHECK_THREADS)

.PHONY: clock-targets clock-targets-bad

# -----------------------------------------------------------------------------
# Measurements and judgement
# -----------------------------------------------------------------------------
# The stem names the mode and the corner (func.ss_100C_1v60).
$(CLOCK_CHECK_FILES): $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).%.tsv: $(CLOCK_CHECK_DEF) flow/checks/clock_targets.tcl $(FLOW_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	THREADS=$(CLOCK_CHECK_THREADS) CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) \
	  CHECK_DEF=$(CLOCK_CHECK_DEF) CHECK_OUTPUT=$@ CHECK_PARASITICS=$(if $(CLOCK_CHECK_ROUTED),extracted,estimated) \
	  CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_KIT_LEF)" CHECK_LIBERTY=$(LIB_$(subst .,,$(suffix $*))) \
	  CHECK_SRAM_LIBERTY=$(SRAM_TYP_LIB) CHECK_SDC=$(CLOCK_CHECK_SDC_$(basename $*)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CLOCK_TIMER) flow/checks/clock_targets.tcl > $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).$*.log 2>&1 \
	  || { tail -20 $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).$*.log; exit 1; }

clock-targets: $(CLOCK_CHECK_FILES)
	python3 flow/checks/clock_targets.py $(CLOCK_CHECK_FILES) \
	  --def $(CLOCK_CHECK_DEF) $(CLOCK_CHECK_VIEWS) \
	  --floorplan-output $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).floorplan.rpt \
	  --schedule $(CLOCK_SCHEDULE) --design $(CLOCK_CHECK_DESIGN) \
	  | tee $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).rpt

# -----------------------------------------------------------------------------
# A measurement that must fail
# -----------------------------------------------------------------------------
# Finger 4's group lies 0.3 ns later than measured, so its offset is off
# plan, and scan_clk reaches its latest register 5.798 ns after the port at
# the slow corner in the shift mode, as measured. The judge must exit 1 and
# name both. Without the shift measurement at the typical corner it must
# exit 2, as a check that could not run.
CLOCK_BAD_CASE    = tests/cases/clock_targets_bad
CLOCK_BAD_FILES   = $(foreach session,$(CLOCK_CHECK_SESSIONS),$(CLOCK_BAD_CASE)/$(session).tsv)
CLOCK_BAD_GROUP   = ^dump_early finger 4 offset .* FAIL
CLOCK_BAD_SCAN    = ^insertion delay scan_clk .* FAIL
CLOCK_BAD_PARTIAL = $(filter-out %/shift.$(TYPICAL_CORNER).tsv,$(CLOCK_BAD_FILES))
CLOCK_BAD_MISSING = no measurement in shift mode at $(TYPICAL_CORNER)

clock-targets-bad:
	@mkdir -p $(REPORTS)
	@python3 flow/checks/clock_targets.py $(CLOCK_BAD_FILES) --floorplan-report $(CLOCK_BAD_CASE)/floorplan_check.rpt \
	  > $(REPORTS)/clock_targets_bad.rpt; status=$$?; cat $(REPORTS)/clock_targets_bad.rpt; \
	if [ $$status -ne 1 ]; then echo "clock-targets-bad: exit $$status, where 1 was expected"; exit 1; fi; \
	for says in '$(CLOCK_BAD_GROUP)' '$(CLOCK_BAD_SCAN)'; do \
	  if ! grep -Eq "$$says" $(REPORTS)/clock_targets_bad.rpt; then \
	    echo "clock-targets-bad: no line matches '$$says'"; exit 1; fi; \
	done; \
	echo "clock-targets-bad: exit 1 on the off-plan group and the late scan_clk, as expected"
	@python3 flow/checks/clock_targets.py $(CLOCK_BAD_PARTIAL) --floorplan-report $(CLOCK_BAD_CASE)/floorplan_check.rpt \
	  > $(REPORTS)/clock_targets_partial.rpt; status=$$?; cat $(REPORTS)/clock_targets_partial.rpt; \
	if [ $$status -ne 2 ]; then echo "clock-targets-bad: exit $$status without a session, where 2 was expected"; exit 1; fi; \
	if ! grep -q '$(CLOCK_BAD_MISSING)' $(REPORTS)/clock_targets_partial.rpt; then \
	  echo "clock-targets-bad: no line says '$(CLOCK_BAD_MISSING)'"; exit 1; fi; \
	echo "clock-targets-bad: exit 2 without the shift measurement at $(TYPICAL_CORNER), as expected"

# -----------------------------------------------------------------------------
# Clock network power by part
# -----------------------------------------------------------------------------
# The power check of a sign-off run on this layout gives each instance's
# power and the workload's activity, and its extraction at the typical
# corner the wire capacitance; the layout gives the tree.
CLOCK_POWER_RUN   ?= build/signoff/$(notdir $(BUILD))
CLOCK_POWER_TREE   = $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).clock_tree.tsv
CLOCK_POWER_INPUTS = CHECK_CLOCK_PORTS="clk_core clk_adc hclk scan_clk" CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_KIT_LEF)" \
                     CHECK_LIBERTY="$(TYPICAL_LIB) $(SRAM_TYP_LIB)" CHECK_SPEF=$(CLOCK_POWER_RUN)/parasitics/$(TYPICAL_CORNER).spef

.PHONY: clock-power clock-power-bad
clock-power: $(CLOCK_CHECK_DEF)
	@mkdir -p $(CLOCK_CHECK_DIR)
	CHECK_DEF=$< CHECK_OUTPUT=$(CLOCK_POWER_TREE) $(CLOCK_POWER_INPUTS) \
	  $(CLOCK_TIMER) flow/checks/clock_power_tree.tcl > $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).clock_tree.log 2>&1 \
	  || { tail -20 $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).clock_tree.log; exit 1; }
	python3 flow/checks/clock_power.py $(CLOCK_POWER_TREE) --run $(CLOCK_POWER_RUN) \
	  | tee $(CLOCK_CHECK_DIR)/$(CLOCK_CHECK_NAME).clock_power.rpt

# One leaf buffer of the measured tree under a name that no rule knows, in
# the tree and in the run's files, must fail the report with exit 1; the
# run without its activity must fail it with exit 2.
CLOCK_POWER_BAD     = $(CLOCK_CHECK_DIR)/clock_power_bad
CLOCK_POWER_UNKNOWN = ^FAIL stray_clock_cell: no component
CLOCK_POWER_MISSING = missing input: .*activity.tcl

clock-power-bad: $(CLOCK_POWER_TREE)
	@rm -rf $(CLOCK_POWER_BAD) && mkdir -p $(CLOCK_POWER_BAD)/power $(CLOCK_POWER_BAD)/activity
	@leaf=$$(awk -F'\t' '$$1 ~ /^clkbuf_leaf_/ {print $$1; exit}' $<); \
	for file in $< $(CLOCK_POWER_RUN)/power/instances.tsv $(CLOCK_POWER_RUN)/power/clocks.log; do \
	  awk -v leaf="$$leaf" 'BEGIN {OFS = FS = "\t"} {for (i = 1; i <= NF; i++) if ($$i == leaf) $$i = "stray_clock_cell"} \
	    /^GROUP clock / && $$0 == "GROUP clock " leaf {$$0 = "GROUP clock stray_clock_cell"} {print}' $$file \
	    > $(CLOCK_POWER_BAD)/$$(basename $$file); \
	done
	@mv $(CLOCK_POWER_BAD)/instances.tsv $(CLOCK_POWER_BAD)/clocks.log $(CLOCK_POWER_BAD)/power/
	@cp $(CLOCK_POWER_RUN)/activity/activity.tcl $(CLOCK_POWER_BAD)/activity/ && cp $(CLOCK_POWER_RUN)/report.json $(CLOCK_POWER_BAD)/
	@python3 flow/checks/clock_power.py $(CLOCK_POWER_BAD)/$(notdir $<) --run $(CLOCK_POWER_BAD) \
	  > $(CLOCK_POWER_BAD)/unknown.rpt; status=$$?; tail -4 $(CLOCK_POWER_BAD)/unknown.rpt; \
	if [ $$status -ne 1 ]; then echo "clock-power-bad: exit $$status, where 1 was expected"; exit 1; fi; \
	if ! grep -Eq '$(CLOCK_POWER_UNKNOWN)' $(CLOCK_POWER_BAD)/unknown.rpt; then \
	  echo "clock-power-bad: no line matches '$(CLOCK_POWER_UNKNOWN)'"; exit 1; fi; \
	echo "clock-power-bad: exit 1 on the cell that no component takes, as expected"
	@rm $(CLOCK_POWER_BAD)/activity/activity.tcl
	@python3 flow/checks/clock_power.py $< --run $(CLOCK_POWER_BAD) > $(CLOCK_POWER_BAD)/missing.rpt; status=$$?; \
	cat $(CLOCK_POWER_BAD)/missing.rpt; \
	if [ $$status -ne 2 ]; then echo "clock-power-bad: exit $$status without the activity, where 2 was expected"; exit 1; fi; \
	if ! grep -Eq '$(CLOCK_POWER_MISSING)' $(CLOCK_POWER_BAD)/missing.rpt; then \
	  echo "clock-power-bad: no line matches '$(CLOCK_POWER_MISSING)'"; exit 1; fi; \
	echo "clock-power-bad: exit 2 without the run's activity, as expected"

# -----------------------------------------------------------------------------
# Latency budget of clk_core
# -----------------------------------------------------------------------------
# The routed layout on its extraction, the same layout on the tree stage's
# estimated wires, and the tree stage's own layout, all at ss in the layout
# tool, which makes the estimates. The estimated sessions trace the pins
# that the extraction finds latest and median.
BUDGET_DIR      = $(REPORTS)/clock_budget
BUDGET_TREE_DEF ?= $(BUILD)/6_cts.def
BUDGET_ENV      = THREADS=$(CLOCK_CHECK_THREADS) BUDGET_CORNER=$(SLOW_CORNER) \
  BUDGET_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_KIT_LEF)" BUDGET_LIBERTY=$(SLOW_LIB) \
  BUDGET_SRAM_LIBERTY=$(SRAM_TYP_LIB) BUDGET_SRAM_MASTER=$(SRAM_MASTER) BUDGET_SDC=$(FLOW_SDC) \
  BUDGET_RULES=$(RC_RULES_SLOW) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: clock-budget
clock-budget: $(CLOCK_CHECK_DEF)
	@mkdir -p $(BUDGET_DIR)
	for run in clk_core:$(FLOW_SDC):clock_budget scan_clk:$(SHIFT_SDC):clock_budget_shift; do \
	  IFS=: read clock sdc name <<< "$$run"; dir=$(BUDGET_DIR)/$$name; mkdir -p $$dir; \
	  $(BUDGET_ENV) BUDGET_CLOCK=$$clock BUDGET_SDC=$$sdc BUDGET_DEF=$(CLOCK_CHECK_DEF) BUDGET_PARASITICS=extracted \
	    BUDGET_OUTPUT=$$dir/routed.tsv $(LAYOUT) flow/checks/clock_budget.tcl > $$dir/routed.log 2>&1 \
	    || { tail -20 $$dir/routed.log; exit 1; }; \
	  pins="$$(awk -F'\t' '$$1 == "stage" && ($$2 == "latest" || $$2 == "median") {pin[$$2] = $$19} \
	    END {print pin["latest"], pin["median"]}' $$dir/routed.tsv)"; \
	  $(BUDGET_ENV) BUDGET_CLOCK=$$clock BUDGET_SDC=$$sdc BUDGET_PINS="$$pins" BUDGET_DEF=$(CLOCK_CHECK_DEF) \
	    BUDGET_PARASITICS=estimated BUDGET_OUTPUT=$$dir/estimated.tsv $(LAYOUT) flow/checks/clock_budget.tcl \
	    > $$dir/estimated.log 2>&1 || { tail -20 $$dir/estimated.log; exit 1; }; \
	  $(BUDGET_ENV) BUDGET_CLOCK=$$clock BUDGET_SDC=$$sdc BUDGET_PINS="$$pins" BUDGET_DEF=$(BUDGET_TREE_DEF) \
	    BUDGET_PARASITICS=estimated BUDGET_OUTPUT=$$dir/tree.tsv $(LAYOUT) flow/checks/clock_budget.tcl \
	    > $$dir/tree.log 2>&1 || { tail -20 $$dir/tree.log; exit 1; }; \
	  python3 flow/checks/clock_budget.py --clock $$clock --routed $$dir/routed.tsv --estimated $$dir/estimated.tsv \
	    --tree $$dir/tree.tsv --def $(CLOCK_CHECK_DEF) --liberty $(SLOW_LIB) | tee $(BUDGET_DIR)/$$name.rpt || exit 1; \
	done
