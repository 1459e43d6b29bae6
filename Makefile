# Helenium-DPD build, from RTL to the sign-off run

DESIGN := helenium_dpd
THREADS ?= 4

# Configurations
# Release 1.0 takes the RTL's defaults of two taps and design revision 1, and its ECO revision
# starts from its layout. The three-tap derivative sets three taps and revision 2 by the
# RTL's macros, and has its own constraints, design description and
# sign-off configuration, and the layout scripts look its outline up by CONFIG.
# Revision 2 of the two-tap part is a patch on the ECO revision's layout, under the ECO's
# constraints. It is synthesized only as the reference of its proofs, with release 1.0's
# operator choices, and its layout scripts run under release 1.0's name.
CONFIG ?= $(DESIGN)
ifeq ($(CONFIG),$(DESIGN))
TAPS :=
CONSTRAINTS_DIR := constraints
DESIGN_JSON := design.json
RTL_DEFINES :=
SIGNOFF_NAME := $(DESIGN)
else ifeq ($(CONFIG),$(DESIGN)_taps3)
TAPS := 3
CONSTRAINTS_DIR := constraints/$(CONFIG)
DESIGN_JSON := designs/$(CONFIG).json
RTL_DEFINES := HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=2
SIGNOFF_NAME := $(CONFIG)
else ifeq ($(CONFIG),$(DESIGN)_rev2)
TAPS :=
CONSTRAINTS_DIR := eco
DESIGN_JSON := designs/$(CONFIG).json
RTL_DEFINES := HELENIUM_DPD_REVISION=2
SIGNOFF_NAME := $(DESIGN)-rev2
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev3)
TAPS := 3
CONSTRAINTS_DIR := constraints/$(CONFIG)
DESIGN_JSON := designs/$(CONFIG).json
RTL_DEFINES := HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=3
SIGNOFF_NAME := $(CONFIG)
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev4)
TAPS := 3
CONSTRAINTS_DIR := constraints/$(DESIGN)_taps3_rev3
DESIGN_JSON := designs/$(CONFIG).json
RTL_DEFINES := HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=4
SIGNOFF_NAME := $(CONFIG)
else
$(error CONFIG is $(CONFIG), expected $(DESIGN), $(DESIGN)_taps3, $(DESIGN)_rev2, $(DESIGN)_taps3_rev3 or $(DESIGN)_taps3_rev4)
endif
BUILD := build/$(CONFIG)
ECO_BUILD := build/$(DESIGN)_eco
LAYOUT_CONFIG := $(if $(filter $(DESIGN)_rev2,$(CONFIG)),$(DESIGN),$(if $(filter $(DESIGN)_taps3_rev4,$(CONFIG)),$(DESIGN)_taps3_rev3,$(CONFIG)))
SCAN_ORDER := build/$(LAYOUT_CONFIG)/scan_order.txt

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

# Revision 4 of the three-tap part
# Its RTL is revision 3's with eco/rev4_rtl.patch applied to copies of the units that it changes,
# which make writes into the build folder. Its file list is revision 3's with those copies.
REV4_RTL_DIR := build/$(DESIGN)_taps3_rev4/rtl
REV4_PATCHED := dpd_capture.sv dpd_spare_cells.sv helenium_dpd.sv
REV4_FILE_LIST := $(REV4_RTL_DIR)/files.f

$(REV4_FILE_LIST): rtl/rev3/files.f eco/rev4_rtl.patch $(addprefix rtl/rev3/,$(REV4_PATCHED))
	rm -rf $(REV4_RTL_DIR)
	@mkdir -p $(REV4_RTL_DIR)
	cp $(addprefix rtl/rev3/,$(REV4_PATCHED)) $(REV4_RTL_DIR)/
	cd $(REV4_RTL_DIR) && patch -s -p0 < $(abspath eco/rev4_rtl.patch)
	sed $(foreach file,$(REV4_PATCHED),-e 's|^rtl/rev3/$(file)$$|$(REV4_RTL_DIR)/$(file)|') rtl/rev3/files.f > $@
	test "$$(grep -c '^$(REV4_RTL_DIR)/' $@)" -eq $(words $(REV4_PATCHED))

.PHONY: rev4-rtl
rev4-rtl: $(REV4_FILE_LIST)

# Sources and constraints
RTL_FILE_LIST := $(if $(filter $(DESIGN)_taps3_rev3,$(CONFIG)),rtl/rev3/files.f,$(if $(filter $(DESIGN)_taps3_rev4,$(CONFIG)),$(REV4_FILE_LIST),rtl/files.f))
RTL_FILES = $(shell sed -e 's|//.*||' -e '/^\s*+/d' -e '/^\s*-/d' $(RTL_FILE_LIST) 2>/dev/null)
FUNC_SDC := $(CONSTRAINTS_DIR)/$(DESIGN).func.sdc
SCAN_SDC := $(CONSTRAINTS_DIR)/$(DESIGN).scan_shift.sdc
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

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
TEST_DIR := $(if $(filter $(DESIGN),$(CONFIG)),build/test,$(BUILD)/test)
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
# and flop cells that revision 3 instantiates for its revision field and spare cells.
TEST_MODELS := $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
	tb/models/sg13g2_slgcp_1.sv \
	$(if $(filter $(DESIGN)_taps3_rev3 $(DESIGN)_taps3_rev4,$(CONFIG)),tests/models/sg13g2_cells.sv)
RTL_COPY := $(if $(filter $(DESIGN)_taps3_rev4,$(CONFIG)),$(REV4_FILE_LIST))

test: $(RTL_COPY)
	@mkdir -p $(TEST_DIR)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(TEST_MODELS); $(call bench_field,$(BENCH_LIST)); } > $(TEST_DIR)/files.f
	@$(call bench_field,"\n".join(b["plusargs"] or [""])) > $(TEST_DIR)/runs.txt
	verilator --binary --timing $(VERILATOR_OPTIONS) -j $(THREADS) --top-module $(BENCH_TOP) \
		-Mdir $(TEST_DIR)/verilator -o bench -f $(TEST_DIR)/files.f > $(TEST_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(TEST_DIR)/verilator.log; exit 1; }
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

