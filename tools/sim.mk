# =============================================================================
# sim.mk    Simulator runs of the reset, scan, allocator and top-level benches
# =============================================================================

# -----------------------------------------------------------------------------
# Simulator and models
# -----------------------------------------------------------------------------
SIM_THREADS  ?= 2
SIM_SEED     ?= 1
SIM_DIR       = $(BUILD)/sim
CELL_MODELS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Functional cell models without timing, four states from X
SIMULATE      = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
                --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
                -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)

# Summary lines of a run log, since the SRAM model prints every access
SIM_SUMMARY   = ^(ERROR|FIFO|XSTATE|SCAN|ALLOCATOR|REACHED |chain |read |quiet |traffic |resets |cut_scan|STALL)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
SIM_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XSTATE_BENCH   = tests/xstate/noia_rake_xstate_tb.sv
XSTATE_FAULT   = tests/faults/combiner_fill_reset.patch
SCAN_BENCH     = tests/scan/noia_rake_scan_tb.sv
SCAN_NETLIST  ?= $(BUILD)/4_global_place.v
SCAN_REPORT   ?= $(REPORTS)/scan_chains.rpt
SCAN_CUT_CHAIN ?= 3

# Chain lengths from the stitching report, as +chainN=LENGTH
scan_lengths = $$(sed -n -E 's/^(scan_stitch: )?chain ([0-9]+) +registers +([0-9]+).*/+chain\2=\3/p' $(SCAN_REPORT))

# Run $(1) into log $(2), show its summary, and pass on exit 0 with line $(3)
define sim_pass
	@mkdir -p $(SIM_DIR)
	$(1) > $(SIM_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -E '$(SIM_SUMMARY)' $(SIM_DIR)/$(2).log | head -60; \
	  [ $$status -eq 0 ] && grep -q '^$(3)' $(SIM_DIR)/$(2).log
endef

# Run $(1) into log $(2), and pass only when it fails and prints $(3)
define sim_fail
	@mkdir -p $(SIM_DIR)
	$(1) > $(SIM_DIR)/$(2).log 2>&1; status=$$?; \
	  grep -E '$(SIM_SUMMARY)' $(SIM_DIR)/$(2).log | head -30; \
	  [ $$status -ne 0 ] && grep -q '$(3)' $(SIM_DIR)/$(2).log && echo "$(2): failed as it must"
endef

.PHONY: sim-checks xstate xstate-synth xstate-placed xstate-fault scan-sim scan-sim-cut eco-unit rake8-unit \
        bound-sim bound-sim-bad late-reset-sim-bad toggle toggle-short fifo-sim fifo-sim-bad stall-sim stall-sim-bad stall-limits

sim-checks: xstate xstate-synth xstate-placed xstate-fault scan-sim scan-sim-cut

# -----------------------------------------------------------------------------
# Four-state reset runs
# -----------------------------------------------------------------------------
xstate:
	$(call sim_pass,$(SIMULATE) --top noia_rake_xstate_tb $(SIM_RTL_FILES) $(XSTATE_BENCH),xstate_rtl,XSTATE PASS)

xstate-synth: $(BUILD)/1_synth.v
	$(call sim_pass,$(SIMULATE) --top noia_rake_xstate_tb $< $(XSTATE_BENCH),xstate_synth,XSTATE PASS)

xstate-placed: $(SCAN_NETLIST)
	$(call sim_pass,$(SIMULATE) --top noia_rake_xstate_tb $< $(XSTATE_BENCH),xstate_placed,XSTATE PASS)

# The fault patch goes into a copy of the RTL, never into rtl/ or a level's
# patched copy; it applies in the folder that holds the copy's rtl/.
FAULT_ROOT = $(SIM_DIR)/fault/$(patsubst %rtl/,%,$(dir $(firstword $(SIM_RTL_FILES))))

xstate-fault:
	rm -rf $(SIM_DIR)/fault
	mkdir -p $(SIM_DIR)/fault
	cp --parents $(SIM_RTL_FILES) $(SIM_DIR)/fault/
	patch -s -p1 -d $(FAULT_ROOT) < $(XSTATE_FAULT)
	$(call sim_fail,$(SIMULATE) --top noia_rake_xstate_tb $(addprefix $(SIM_DIR)/fault/,$(SIM_RTL_FILES)) $(XSTATE_BENCH),xstate_fault,is unknown)

# -----------------------------------------------------------------------------
# Scan shift runs on the stitched netlist
# -----------------------------------------------------------------------------
scan-sim: $(SCAN_NETLIST)
	@[ -s $(SCAN_REPORT) ] || { echo "scan-sim: no stitching report $(SCAN_REPORT)"; exit 1; }
	$(call sim_pass,$(SIMULATE) --top noia_rake_scan_tb $< $(SCAN_BENCH) $(scan_lengths),scan,SCAN PASS)

scan-sim-cut: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)
	python3 tests/scan/cut_scan_link.py $< $(SIM_DIR)/scan_cut.v --chain $(SCAN_CUT_CHAIN)
	$(call sim_fail,$(SIMULATE) --top noia_rake_scan_tb $(SIM_DIR)/scan_cut.v $(SCAN_BENCH) $(scan_lengths),scan_cut,chain $(SCAN_CUT_CHAIN): the walking one never reached)

