{
 "top": "helenium_dpd",
 "files": [
  "rtl/dpd_sync.sv",
  "rtl/dpd_reset_sync.sv",
  "rtl/dpd_clock_gate.sv",
  "rtl/dpd_sram_512x32.sv",
  "rtl/dpd_sram_64x64.sv",
  "rtl/dpd_slot_timer.sv",
  "rtl/dpd_chan_delay.sv",
  "rtl/dpd_interp.sv",
  "rtl/dpd_nco_mixer.sv",
  "rtl/dpd_combiner.sv",
  "rtl/dpd_gain_tap.sv",
  "rtl/dpd_precorrector.sv",
  "rtl/dpd_capture.sv",
  "rtl/dpd_basis.sv",
  "rtl/dpd_complex_mac.sv",
  "rtl/dpd_update_divider.sv",
  "rtl/dpd_table_rebuild.sv",
  "rtl/dpd_adapt.sv",
  "rtl/dpd_passthrough.sv",
  "rtl/dpd_ahb_slave.sv",
  "rtl/dpd_cdc_bridge.sv",
  "rtl/dpd_regs.sv",
  "rtl/helenium_dpd.sv"
 ],
 "inc": [],
 "defines": [
  "HELENIUM_DPD_REVISION=5"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "fabric_clk",
   "period_ns": 16.666,
   "target_ns": 16.666
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "helenium_dpd_tb",
  "files": [
   "tb/dpd_model_pkg.sv",
   "tb/helenium_dpd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=datapath",
   "+test=adapt",
   "+test=registers",
   "+test=reset_core",
   "+test=reset_fabric",
   "+test=reset_rule",
   "+test=buffer",
   "+test=delay_unwritten",
   "+test=phase",
   "+test=stop",
   "+test=update_count"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/dpd_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/helenium_dpd.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
