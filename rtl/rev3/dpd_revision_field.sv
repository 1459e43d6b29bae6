// Revision field of the ID register (placeholder until its tie-cell pairs are written)
module dpd_revision_field #(
  parameter logic [7:0] VALUE = 8'd3
) (
  output logic [7:0] value
);

  assign value = VALUE;

endmodule