# Engine testbench
# The runs of tests/engine_bench in Verilator and in the four-state simulator, with the test
# target's models and options. The bench replaces the main bench on the list. ENGINE_RUNS can
# pick runs, each a quoted string of plusargs, such as ENGINE_RUNS='"+test=continuous"'.
ENGINE_TEST_DIR ?= $(BUILD)/test_engine
ENGINE_ADAPT ?=
ENGINE_BENCH_LIST = "\n".join([("$(ENGINE_ADAPT)" if "$(ENGINE_ADAPT)" and f.endswith("/dpd_adapt.sv") else f) for f in d["files"]] \
	+ ["+incdir+" + i for i in d["inc"]] \
	+ ["+define+" + m for m in d.get("defines", [])] \
	+ ["tb/dpd_model_pkg.sv", "tests/engine_bench/helenium_dpd_engine_tb.sv"] \
	+ (["--timescale " + b["timescale"]] if b.get("timescale") else []))

.PHONY: test-engine
test-engine: BENCH_TOP := helenium_dpd_engine_tb
test-engine: $(RTL_COPY)
	@mkdir -p $(ENGINE_TEST_DIR)
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(TEST_MODELS); $(call bench_field,$(ENGINE_BENCH_LIST)); } > $(ENGINE_TEST_DIR)/files.f
	VERILATOR_OPTIONS='$(VERILATOR_OPTIONS)' SIMULATE_COMMAND='$(call simulate_command,$(ENGINE_TEST_DIR)/files.f,)' \
		THREADS=$(THREADS) tests/engine_bench/run.sh $(ENGINE_TEST_DIR) $(ENGINE_TEST_DIR)/files.f $(PERIOD_NS) $(ENGINE_RUNS)

# The testbench's runs on revision 3 with its revision field at 2, which changes only the field's
# tie connections: the field read through the ID register follows its ties.
.PHONY: test-revision-2
test-revision-2:
	$(MAKE) test TEST_DIR=$(BUILD)/test_revision_2 BENCH_REVISION=2

# The engine testbench must fail its stop runs on a copy of the engine whose fetch flag stays set
# when a fit starts, as behind a gate that stays shut. The main testbench's runs pass on that fault.
ENGINE_FAULT_DIR := $(BUILD)/checks/engine_fault

.PHONY: test-engine-fails
test-engine-fails:
	@rm -rf $(ENGINE_FAULT_DIR)
	@mkdir -p $(ENGINE_FAULT_DIR)
	patch -s -o "$$(realpath $(ENGINE_FAULT_DIR))/dpd_adapt.sv" rtl/rev3/dpd_adapt.sv tests/faults/engine_gate_shut.patch
	! $(MAKE) test-engine ENGINE_TEST_DIR=$(ENGINE_FAULT_DIR)/run ENGINE_ADAPT=$(ENGINE_FAULT_DIR)/dpd_adapt.sv \
		> $(ENGINE_FAULT_DIR)/run.log 2>&1
	test "$$(grep -c '^FAIL .*+test=stop_fit' $(ENGINE_FAULT_DIR)/run.log)" -eq 6

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SYNTH_DIR
# Synthesis reads constraints only in their own folder, so the derivative's, which source
# release 1.0's from the folder above, can't be read there. It takes release 1.0's instead,
# because the two differ only in hold uncertainty and transition limit, which the layout repairs.
export SYNTH_SDC := constraints/$(DESIGN).func.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
export DONT_USE_CELLS := $(SYNTH_DONT_USE)

# Revision 2 of the two-tap part takes release 1.0's operator choices, so that its proofs
# against the layout pair the same operators.
ifeq ($(CONFIG),$(DESIGN)_rev2)
export SYNTH_LIKE := build/$(DESIGN)/synth/choices.txt

$(SYNTH_LIKE): FORCE
	$(MAKE) synth CONFIG=$(DESIGN)
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev4)
# Revision 4 of the three-tap part takes revision 3's operator choices in the same way.
export SYNTH_LIKE := build/$(DESIGN)_taps3_rev3/synth/choices.txt

$(SYNTH_LIKE): FORCE
	$(MAKE) synth CONFIG=$(DESIGN)_taps3_rev3
else
export SYNTH_LIKE :=
endif

$(STAMPS)/synth.sha: $(SYNTH_LIKE) $(RTL_COPY) FORCE
	$(call stamp,$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(SYNTH_LIKE),\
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

ifeq ($(filter $(DESIGN)_rev2 $(DESIGN)_taps3_rev4,$(CONFIG)),)
$(foreach entry,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(call stage_field,$(entry),1),$(call stage_field,$(entry),2),$(call stage_field,$(entry),3),$(call stage_field,$(entry),4),$(call stage_field,$(entry),5))))
endif

# Revision 4 of the three-tap part has no layout stages of its own: its final database is revision
# 3's changed in metal.
ifeq ($(CONFIG),$(DESIGN)_taps3_rev4)
finish_CHECKPOINT := $(BUILD)/final/$(DESIGN).odb
endif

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
SPARE_PLAN := $(if $(filter $(DESIGN)_taps3_rev4,$(CONFIG)),eco/rev4_plan.tcl)
SPARE_CHECK = python3 scripts/check_spare_cells.py --revision $(SPARE_REVISION) $(if $(SPARE_PLAN),--used $(SPARE_PLAN))
SPARE_BAD := $(BUILD)/checks/spare_cells

.PHONY: check-spare-cells check-spare-cells-fails
check-spare-cells: $(SPARE_DEF)
	$(SPARE_CHECK) $(SPARE_DEF)

# The same check must fail with bit 2 wired to its other tie cell, with one spare multiplexer
# taken out, and without the NETS section, and for revision 4 with a used cell left off the plan.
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
ifneq ($(SPARE_PLAN),)
	grep -v 'u_spare_cells\.group23_mux0 ' $(SPARE_PLAN) > $(SPARE_BAD)/plan.tcl
	! cmp -s $(SPARE_PLAN) $(SPARE_BAD)/plan.tcl
	! python3 scripts/check_spare_cells.py --revision $(SPARE_REVISION) --used $(SPARE_BAD)/plan.tcl $(SPARE_DEF) \
		> $(SPARE_BAD)/unlisted.log
	grep -F "FAIL u_spare_cells.group23_mux0 drives a net, and the plan does not use the cell" $(SPARE_BAD)/unlisted.log
endif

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
.PHONY: equiv-eco equiv-final
equiv-eco: $(ECO_BUILD)/final/$(DESIGN).gds
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_BUILD)/final/$(DESIGN).v EQUIV_DIR=$(ECO_BUILD)/equiv

equiv-final: $(BUILD)/final/$(DESIGN).gds
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/final/$(DESIGN).v EQUIV_DIR=$(BUILD)/equiv_final

