# Capture read-back testbench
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
CAPTURE_BENCH_LIST = "\n".join(d["files"] + ["+incdir+" + i for i in d["inc"]] \
	+ ["+define+" + m for m in d.get("defines", [])] + "$(CAPTURE_BENCH_FILES)".split() \
	+ (["--timescale " + b["timescale"]] if b.get("timescale") else []))
CAPTURE_RUN = VERILATOR_OPTIONS='$(VERILATOR_OPTIONS)' THREADS=$(THREADS) tests/capture_bench/run.sh

# Revision 4's design description names patched copies in the build folder, whatever CONFIG is.
CAPTURE_RTL_COPY := $(sort $(RTL_COPY) $(if $(filter %_taps3_rev4.json,$(DESIGN_JSON)),$(REV4_FILE_LIST)))

.PHONY: test-capture test-capture-fails test-capture-gate test-capture-synth test-capture-final
test-capture: BENCH_TOP := helenium_dpd_capture_tb
test-capture: $(CAPTURE_RTL_COPY)
	@mkdir -p $(CAPTURE_TEST_DIR)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(TEST_MODELS); $(call bench_field,$(CAPTURE_BENCH_LIST)); } \
		> $(CAPTURE_TEST_DIR)/files.f
	VERILATOR_FILES=$(CAPTURE_TEST_DIR)/files.f SIMULATE_COMMAND='$(call simulate_command,$(CAPTURE_TEST_DIR)/files.f,)' \
		$(CAPTURE_RUN) $(CAPTURE_TEST_DIR) $(PERIOD_NS) $(CAPTURE_RUNS)

# Revision 3 reads every window word as 0 until a capture has completed since the core reset, so
# on its RTL the stopped capture and the capture without feedback must fail in both simulators,
# each on its own message, and end as a failed run.
CAPTURE_FAILS_DIR ?= $(BUILD)/checks/capture_fails
CAPTURE_FAILS_ENDING := grep -v '^- ' $$log | tail -n 1 | grep -x 'BENCH FAIL (.*)'

test-capture-fails:
	@rm -f $(CAPTURE_FAILS_DIR)/run.log $(CAPTURE_FAILS_DIR)/run/run*.log
	@mkdir -p $(CAPTURE_FAILS_DIR)
	! $(MAKE) --no-print-directory test-capture CONFIG=$(DESIGN)_taps3_rev3 DESIGN_JSON=designs/$(DESIGN)_taps3_rev3.json \
		CAPTURE_TEST_DIR=$(CAPTURE_FAILS_DIR)/run CAPTURE_RUNS='"+test=stopped_capture" "+test=feedback_absent"' \
		> $(CAPTURE_FAILS_DIR)/run.log 2>&1
	test "$$(grep -c '^FAIL \(verilator\|simulator\) +test=' $(CAPTURE_FAILS_DIR)/run.log)" -eq 4
	for log in $(CAPTURE_FAILS_DIR)/run/run1.{verilator,four_state}.log; do \
		grep -H -m 1 -F 'ns: stopped capture: CAPTURE_REF 5 read 00000000' $$log \
		&& grep -H -m 1 -F 'ns: stopped capture: CAPTURE_FB 5 read 00000000' $$log \
		&& $(CAPTURE_FAILS_ENDING) || exit 1; \
	done
	for log in $(CAPTURE_FAILS_DIR)/run/run2.{verilator,four_state}.log; do \
		grep -H -m 1 -F 'ns: feedback absent: CAPTURE_REF 0 read 00000000' $$log \
		&& $(CAPTURE_FAILS_ENDING) || exit 1; \
	done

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
