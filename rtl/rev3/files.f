rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_512x32.sv
rtl/dpd_sram_64x64.sv
rtl/dpd_slot_timer.sv
rtl/rev3/dpd_chan_delay.sv
rtl/rev3/dpd_interp.sv
rtl/rev3/dpd_nco_mixer.sv
rtl/dpd_combiner.sv
rtl/rev3/dpd_gain_tap.sv
rtl/rev3/dpd_precorrector.sv
rtl/rev3/dpd_capture.sv
rtl/rev3/dpd_basis.sv
rtl/rev3/dpd_complex_mac.sv
rtl/rev3/dpd_update_divider.sv
rtl/rev3/dpd_table_rebuild.sv
rtl/rev3/dpd_adapt.sv
rtl/dpd_passthrough.sv
rtl/dpd_ahb_slave.sv
rtl/dpd_cdc_bridge.sv
rtl/rev3/dpd_regs.sv
rtl/rev3/dpd_revision_field.sv
rtl/rev3/dpd_spare_cells.sv
rtl/rev3/helenium_dpd.sv