# Equivalence of revision 3's units with revision 2
# Every unit is built at the three-tap derivative's parameters. Revision 3 splits the capture's
# one write gate of revision 2 into five, so the capture is compared from every power-up without
# pairing registers. The rebuild's tidied level decode differs only for a product count that no
# run reaches, so the rebuild is compared from the reset, and the engine that holds it register
# by register with that decode as in revision 2.
EQUIV_UNITS ?= dpd_chan_delay dpd_interp dpd_nco_mixer dpd_precorrector dpd_capture \
	dpd_update_divider dpd_table_rebuild dpd_basis dpd_complex_mac dpd_adapt
EQUIV_UNITS_DIR ?= build/$(DESIGN)_taps3_rev3/equiv_units
EQUIV_UNITS_SETTINGS = EQUIV_GOLDEN_FILES=rtl/files.f \
	EQUIV_GOLDEN_DEFINES="HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=2" \
	EQUIV_REVISED_FILES=rtl/rev3/files.f \
	EQUIV_REVISED_DEFINES="HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=3" \
	EQUIV_UNIT_PARAMETERS="dpd_precorrector:TAPS=3 dpd_adapt:TAPS=3 dpd_basis:TAPS=3 dpd_complex_mac:TERMS=9" \
	EQUIV_UNPAIRED_UNITS=dpd_capture \
	EQUIV_FROM_RESET_UNITS=dpd_table_rebuild \
	EQUIV_OLD_DECODE_UNITS=dpd_adapt \
	EQUIV_TEST_PORTS="test_enable scan_enable" \
	EQUIV_PERIOD_NS=$(PERIOD_NS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

.PHONY: equiv-units equiv-units-fails
equiv-units:
	$(EQUIV_UNITS_SETTINGS) tools/equiv_units.sh $(EQUIV_UNITS_DIR) $(EQUIV_UNITS)

# The proof against revision 2 must find the NCO mixer's sample gate opened one cycle late.
equiv-units-fails:
	! $(EQUIV_UNITS_SETTINGS) tools/equiv_units.sh --fault late-sample-gate $(EQUIV_UNITS_DIR)/fault dpd_nco_mixer
	grep -q "^dpd_nco_mixer revision-2 differs " $(EQUIV_UNITS_DIR)/fault/summary.txt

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

ifneq ($(CONFIG),$(DESIGN)_rev2)
$(FINAL_GDS): $(finish_CHECKPOINT) flow/merge_gds.py
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/merge_gds.py > $(LOGS)/merge_gds.log 2>&1 || { tail -20 $(LOGS)/merge_gds.log; exit 1; }
	python3 scripts/power_sources.py $(FINAL_DEF) $(FINAL_DIR)/power.toml
endif

.PHONY: gds
gds: $(FINAL_GDS)

# ECO rounds
# One repair round in each mode on a routed database, then the base revision's finish script
# and GDS merge. The shift round writes its checkpoint under the name that the finish script
# reads. $(1) is the build folder, $(2) the database that the rounds start from.
ECO_FUNC_SDC := eco/$(DESIGN).func.sdc
ECO_SCAN_SDC := eco/$(DESIGN).scan_shift.sdc

define eco_rounds
$(1)_ENVIRONMENT = CONFIG=$(DESIGN) RESULTS_DIR=$(1) SDC_FILE=$(ECO_FUNC_SDC) SCAN_SDC_FILE=$(ECO_SCAN_SDC)

$(1)/stamps/eco_func.sha: $(2) FORCE
	$$(call stamp,$(2) eco/eco_round.tcl $(ECO_FUNC_SDC) constraints/$(DESIGN).func.sdc $$(FLOW_SETTINGS))

$(1)/5_eco_func.odb: $(1)/stamps/eco_func.sha
	@echo "== eco_func in $(1)"
	@mkdir -p $(1)/logs
	@rm -f $$@
	$$($(1)_ENVIRONMENT) ECO_MODE=func ECO_INPUT=$(2) ECO_OUTPUT=$$@ \
		$$(call router_command,eco/eco_round.tcl,$(1)/logs/eco_func.log) > /dev/null \
		|| { tail -30 $(1)/logs/eco_func.log; exit 1; }

$(1)/stamps/eco_shift.sha: $(1)/5_eco_func.odb FORCE
	$$(call stamp,$(1)/5_eco_func.odb eco/eco_round.tcl $(ECO_SCAN_SDC) constraints/$(DESIGN).scan_shift.sdc $$(FLOW_SETTINGS))

$(1)/5_shift_fix.odb: $(1)/stamps/eco_shift.sha
	@echo "== eco_shift in $(1)"
	@rm -f $$@
	$$($(1)_ENVIRONMENT) ECO_MODE=scan_shift ECO_INPUT=$(1)/5_eco_func.odb ECO_OUTPUT=$$@ \
		$$(call router_command,eco/eco_round.tcl,$(1)/logs/eco_shift.log) > /dev/null \
		|| { tail -30 $(1)/logs/eco_shift.log; exit 1; }

$(1)/stamps/eco_finish.sha: $(1)/5_shift_fix.odb FORCE
	$$(call stamp,$(1)/5_shift_fix.odb flow/finish.tcl $(ECO_FUNC_SDC) $$(FLOW_SETTINGS))

$(1)/final/$(DESIGN).odb: $(1)/stamps/eco_finish.sha
	@echo "== eco_finish in $(1)"
	@rm -f $$@
	$$($(1)_ENVIRONMENT) $$(call router_command,flow/finish.tcl,$(1)/logs/finish.log) > /dev/null \
		|| { tail -30 $(1)/logs/finish.log; exit 1; }

$(1)/final/$(DESIGN).gds: $(1)/final/$(DESIGN).odb flow/merge_gds.py
	RESULTS_DIR=$(1) $(PYTHON_EXE) flow/merge_gds.py > $(1)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(1)/logs/merge_gds.log; exit 1; }
	python3 scripts/power_sources.py $(1)/final/$(DESIGN).def $(1)/final/power.toml
endef

# ECO revision
# It starts from the base revision's final database. No RTL or test change is needed, so
# eco/ holds no patch for it.
ECO_START := build/$(DESIGN)/final/$(DESIGN).odb

ifeq ($(CONFIG),$(DESIGN))
$(eval $(call eco_rounds,$(ECO_BUILD),$(ECO_START)))

.PHONY: eco
eco: $(ECO_BUILD)/final/$(DESIGN).gds
endif

# Revision 2 of the two-tap part
# The patch of eco/rev2_patch.tcl on the ECO revision's final database, then an ECO round
# in each mode, as for the ECO revision
ifeq ($(CONFIG),$(DESIGN)_rev2)
REV2_START := $(ECO_BUILD)/final/$(DESIGN).odb
finish_CHECKPOINT := $(BUILD)/final/$(DESIGN).odb

$(REV2_START): FORCE
	$(MAKE) eco CONFIG=$(DESIGN)

