# =============================================================================
# views_check.mk    Read-back checks of the hand-off views
# =============================================================================

VIEWS_CHECK_DIR     ?= $(REPORTS)/views_check
VIEWS_CHECK_THREADS ?= $(THREADS)
VIEWS_TIMING_PORTS  ?= ahb_* srch_* sym_* adc_sample*
VIEWS_TIMING_FILES   = $(foreach corner,$(CORNERS),$(VIEWS_CHECK_DIR)/timing.$(corner).tsv)

# The interface is timed in the open timer on the routed DEF, one session
# for each corner, with the hand-off parasitics and the constraints that
# wrote the Liberty views.
VIEWS_TIMER = openroad -no_init -no_splash -exit -threads $(VIEWS_CHECK_THREADS)

VIEWS_CHECK_COMMON = --design $(DESIGN) --settings flow/settings.tcl $(if $(LEVEL_SETTINGS),--settings $(LEVEL_SETTINGS)) --sram-master $(SRAM_MASTER) \
                     --constraints constraints

.PHONY: views-check views-check-bad

# -----------------------------------------------------------------------------
# Measurements and judgement
# -----------------------------------------------------------------------------
$(VIEWS_TIMING_FILES): $(VIEWS_CHECK_DIR)/timing.%.tsv: $(BUILD)/final.def $(HANDOFF)/$(DESIGN).%.spef \
                       $(HANDOFF)/model.sdc flow/checks/views_check.py
	@mkdir -p $(@D)
	python3 flow/checks/views_check.py measure --corner $* --def $(BUILD)/final.def \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --liberty $(LIB_$*) --liberty $(SRAM_LIB) \
	  --spef $(HANDOFF)/$(DESIGN).$*.spef --sdc $(HANDOFF)/model.sdc --ports "$(VIEWS_TIMING_PORTS)" \
	  --timer "$(VIEWS_TIMER)" --threads $(VIEWS_CHECK_THREADS) --output $@ \
	  > $(VIEWS_CHECK_DIR)/timing.$*.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/timing.$*.log; exit 1; }

views-check: views $(VIEWS_TIMING_FILES)
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 flow/checks/views_check.py check $(VIEWS_CHECK_COMMON) --lef $(HANDOFF)/$(DESIGN).lef \
	  --netlist $(HANDOFF)/$(DESIGN).v --powered-netlist $(HANDOFF)/$(DESIGN).pwr.v --gds $(HANDOFF)/$(DESIGN).gds \
	  --corners "$(CORNERS)" \
	  $(foreach corner,$(CORNERS),--liberty $(corner)=$(HANDOFF)/$(DESIGN)_$(corner).lib \
	    --spef $(corner)=$(HANDOFF)/$(DESIGN).$(corner).spef --timing $(corner)=$(VIEWS_CHECK_DIR)/timing.$(corner).tsv) \
	  $(foreach mode,$(MODES),--sdc $(mode)=$(HANDOFF)/$(mode).sdc) \
	  | tee $(VIEWS_CHECK_DIR)/views_check.rpt

# -----------------------------------------------------------------------------
# Views that must fail
# -----------------------------------------------------------------------------
# Each view of the case breaks one check (README.rst of the case). The judge
# must exit 1 and name every fault below.
VIEWS_BAD_CASE    = tests/cases/views_bad
VIEWS_BAD_CORNERS = $(SLOW_CORNER) $(FAST_CORNER)
VIEWS_BAD_SAYS    = 'sym_valid lies on the west edge, the plan puts it on the east edge' \
                    'scan_out\[0\] is on met3, the south edge takes met2' \
                    'VGND has no shape on met4' \
                    'no obstruction on met5' \
                    'sym_data\[0\] clock-to-output max fall to clk_core: Liberty [0-9.]+ ns, timer [0-9.]+ ns, off by \+0\.5' \
                    'ff_n40C_1v95 holds [0-9.]+ pF, no less than [0-9.]+ pF at ss_100C_1v60' \
                    'VGND is open at 1 instance of the powered netlist, such as output1' \
                    'without a shape, such as $(SRAM_MASTER)' \
                    'func.sdc differs from constraints/func.sdc from line'

views-check-bad:
	@mkdir -p $(REPORTS)
	@python3 flow/checks/views_check.py check $(VIEWS_CHECK_COMMON) --lef $(VIEWS_BAD_CASE)/$(DESIGN).lef \
	  --netlist $(VIEWS_BAD_CASE)/$(DESIGN).v --powered-netlist $(VIEWS_BAD_CASE)/$(DESIGN).pwr.v \
	  --gds $(VIEWS_BAD_CASE)/$(DESIGN).gds --corners "$(VIEWS_BAD_CORNERS)" \
	  $(foreach corner,$(VIEWS_BAD_CORNERS),--liberty $(corner)=$(VIEWS_BAD_CASE)/$(DESIGN)_$(corner).lib \
	    --spef $(corner)=$(VIEWS_BAD_CASE)/$(DESIGN).$(corner).spef \
	    --timing $(corner)=$(VIEWS_BAD_CASE)/timing.$(corner).tsv) \
	  --sdc func=$(VIEWS_BAD_CASE)/func.sdc --sdc shift=constraints/shift.sdc \
	  > $(REPORTS)/views_check_bad.rpt; status=$$?; cat $(REPORTS)/views_check_bad.rpt; \
	if [ $$status -ne 1 ]; then echo "views-check-bad: exit $$status, where 1 was expected"; exit 1; fi; \
	for says in $(VIEWS_BAD_SAYS); do \
	  if ! grep -Eq "$$says" $(REPORTS)/views_check_bad.rpt; then \
	    echo "views-check-bad: no line matches '$$says'"; exit 1; fi; \
	done; \
	echo "views-check-bad: exit 1 with every planted fault named, as expected"
