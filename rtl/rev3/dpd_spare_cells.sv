// Spare cells (placeholder until the spare set is written)
module dpd_spare_cells (
  /* verilator lint_off UNUSEDSIGNAL */
  input logic clk
  /* verilator lint_on UNUSEDSIGNAL */
);

endmodule
