// Basis terms and power sums of the fit. For each pair we scale the feedback sample by the feedback
// gain to get y, then form rho, phi3, rho2 and phi5 on two shared 17-bit multipliers in twelve fixed
// steps. A new pair may start from step 10, so the unit keeps up with the 12-cycle period of TAPS = 2.
// Each order keeps its last TAPS running power sums, because the power of tap m is the sum up to
// pair 1023 - m.

module dpd_basis #(
  parameter int TAPS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             start,
  input  logic [15:0]      fb_i,
  input  logic [15:0]      fb_q,
  input  logic [15:0]      gain_i,
  input  logic [15:0]      gain_q,
  output logic             ready,
  output logic             done,
  output logic [2:0][15:0] phi_i,
  output logic [2:0][15:0] phi_q,
  input  logic             power_shift,
  output logic [2:0][41:0] power
);

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -22'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] limit16(input logic [21:0] value);
    if (value[21:16] != '0) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

  logic       active;
  logic [3:0] step;
  logic       square_pending;
  logic       power_pending;

  logic signed [16:0] operand_a_x;
  logic signed [16:0] operand_a_y;
  logic signed [16:0] operand_b_x;
  logic signed [16:0] operand_b_y;
  logic signed [33:0] product_a;
  logic signed [33:0] product_b;

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] phi3_i;
  logic signed [15:0] phi3_q;
  logic signed [15:0] phi5_i;
  logic signed [15:0] phi5_q;
  logic [31:0]        square_sum;

  logic [41:0] power_chain [3][TAPS];
  logic [2:0]  power_fresh;

  // step decode
  logic at_step [12];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      at_step[k] = active && (step == 4'(k));
    end
  end

  assign ready = !active || (step >= 4'd10);
  assign done  = at_step[9];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      step           <= '0;
      square_pending <= 1'b0;
      power_pending  <= 1'b0;
    end else if (clear) begin
      active         <= 1'b0;
      step           <= '0;
      square_pending <= 1'b0;
      power_pending  <= 1'b0;
    end else begin
      square_pending <= at_step[10];
      power_pending  <= square_pending;
      if (start) begin
        active <= 1'b1;
        step   <= '0;
      end else if (active) begin
        active <= (step != 4'd11);
        step   <= step + 4'd1;
      end
    end
  end

  // multipliers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= operand_a_x * operand_a_y;
      product_b <= operand_b_x * operand_b_y;
    end
  end

  // shared post adders
  logic signed [34:0] main_addend;
  logic signed [34:0] main_bias;
  logic signed [34:0] main_sum;
  logic signed [21:0] round_b;

  always_comb begin
    main_addend = '0;
    main_bias   = '0;
    if (at_step[1]) begin
      main_addend = ~{product_b[33], product_b};
      main_bias   = 35'sd2049;
    end else if (at_step[2]) begin
      main_addend = {product_b[33], product_b};
      main_bias   = 35'sd2048;
    end else if (at_step[4] || square_pending) begin
      main_addend = {product_b[33], product_b};
    end else if (at_step[6] || at_step[7]) begin
      main_bias = 35'sd4096;
    end else if (at_step[9]) begin
      main_addend = {3'b000, square_sum};
    end
  end

  assign main_sum = {product_a[33], product_a} + main_addend + main_bias;
  assign round_b  = 22'(({product_b[33], product_b} + 35'sd4096) >>> 13);

  logic signed [15:0] y_next;
  logic signed [15:0] phi3_next;
  logic signed [15:0] phi5_next;
  logic [15:0]        rho_next;
  logic [15:0]        rho2_next;

  assign y_next    = saturate16(main_sum[33:12]);
  assign phi3_next = saturate16(main_sum[34:13]);
  assign phi5_next = saturate16(round_b);
  assign rho_next  = limit16(main_sum[34:13]);
  assign rho2_next = limit16(round_b);

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i        <= '0;
      y_q        <= '0;
      phi3_i     <= '0;
      phi3_q     <= '0;
      phi5_i     <= '0;
      phi5_q     <= '0;
      square_sum <= '0;
    end else begin
      if (at_step[1]) begin
        y_i <= y_next;
      end
      if (at_step[2]) begin
        y_q <= y_next;
      end
      if (at_step[4]) begin
        square_sum <= main_sum[31:0];
      end
      if (at_step[6]) begin
        phi3_i <= phi3_next;
      end
      if (at_step[7]) begin
        phi3_q <= phi3_next;
      end
      if (at_step[8]) begin
        phi5_i     <= phi5_next;
        square_sum <= product_a[31:0];
      end
      if (at_step[9]) begin
        phi5_q     <= phi5_next;
        square_sum <= main_sum[31:0];
      end
      if (square_pending) begin
        square_sum <= main_sum[31:0];
      end
    end
  end

  // operand loads for the next step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_x <= '0;
      operand_a_y <= '0;
      operand_b_x <= '0;
      operand_b_y <= '0;
    end else if (start) begin
      operand_a_x <= {fb_i[15], fb_i};
      operand_a_y <= {gain_i[15], gain_i};
      operand_b_x <= {fb_q[15], fb_q};
      operand_b_y <= {gain_q[15], gain_q};
    end else if (at_step[0]) begin
      operand_a_y <= {gain_q[15], gain_q};
      operand_b_y <= {gain_i[15], gain_i};
    end else if (at_step[1]) begin
      operand_a_x <= {y_next[15], y_next};
      operand_a_y <= {y_next[15], y_next};
    end else if (at_step[2]) begin
      operand_b_x <= {y_next[15], y_next};
      operand_b_y <= {y_next[15], y_next};
    end else if (at_step[4]) begin
      operand_a_x <= {y_i[15], y_i};
      operand_a_y <= {1'b0, rho_next};
      operand_b_x <= {1'b0, rho_next};
      operand_b_y <= {1'b0, rho_next};
    end else if (at_step[5]) begin
      operand_a_x <= {y_q[15], y_q};
    end else if (at_step[6]) begin
      operand_a_x <= {phi3_next[15], phi3_next};
      operand_a_y <= {phi3_next[15], phi3_next};
      operand_b_x <= {y_i[15], y_i};
      operand_b_y <= {1'b0, rho2_next};
    end else if (at_step[7]) begin
      operand_a_x <= {phi3_next[15], phi3_next};
      operand_a_y <= {phi3_next[15], phi3_next};
      operand_b_x <= {y_q[15], y_q};
    end else if (at_step[8]) begin
      operand_a_x <= {phi5_next[15], phi5_next};
      operand_a_y <= {phi5_next[15], phi5_next};
    end else if (at_step[9]) begin
      operand_b_x <= {phi5_next[15], phi5_next};
      operand_b_y <= {phi5_next[15], phi5_next};
    end
  end

  // power sums on one shared adder
  // The first sum of each order after clear starts from zero, and stale values are shifted out of
  // the chain, so the chain is never cleared.
  logic        power_add;
  logic [1:0]  power_order;
  logic [41:0] power_base;
  logic [41:0] power_total;

  assign power_add   = at_step[5] || at_step[10] || power_pending;
  assign power_order = at_step[5] ? 2'd0 : (at_step[10] ? 2'd1 : 2'd2);
  assign power_base  = power_fresh[power_order] ? '0 : power_chain[power_order][TAPS-1];
  assign power_total = power_base + {10'b0, square_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_fresh <= '1;
    end else if (clear) begin
      power_fresh <= '1;
    end else if (power_add) begin
      power_fresh[power_order] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < 3; o++) begin
        for (int m = 0; m < TAPS; m++) begin
          power_chain[o][m] <= '0;
        end
      end
    end else if (power_add) begin
      for (int m = 0; m < TAPS - 1; m++) begin
        power_chain[power_order][m] <= power_chain[power_order][m+1];
      end
      power_chain[power_order][TAPS-1] <= power_total;
    end else if (power_shift) begin
      for (int o = 0; o < 3; o++) begin
        for (int m = 0; m < TAPS - 1; m++) begin
          power_chain[o][m] <= power_chain[o][m+1];
        end
      end
    end
  end

  // outputs
  assign phi_i = {phi5_i, phi3_i, y_i};
  assign phi_q = {phi5_q, phi3_q, y_q};

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      power[o] = power_chain[o][0];
    end
  end

endmodule