$(STAMPS)/rev2_patch.sha: $(REV2_START) FORCE
	$(call stamp,$(REV2_START) eco/rev2_patch.tcl $(ECO_FUNC_SDC) constraints/$(DESIGN).func.sdc $(FLOW_SETTINGS))

$(BUILD)/5_rev2_patch.odb: $(STAMPS)/rev2_patch.sha
	@echo "== rev2_patch"
	@mkdir -p $(LOGS)
	@rm -f $@
	CONFIG=$(DESIGN) PATCH_INPUT=$(REV2_START) PATCH_OUTPUT=$@ \
		$(call router_command,eco/rev2_patch.tcl,$(LOGS)/rev2_patch.log) > /dev/null \
		|| { tail -30 $(LOGS)/rev2_patch.log; exit 1; }

$(eval $(call eco_rounds,$(BUILD),$(BUILD)/5_rev2_patch.odb))

.PHONY: rev2-patch
rev2-patch: $(BUILD)/5_rev2_patch.odb
endif

# Revision 4 of the three-tap part
# A metal-only change of revision 3's final layout: eco/rev4_capture_metal.tcl connects the spare
# cells that eco/rev4_plan.tcl names and routes the changed nets. The plan is generated by
# eco/rev4_plan.py from a listing of revision 3's database (make rev4-plan), and its mapping
# report gives the new nets' lengths, transitions and paths before any change (make rev4-map).
ifeq ($(CONFIG),$(DESIGN)_taps3_rev4)
REV3_BUILD := build/$(DESIGN)_taps3_rev3
REV3_FINAL := $(REV3_BUILD)/final/$(DESIGN).odb
REV4_INPUTS := eco/rev4_capture_metal.tcl eco/rev4_apply.tcl eco/rev4_plan.tcl tools/eco_net_layers.tcl
REV4_ENVIRONMENT := CONFIG=$(LAYOUT_CONFIG) RESULTS_DIR=$(BUILD)

$(REV3_FINAL): FORCE
	$(MAKE) gds CONFIG=$(DESIGN)_taps3_rev3

$(STAMPS)/rev4_metal.sha: $(REV3_FINAL) FORCE
	$(call stamp,$(REV3_FINAL) $(REV4_INPUTS) $(FUNC_SDC) $(FLOW_SETTINGS))

$(finish_CHECKPOINT): $(STAMPS)/rev4_metal.sha
	@echo "== rev4_metal"
	@mkdir -p $(LOGS)
	@rm -f $@
	$(REV4_ENVIRONMENT) ECO_INPUT=$(REV3_FINAL) \
		$(call router_command,eco/rev4_capture_metal.tcl,$(LOGS)/rev4_metal.log) > /dev/null \
		|| { tail -30 $(LOGS)/rev4_metal.log; exit 1; }
	@grep "^rev4 metal:" $(LOGS)/rev4_metal.log

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_DIR)/$(DESIGN).spef: $(finish_CHECKPOINT)
	@test -f $@ || { echo "eco/rev4_capture_metal.tcl wrote no $@"; exit 1; }

.PHONY: rev4-metal rev4-dump rev4-plan rev4-map check-operator-choices check-operator-choices-fails
rev4-metal: $(finish_CHECKPOINT)

# Every operator of revision 3's synthesis is built with the same choice in revision 4's, so that
# the proofs against the changed layout pair the same multipliers and adders. The check must fail
# on a copy of revision 3's choices with one choice changed.
REV3_CHOICES := $(REV3_BUILD)/synth/choices.txt
CHOICES_BAD := $(BUILD)/checks/choices
choices_missing = comm -23 <(sort $(1)) <(sort $(SYNTH_DIR)/choices.txt)

check-operator-choices: $(SYNTH_NETLIST)
	@test -s $(REV3_CHOICES) && test -s $(SYNTH_DIR)/choices.txt
	@echo "$$(wc -l < $(REV3_CHOICES)) operator choices in revision 3, $$(wc -l < $(SYNTH_DIR)/choices.txt) in revision 4"
	test -z "$$($(call choices_missing,$(REV3_CHOICES)))"

check-operator-choices-fails: $(SYNTH_NETLIST)
	@mkdir -p $(CHOICES_BAD)
	awk 'NR == 1 { $$3 = $$3 + 1 } { print }' $(REV3_CHOICES) > $(CHOICES_BAD)/choices.txt
	! cmp -s $(REV3_CHOICES) $(CHOICES_BAD)/choices.txt
	test -n "$$($(call choices_missing,$(CHOICES_BAD)/choices.txt))"

# The plan again from revision 3's database, which must equal the committed one
REV4_DUMP := $(BUILD)/map/rev4_dump.txt
REV4_VARIANT := upper_registered

rev4-dump: $(REV3_FINAL)
	@mkdir -p $(BUILD)/map
	$(REV4_ENVIRONMENT) ECO_INPUT=$(REV3_FINAL) REV4_DUMP=$(REV4_DUMP) \
		$(call router_command,eco/rev4_dump.tcl,$(BUILD)/map/rev4_dump.log) > /dev/null

rev4-plan: rev4-dump
	python3 eco/rev4_plan.py $(REV4_DUMP) $(REV4_VARIANT) $(BUILD)/map/rev4_plan.tcl
	cmp eco/rev4_plan.tcl $(BUILD)/map/rev4_plan.tcl

# Mapping of a plan on revision 3's database, read only: REV4_VARIANT picks the plan, which is
# generated again for any variant but the committed one.
rev4-map: rev4-dump
	@mkdir -p $(BUILD)/map/$(REV4_VARIANT)
	python3 eco/rev4_plan.py $(REV4_DUMP) $(REV4_VARIANT) $(BUILD)/map/$(REV4_VARIANT)/plan.tcl
	$(REV4_ENVIRONMENT) RESULTS_DIR=$(BUILD)/map/$(REV4_VARIANT) ECO_INPUT=$(REV3_FINAL) \
		REV4_PLAN=$(BUILD)/map/$(REV4_VARIANT)/plan.tcl REV4_MAP_REPORT=$(BUILD)/map/$(REV4_VARIANT)/map.rpt \
		$(call router_command,eco/rev4_map.tcl,$(BUILD)/map/$(REV4_VARIANT)/map.log) > /dev/null
	grep "^rev4 map:" $(BUILD)/map/$(REV4_VARIANT)/map.rpt
endif

