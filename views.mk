# Hand-off views of both revisions
# Each revision gets its own folder of views: GDS, netlist and SPEF of the final layout, the
# LEF abstract, Liberty at three corners, the plain SDC of each mode, and the scan and pin
# order. The ECO revision is built into ECO_BUILD and keeps the base revision's scan order.
ECO_BUILD ?= build/$(DESIGN)_eco
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan_shift
VIEW_SCAN_ORDER := $(BUILD)/scan_order.txt
VIEW_INPUTS := flow/views.tcl flow/settings.tcl scripts/model_sdc.py scripts/handoff_sdc.tcl scripts/pin_order.py \
	$(wildcard constraints/*.sdc eco/*.sdc)

base_BUILD = $(BUILD)
base_CONSTRAINTS := constraints
eco_BUILD = $(ECO_BUILD)
eco_CONSTRAINTS := eco

.PHONY: views

# $(1) is the revision. The Liberty is written in one router session a corner, from the
# functional constraints without their driving cells, and the SDC in one session a mode.
define revision_views
$(1)_FINAL = $$($(1)_BUILD)/final
$(1)_VIEWS = $$($(1)_BUILD)/views
$(1)_LOGS = $$($(1)_BUILD)/logs
$(1)_MODEL_SDC = $$($(1)_BUILD)/exports/model.func.sdc

$$($(1)_VIEWS)/SHA256SUMS: $$($(1)_FINAL)/$(DESIGN).gds $(VIEW_INPUTS) $(VIEW_SCAN_ORDER)
	@echo "== views of the $(1) revision"
	@for file in odb def v spef; do \
		test -f $$($(1)_FINAL)/$(DESIGN).$$$$file || { echo "$$($(1)_FINAL)/$(DESIGN).$$$$file is missing"; exit 1; }; \
	done
	rm -rf $$($(1)_VIEWS)
	@mkdir -p $$($(1)_VIEWS) $$($(1)_LOGS) $$(dir $$($(1)_MODEL_SDC))
	python3 scripts/model_sdc.py $($(1)_CONSTRAINTS)/$(DESIGN).func.sdc $$($(1)_MODEL_SDC)
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$$($(1)_BUILD) VIEW_CORNER=$$$$corner VIEW_SDC=$$($(1)_MODEL_SDC) \
			$$(call router_command,flow/views.tcl,$$($(1)_LOGS)/views_$$$$corner.log) > /dev/null \
			|| { tail -20 $$($(1)_LOGS)/views_$$$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
		RESULTS_DIR=$$($(1)_BUILD) HANDOFF_MODE_SDC=$($(1)_CONSTRAINTS)/$(DESIGN).$$$$mode.sdc \
			HANDOFF_SDC=$$($(1)_VIEWS)/$(DESIGN).$$$$mode.sdc \
			$$(call router_command,scripts/handoff_sdc.tcl,$$($(1)_LOGS)/views_$$$$mode.log) > /dev/null \
			|| { tail -20 $$($(1)_LOGS)/views_$$$$mode.log; exit 1; }; \
	done
	cp $$($(1)_FINAL)/$(DESIGN).gds $$($(1)_FINAL)/$(DESIGN).v $$($(1)_FINAL)/$(DESIGN).spef $$($(1)_VIEWS)/
	cp $(VIEW_SCAN_ORDER) $$($(1)_VIEWS)/$(DESIGN).scan_order.txt
	python3 scripts/pin_order.py $$($(1)_FINAL)/$(DESIGN).def > $$($(1)_VIEWS)/$(DESIGN).pin_order.txt
	cd $$($(1)_VIEWS) && sha256sum $(DESIGN)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	ls $$($(1)_VIEWS)

.PHONY: views-$(1)
views-$(1): $$($(1)_VIEWS)/SHA256SUMS
endef

$(foreach revision,base eco,$(eval $(call revision_views,$(revision))))

views: views-base views-eco
