// Behavioural models of the kit cells that the RTL instantiates, for the project's own test
// runs. The kit's flop model clocks through the delayed nets of its timing checks, and these
// stay undriven in Verilator, so the kit's models are not read here.

module sg13g2_tiehi (
  output logic L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output logic L_LO
);
  assign L_LO = 1'b0;
endmodule

module sg13g2_inv_1 (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module sg13g2_buf_2 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

module sg13g2_nand2_1 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A & B);
endmodule

module sg13g2_nor2_1 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A | B);
endmodule

module sg13g2_a21oi_1 (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1
);
  assign Y = ~((A1 & A2) | B1);
endmodule

module sg13g2_o21ai_1 (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1
);
  assign Y = ~((A1 | A2) & B1);
endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end
endmodule
