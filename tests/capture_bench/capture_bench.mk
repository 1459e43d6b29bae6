# Capture testbench
# The runs of tests/capture_bench in Verilator and in the four-state simulator, with the test
# target's models and options: test-capture on the RTL of the design description,
# test-capture-synth and test-capture-final on the synthesized and final netlists, and
# test-capture-gate on any netlist (NETLIST=path/to/helenium_dpd.v). CAPTURE_RUNS can pick runs,
# each a quoted string of plusargs, such as CAPTURE_RUNS='"+test=stop_count +count=512"'.
CAPTURE_TEST_DIR ?= $(BUILD)/test_capture
CAPTURE_GATE_DIR ?= $(BUILD)/test_capture_gate
CAPTURE_SYNTH_DIR ?= $(BUILD)/test_capture_synth
CAPTURE_FINAL_DIR ?= $(BUILD)/test_capture_final
CAPTURE_RUNS ?=
CAPTURE_BENCH_FILES := tb/dpd_model_pkg.sv tests/capture_bench/helenium_dpd_capture_tb.sv
CAPTURE_BENCH_LIST = "\n".join($(FAULT_FILES) + ["+incdir+" + i for i in d["inc"]] \
	+ ["+define+" + m for m in d.get("defines", [])] + "$(CAPTURE_BENCH_FILES)".split() \
	+ (["--timescale " + b["timescale"]] if b.get("timescale") else []))
CAPTURE_RUN = VERILATOR_OPTIONS='$(VERILATOR_OPTIONS)' THREADS=$(THREADS) tests/capture_bench/run.sh

.PHONY: test-capture test-capture-fails test-capture-gate test-capture-synth test-capture-final
test-capture: BENCH_TOP := helenium_dpd_capture_tb
test-capture:
	@mkdir -p $(CAPTURE_TEST_DIR)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(TEST_MODELS); $(call bench_field,$(CAPTURE_BENCH_LIST)); } \
		> $(CAPTURE_TEST_DIR)/files.f
	VERILATOR_FILES=$(CAPTURE_TEST_DIR)/files.f SIMULATE_COMMAND='$(call simulate_command,$(CAPTURE_TEST_DIR)/files.f,)' \
		$(CAPTURE_RUN) $(CAPTURE_TEST_DIR) $(PERIOD_NS) $(CAPTURE_RUNS)

# The capture testbench must fail its runs on the faults that they were written for: pairing with
# the feedback stream opened by start, and the read-back runs with words returned only once a
# stream has filled since the core reset. Each run fails in both simulators and ends as a failed
# run. The fault copies come from tests/faults, in the configuration's RTL tree.
CAPTURE_FAILS_DIR ?= $(BUILD)/checks/capture_faults
CAPTURE_FAILS_ENDING := grep -v '^- ' $$log | tail -n 1 | grep -x 'BENCH FAIL (.*)'
CAPTURE_READBACK_RUNS := "+test=stopped_capture" "+test=stop_count +count=100" "+test=stopped_twice"

# $(1) the fault, $(2) its runs, $(3) their count, $(4) a message that each log must hold
define capture_fault_case
	$(call fault_tree,tests/faults/$(1)$(FAULT_SUFFIX).patch,$(CAPTURE_FAILS_DIR)/$(1))
	! $(MAKE) --no-print-directory test-capture CAPTURE_TEST_DIR=$(CAPTURE_FAILS_DIR)/$(1)/run CAPTURE_RUNS='$(2)' \
		FAULT_COPIES="$(call fault_patched,tests/faults/$(1)$(FAULT_SUFFIX).patch,$(CAPTURE_FAILS_DIR)/$(1))" \
		> $(CAPTURE_FAILS_DIR)/$(1).log 2>&1
	test "$$(grep -c '^FAIL \(verilator\|simulator\) +test=' $(CAPTURE_FAILS_DIR)/$(1).log)" -eq $(3)
	for log in $(CAPTURE_FAILS_DIR)/$(1)/run/run*.log; do \
		grep -H -m 1 -E '$(4)' $$log && $(CAPTURE_FAILS_ENDING) || exit 1; \
	done
endef

test-capture-fails:
	@mkdir -p $(CAPTURE_FAILS_DIR)
	$(call capture_fault_case,capture_pairing,"+test=pairing",2,CAPTURE_FB 0 is the feedback of cycle)
	$(call capture_fault_case,capture_readback,$(CAPTURE_READBACK_RUNS),6,CAPTURE_(REF|FB) [0-9]+ read 00000000)

# Netlist runs: $(1) is the netlist, $(2) the work folder. The netlists are only read, so a
# missing one fails the run instead of starting the layout.
define capture_gate_recipe
tests/capture_bench/gate_lists.sh $(2) $(1) $(CAPTURE_BENCH_FILES)
VERILATOR_FILES=$(2)/verilator.f \
	SIMULATE_COMMAND='$(call gate_simulate_command,$(2)/four_state.f,)' \
	$(CAPTURE_RUN) $(2) $(PERIOD_NS) $(CAPTURE_RUNS)
endef

test-capture-gate test-capture-synth test-capture-final: BENCH_TOP := helenium_dpd_capture_tb
test-capture-gate:
	@test -n "$(NETLIST)" || { echo "FAIL test-capture-gate: give NETLIST=path/to/helenium_dpd.v"; exit 1; }
	$(call capture_gate_recipe,$(NETLIST),$(CAPTURE_GATE_DIR))

test-capture-synth:
	$(call capture_gate_recipe,$(BUILD)/synth/$(DESIGN).v,$(CAPTURE_SYNTH_DIR))

test-capture-final:
	$(call capture_gate_recipe,$(BUILD)/final/$(DESIGN).v,$(CAPTURE_FINAL_DIR))
