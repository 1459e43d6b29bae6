tb/dpd_model_pkg.sv
tb/helenium_dpd_tb.sv
