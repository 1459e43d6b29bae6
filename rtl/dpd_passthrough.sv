// Monitor bus pass-through, one stage at the west edge and one at the east edge
module dpd_passthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mon_in_valid,
  input  logic [63:0] mon_in_data,
  output logic        mon_out_valid,
  output logic [63:0] mon_out_data
);

  logic        stage_west_valid;
  logic [63:0] stage_west_data;
  logic        stage_east_valid;
  logic [63:0] stage_east_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_west_valid <= 1'b0;
      stage_west_data  <= '0;
      stage_east_valid <= 1'b0;
      stage_east_data  <= '0;
    end else begin
      stage_west_valid <= mon_in_valid;
      stage_west_data  <= mon_in_data;
      stage_east_valid <= stage_west_valid;
      stage_east_data  <= stage_west_data;
    end
  end

  assign mon_out_valid = stage_east_valid;
  assign mon_out_data  = stage_east_data;

endmodule
