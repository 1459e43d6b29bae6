# Helenium-DPD build, from RTL to the sign-off run

DESIGN := helenium_dpd
THREADS ?= 4

# Configurations
# Two parts at design revision 5 are built: the two-tap part from rtl/ in release 1.0's outline
# and the three-tap part from the clock-gated units of rtl/rev3/ with its spare cells and
# revision field, in revision 3's outline. Both are production parts under the production
# constraints. The layout scripts look the outline up by CONFIG.
CONFIG ?= $(DESIGN)_rev5
CONSTRAINTS_DIR := constraints
SIGNOFF_NAME := $(CONFIG)
ifeq ($(CONFIG),$(DESIGN)_rev5)
TAPS :=
DESIGN_JSON := design.json
RTL_DEFINES := HELENIUM_DPD_REVISION=5
RTL_FILE_LIST := rtl/files.f
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev5)
TAPS := 3
DESIGN_JSON := designs/$(CONFIG).json
RTL_DEFINES := HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=5
RTL_FILE_LIST := rtl/rev3/files.f
else
$(error CONFIG is $(CONFIG), expected $(DESIGN)_rev5 or $(DESIGN)_taps3_rev5)
endif
BUILD := build/$(CONFIG)
LAYOUT_CONFIG := $(CONFIG)
SCAN_ORDER := $(BUILD)/scan_order.txt

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)

# Sources and constraints
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^\s*+/d' -e '/^\s*-/d' $(RTL_FILE_LIST) 2>/dev/null)
FUNC_SDC := $(CONSTRAINTS_DIR)/$(DESIGN).func.sdc
SCAN_SDC := $(CONSTRAINTS_DIR)/$(DESIGN).scan_shift.sdc
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

# Synthesis maps every flop to a plain one with a reset, which the scan swap
# replaces by its twin. Delay cells are left for hold repair in the layout.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

export DESIGN CONFIG THREADS TAPS RTL_DEFINES PLATFORM_DIR STDCELL_LIB SRAM_LIBS TECH_LEF STDCELL_LEF SRAM_LEFS
export DESIGN_TOP := $(DESIGN)
export RTL_FILE_LIST
export RESULTS_DIR := $(BUILD)
export SDC_FILE := $(FUNC_SDC)
export SCAN_SDC_FILE := $(SCAN_SDC)

.PHONY: all test synth floorplan place early equiv ci-flow check-placed check-floorplan signoff clean FORCE
all: place

define newline


endef

# Content stamps
# A stamp holds the hash of a stage's inputs and is written again only when
# that hash changes, so a stage is redone when the content of its inputs
# changes, not their dates. $(1) are files, $(2) settings.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Testbench
# Every run of the testbench that design.json lists runs twice: in Verilator,
# built as the sign-off bench check builds it, and in the simulator with
# four-state values. A run passes when its last line is BENCH PASS and it printed
# no BENCH FAIL. Lines that begin with "- " are the simulators' own reports at
# the end of a run and are passed over.
TEST_DIR := $(BUILD)/test
# BENCH_REVISION, where given, replaces the design revision of the RTL's defines for a testbench run.
BENCH_REVISION ?=
bench_field = python3 -c 'import json; d=json.load(open("$(DESIGN_JSON)")); b=d["bench"]; \
	bench_defines = lambda ds: [m for m in ds if not ("$(BENCH_REVISION)" and m.startswith("HELENIUM_DPD_REVISION="))] \
		+ (["HELENIUM_DPD_REVISION=$(BENCH_REVISION)"] if "$(BENCH_REVISION)" else []); \
	print($(1))'
BENCH_TOP = $(shell $(call bench_field,b["top"]))
PERIOD_NS = $(shell $(call bench_field,d["clocks"][0]["period_ns"]))
BENCH_LIST = "\n".join(d["files"] + b["files"] + ["+incdir+" + i for i in d["inc"] + b["inc"]] \
	+ ["+define+" + m for m in bench_defines(d.get("defines", [])) + b.get("defines", [])] \
	+ (["--timescale " + b["timescale"]] if b.get("timescale") else []))

# The sign-off build reads the kit's SRAM models in their functional form,
# starts every variable at a drawn value and defaults the time scale.
VERILATOR_OPTIONS := -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

define bench_verdict
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
then echo "PASS $(1) $$plusargs"; else echo "FAIL $(1) $$plusargs ($$log)"; failed=1; fi
endef