# A metal-only change of the revision field
# The worked example of a metal-only change: revision 3's final layout with bit 0 of the revision
# field moved from its tie-high to its tie-low cell, so that it reads 2, and a copy of revision 3's
# synthesized netlist with the same connection moved. Nothing else of the logic, the placement or
# the wires changes, which make check-revision-metal proves.
ifeq ($(CONFIG),$(DESIGN)_taps3_rev3)
METAL_BUILD := build/$(CONFIG)_id2
METAL_FINAL := $(METAL_BUILD)/final
METAL_BIT := 0
METAL_REVISION := 2

$(METAL_BUILD)/stamps/revision_metal.sha: $(finish_CHECKPOINT) FORCE
	$(call stamp,$(finish_CHECKPOINT) eco/rev3_revision_metal.tcl $(FLOW_SETTINGS),REVISION_BIT=$(METAL_BIT))

$(METAL_FINAL)/$(DESIGN).odb: $(METAL_BUILD)/stamps/revision_metal.sha
	@echo "== revision_metal"
	@mkdir -p $(METAL_BUILD)/logs
	@rm -f $@
	RESULTS_DIR=$(METAL_BUILD) ECO_INPUT=$(finish_CHECKPOINT) ECO_OUTPUT_DIR=$(METAL_FINAL) REVISION_BIT=$(METAL_BIT) \
		$(call router_command,eco/rev3_revision_metal.tcl,$(METAL_BUILD)/logs/revision_metal.log) > /dev/null \
		|| { tail -30 $(METAL_BUILD)/logs/revision_metal.log; exit 1; }
	@grep "^metal change:" $(METAL_BUILD)/logs/revision_metal.log

$(METAL_FINAL)/$(DESIGN).def $(METAL_FINAL)/$(DESIGN).v: $(METAL_FINAL)/$(DESIGN).odb
	@test -f $@ || { echo "eco/rev3_revision_metal.tcl wrote no $@"; exit 1; }

$(METAL_FINAL)/$(DESIGN).gds: $(METAL_FINAL)/$(DESIGN).def flow/merge_gds.py
	RESULTS_DIR=$(METAL_BUILD) $(PYTHON_EXE) flow/merge_gds.py > $(METAL_BUILD)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(METAL_BUILD)/logs/merge_gds.log; exit 1; }
	python3 scripts/power_sources.py $(METAL_FINAL)/$(DESIGN).def $(METAL_FINAL)/power.toml

# The check reads the synthesized netlist too. Its copy trades the nets of the bit's two tie
# outputs, as the metal change does, so that the open output keeps a net of its own.
define METAL_NETLIST_EDIT
import re, sys
bit, source, target = sys.argv[1:]
text = open(source).read()
pins = list(re.finditer(rf"\\u_revision_field\.bit{bit}_(?:high|low)\s+\(\s*\.L_(?:HI|LO)\(([^()\s]+)\s*\)", text))
if len(pins) != 2:
    sys.exit(f"{source}: {len(pins)} tie outputs of revision bit {bit}, expected 2")
first, second = pins
text = text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) + text[second.end(1):]
open(target, "w").write(text)
endef
export METAL_NETLIST_EDIT

$(METAL_BUILD)/synth/$(DESIGN).v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 -c "$$METAL_NETLIST_EDIT" $(METAL_BIT) $< $@

.PHONY: revision-metal check-revision-metal check-revision-metal-fails
revision-metal: $(METAL_FINAL)/$(DESIGN).gds $(METAL_FINAL)/$(DESIGN).v $(METAL_BUILD)/synth/$(DESIGN).v

# Same cells in the same places, one net with other pins and all other wires as they were, in the
# DEF and in both netlists. The field must read 2 in the changed layout and 3 in revision 3.
METAL_CHECK = python3 scripts/check_metal_change.py $(FINAL_DEF)
METAL_BAD := $(METAL_BUILD)/checks

check-revision-metal: revision-metal
	$(METAL_CHECK) $(METAL_FINAL)/$(DESIGN).def --netlists $(FINAL_NETLIST) $(METAL_FINAL)/$(DESIGN).v \
		--netlists $(SYNTH_NETLIST) $(METAL_BUILD)/synth/$(DESIGN).v
	python3 scripts/check_spare_cells.py --revision $(METAL_REVISION) $(METAL_FINAL)/$(DESIGN).def | tail -n 2
	$(SPARE_CHECK) $(FINAL_DEF) | tail -n 2

# The same check must fail on a copy of the changed layout's DEF with one more cell moved by a site,
# and on one with the wires of one more net changed.
check-revision-metal-fails: revision-metal
	@mkdir -p $(METAL_BAD)
	awk '/^ *- .* sg13g2_nand2_1 .*PLACED \(/ && !moved { match($$0, /PLACED \( [0-9]+/); \
		split(substr($$0, RSTART, RLENGTH), place, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "PLACED ( " (place[3] + 480) substr($$0, RSTART + RLENGTH); moved = 1 } \
		{ print }' $(METAL_FINAL)/$(DESIGN).def > $(METAL_BAD)/moved.def
	! cmp -s $(METAL_FINAL)/$(DESIGN).def $(METAL_BAD)/moved.def
	! $(METAL_CHECK) $(METAL_BAD)/moved.def > $(METAL_BAD)/moved.log
	grep -F "METAL CHANGE FAIL cell" $(METAL_BAD)/moved.log
	awk '/^NETS / { nets = 1 } nets && !done && /^ *- _[0-9]+_ .*USE SIGNAL$$/ { signal = 1 } \
		signal && !done && sub(/\+ ROUTED Metal2 \( [0-9]+/, "&0") { done = 1 } { print }' \
		$(METAL_FINAL)/$(DESIGN).def > $(METAL_BAD)/rewired.def
	! cmp -s $(METAL_FINAL)/$(DESIGN).def $(METAL_BAD)/rewired.def
	! $(METAL_CHECK) $(METAL_BAD)/rewired.def > $(METAL_BAD)/rewired.log
	grep -F "METAL CHANGE FAIL the wires of net" $(METAL_BAD)/rewired.log
endif

# The README's pictures: the ECO revision's final layout, or the derivative's, scaled down
.PHONY: picture
ifeq ($(CONFIG),$(DESIGN))
picture: $(ECO_BUILD)/final/$(DESIGN).gds
	magick $(ECO_BUILD)/reports/6_final.png -strip -resize 640x -colors 256 doc/images/layout.png
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev4)
# Revision 4's picture shows the nets that the metal change routed again over the placement.
picture: $(FINAL_GDS) scripts/rev4_picture.tcl
	QT_QPA_PLATFORM=offscreen REV4_PICTURE_DEF=$(FINAL_DEF) REV4_PICTURE_NETS=$(BUILD)/reports/rev4_nets.rpt \
		REV4_PICTURE_OUT=$(BUILD)/reports/rev4_nets.png $(CHECK_OPENROAD) scripts/rev4_picture.tcl
	magick $(BUILD)/reports/rev4_nets.png -strip -resize 640x -colors 256 doc/images/layout_$(CONFIG).png