# -----------------------------------------------------------------------------
# Allocator bench of the release 1.3 change
# -----------------------------------------------------------------------------
ECO_UNIT_BENCH = tests/eco_unit/rake_allocator_merge_tb.sv
ECO_UNIT_RTL   = rake_pkg.sv rake_sync.sv rake_clock_gate.sv rake_register_file.sv rake_allocator.sv
ECO_UNIT_CASES = clear_merge merge_write run_fall tie3 pending_j pending_k

# The patched copy is read as it stands and never remade here, so that a
# fault planted in it after make eco-rtl is the RTL that runs.
eco-unit: SIM_DIR = $(ECO_BUILD)/sim
eco-unit:
	@[ -f $(ECO_BUILD)/rtl/patch.sum ] || { echo "eco-unit: no patched RTL in $(ECO_BUILD)/rtl, run make eco-rtl"; exit 1; }
	$(call sim_pass,$(SIMULATE) --top rake_allocator_merge_tb $(addprefix $(ECO_BUILD)/rtl/,$(ECO_UNIT_RTL)) $(ECO_UNIT_BENCH),eco_unit,ALLOCATOR PASS)
	@for name in $(ECO_UNIT_CASES); do \
	  grep -q "^REACHED $$name " $(SIM_DIR)/eco_unit.log || { echo "eco-unit: case $$name not reached"; exit 1; }; \
	done
	@echo "eco-unit: all cases reached and passed"

# -----------------------------------------------------------------------------
# Allocator bench at eight fingers, on the derivative's RTL
# -----------------------------------------------------------------------------
# The bench's own cases at eight fingers come on top of the six, and every
# retirement that they print is replayed on the reference model.
RAKE8_UNIT_CASES = $(ECO_UNIT_CASES) chain_banks tie_pairs upper_pair all_busy every_pair

# The RTL copy is read as it stands, as for eco-unit. The verdict lines are
# shown apart, so that a long list of errors cannot push them out.
rake8-unit: SIM_DIR = $(RAKE8_BUILD)/sim
rake8-unit:
	@[ -f $(RAKE8_BUILD)/rtl/patch.sum ] || { echo "rake8-unit: no RTL in $(RAKE8_BUILD)/rtl, run make rake8-rtl"; exit 1; }
	@mkdir -p $(SIM_DIR)
	$(SIMULATE) --top rake_allocator_merge_tb -GNUM_FINGERS=8 $(addprefix $(RAKE8_BUILD)/rtl/,$(ECO_UNIT_RTL)) $(ECO_UNIT_BENCH) \
	  > $(SIM_DIR)/rake8_unit.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|REACHED )' $(SIM_DIR)/rake8_unit.log | head -60; \
	  grep -E '^ALLOCATOR' $(SIM_DIR)/rake8_unit.log; \
	  [ $$status -eq 0 ] && grep -q '^ALLOCATOR PASS' $(SIM_DIR)/rake8_unit.log
	@for name in $(RAKE8_UNIT_CASES); do \
	  grep -q "^REACHED $$name " $(SIM_DIR)/rake8_unit.log || { echo "rake8-unit: case $$name not reached"; exit 1; }; \
	done
	python3 tests/eco_unit/allocator_model_check.py $(SIM_DIR)/rake8_unit.log --fingers 8
	@echo "rake8-unit: all cases reached and passed"