# The sign-off command brings the kit's models itself. Here the SRAMs take the
# kit's functional models where they lie, and the clock-gate cell our own, as do the tie, gate
# and flop cells that the three-tap part instantiates for its revision field and spare cells.
TEST_MODELS := $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
	tb/models/sg13g2_slgcp_1.sv \
	$(if $(filter $(DESIGN)_taps3_rev5,$(CONFIG)),tests/models/sg13g2_cells.sv)

.PHONY: bench-build
bench-build:
	@mkdir -p $(TEST_DIR)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(TEST_MODELS); $(call bench_field,$(BENCH_LIST)); } > $(TEST_DIR)/files.f
	@$(call bench_field,"\n".join(b["plusargs"] or [""])) > $(TEST_DIR)/runs.txt
	verilator --binary --timing $(VERILATOR_OPTIONS) -j $(THREADS) --top-module $(BENCH_TOP) \
		-Mdir $(TEST_DIR)/verilator -o bench -f $(TEST_DIR)/files.f > $(TEST_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(TEST_DIR)/verilator.log; exit 1; }

test: bench-build
	@failed=0; number=0; \
	while IFS= read -r plusargs; do \
		number=$$((number + 1)); \
		log=$(TEST_DIR)/run$$number.verilator.log; \
		$(TEST_DIR)/verilator/bench +verilator+seed+1 $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		$(call bench_verdict,verilator); \
		log=$(TEST_DIR)/run$$number.four_state.log; \
		$(call simulate_command,$(TEST_DIR)/files.f,$$plusargs +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
		status=$$?; \
		$(call bench_verdict,simulator); \
	done < $(TEST_DIR)/runs.txt; \
	exit $$failed

# Fault copies
# FAULT_COPIES names patched copies of RTL files for a failing case, each of which takes the place
# of the design's file of the same name in the engine and capture testbenches. fault_tree makes
# them: $(1) is the patch (for patch -p1 from the project root), $(2) the folder of the copies.
FAULT_COPIES ?=
FAULT_FILES = [next((c for c in "$(FAULT_COPIES)".split() if c.split("/")[-1] == f.split("/")[-1]), f) for f in d["files"]]
fault_patched = $(addprefix $(2)/,$(shell sed -n 's|^+++ b/||p' $(1)))

define fault_tree
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl $(2)/
	patch -s -p1 -d $(2) < $(1)
endef

# Engine testbench
# The runs of tests/engine_bench in Verilator and in the four-state simulator, with the test
# target's models and options. The bench replaces the main bench on the list. ENGINE_RUNS can
# pick runs, each a quoted string of plusargs, such as ENGINE_RUNS='"+test=continuous"'.
ENGINE_TEST_DIR ?= $(BUILD)/test_engine
ENGINE_BENCH_LIST = "\n".join($(FAULT_FILES) \
	+ ["+incdir+" + i for i in d["inc"]] \
	+ ["+define+" + m for m in bench_defines(d.get("defines", []))] \
	+ ["tb/dpd_model_pkg.sv", "tests/engine_bench/helenium_dpd_engine_tb.sv"] \
	+ (["--timescale " + b["timescale"]] if b.get("timescale") else []))

.PHONY: test-engine
test-engine: BENCH_TOP := helenium_dpd_engine_tb
test-engine:
	@mkdir -p $(ENGINE_TEST_DIR)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(TEST_MODELS); $(call bench_field,$(ENGINE_BENCH_LIST)); } > $(ENGINE_TEST_DIR)/files.f
	VERILATOR_OPTIONS='$(VERILATOR_OPTIONS)' SIMULATE_COMMAND='$(call simulate_command,$(ENGINE_TEST_DIR)/files.f,)' \
		THREADS=$(THREADS) tests/engine_bench/run.sh $(ENGINE_TEST_DIR) $(ENGINE_TEST_DIR)/files.f $(PERIOD_NS) $(ENGINE_RUNS)