else
picture: $(FINAL_GDS)
	magick $(BUILD)/reports/6_final.png -strip -resize 640x -colors 256 doc/images/layout_$(CONFIG).png
endif

# Hand-off views
include views.mk

# Checks of our own beside the sign-off command
# They judge the base revision, or the ECO revision with REVISION=eco. The RTL's reset
# check and the build's scan order serve both, since the ECO keeps the scan order, as does
# revision 2 of the two-tap part, whose configuration adds the ECO's checks.
REVISION ?= base
ifeq ($(REVISION),eco)
CHECK_BUILD := $(ECO_BUILD)
CHECK_SIGNOFF_NAME := $(DESIGN)-eco
CHECK_SDC_DIR := eco
REVISION_CHECKS := eco-frozen eco-limits
else
CHECK_BUILD := $(BUILD)
CHECK_SIGNOFF_NAME := $(SIGNOFF_NAME)
CHECK_SDC_DIR := $(CONSTRAINTS_DIR)
REVISION_CHECKS := $(if $(filter $(DESIGN)_rev2,$(CONFIG)),eco-frozen eco-limits gate-reset-fabric) \
	$(if $(filter $(DESIGN)_taps3_rev3,$(CONFIG)),check-spare-cells check-revision-metal) \
	$(if $(filter $(DESIGN)_taps3_rev4,$(CONFIG)),check-spare-cells check-scan-drivers)
endif
CHECK_FINAL := $(CHECK_BUILD)/final
CHECK_GDS := $(CHECK_FINAL)/$(DESIGN).gds
CHECK_DEF := $(CHECK_FINAL)/$(DESIGN).def
CHECK_NETLIST := $(CHECK_FINAL)/$(DESIGN).v
CHECKS_DIR := $(CHECK_BUILD)/checks
CHECK_OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
.PHONY: reset-xcheck reset-xcheck-netlist scan-shift-sim clock-slew tm2-spacing utilization hold-buffers project-checks
.PHONY: eco-frozen eco-frozen-fails eco-limits eco-limits-fails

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

ifeq ($(CONFIG),$(DESIGN))
# What the ECO keeps that the sign-off's frozen table can't express: the grid, the SRAMs'
# places and the scan order, with the cells added or moved against the bound
ECO_FROZEN = python3 scripts/eco_frozen.py --base-def $(FINAL_DEF) --order $(BUILD)/scan_order.txt

eco-frozen: $(ECO_BUILD)/final/$(DESIGN).gds
	$(ECO_FROZEN) --eco-def $(ECO_BUILD)/final/$(DESIGN).def --eco-netlist $(ECO_BUILD)/final/$(DESIGN).v

# The same check must fail on a Metal5 strap moved, an SRAM moved, two chain elements
# swapped and one cell in twenty moved.
ECO_BAD := $(ECO_BUILD)/checks/bad
eco-frozen-fails: $(ECO_BUILD)/final/$(DESIGN).gds
	@mkdir -p $(ECO_BAD)
	sed -E '0,/NEW Metal5 2000 \+ SHAPE STRIPE \( ([0-9]+) /s//NEW Metal5 2000 + SHAPE STRIPE ( 1\1 /' \
		$(ECO_BUILD)/final/$(DESIGN).def > $(ECO_BAD)/strap.def
	! $(ECO_FROZEN) --eco-def $(ECO_BAD)/strap.def --eco-netlist $(ECO_BUILD)/final/$(DESIGN).v
	sed -E '/^ *- u_capture\.u_fb1\.u_macro RM/s/\( ([0-9]+) ([0-9]+) \)/( \1 1\2 )/' \
		$(ECO_BUILD)/final/$(DESIGN).def > $(ECO_BAD)/sram.def
	! $(ECO_FROZEN) --eco-def $(ECO_BAD)/sram.def --eco-netlist $(ECO_BUILD)/final/$(DESIGN).v
	awk '$$1 == 0 && $$2 == 1 { held = $$0; next } { print } $$1 == 0 && $$2 == 2 { print held }' \
		$(BUILD)/scan_order.txt | awk '$$1 == 0 && $$2 == 2 { $$2 = 1 } $$1 == 0 && $$2 == 1 && seen++ { $$2 = 2 } { print }' \
		> $(ECO_BAD)/scan_order.txt
	! python3 scripts/eco_frozen.py --base-def $(FINAL_DEF) --order $(ECO_BAD)/scan_order.txt \
		--eco-def $(ECO_BUILD)/final/$(DESIGN).def --eco-netlist $(ECO_BUILD)/final/$(DESIGN).v
	awk '/^ *- .* sg13g2_[a-eg-z]/ && ++count % 20 == 0 { sub(/PLACED \( /, "PLACED ( 1") } { print }' \
		$(ECO_BUILD)/final/$(DESIGN).def > $(ECO_BAD)/moved.def
	! $(ECO_FROZEN) --eco-def $(ECO_BAD)/moved.def --eco-netlist $(ECO_BUILD)/final/$(DESIGN).v

else ifeq ($(CONFIG),$(DESIGN)_rev2)
# Revision 2 of the two-tap part is held to the same as the ECO revision, against the ECO
# revision, which it starts from, and against the base revision for the cumulative count.
# It may remove only the cells that eco/rev2_removed.txt lists.
REV2_REMOVABLE := eco/rev2_removed.txt
REV2_FROZEN = python3 scripts/eco_frozen.py --order $(SCAN_ORDER) --removable $(REV2_REMOVABLE)
REV2_BAD := $(BUILD)/checks/bad

eco-frozen: $(FINAL_GDS)
	$(REV2_FROZEN) --base-def $(ECO_BUILD)/final/$(DESIGN).def --eco-def $(FINAL_DEF) --eco-netlist $(FINAL_NETLIST)
	$(REV2_FROZEN) --base-def build/$(DESIGN)/final/$(DESIGN).def --eco-def $(FINAL_DEF) --eco-netlist $(FINAL_NETLIST)

# The same check must fail on a layout that also lacks one cell that the list doesn't name.
eco-frozen-fails: $(FINAL_GDS)
	@mkdir -p $(REV2_BAD)
	awk '/^ *- .* sg13g2_(nand|nor)2_1 / && !dropped { dropped = 1; next } { print }' $(FINAL_DEF) > $(REV2_BAD)/removed.def
	! cmp -s $(FINAL_DEF) $(REV2_BAD)/removed.def
	! $(REV2_FROZEN) --base-def $(ECO_BUILD)/final/$(DESIGN).def --eco-def $(REV2_BAD)/removed.def \
		--eco-netlist $(FINAL_NETLIST) > $(REV2_BAD)/removed.log 2>&1
	grep -F "ECO FROZEN FAIL" $(REV2_BAD)/removed.log | grep -F "not listed"
