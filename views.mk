# Hand-off views of a part
# Each part gets its own folder of views: GDS, netlist and SPEF of the final layout, the LEF
# abstract, Liberty at three corners, the plain SDC of each mode, and the scan and pin order.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan_shift
VIEW_SCAN_ORDER := $(SCAN_ORDER)
VIEW_INPUTS := flow/views.tcl flow/settings.tcl scripts/model_sdc.py scripts/handoff_sdc.tcl scripts/pin_order.py \
	scripts/obstruct_topmetal1.py scripts/lef_abstract.py $(wildcard $(CONSTRAINTS_DIR)/*.sdc)
VIEW_CHECK_SCRIPTS := scripts/check_views.py scripts/port_timing.tcl scripts/lef_abstract.py scripts/model_sdc.py

base_BUILD = $(BUILD)
base_CONSTRAINTS := $(CONSTRAINTS_DIR)

.PHONY: views check-views check-views-fails

# $(1) names the set of views. The Liberty is written in one router session a corner, from the
# functional constraints without their driving cells, and the SDC in one session a mode.
# The router's abstract obstructs TopMetal1 over the supply straps themselves, so its
# TopMetal1 obstruction is written again, filling the outline up to the layer's spacing
# from the straps.
define revision_views
$(1)_FINAL = $$($(1)_BUILD)/final
$(1)_VIEWS = $$($(1)_BUILD)/views
$(1)_LOGS = $$($(1)_BUILD)/logs
$(1)_MODEL_SDC = $$($(1)_BUILD)/exports/model.func.sdc

$$($(1)_VIEWS)/SHA256SUMS: $$($(1)_FINAL)/$(DESIGN).gds $(VIEW_INPUTS) $(VIEW_SCAN_ORDER)
	@echo "== views"
	@for file in odb def v spef; do \
		test -f $$($(1)_FINAL)/$(DESIGN).$$$$file || { echo "$$($(1)_FINAL)/$(DESIGN).$$$$file is missing"; exit 1; }; \
	done
	rm -rf $$($(1)_VIEWS)
	@mkdir -p $$($(1)_VIEWS) $$($(1)_LOGS) $$(dir $$($(1)_MODEL_SDC))
	python3 scripts/model_sdc.py $($(1)_CONSTRAINTS)/$(DESIGN).func.sdc $$($(1)_MODEL_SDC)
	for corner in $(VIEW_CORNERS); do \
		CONFIG=$(LAYOUT_CONFIG) RESULTS_DIR=$$($(1)_BUILD) VIEW_CORNER=$$$$corner VIEW_SDC=$$($(1)_MODEL_SDC) \
			$$(call router_command,flow/views.tcl,$$($(1)_LOGS)/views_$$$$corner.log) > /dev/null \
			|| { tail -20 $$($(1)_LOGS)/views_$$$$corner.log; exit 1; }; \
	done
	python3 scripts/obstruct_topmetal1.py $$($(1)_VIEWS)/$(DESIGN).lef $(TECH_LEF)
	for mode in $(VIEW_MODES); do \
		CONFIG=$(LAYOUT_CONFIG) RESULTS_DIR=$$($(1)_BUILD) HANDOFF_MODE_SDC=$($(1)_CONSTRAINTS)/$(DESIGN).$$$$mode.sdc \
			HANDOFF_SDC=$$($(1)_VIEWS)/$(DESIGN).$$$$mode.sdc \
			$$(call router_command,scripts/handoff_sdc.tcl,$$($(1)_LOGS)/views_$$$$mode.log) > /dev/null \
			|| { tail -20 $$($(1)_LOGS)/views_$$$$mode.log; exit 1; }; \
	done
	cp $$($(1)_FINAL)/$(DESIGN).gds $$($(1)_FINAL)/$(DESIGN).v $$($(1)_FINAL)/$(DESIGN).spef $$($(1)_VIEWS)/
	cp $(VIEW_SCAN_ORDER) $$($(1)_VIEWS)/$(DESIGN).scan_order.txt
	python3 scripts/pin_order.py $$($(1)_FINAL)/$(DESIGN).def > $$($(1)_VIEWS)/$(DESIGN).pin_order.txt
	cd $$($(1)_VIEWS) && sha256sum $(DESIGN)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	ls $$($(1)_VIEWS)

.PHONY: views-$(1) check-views-$(1)
views-$(1): $$($(1)_VIEWS)/SHA256SUMS

check-views-$(1): $$($(1)_VIEWS)/SHA256SUMS $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $$($(1)_BUILD)/checks/views
	python3 scripts/check_views.py --views $$($(1)_VIEWS) --final $$($(1)_FINAL) --constraints $($(1)_CONSTRAINTS) \
		--scan-order $(VIEW_SCAN_ORDER) --work $$($(1)_BUILD)/checks/views --threads $(THREADS) \
		2>&1 | tee $$($(1)_BUILD)/checks/views/check.log
endef

$(eval $(call revision_views,base))

views: views-base
check-views: check-views-base

# The read-back must fail on a slow model with one setup arc 0.5 ns longer, on a LEF with
# one pin 10 um off its place in the layout, on one with a TopMetal1 obstruction rectangle
# left out, on one with TopMetal1 obstructed over the whole outline, straps included, and on
# a functional SDC with 0.1 ns more hold uncertainty on core_clk. Each run skips what its bad
# view can't change.
VIEW_BAD := $(BUILD)/checks/views_bad
VIEW_BAD_LIBERTY := $(DESIGN)_slow_1p08V_125C.lib
check-views-fails: $(base_VIEWS)/SHA256SUMS $(VIEW_CHECK_SCRIPTS)
	rm -rf $(VIEW_BAD)
	@mkdir -p $(VIEW_BAD)/liberty $(VIEW_BAD)/lef
	for folder in liberty lef; do \
		for file in $(abspath $(base_VIEWS))/*; do ln -s $$file $(VIEW_BAD)/$$folder/; done; \
	done
	rm $(VIEW_BAD)/liberty/$(VIEW_BAD_LIBERTY) $(VIEW_BAD)/lef/$(DESIGN).lef
	awk '/pin\("chan0_valid"\)/ { inside = 1 } inside && /timing_type : setup_rising/ { armed = 1 } \
		armed && !done && /values\(/ { match($$0, /-?[0-9.]+/); \
			$$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) + 0.5) substr($$0, RSTART + RLENGTH); done = 1 } \
		{ print }' $(base_VIEWS)/$(VIEW_BAD_LIBERTY) > $(VIEW_BAD)/liberty/$(VIEW_BAD_LIBERTY)
	! cmp -s $(base_VIEWS)/$(VIEW_BAD_LIBERTY) $(VIEW_BAD)/liberty/$(VIEW_BAD_LIBERTY)
	! python3 scripts/check_views.py --views $(VIEW_BAD)/liberty --final $(base_FINAL) --constraints $(base_CONSTRAINTS) \
		--scan-order $(VIEW_SCAN_ORDER) --work $(VIEW_BAD)/liberty_work --corners slow --sdc-corners "" \
		--threads $(THREADS) > $(VIEW_BAD)/liberty.log 2>&1
	grep -F "VIEWS FAIL slow: setup at chan0_valid" $(VIEW_BAD)/liberty.log
	awk '/^  PIN chan0_i\[3\]$$/ { inside = 1 } inside && $$1 == "RECT" && !moved { $$3 += 10; $$5 += 10; moved = 1 } \
		/^  END chan0_i\[3\]$$/ { inside = 0 } { print }' $(base_VIEWS)/$(DESIGN).lef > $(VIEW_BAD)/lef/$(DESIGN).lef
	! cmp -s $(base_VIEWS)/$(DESIGN).lef $(VIEW_BAD)/lef/$(DESIGN).lef
	! python3 scripts/check_views.py --views $(VIEW_BAD)/lef --final $(base_FINAL) --constraints $(base_CONSTRAINTS) \
		--scan-order $(VIEW_SCAN_ORDER) --work $(VIEW_BAD)/lef_work --corners "" --sdc-corners "" \
		--threads $(THREADS) > $(VIEW_BAD)/lef.log 2>&1
	grep -F "VIEWS FAIL pin chan0_i[3]" $(VIEW_BAD)/lef.log
	awk '/^  OBS$$/ { inside = 1 } inside && $$1 == "LAYER" { layer = $$2 } \
		inside && layer == "TopMetal1" && $$1 == "RECT" && !dropped { dropped = 1; next } { print }' \
		$(base_VIEWS)/$(DESIGN).lef > $(VIEW_BAD)/lef/$(DESIGN).lef
	! cmp -s $(base_VIEWS)/$(DESIGN).lef $(VIEW_BAD)/lef/$(DESIGN).lef
	! python3 scripts/check_views.py --views $(VIEW_BAD)/lef --final $(base_FINAL) --constraints $(base_CONSTRAINTS) \
		--scan-order $(VIEW_SCAN_ORDER) --work $(VIEW_BAD)/lef_work --corners "" --sdc-corners "" \
		--threads $(THREADS) > $(VIEW_BAD)/lef_open.log 2>&1
	grep -F "VIEWS FAIL TopMetal1 is open over" $(VIEW_BAD)/lef_open.log
	awk '$$1 == "SIZE" { size = $$2 " " $$4 } { print } /^  OBS$$/ { inside = 1 } \
		inside && $$1 == "LAYER" && $$2 == "TopMetal1" && !added { print "     RECT  0 0 " size " ;"; added = 1 }' \
		$(base_VIEWS)/$(DESIGN).lef > $(VIEW_BAD)/lef/$(DESIGN).lef
	! cmp -s $(base_VIEWS)/$(DESIGN).lef $(VIEW_BAD)/lef/$(DESIGN).lef
	! python3 scripts/check_views.py --views $(VIEW_BAD)/lef --final $(base_FINAL) --constraints $(base_CONSTRAINTS) \
		--scan-order $(VIEW_SCAN_ORDER) --work $(VIEW_BAD)/lef_work --corners "" --sdc-corners "" \
		--threads $(THREADS) > $(VIEW_BAD)/lef_covered.log 2>&1
	grep -E -m 1 "VIEWS FAIL TopMetal1 obstruction 0.000 0.000 [0-9.]+ [0-9.]+ overlaps supply pin" $(VIEW_BAD)/lef_covered.log
	@mkdir -p $(VIEW_BAD)/sdc
	for file in $(abspath $(base_VIEWS))/*; do ln -sf $$file $(VIEW_BAD)/sdc/; done
	rm $(VIEW_BAD)/sdc/$(DESIGN).func.sdc
	awk '$$1 == "set_clock_uncertainty" && $$2 == "-hold" && $$4 == "core_clk" { $$3 = sprintf("%.4f", $$3 + 0.1) } { print }' \
		$(base_VIEWS)/$(DESIGN).func.sdc > $(VIEW_BAD)/sdc/$(DESIGN).func.sdc
	! cmp -s $(base_VIEWS)/$(DESIGN).func.sdc $(VIEW_BAD)/sdc/$(DESIGN).func.sdc
	! python3 scripts/check_views.py --views $(VIEW_BAD)/sdc --final $(base_FINAL) --constraints $(base_CONSTRAINTS) \
		--scan-order $(VIEW_SCAN_ORDER) --work $(VIEW_BAD)/sdc_work --corners "" --sdc-corners fast \
		--threads $(THREADS) > $(VIEW_BAD)/sdc.log 2>&1
	grep -F "VIEWS FAIL func fast: worst min slack of core_clk/hold" $(VIEW_BAD)/sdc.log