# -----------------------------------------------------------------------------
# Symbol engine service bound and shift with dumps pending
# -----------------------------------------------------------------------------
# The release 1.3 bench runs the bound case at six, eight and ten fingers, as
# it is (bound), with shift entered while every dump waits for the engine
# (shift_pending), and with test then left 4.5 us before the resets
# (late_reset). The bench leaves the top level's parameter alone, so each
# finger count gets an RTL copy of its own with the default FINGERS_PER_BANK
# changed. bound-sim takes the ECO's patched copy as it stands, as eco-unit
# does. bound-sim-bad takes release 1.2's RTL with release 1.3's patch alone,
# before the corrections. late-reset-sim-bad adds release 1.3.2's
# corrections, which leave the assertions unguarded after test. Each passes
# only where every run fails on the engine's assertion.
BOUND_DIR         = $(ECO_BUILD)/bound
BOUND_FINGERS     = 6 8 10
BOUND_BEFORE      = eco/merge_retire.patch
BOUND_UNGATED     = eco/merge_retire.patch eco/corrections.patch
BOUND_PER_BANK_6  = 3
BOUND_PER_BANK_8  = 4
BOUND_PER_BANK_10 = 5
BOUND_CASES_6     = tests/cases
BOUND_CASES_8     = tests/cases8
BOUND_CASES_10    = tests/cases10

ECO_BENCH_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["bench"]["files"]))')
ECO_BENCH_DEFINES = $(shell python3 -c 'import json, shlex; defines = json.load(open("design_eco.json"))["bench"].get("defines", {}); \
                      print(" ".join(shlex.quote(f"-D{name}={value}") for name, value in defines.items()))')

# Top level's default of $(2) fingers per bank in the copy $(1)
define bound_default
	sed -i 's/^  parameter int FINGERS_PER_BANK = 3$$/  parameter int FINGERS_PER_BANK = $(2)/' $(1)
	@grep -q '^  parameter int FINGERS_PER_BANK = $(2)$$' $(1) || { echo "no FINGERS_PER_BANK = $(2) in $(1)"; exit 1; }
endef

# The bench's run $(2) on the RTL copy in folder $(1) with the cases in $(3)
bound_run = $(SIMULATE) $(ECO_BENCH_DEFINES) --top noia_rake_eco_tb $(addprefix $(1)/,$(notdir $(RTL_FILES))) \
            $(ECO_BENCH_FILES) +test=$(2) +cases=$(3)

bound-sim: $(addprefix bound-sim-,$(BOUND_FINGERS))
	@echo "bound-sim: the bound, shift_pending and late_reset runs passed at $(BOUND_FINGERS) fingers"

bound-sim-%: SIM_DIR = $(ECO_BUILD)/sim
bound-sim-%:
	@[ -f $(ECO_BUILD)/rtl/patch.sum ] || { echo "bound-sim: no patched RTL in $(ECO_BUILD)/rtl, run make eco-rtl"; exit 1; }
	@[ -n "$(BOUND_PER_BANK_$*)" ] || { echo "bound-sim: no finger count $*"; exit 1; }
	rm -rf $(BOUND_DIR)/corrected$* && mkdir -p $(BOUND_DIR)/corrected$*/rtl
	cp $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL_FILES))) $(BOUND_DIR)/corrected$*/rtl/
	$(call bound_default,$(BOUND_DIR)/corrected$*/rtl/noia_rake.sv,$(BOUND_PER_BANK_$*))
	$(call sim_pass,$(call bound_run,$(BOUND_DIR)/corrected$*/rtl,bound,$(BOUND_CASES_$*)),bound_$*,BENCH PASS)
	$(call sim_pass,$(call bound_run,$(BOUND_DIR)/corrected$*/rtl,shift_pending,$(BOUND_CASES_$*)),shift_pending_$*,BENCH PASS)
	$(call sim_pass,$(call bound_run,$(BOUND_DIR)/corrected$*/rtl,late_reset,$(BOUND_CASES_$*)),late_reset_$*,BENCH PASS)

