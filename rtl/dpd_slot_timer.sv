// Sample strobe and slot counter, aligned to the feedback valids

module dpd_slot_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fb_valid,
  output logic       sample_strobe,
  output logic [2:0] slot_index,
  output logic       input_strobe
);

  logic phase;
  logic stretch;

  // A feedback valid in a strobe cycle doubles the next phase-0 cycle, which moves every later
  // feedback valid into phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      stretch <= 1'b0;
      slot_index <= '0;
    end else begin
      phase <= !phase && !stretch;
      stretch <= phase && fb_valid;
      if (phase)
        slot_index <= slot_index + 3'd1;
    end
  end

  assign sample_strobe = phase;
  assign input_strobe = phase && (slot_index == 3'd7);

endmodule
