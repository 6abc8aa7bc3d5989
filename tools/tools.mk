# =============================================================================
# tools.mk    Tool commands and their fixed options
# =============================================================================

# Synthesis runs its own Tcl script with the settings in the environment.
SYNTHESIS     = gatesyn tools/synth.tcl

# Place and route takes OpenROAD's command line and Tcl. The flow calls its
# own commands through the hooks.
LAYOUT        = laypnr -no_init -no_splash -exit -threads $(THREADS)
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Simulation and equivalence checking
SIMULATOR     = poppy
EQUIVALENCE   = eqcheck

# -----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# -----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# The reference and the netlist copy both lose scan_out, and the job holds
# scan_en at 0.
EQ_DIR = $(shell realpath -m $(BUILD))/equivalence

.PHONY: equivalence
equivalence: $(BUILD)/4_global_place.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_TYP_LIB) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQ_DIR)/in/reference.v $(RTL_FILES)
	python3 tools/equivalence_netlist.py $< $(EQ_DIR)/in/netlist.v --top $(DESIGN) --remove-port scan_out
	cp $(SLOW_LIB) $(EQ_DIR)/in/cells.lib
	cp $(SRAM_TYP_LIB) $(EQ_DIR)/in/sram.lib
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	cp tools/equivalence.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee $(abspath $(LOGS))/equivalence.log

# The final netlist, where the tree builder has copied some clock gates. The
# job allows copies that it proves equal to their original.
EQ_FINAL_DIR = $(shell realpath -m $(BUILD))/equivalence_final

.PHONY: equivalence-final
equivalence-final: $(BUILD)/final.v
	rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_TYP_LIB) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQ_FINAL_DIR)/in/reference.v $(RTL_FILES)
	python3 tools/equivalence_netlist.py $< $(EQ_FINAL_DIR)/in/netlist.v --top $(DESIGN) --remove-port scan_out
	cp $(SLOW_LIB) $(EQ_FINAL_DIR)/in/cells.lib
	cp $(SRAM_TYP_LIB) $(EQ_FINAL_DIR)/in/sram.lib
	cp -r $(SYNTH_STAGES) $(EQ_FINAL_DIR)/in/stages
	{ cat tools/equivalence.yaml; echo 'cloned_gates: allow'; } > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee $(abspath $(LOGS))/equivalence_final.log