# Copy of rtl/ in folder $(1) with the patches $(2) at $(3) fingers; the
# patches apply in the folder that holds the copy's rtl/.
define bound_copy
	@[ -n "$(BOUND_PER_BANK_$(3))" ] || { echo "no finger count $(3)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	for file in $(2); do patch -s -p1 -d $(1) < $$file || exit 1; done
	$(call bound_default,$(1)/rtl/noia_rake.sv,$(BOUND_PER_BANK_$(3)))
endef

# RTL before the corrections at $* fingers, for bound-sim-bad and
# stall-sim-bad
bound-before-%:
	$(call bound_copy,$(BOUND_DIR)/before$*,$(BOUND_BEFORE),$*)

# RTL with the corrections but no assertion gate at $* fingers
bound-ungated-%:
	$(call bound_copy,$(BOUND_DIR)/ungated$*,$(BOUND_UNGATED),$*)

# Ten fingers exceed the fixed bound of 100 cycles at the common dump, and
# every count leaves finger 0 unserved in shift.
bound-sim-bad: SIM_DIR = $(ECO_BUILD)/sim
bound-sim-bad: $(addprefix bound-before-,$(BOUND_FINGERS))
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/before10/rtl,bound,$(BOUND_CASES_10)),bound_before_10,finger 9 not served within 100 cycles)
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/before6/rtl,shift_pending,$(BOUND_CASES_6)),shift_pending_before_6,finger 0 not served within 100 cycles)
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/before8/rtl,shift_pending,$(BOUND_CASES_8)),shift_pending_before_8,finger 0 not served within 100 cycles)
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/before10/rtl,shift_pending,$(BOUND_CASES_10)),shift_pending_before_10,finger 0 not served within 100 cycles)

# Without the gate the engine's assertion acts as test ends and finds finger
# 0's wait counter at its pattern value, before the resets are asserted.
late-reset-sim-bad: SIM_DIR = $(ECO_BUILD)/sim
late-reset-sim-bad: $(addprefix bound-ungated-,$(BOUND_FINGERS))
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/ungated6/rtl,late_reset,$(BOUND_CASES_6)),late_reset_ungated_6,^ERROR: .*: finger 0 not served within 68 cycles$$)
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/ungated8/rtl,late_reset,$(BOUND_CASES_8)),late_reset_ungated_8,^ERROR: .*: finger 0 not served within 86 cycles$$)
	$(call sim_fail,$(call bound_run,$(BOUND_DIR)/ungated10/rtl,late_reset,$(BOUND_CASES_10)),late_reset_ungated_10,^ERROR: .*: finger 0 not served within 104 cycles$$)

# -----------------------------------------------------------------------------
# Sample FIFO bench across ADC breaks
# -----------------------------------------------------------------------------
# fifo-sim reads the ECO's patched copy as it stands, as eco-unit does, and
# connects the corrected FIFO's checks_off port. fifo-sim-bad runs the FIFO of
# rtl/, before the correction, and must see it broadcast older words.
FIFO_BENCH = tests/sample_fifo/rake_sample_fifo_tb.sv
FIFO_RTL   = rake_sync.sv rake_reset_sync.sv rake_clock_mux.sv rake_clock_reset.sv rake_sample_fifo.sv rake_timeline.sv

fifo-sim: SIM_DIR = $(ECO_BUILD)/sim
fifo-sim:
	@[ -f $(ECO_BUILD)/rtl/patch.sum ] || { echo "fifo-sim: no patched RTL in $(ECO_BUILD)/rtl, run make eco-rtl"; exit 1; }
	$(call sim_pass,$(SIMULATE) -DFIFO_CHECKS_OFF --top rake_sample_fifo_tb $(addprefix $(ECO_BUILD)/rtl/,$(FIFO_RTL)) $(FIFO_BENCH),fifo,FIFO PASS)

fifo-sim-bad:
	$(call sim_fail,$(SIMULATE) --top rake_sample_fifo_tb $(addprefix rtl/,$(FIFO_RTL)) $(FIFO_BENCH),fifo_bad,^FIFO FAIL: .* [1-9][0-9]* older words broadcast)

# -----------------------------------------------------------------------------
# Sample FIFO bench under read-side clock skew
# -----------------------------------------------------------------------------
# The read side's clock comes 0, 100, 200 and 400 ps after the timeline's, and
# rst_adc_n falls 10 to 490 ps ahead of a read-side edge with a pop due.
# fifo-skew-sim reads the ECO's patched copy as it stands, as fifo-sim does.
# fifo-skew-sim-bad takes the copy with release 1.3's patch and release
# 1.3.2's corrections only that late-reset-sim-bad builds (bound-ungated-6).
# There the write side's reset drops the pop between the
# timeline's edge and the read side's whenever the fall is shorter than the
# skew, so the timeline skips a value, and the run must fail in exactly those
# trials.
FIFO_SKEW_BENCH  = tests/sample_fifo/rake_sample_fifo_skew_tb.sv
FIFO_SKEW_SKIPS  = ^FIFO SKEW FAIL: 0 of 25 trials failed at 0 ps skew, 5 of 25 at 100 ps, 10 of 25 at 200 ps, 20 of 25 at 400 ps, 35 timeline values skipped, 0 repeated, 0 older words, 0 refused words$$