endif

# The ECO's hold uncertainty and transition limit, read from its constraints as handed
# off, since the sign-off configuration can't tighten the locked values. The base
# revision's constraints must fail it. Revision 2 of the two-tap part has the ECO's limits.
LIMITS_VIEWS = $(if $(filter $(DESIGN)_rev2,$(CONFIG)),$(base_VIEWS),$(eco_VIEWS))

eco-limits: $(LIMITS_VIEWS)/SHA256SUMS
	python3 scripts/eco_limits.py $(foreach mode,$(VIEW_MODES),$(LIMITS_VIEWS)/$(DESIGN).$(mode).sdc)

eco-limits-fails: $(base_VIEWS)/SHA256SUMS
	! python3 scripts/eco_limits.py $(foreach mode,$(VIEW_MODES),$(base_VIEWS)/$(DESIGN).$(mode).sdc)

# The testbench's reset_fabric run on the final netlist. With this seed, release 1.0 serves a
# transfer twice after both resets (design review, DR-23), so the run must fail on the ECO
# revision's netlist, and fail in the testbench, not in the script.
.PHONY: gate-reset-fabric gate-reset-fabric-fails
GATE_RESET_FABRIC_RUN = +test=reset_fabric +seed=1 +period_ns=$(PERIOD_NS)
GATE_RESET_FABRIC = GATE_BENCH_DESIGN=$(DESIGN_JSON) scripts/gate_bench.sh

gate-reset-fabric: $(CHECK_GDS)
	$(GATE_RESET_FABRIC) $(CHECKS_DIR)/gate_reset_fabric $(CHECK_NETLIST) $(GATE_RESET_FABRIC_RUN) \
		-- $(call gate_bench_command,$(CHECKS_DIR)/gate_reset_fabric/files.f)

gate-reset-fabric-fails: $(ECO_BUILD)/final/$(DESIGN).gds
	@mkdir -p $(CHECKS_DIR)
	! $(GATE_RESET_FABRIC) $(CHECKS_DIR)/gate_reset_fabric_eco $(ECO_BUILD)/final/$(DESIGN).v $(GATE_RESET_FABRIC_RUN) \
		-- $(call gate_bench_command,$(CHECKS_DIR)/gate_reset_fabric_eco/files.f) > $(CHECKS_DIR)/gate_reset_fabric_eco.log 2>&1
	grep -m 3 "BENCH FAIL" $(CHECKS_DIR)/gate_reset_fabric_eco/sim.log

# Scan drivers of revision 4 against revision 3: every scan input, lock-up latch input and scan-out
# keeps its driver. The check must fail on a copy of the changed DEF with one scan input moved to the
# net of the next one in the NETS section.
# Revision 4's new logic on the sign-off's parasitics, for the run record: the transitions of the
# used spare cells' nets, the paths through them and hold on the read-back flag's scan path. The
# report must fail without parasitics.
.PHONY: rev4-paths rev4-paths-fails
REV4_PATHS = REV4_PATHS_DEF=$(CHECK_DEF) REV4_PATHS_SDC_DIR=$(CHECK_SDC_DIR) REV4_PATHS_PLAN=eco/rev4_plan.tcl \
	$(CHECK_OPENROAD) scripts/rev4_paths.tcl

rev4-paths:
	REV4_PATHS_SPEF_DIR=build/signoff/$(CHECK_SIGNOFF_NAME)/parasitics REV4_PATHS_OUT=$(CHECKS_DIR)/rev4_paths.txt $(REV4_PATHS)

rev4-paths-fails:
	@mkdir -p $(CHECKS_DIR)/rev4_paths_bad
	! REV4_PATHS_SPEF_DIR=$(CHECKS_DIR)/rev4_paths_bad/none REV4_PATHS_OUT=$(CHECKS_DIR)/rev4_paths_bad/paths.txt $(REV4_PATHS)

.PHONY: check-scan-drivers check-scan-drivers-fails
SCAN_DRIVERS = python3 scripts/check_scan_drivers.py build/$(DESIGN)_taps3_rev3/final/$(DESIGN).def
SCAN_DRIVERS_BAD := $(CHECKS_DIR)/scan_drivers

define SCAN_INPUT_MOVE
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
pins = list(re.finditer(r"\( (\S+) SCD \)", text[start:]))
if len(pins) < 2:
    sys.exit(f"{source}: fewer than two scan inputs in NETS")
first, second = pins[0], pins[1]
moved = first.group(0)
body = text[start:]
body = body[:first.start()] + body[first.end():]
at = body.index(second.group(0))
body = body[:at] + moved + " " + body[at:]
open(target, "w").write(text[:start] + body)
print(f"moved {first.group(1)}/SCD to the net of {second.group(1)}/SCD")
endef
export SCAN_INPUT_MOVE

check-scan-drivers: $(CHECK_GDS)
	$(SCAN_DRIVERS) $(CHECK_DEF)

check-scan-drivers-fails: $(CHECK_GDS)
	@mkdir -p $(SCAN_DRIVERS_BAD)
	python3 -c "$$SCAN_INPUT_MOVE" $(CHECK_DEF) $(SCAN_DRIVERS_BAD)/moved.def
	! $(SCAN_DRIVERS) $(SCAN_DRIVERS_BAD)/moved.def > $(SCAN_DRIVERS_BAD)/moved.log
	grep -F "SCAN DRIVERS FAIL" $(SCAN_DRIVERS_BAD)/moved.log | grep -F "/SCD was driven by"

project-checks: reset-xcheck reset-xcheck-netlist scan-shift-sim clock-slew tm2-spacing utilization hold-buffers $(REVISION_CHECKS)

# Release with both resets
# test=reset_fabric sweeps the release of both resets over the clocks' phases on design
# revision 2, and skips the sweep on revision 1, whose bridge can serve a transfer twice
# there (design review, DR-23). The sweep forced on this configuration's bench must pass
# on the derivative, and forced on release 1.0's bench it must fail.
.PHONY: reset-sweep reset-sweep-fails
RESET_SWEEP_RUN = +test=reset_fabric +reset_sweep +period_ns=$(PERIOD_NS)
RELEASE_BENCH := build/test/verilator/bench