# The engine testbench must fail each run on the fault that it was written for: its STOP runs on
# a copy of the engine whose fetch flag stays set when a fit starts, as behind a gate that stays
# shut (three-tap part), stop_rebuild with the MAC's held result taken by the next rebuild,
# stop_sweep with the basis result's valid flag kept when a fit starts, term_flags with
# TERM_FLAGS loaded at each term's test, and reset_first_edge at design revision 1. Each run
# fails in both simulators. The main testbench's runs pass on these faults. Each fault runs
# only the runs that it is written for, to keep the sweep out of the other cases.
ENGINE_FAULT_DIR := $(BUILD)/checks/engine_faults
FAULT_SUFFIX := $(if $(filter $(DESIGN)_taps3_rev5,$(CONFIG)),_rev3)
ENGINE_FAULTS := stale_estimate:stop_rebuild torn_term_flags:term_flags stale_basis_valid:stop_sweep \
	$(if $(FAULT_SUFFIX),engine_gate_shut:stop_fit)

engine_fault_runs = $(if $(filter stop_fit,$(1)),"+test=stop_fit +stop=early" "+test=stop_fit +stop=middle" \
	"+test=stop_fit +stop=late","+test=$(1)")

define engine_fault_case
	$(call fault_tree,tests/faults/$(1)$(FAULT_SUFFIX).patch,$(ENGINE_FAULT_DIR)/$(1))
	! $(MAKE) --no-print-directory test-engine ENGINE_TEST_DIR=$(ENGINE_FAULT_DIR)/$(1)/run \
		ENGINE_RUNS='$(call engine_fault_runs,$(2))' \
		FAULT_COPIES="$(call fault_patched,tests/faults/$(1)$(FAULT_SUFFIX).patch,$(ENGINE_FAULT_DIR)/$(1))" \
		> $(ENGINE_FAULT_DIR)/$(1).log 2>&1
	test "$$(grep -c '^FAIL .*+test=$(2)' $(ENGINE_FAULT_DIR)/$(1).log)" -ge 2
	test "$$(grep -c '^PASS .*+test=$(2)' $(ENGINE_FAULT_DIR)/$(1).log)" -eq 0
endef

.PHONY: test-engine-fails
test-engine-fails:
	@mkdir -p $(ENGINE_FAULT_DIR)
	$(foreach fault,$(ENGINE_FAULTS),$(call engine_fault_case,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))))$(newline))
	! $(MAKE) --no-print-directory test-engine ENGINE_TEST_DIR=$(ENGINE_FAULT_DIR)/revision_1/run BENCH_REVISION=1 \
		> $(ENGINE_FAULT_DIR)/revision_1.log 2>&1
	test "$$(grep -c '^FAIL ' $(ENGINE_FAULT_DIR)/revision_1.log)" -eq 2
	test "$$(grep -c '^FAIL .*+test=reset_first_edge' $(ENGINE_FAULT_DIR)/revision_1.log)" -eq 2

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_DIR
# Both parts are synthesized under the functional constraints.
export SYNTH_SDC := constraints/$(DESIGN).func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
export DONT_USE_CELLS := $(SYNTH_DONT_USE)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC),\
		RTL_DEFINES=$(RTL_DEFINES) $(STDCELL_LIB) $(SRAM_LIBS) $(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@echo "== synthesis"
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_LOG_FILTER) $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Layout stages
# Each stage is one script of flow/ run by the router from the project root.
# It reads the checkpoint of the stage before it from RESULTS_DIR and writes
# its own there. Files of flow/ that no stage names are settings, which every
# stage reads.
# name : script : checkpoint : stage before : files the script sources
LAYOUT_STAGES := \
	floorplan:floorplan:1_floorplan.odb:synth \
	scan_swap:scan_swap:1_scan.odb:floorplan \
	pdn:pdn:2_pdn.odb:scan_swap \
	place:place:3_place.odb:pdn:scan_stitch+spare_cells \
	cts:cts:4_cts.odb:place \
	scan_hold:scan_hold:4_scan_hold.odb:cts \
	route:route:5_route.odb:scan_hold \
	func_fix:route_fix_func:5_func_fix.odb:route:route_fix \
	shift_fix:route_fix_shift:5_shift_fix.odb:func_fix:route_fix \
	finish:finish:final/helenium_dpd.odb:shift_fix