.PHONY: fifo-skew-sim fifo-skew-sim-bad

fifo-skew-sim: SIM_DIR = $(ECO_BUILD)/sim
fifo-skew-sim:
	@[ -f $(ECO_BUILD)/rtl/patch.sum ] || { echo "fifo-skew-sim: no patched RTL in $(ECO_BUILD)/rtl, run make eco-rtl"; exit 1; }
	$(call sim_pass,$(SIMULATE) -DFIFO_CHECKS_OFF --top rake_sample_fifo_skew_tb $(addprefix $(ECO_BUILD)/rtl/,$(FIFO_RTL)) $(FIFO_SKEW_BENCH),fifo_skew,FIFO SKEW PASS)

fifo-skew-sim-bad: SIM_DIR = $(ECO_BUILD)/sim
fifo-skew-sim-bad: bound-ungated-6
	$(call sim_fail,$(SIMULATE) -DFIFO_TEST_MODE --top rake_sample_fifo_skew_tb $(addprefix $(BOUND_DIR)/ungated6/rtl/,$(FIFO_RTL)) $(FIFO_SKEW_BENCH),fifo_skew_before,$(FIFO_SKEW_SKIPS))

# -----------------------------------------------------------------------------
# Output FIFO stalls at every symbol phase
# -----------------------------------------------------------------------------
# The bench sets the design's FINGERS_PER_BANK, so that ten fingers run on the
# ECO's copy. stall-limits searches the longest stall without loss instead.
# The copy before the corrections takes release 1.3's patch alone, and there
# the bench must lose the symbol that falls due as a 632-cycle stall ends.
STALL_BENCH   = tb/rake_tb_adc_driver.sv tb/rake_tb_ahb_master.sv tb/rake_tb_symbol_monitor.sv \
                tests/stall/noia_rake_stall_tb.sv
STALL_LOSS    = ^STALL LOSS E 4 phase 8 stall 632: 1 symbols missing, SYMBOL_DROP_COUNT 1, STATUS.SYM_DROP 1,

stall_run     = $(SIMULATE) --top noia_rake_stall_tb -GFINGERS_PER_BANK=$(2) $(1) $(STALL_BENCH) $(3)

stall-sim: eco-rtl rake8-rtl
	$(call sim_pass,$(call stall_run,$(ECO_RTL_FILES),3),stall_6,STALL PASS)
	$(call sim_pass,$(call stall_run,$(RAKE8_RTL_FILES),4),stall_8,STALL PASS)
	$(call sim_pass,$(call stall_run,$(ECO_RTL_FILES),5),stall_10,STALL PASS)
	@echo "stall-sim: no symbol lost at 6, 8 and 10 fingers"

stall-limits: eco-rtl rake8-rtl
	$(call sim_pass,$(call stall_run,$(ECO_RTL_FILES),3,+search),stall_limits_6,STALL PASS)
	$(call sim_pass,$(call stall_run,$(RAKE8_RTL_FILES),4,+search),stall_limits_8,STALL PASS)
	$(call sim_pass,$(call stall_run,$(ECO_RTL_FILES),5,+search),stall_limits_10,STALL PASS)

stall-sim-bad: bound-before-6
	$(call sim_fail,$(call stall_run,$(addprefix $(BOUND_DIR)/before6/rtl/,$(notdir $(RTL_FILES))),3),stall_before,$(STALL_LOSS))

# -----------------------------------------------------------------------------
# Toggle coverage of the top-level bench
# -----------------------------------------------------------------------------
# Every run that the design file lists for its bench, with the activity of
# the design under test recorded. A run that fails its bench stops the
# target. make rake8-toggle runs the derivative's bench on its RTL.
BENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_INCLUDES  = $(shell python3 -c 'import json; print(" ".join("-I" + folder for folder in json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')
BENCH_DEFINES   = $(shell python3 -c 'import json, shlex; defines = json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", {}); \
                    print(" ".join(shlex.quote(f"-D{name}={value}") for name, value in defines.items()))')
BENCH_RUNS      = $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
                    print(" ".join(words.split()[0].removeprefix("+test=") for words in runs))')
bench_plusargs  = $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; \
                    print(next(words for words in runs if words.split()[0] == "+test=$(1)"))')

