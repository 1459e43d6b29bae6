// Sum of the two channels, saturated to 16 bits

module dpd_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] a_i,
  input  logic [15:0] a_q,
  input  logic [15:0] b_i,
  input  logic [15:0] b_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        saturation_event
);

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic               clip_i;
  logic               clip_q;

  assign sum_i = 17'($signed(a_i)) + 17'($signed(b_i));
  assign sum_q = 17'($signed(a_q)) + 17'($signed(b_q));

  // Overflow shows as the two top bits differing
  assign clip_i = sum_i[16] ^ sum_i[15];
  assign clip_q = sum_q[16] ^ sum_q[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      saturation_event <= 1'b0;
    end else begin
      out_valid <= in_valid;
      saturation_event <= in_valid && (clip_i || clip_q);
      if (in_valid) begin
        out_i <= clip_i ? {sum_i[16], {15{!sum_i[16]}}} : sum_i[15:0];
        out_q <= clip_q ? {sum_q[16], {15{!sum_q[16]}}} : sum_q[15:0];
      end
    end
  end

endmodule