stage_field = $(subst +, ,$(word $(2),$(subst :, ,$(1))))
STAGE_FILES := $(foreach entry,$(LAYOUT_STAGES),$(foreach name,$(call stage_field,$(entry),2) $(call stage_field,$(entry),5),flow/$(name).tcl))
FLOW_SETTINGS = $(filter-out $(STAGE_FILES) flow/views.tcl,$(wildcard flow/*.tcl))
synth_CHECKPOINT := $(SYNTH_NETLIST)

define layout_stage
$(1)_CHECKPOINT := $(BUILD)/$(3)

$(STAMPS)/$(1).sha: $$($(4)_CHECKPOINT) FORCE
	$$(call stamp,$$($(4)_CHECKPOINT) flow/$(2).tcl $(foreach name,$(5),flow/$(name).tcl) $$(FLOW_SETTINGS) $(FUNC_SDC) $(SCAN_SDC))

$(BUILD)/$(3): $(STAMPS)/$(1).sha
	@echo "== $(1)"
	@mkdir -p $(LOGS)
	@rm -f $$@
	$$(call router_command,flow/$(2).tcl,$(LOGS)/$(1).log) > /dev/null \
		|| { tail -30 $(LOGS)/$(1).log; exit 1; }
	@test -f $$@ || { echo "flow/$(2).tcl wrote no $$@"; exit 1; }

.PHONY: $(1)
$(1): $(BUILD)/$(3)
endef

$(foreach entry,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(call stage_field,$(entry),1),$(call stage_field,$(entry),2),$(call stage_field,$(entry),3),$(call stage_field,$(entry),4),$(call stage_field,$(entry),5))))

PLACED_DEF := $(BUILD)/3_place.def
PLACED_NETLIST := $(BUILD)/3_place.v

floorplan: scan_swap
place: $(PLACED_NETLIST)

# Recipes write their Tcl with $(file), which make expands before the first
# line runs, so folders are made by $(shell) in the same expansion.
make_folders = $(shell mkdir -p $(1))

# The placement writes its DEF, and the netlist for equivalence is written
# from its checkpoint.
$(PLACED_DEF): $(place_CHECKPOINT)
	@test -f $@ || { echo "flow/place.tcl wrote no $@"; exit 1; }

$(PLACED_NETLIST): $(place_CHECKPOINT)
	$(call make_folders,$(BUILD)/exports $(LOGS))$(file > $(BUILD)/exports/place.tcl,read_db $<$(newline)write_verilog $@)
	$(call router_command,$(BUILD)/exports/place.tcl,$(LOGS)/place_netlist.log) > /dev/null

# Checks of a placed design
# The flow fails on an unconstrained endpoint, a constraint that matches
# nothing, a macro off the core, off the grid or on another, and a supply pin
# left open or off the grid. Each mode is read in a session of its own: $(1) is the
# checkpoint, $(2) the SDC.
define check_tcl
read_liberty $(STDCELL_LIB)
$(foreach lib,$(SRAM_LIBS),read_liberty $(lib)
)read_db $(1)
set failures {}

set block [ord::get_db_block]
set core [$$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$$block getInsts] {
    if {![[$$inst getMaster] isBlock]} continue
    set box [$$inst getBBox]
    set name [$$inst getName]
    if {[$$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $$name is not fixed"
    }
    if {[$$box xMin] < [$$core xMin] || [$$box yMin] < [$$core yMin]
        || [$$box xMax] > [$$core xMax] || [$$box yMax] > [$$core yMax]} {
        lappend failures "macro $$name lies outside the core"
    }
    if {[$$box xMin] % $$grid || [$$box yMin] % $$grid} {
        lappend failures "macro $$name is off the manufacturing grid"
    }
    foreach {other other_box} $$macros {
        if {[$$box xMin] < [$$other_box xMax] && [$$other_box xMin] < [$$box xMax]
            && [$$box yMin] < [$$other_box yMax] && [$$other_box yMin] < [$$box yMax]} {
            lappend failures "macros $$name and $$other overlap"
        }
    }
    lappend macros $$name $$box
}

set open_supplies {}
foreach inst [$$block getInsts] {
    foreach iterm [$$inst getITerms] {
        if {[[$$iterm getMTerm] getSigType] in {POWER GROUND} && [$$iterm getNet] eq "NULL"} {
            lappend open_supplies [$$inst getName]/[[$$iterm getMTerm] getName]
        }
    }
}
if {$$open_supplies ne {}} {
    lappend failures "[llength $$open_supplies] supply pins are not connected, such as [lrange $$open_supplies 0 5]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $$net} result]} {
        lappend failures "grid of $$net: $$result"
    }
}

read_sdc $(2)
check_setup -verbose -unconstrained_endpoints

foreach failure $$failures {
    puts "CHECK FAIL $$failure"
}
puts "CHECK [expr {[llength $$failures] ? "FAIL" : "PASS"}]"
endef

# The log is searched for the timer's warnings of unconstrained endpoints, of
# names that match nothing and of exceptions left empty.
TIMER_WARNING_PATTERN := unconstrained endpoint|\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

CHECK_MODES := func scan_shift

check-placed: $(foreach mode,$(CHECK_MODES),check-placed-$(mode))

check-placed-%: $(place_CHECKPOINT) FORCE
	$(call make_folders,$(BUILD)/checks)$(file > $(BUILD)/checks/placed.$*.tcl,$(call check_tcl,$(place_CHECKPOINT),$(CONSTRAINTS_DIR)/$(DESIGN).$*.sdc))
	$(call router_command,$(BUILD)/checks/placed.$*.tcl,$(BUILD)/checks/placed.$*.log) > /dev/null
	@grep "^CHECK FAIL" $(BUILD)/checks/placed.$*.log || true
	@! grep -E -A20 '$(TIMER_WARNING_PATTERN)' $(BUILD)/checks/placed.$*.log
	@grep -qx "CHECK PASS" $(BUILD)/checks/placed.$*.log

# Floorplan and scan targets, held by the script of the layout
check-floorplan: $(place_CHECKPOINT)
	@script=$$(ls scripts/check_floorplan.* 2>/dev/null | head -1); \
	test -n "$$script" || { echo "scripts/check_floorplan.* is missing"; exit 1; }; \
	case $$script in \
		*.tcl) $(call router_command,$$script,$(LOGS)/check_floorplan.log) ;; \
		*.py) python3 $$script ;; \
		*) $$script ;; \
	esac

# The same check must fail on a layout with one capture SRAM flipped, and on one with a pin
# register of tap 1's table moved 200 um south, out of its band.
.PHONY: check-floorplan-fails
check-floorplan-fails: $(PLACED_DEF)
	@mkdir -p $(BUILD)/checks
	sed -E '/u_capture\.u_fb1\.u_macro / s/\) FS ;/) N ;/' $< > $(BUILD)/checks/flipped.def
	@! grep -q 'u_capture\.u_fb1\.u_macro .*) FS ;' $(BUILD)/checks/flipped.def
	! CHECK_LAYOUT=$(BUILD)/checks/flipped.def $(call router_command,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan_flipped.log)
	awk '/g_tap\\\[1\\\]\.u_tap\.table_address/ && !moved { match($$0, /PLACED \( [0-9]+ [0-9]+/); \
		split(substr($$0, RSTART, RLENGTH), place, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "PLACED ( " place[3] " " (place[4] - 200000) substr($$0, RSTART + RLENGTH); moved = 1 } \
		{ print }' $< > $(BUILD)/checks/band.def
	! cmp -s $< $(BUILD)/checks/band.def
	! CHECK_LAYOUT=$(BUILD)/checks/band.def $(call router_command,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan_band.log)
	grep -F "FAIL pin-register bands" $(LOGS)/check_floorplan_band.log

# Spare cells and the revision field
# The check reads the final DEF, or another given as SPARE_DEF, and expects the revision byte that
# the RTL's defines set.
SPARE_DEF ?= $(FINAL_DEF)
SPARE_REVISION = $(patsubst HELENIUM_DPD_REVISION=%,%,$(filter HELENIUM_DPD_REVISION=%,$(RTL_DEFINES)))
SPARE_CHECK = python3 scripts/check_spare_cells.py --revision $(SPARE_REVISION)
SPARE_BAD := $(BUILD)/checks/spare_cells

.PHONY: check-spare-cells check-spare-cells-fails
check-spare-cells: $(SPARE_DEF)
	$(SPARE_CHECK) $(SPARE_DEF)

# The same check must fail with bit 2 wired to its other tie cell, with one spare multiplexer
# taken out, and without the NETS section.
check-spare-cells-fails: $(SPARE_DEF)
	@mkdir -p $(SPARE_BAD)
	sed -e 's/( u_revision_field\.bit2_low L_LO )/( flipped )/' \
		-e 's/( u_revision_field\.bit2_high L_HI )/( u_revision_field.bit2_low L_LO )/' \
		-e 's/( flipped )/( u_revision_field.bit2_high L_HI )/' $(SPARE_DEF) > $(SPARE_BAD)/flipped.def
	! $(SPARE_CHECK) $(SPARE_BAD)/flipped.def > $(SPARE_BAD)/flipped.log
	grep -F "FAIL revision field reads" $(SPARE_BAD)/flipped.log
	awk '/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } /^ *- u_spare_cells\.group5_mux0 / { next } \
		{ gsub(/\( u_spare_cells\.group5_mux0 [A-Z0-9_]+ \)/, "") } { print }' $(SPARE_DEF) > $(SPARE_BAD)/removed.def
	! $(SPARE_CHECK) $(SPARE_BAD)/removed.def > $(SPARE_BAD)/removed.log
	grep -F "FAIL 47 spare mux cells" $(SPARE_BAD)/removed.log
	sed '/^NETS /,/^END NETS/d' $(SPARE_DEF) > $(SPARE_BAD)/no_nets.def
	! $(SPARE_CHECK) $(SPARE_BAD)/no_nets.def > $(SPARE_BAD)/no_nets.log
	grep -F "no NETS section" $(SPARE_BAD)/no_nets.log

# Equivalence of the last netlist of the flow with the RTL
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(PLACED_NETLIST)

$(EQUIV_DIR)/reference.v: $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	$(call reference_command,$@) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

equiv: $(EQUIV_DIR)/reference.v $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(EQUIV_JOB) $(EQUIV_DIR)/run $(EQUIV_DIR)/reference.v $(EQUIV_NETLIST) $(SYNTH_DIR)/stages \
		$(STDCELL_LIB) $(SRAM_LIBS) > /dev/null
	$(call equiv_command,$(EQUIV_DIR)/run/job.yaml) > $(abspath $(EQUIV_DIR))/equiv.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@$(EQUIV_RESULT_FILTER) $(EQUIV_DIR)/equiv.log

# The final netlists against the same RTL, as CI proves the placed one
.PHONY: equiv-final
equiv-final: $(BUILD)/final/$(DESIGN).gds
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final/$(DESIGN).v EQUIV_DIR=$(BUILD)/equiv_final

# Sign-off runs
EARLY_DEF ?= $(PLACED_DEF)

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DEF)

ci-flow: check-placed

# Final views
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v

$(FINAL_GDS): $(finish_CHECKPOINT) flow/merge_gds.py
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/merge_gds.py > $(LOGS)/merge_gds.log 2>&1 || { tail -20 $(LOGS)/merge_gds.log; exit 1; }
	python3 scripts/power_sources.py $(FINAL_DEF) $(FINAL_DIR)/power.toml

.PHONY: gds
gds: $(FINAL_GDS)

# The README's pictures: each configuration's final layout, scaled down
.PHONY: picture
picture: $(FINAL_GDS)
	magick $(BUILD)/reports/6_final.png -strip -resize 640x -colors 256 doc/images/layout_$(CONFIG).png

# Hand-off views
include views.mk

# Checks of our own beside the sign-off command
# The three-tap part adds the check of its spare cells and revision field.
CHECK_BUILD := $(BUILD)
CHECK_SIGNOFF_NAME := $(SIGNOFF_NAME)
CHECK_SDC_DIR := $(CONSTRAINTS_DIR)
REVISION_CHECKS := gate-reset-fabric $(if $(filter $(DESIGN)_taps3_rev5,$(CONFIG)),check-spare-cells)
CHECK_FINAL := $(CHECK_BUILD)/final
CHECK_GDS := $(CHECK_FINAL)/$(DESIGN).gds
CHECK_DEF := $(CHECK_FINAL)/$(DESIGN).def
CHECK_NETLIST := $(CHECK_FINAL)/$(DESIGN).v
CHECKS_DIR := $(CHECK_BUILD)/checks
CHECK_OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
.PHONY: reset-xcheck reset-xcheck-netlist scan-shift-sim clock-slew tm2-spacing utilization hold-buffers project-checks

reset-xcheck:
	RESET_XCHECK_DEFINES="$(RTL_DEFINES)" scripts/reset_xcheck.sh $(BUILD)/checks/reset_rtl $(RTL_FILE_LIST) -- $(call reset_xcheck_command,$(BUILD)/checks/reset_rtl/files.f)

reset-xcheck-netlist: $(CHECK_GDS)
	scripts/reset_xcheck.sh $(CHECKS_DIR)/reset_netlist $(CHECK_NETLIST) -- $(call reset_xcheck_netlist_command,$(CHECKS_DIR)/reset_netlist/files.f)

scan-shift-sim: $(CHECK_GDS)
	python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --order $(SCAN_ORDER) --work $(CHECKS_DIR)/scan_shift --threads $(THREADS)

clock-slew: $(CHECK_GDS)
	CLOCK_SLEW_DEF=$(CHECK_DEF) CLOCK_SLEW_SPEF_DIR=build/signoff/$(CHECK_SIGNOFF_NAME)/parasitics \
		CLOCK_SLEW_SDC_DIR=$(CHECK_SDC_DIR) $(CHECK_OPENROAD) scripts/clock_slew.tcl

tm2-spacing: $(CHECK_GDS)
	$(PYTHON_EXE) scripts/tm2_spacing.py $(CHECK_GDS)

utilization: $(CHECK_GDS)
	UTILIZATION_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/utilization.tcl

hold-buffers: $(CHECK_GDS)
	HOLD_BUFFERS_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/hold_buffers.tcl

# Worst setup and hold paths with their places, for the run record. They are timed on the
# sign-off's parasitics, so the rule builds nothing and runs after the sign-off.
.PHONY: worst-paths worst-paths-fails
WORST_PATHS = WORST_PATHS_DEF=$(CHECK_DEF) WORST_PATHS_SDC_DIR=$(CHECK_SDC_DIR) $(CHECK_OPENROAD) scripts/worst_paths.tcl
WORST_PATHS_BAD := $(CHECKS_DIR)/worst_paths_bad

worst-paths:
	WORST_PATHS_SPEF_DIR=build/signoff/$(CHECK_SIGNOFF_NAME)/parasitics WORST_PATHS_OUT=$(CHECKS_DIR)/worst_paths.rst $(WORST_PATHS)

# The same run must fail without parasitics and with the first net cut out of the SPEF.
worst-paths-fails:
	@mkdir -p $(WORST_PATHS_BAD)
	! WORST_PATHS_SPEF_DIR=$(WORST_PATHS_BAD)/none WORST_PATHS_OUT=$(WORST_PATHS_BAD)/table.rst $(WORST_PATHS)
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
		build/signoff/$(CHECK_SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef > $(WORST_PATHS_BAD)/slow_1p08V_125C.spef
	! WORST_PATHS_SPEF_DIR=$(WORST_PATHS_BAD) WORST_PATHS_OUT=$(WORST_PATHS_BAD)/table.rst $(WORST_PATHS)

# The testbench's reset_fabric run on the final netlist
.PHONY: gate-reset-fabric
GATE_RESET_FABRIC_RUN = +test=reset_fabric +seed=1 +period_ns=$(PERIOD_NS)
GATE_RESET_FABRIC = GATE_BENCH_DESIGN=$(DESIGN_JSON) scripts/gate_bench.sh

gate-reset-fabric: $(CHECK_GDS)
	$(GATE_RESET_FABRIC) $(CHECKS_DIR)/gate_reset_fabric $(CHECK_NETLIST) $(GATE_RESET_FABRIC_RUN) \
		-- $(call gate_bench_command,$(CHECKS_DIR)/gate_reset_fabric/files.f)

project-checks: reset-xcheck reset-xcheck-netlist scan-shift-sim clock-slew tm2-spacing utilization hold-buffers $(REVISION_CHECKS)

# Release with both resets
# test=reset_fabric sweeps the release of both resets over the clocks' phases from design
# revision 2 on, and skips the sweep on revision 1, whose bridge can serve a transfer twice
# there (design review, DR-23). The sweep forced on the bench of design revision 1, built from
# the same RTL with the revision's define at 1, must fail.
.PHONY: reset-sweep reset-sweep-fails
RESET_SWEEP_RUN = +test=reset_fabric +reset_sweep +period_ns=$(PERIOD_NS)
REVISION_1_TEST_DIR := $(BUILD)/test_revision_1

reset-sweep:
	@test -x $(TEST_DIR)/verilator/bench || { echo "$(TEST_DIR)/verilator/bench is missing: make test CONFIG=$(CONFIG)"; exit 1; }
	$(TEST_DIR)/verilator/bench $(RESET_SWEEP_RUN) > $(BUILD)/reset_sweep.log 2>&1; \
	status=$$?; failed=0; log=$(BUILD)/reset_sweep.log; plusargs="$(RESET_SWEEP_RUN)"; $(call bench_verdict,verilator); exit $$failed

reset-sweep-fails:
	$(MAKE) bench-build TEST_DIR=$(REVISION_1_TEST_DIR) BENCH_REVISION=1
	@mkdir -p $(BUILD)/checks
	$(REVISION_1_TEST_DIR)/verilator/bench $(RESET_SWEEP_RUN) > $(BUILD)/checks/reset_sweep_revision_1.log 2>&1 || true
	grep -q "BENCH FAIL" $(BUILD)/checks/reset_sweep_revision_1.log
	test "$$(grep -v '^- ' $(BUILD)/checks/reset_sweep_revision_1.log | tail -n 1)" != "BENCH PASS"

# Both parts keep release 1.0's pins in names, edges and sequence.
.PHONY: check-pin-order check-pin-order-fails
RELEASE_PIN_ORDER := doc/pin_order.txt
BUILT_PIN_ORDER := $(BUILD)/views/$(DESIGN).pin_order.txt

check-pin-order: $(BUILD)/views/SHA256SUMS scripts/compare_pin_order.py
	python3 scripts/compare_pin_order.py $(RELEASE_PIN_ORDER) $(BUILT_PIN_ORDER)

# The same check must fail with two neighbouring pins of the west edge swapped.
check-pin-order-fails: $(BUILD)/views/SHA256SUMS scripts/compare_pin_order.py
	@mkdir -p $(BUILD)/checks
	awk '$$1 == "west" && ++count == 2 { held = $$0; next } { print } count == 3 && !done { print held; done = 1 }' \
		$(BUILT_PIN_ORDER) > $(BUILD)/checks/pin_order_swapped.txt
	! cmp -s $(BUILT_PIN_ORDER) $(BUILD)/checks/pin_order_swapped.txt
	! python3 scripts/compare_pin_order.py $(RELEASE_PIN_ORDER) $(BUILD)/checks/pin_order_swapped.txt

# Each part's sign-off run comes ahead of its own checks, since the clock-slew check and the
# worst-path tables read its parasitics. The testbenches, the checks of the views, the
# equivalence proof of the final netlist and each own check's failing case follow. The two parts
# share no build, so make signoff of the two-tap part starts the three-tap part's beside its own,
# and prints the three-tap part's output when both have ended.
SIGNOFF_FLAGS ?=
# The layouts repeat exactly only at a fixed THREADS; the sign-off's own job count may differ.
SIGNOFF_JOBS ?= $(THREADS)
TAPS3_SIGNOFF_LOG := build/logs/signoff_$(DESIGN)_taps3_rev5.log
FAILING_CASES := check-views-fails worst-paths-fails check-floorplan-fails check-pin-order-fails reset-sweep-fails \
	test-engine-fails test-capture-fails $(if $(filter $(DESIGN)_taps3_rev5,$(CONFIG)),check-spare-cells-fails)

.PHONY: signoff-part
signoff-part: $(FINAL_GDS) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths || status=1; \
	$(MAKE) test && $(MAKE) test-engine && $(MAKE) test-capture || status=1; \
	$(MAKE) -k test-capture-synth test-capture-final || status=1; \
	$(MAKE) -k equiv-final check-views check-floorplan check-pin-order $(FAILING_CASES) || status=1; \
	$(MAKE) reset-sweep || status=1; \
	exit $$status

ifeq ($(CONFIG),$(DESIGN)_rev5)
signoff:
	@mkdir -p build/logs
	status=0; \
	{ $(MAKE) signoff CONFIG=$(DESIGN)_taps3_rev5 > $(TAPS3_SIGNOFF_LOG) 2>&1; echo $$? > $(TAPS3_SIGNOFF_LOG).status; } & \
	$(MAKE) signoff-part || status=1; \
	wait; \
	echo "== make signoff CONFIG=$(DESIGN)_taps3_rev5, run beside the two-tap part's"; \
	cat $(TAPS3_SIGNOFF_LOG); \
	test "$$(cat $(TAPS3_SIGNOFF_LOG).status)" = 0 || status=1; \
	exit $$status
else
signoff: signoff-part
endif

# Capture testbench
include tests/capture_bench/capture_bench.mk

clean:
	rm -rf $(BUILD) build/ci
