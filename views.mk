# Hand-off views: GDS, netlist and SPEF of the final layout, the LEF abstract,
# Liberty for each corner (one session a corner) and the SDC of each mode.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast

.PHONY: views
views: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR) $(LOGS)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(call router_command,flow/views.tcl,$(LOGS)/views_$$corner.log) > /dev/null \
			|| { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DIR)/$(DESIGN).spef $(VIEW_DIR)/
	cp $(FUNC_SDC) $(SCAN_SDC) $(VIEW_DIR)/
	cp $(BUILD)/scan_order.txt $(VIEW_DIR)/$(DESIGN).scan_order.txt
	python3 scripts/pin_order.py $(FINAL_DEF) > $(VIEW_DIR)/$(DESIGN).pin_order.txt
	ls $(VIEW_DIR)