reset-sweep:
	@test -x $(TEST_DIR)/verilator/bench || { echo "$(TEST_DIR)/verilator/bench is missing: make test CONFIG=$(CONFIG)"; exit 1; }
	$(TEST_DIR)/verilator/bench $(RESET_SWEEP_RUN) > $(BUILD)/reset_sweep.log 2>&1; \
	status=$$?; failed=0; log=$(BUILD)/reset_sweep.log; plusargs="$(RESET_SWEEP_RUN)"; $(call bench_verdict,verilator); exit $$failed

reset-sweep-fails:
	@test -x $(RELEASE_BENCH) || { echo "$(RELEASE_BENCH) is missing: make test CONFIG=$(DESIGN)"; exit 1; }
	@mkdir -p $(BUILD)/checks
	$(RELEASE_BENCH) $(RESET_SWEEP_RUN) > $(BUILD)/checks/reset_sweep_release.log 2>&1 || true
	grep -q "BENCH FAIL" $(BUILD)/checks/reset_sweep_release.log
	test "$$(grep -v '^- ' $(BUILD)/checks/reset_sweep_release.log | tail -n 1)" != "BENCH PASS"

# The derivative keeps release 1.0's pins in names, edges and sequence.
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

# Each revision's sign-off run comes ahead of its own checks, since the clock-slew check
# and the worst-path tables read its parasitics. The checks of the views, the equivalence
# proof of the final netlist and each own check's failing case follow. Release 1.0's make
# goes on to revision 2 of the two-tap part, the derivative and its revisions 3 and 4, whose own
# makes build them and run the same. Revision 2 of the two-tap part shares nothing with the
# derivative's build, so the two run side by side, and revision 2's output is printed when both
# have ended. Revision 4 starts from revision 3's final layout and follows it.
SIGNOFF_FLAGS ?=
# The layouts repeat exactly only at a fixed THREADS; the sign-off's own job count may differ.
SIGNOFF_JOBS ?= $(THREADS)
REV2_SIGNOFF_LOG := build/logs/signoff_$(DESIGN)_rev2.log

ifeq ($(CONFIG),$(DESIGN))
FAILING_CASES := eco-frozen-fails eco-limits-fails check-views-fails check-lef-frozen-fails worst-paths-fails

signoff: $(FINAL_GDS) eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths REVISION=base || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths REVISION=eco || status=1; \
	$(MAKE) -k equiv-eco check-views check-lef-frozen $(FAILING_CASES) || status=1; \
	mkdir -p build/logs; \
	{ $(MAKE) signoff CONFIG=$(DESIGN)_rev2 > $(REV2_SIGNOFF_LOG) 2>&1; echo $$? > $(REV2_SIGNOFF_LOG).status; } & \
	$(MAKE) signoff CONFIG=$(DESIGN)_taps3 || status=1; \
	wait; \
	echo "== make signoff CONFIG=$(DESIGN)_rev2, run beside the derivative's"; \
	cat $(REV2_SIGNOFF_LOG); \
	test "$$(cat $(REV2_SIGNOFF_LOG).status)" = 0 || status=1; \
	$(MAKE) signoff CONFIG=$(DESIGN)_taps3_rev3 || status=1; \
	$(MAKE) signoff CONFIG=$(DESIGN)_taps3_rev4 || status=1; \
	exit $$status
else ifeq ($(CONFIG),$(DESIGN)_rev2)
FAILING_CASES := eco-frozen-fails check-views-fails check-lef-frozen-fails check-pin-order-fails worst-paths-fails \
	gate-reset-fabric-fails

# The views of the ECO revision are release 1.0's make's, which runs ahead of this one. The
# synthesis of revision 2 is the sign-off's reference and guides the equivalence proof.
signoff: $(FINAL_GDS) $(SYNTH_NETLIST) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths || status=1; \
	$(MAKE) test || status=1; \
	$(MAKE) -k equiv-final check-views check-lef-frozen check-pin-order reset-sweep $(FAILING_CASES) || status=1; \
	exit $$status
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev3)
FAILING_CASES := check-views-fails worst-paths-fails check-floorplan-fails check-pin-order-fails \
	reset-sweep-fails check-spare-cells-fails check-revision-metal-fails equiv-units-fails test-engine-fails

# The testbench runs on revision 3 itself and, with the revision field at 2, as a test of the
# field (make test-revision-2). The metal-only change of the field is built for its own check and
# failing case (make revision-metal).
signoff: $(FINAL_GDS) views revision-metal
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths || status=1; \
	$(MAKE) test CONFIG=$(DESIGN) && $(MAKE) test && $(MAKE) test-revision-2 && $(MAKE) test-engine || status=1; \
	$(MAKE) -k equiv-final equiv-units check-views check-floorplan check-pin-order $(FAILING_CASES) || status=1; \
	$(MAKE) reset-sweep || status=1; \
	exit $$status
else ifeq ($(CONFIG),$(DESIGN)_taps3_rev4)
FAILING_CASES := check-views-fails worst-paths-fails check-pin-order-fails reset-sweep-fails \
	check-spare-cells-fails check-scan-drivers-fails check-operator-choices-fails test-engine-fails test-capture-fails \
	rev4-paths-fails

# The change is checked against revision 3's final layout, which the recipe builds first. The
# capture testbench runs on the RTL and on the synthesized and final netlists.
signoff: $(FINAL_GDS) $(SYNTH_NETLIST) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths rev4-paths || status=1; \
	test -x $(RELEASE_BENCH) || $(MAKE) test CONFIG=$(DESIGN) || status=1; \
	$(MAKE) test && $(MAKE) test-engine && $(MAKE) test-capture || status=1; \
	$(MAKE) -k test-capture-synth test-capture-final || status=1; \
	$(MAKE) -k equiv-final check-views check-pin-order rev4-plan check-operator-choices $(FAILING_CASES) || status=1; \
	$(MAKE) reset-sweep || status=1; \
	exit $$status
else
FAILING_CASES := check-views-fails worst-paths-fails check-floorplan-fails check-pin-order-fails \
	reset-sweep-fails

# Both configurations' testbenches are built for the reset sweep and its failing case.
signoff: $(FINAL_GDS) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks worst-paths || status=1; \
	$(MAKE) test CONFIG=$(DESIGN) && $(MAKE) test || status=1; \
	$(MAKE) -k equiv-final check-views check-floorplan check-pin-order reset-sweep $(FAILING_CASES) || status=1; \
	exit $$status
endif

# Capture read-back testbench of revision 4
include tests/capture_bench/capture_bench.mk

clean:
	rm -rf $(BUILD) $(ECO_BUILD) build/$(DESIGN)_rev2 $(TEST_DIR) build/ci
