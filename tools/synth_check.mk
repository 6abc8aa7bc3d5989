# =============================================================================
# synth_check.mk    Clocks and worst slack of the synthesized netlist
# =============================================================================

# gatesyn passes over a constraint line that it cannot run with warning
# SDC-002, so constraints that lose their clocks still give a netlist, built
# for area. The floorplan stamp waits for this check.
SYNTH_CHECK_REPORT = $(REPORTS)/synth_check.rpt
SYNTH_CLOCKS_LOG   = $(LOGS)/synth_clocks.log

# The log of synthesis names no clock, so a short session lists the clocks
# that the synthesis constraints create on the netlist.
$(SYNTH_CLOCKS_LOG): $(BUILD)/1_synth.v tools/synth_clocks.tcl
	@mkdir -p $(@D)
	DESIGN_TOP=$(DESIGN) SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$< LIB_SLOW=$(SLOW_LIB) SRAM_LIB=$(SRAM_TYP_LIB) \
	  gatesyn tools/synth_clocks.tcl > $@ 2>&1 || { grep -v 'SV-265' $@ | tail -20; exit 1; }

$(LOGS)/1_synth.log: $(BUILD)/1_synth.v

$(SYNTH_CHECK_REPORT): $(BUILD)/1_synth.v $(LOGS)/1_synth.log $(SYNTH_CLOCKS_LOG) tools/synth_check.py $(FLOW_SDC)
	@mkdir -p $(@D)
	python3 tools/synth_check.py --log $(LOGS)/1_synth.log --clocks $(SYNTH_CLOCKS_LOG) --mode-sdc $(FLOW_SDC) --report $@

# Excerpts of the synthesis log and of the clock listing from the derivative's
# constraints of commit 5688ccb, whose source of the mode constraints failed.
# The check must fail on them.
SYNTH_BAD_LOG    = tools/synth_check_bad.log
SYNTH_BAD_CLOCKS = tools/synth_check_bad_clocks.log
SYNTH_BAD_SAYS   = 'FAIL  constraint line not run, constraints/synthesis/noia_rake8\.sdc:5' \
                   'FAIL  clock clk_core of .* was not created' \
                   'FAIL  worst slack .none. is no number'

.PHONY: synth-check synth-check-bad
synth-check: $(SYNTH_CHECK_REPORT)

synth-check-bad:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/synth_check_bad.rpt
	@python3 tools/synth_check.py --log $(SYNTH_BAD_LOG) --clocks $(SYNTH_BAD_CLOCKS) --mode-sdc $(FLOW_SDC) \
	  --report $(REPORTS)/synth_check_bad.rpt > /dev/null; status=$$?; cat $(REPORTS)/synth_check_bad.rpt; \
	if [ $$status -ne 1 ]; then echo "synth-check-bad: exit $$status, the check did not fail"; exit 1; fi; \
	for says in $(SYNTH_BAD_SAYS); do \
	  if ! grep -Eq "^$$says" $(REPORTS)/synth_check_bad.rpt; then \
	    echo "synth-check-bad: no line matches '$$says'"; exit 1; fi; \
	done; \
	echo "synth-check-bad: the check fails on the lost clocks and the untimed netlist"