TOGGLE_RUNS    ?= $(BENCH_RUNS)
TOGGLE_JOBS    ?= 4
TOGGLE_MINIMUM ?= 85
TOGGLE_SCOPE    = $(BENCH_TOP).dut
TOGGLE_DIR      = $(SIM_DIR)/toggle
TOGGLE_REPORT   = $(REPORTS)/toggle_coverage.rpt
TOGGLE_SHORT_RUN ?= carrier

toggle_check    = python3 tools/toggle_coverage.py --scope $(TOGGLE_SCOPE) --minimum $(TOGGLE_MINIMUM)

toggle:
	@[ -n "$(strip $(TOGGLE_RUNS))" ] || { echo "toggle: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@[ -z "$(filter-out $(BENCH_RUNS),$(TOGGLE_RUNS))" ] || { echo "toggle: no run $(filter-out $(BENCH_RUNS),$(TOGGLE_RUNS)) in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(TOGGLE_DIR)
	@mkdir -p $(TOGGLE_DIR) $(REPORTS)
	$(MAKE) --no-print-directory -j $(TOGGLE_JOBS) $(patsubst %,$(TOGGLE_DIR)/%.saif,$(TOGGLE_RUNS))
	cat $(patsubst %,$(TOGGLE_DIR)/%.run,$(TOGGLE_RUNS)) > $(TOGGLE_DIR)/runs.txt
	$(toggle_check) $(patsubst %,$(TOGGLE_DIR)/%.saif,$(TOGGLE_RUNS)) --runs $(TOGGLE_DIR)/runs.txt --report $(TOGGLE_REPORT)

# One run of the bench, one simulator thread each; its wall time goes into
# the run table.
$(TOGGLE_DIR)/%.saif: SIM_THREADS = 1
$(TOGGLE_DIR)/%.saif:
	@mkdir -p $(@D)
	@[ -n "$(call bench_plusargs,$*)" ] || { echo "toggle: no run $* in $(DESIGN_JSON)"; exit 1; }
	@start=$$(date +%s%N); \
	  $(SIMULATE) $(BENCH_INCLUDES) $(BENCH_DEFINES) --top $(BENCH_TOP) $(SIM_RTL_FILES) $(BENCH_FILES) $(call bench_plusargs,$*) \
	    --activity $@.part --activity-scope $(TOGGLE_SCOPE) > $(@D)/$*.log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(@D)/$*.log; then \
	    grep -E '^(ERROR|BENCH)' $(@D)/$*.log | head -20; \
	    echo "toggle: run $* failed its bench (exit $$status), see $(@D)/$*.log"; exit 1; \
	  fi; \
	  printf '%s %d.%d %s\n' $* $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)) "$(call bench_plusargs,$*)" > $(@D)/$*.run; \
	  echo "toggle: run $* passed in $$((milliseconds / 1000)) s"
	mv $@.part $@

# The check on one short run must fail for its figure, and on a file cut
# short for the file.
toggle-short: TOGGLE_DIR = $(SIM_DIR)/toggle_short
toggle-short:
	rm -rf $(TOGGLE_DIR)
	$(MAKE) --no-print-directory TOGGLE_DIR=$(TOGGLE_DIR) $(TOGGLE_DIR)/$(TOGGLE_SHORT_RUN).saif
	$(toggle_check) $(TOGGLE_DIR)/$(TOGGLE_SHORT_RUN).saif --report $(TOGGLE_DIR)/short.rpt > $(TOGGLE_DIR)/short.log 2>&1; status=$$?; \
	  tail -1 $(TOGGLE_DIR)/short.log; \
	  [ $$status -ne 0 ] && grep -q '^TOGGLE FAIL .* over 1 runs' $(TOGGLE_DIR)/short.log && echo "toggle-short: one run failed as it must"
	head -c 200000 $(TOGGLE_DIR)/$(TOGGLE_SHORT_RUN).saif > $(TOGGLE_DIR)/cut.saif
	$(toggle_check) $(TOGGLE_DIR)/cut.saif --report $(TOGGLE_DIR)/cut.rpt > $(TOGGLE_DIR)/cut.log 2>&1; status=$$?; \
	  tail -1 $(TOGGLE_DIR)/cut.log; \
	  [ $$status -ne 0 ] && grep -q '^TOGGLE FAIL: .*cannot read' $(TOGGLE_DIR)/cut.log && echo "toggle-short: the cut file failed as it must"
