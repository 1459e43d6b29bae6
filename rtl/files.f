rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_512x32.sv
rtl/dpd_sram_64x64.sv
rtl/dpd_slot_timer.sv
rtl/dpd_chan_delay.sv
rtl/dpd_interp.sv
rtl/dpd_nco_mixer.sv
rtl/dpd_combiner.sv
rtl/dpd_gain_tap.sv
rtl/dpd_precorrector.sv
rtl/dpd_capture.sv
rtl/dpd_basis.sv
rtl/dpd_complex_mac.sv
rtl/dpd_update_divider.sv
rtl/dpd_table_rebuild.sv
rtl/dpd_adapt.sv
rtl/dpd_passthrough.sv
rtl/dpd_ahb_slave.sv
rtl/dpd_cdc_bridge.sv
rtl/dpd_regs.sv
rtl/helenium_dpd.sv
