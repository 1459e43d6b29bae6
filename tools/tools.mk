# Commands of synthesis, the router, the simulator and equivalence

# Synthesis
# The settings reach tools/synth.tcl through the environment.
SYNTH_COMMAND = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_LOG_FILTER = grep -E '^(ERROR|Warning|Note: \[(FLOW-040|FLOW-046|PROOF-001)\])'

# Reference of the RTL for equivalence. The scan outputs are tied low in the
# RTL and driven by the chains in the layout, so they are left out of both sides.
reference_command = gatesyn ref --top $(DESIGN) --threads $(THREADS) \
	--lib $(STDCELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	$(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out -f $(RTL_FILE_LIST) -o $(1)

# Router
# One stage a call: $(1) is the script, $(2) the log.
router_command = laypnr -threads $(THREADS) -no_splash -no_init -exit -log $(2) $(1)

# Simulator
# Four-state run of one bench run: $(1) is the file list, $(2) the plusargs.
simulate_command = poppy sim --threads 1 -f $(1) --top $(BENCH_TOP) --seed 1 $(2)

# Equivalence
EQUIV_JOB = tools/eqcheck_job.sh
equiv_command = cd $(dir $(1)) && eqcheck --config $(notdir $(1))
EQUIV_RESULT_FILTER = grep -o 'Verdict: [A-Z ]*([^)]*)'

# Four-state reset check: $(1) is the file list that scripts/reset_xcheck.sh writes
reset_xcheck_command = poppy sim --threads 1 -f $(1) --top reset_xcheck_bench --seed 1
reset_xcheck_netlist_command = poppy sim --threads 1 -nospecify -f $(1) --top reset_xcheck_bench --seed 1

# One testbench run on a routed netlist: $(1) is the file list that scripts/gate_bench.sh writes
gate_bench_command = poppy sim --threads 1 -nospecify -f $(1) --top helenium_dpd_tb --seed 1

# One run of BENCH_TOP on a netlist without timing: $(1) is the file list, $(2) the plusargs
gate_simulate_command = poppy sim --threads 1 -nospecify -f $(1) --top $(BENCH_TOP) --seed 1 $(2)

# Clock tree
# A bound on skew, so that the tree builder spends none of it on timing
export CTS_ARGS := -max_skew 0.15
