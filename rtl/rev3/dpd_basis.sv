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
  input  logic             test_enable,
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

  logic [41:0] power_chain [3][TAPS] /* verilator split_var */;
  logic [2:0]  power_fresh;

  // The engine drives test_enable from scan enable alone, because the bank registers have no hold
  // path.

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
  // Each result register and each operand register is a bank of its own, loaded only in the steps
  // that write it.
  logic y_i_clk;
  logic y_q_clk;
  logic phi3_i_clk;
  logic phi3_q_clk;
  logic phi5_i_clk;
  logic phi5_q_clk;
  logic square_clk;

  dpd_clock_gate u_y_i_gate (
    .clk         (clk),
    .enable      (at_step[1]),
    .test_enable (test_enable),
    .gated_clk   (y_i_clk)
  );

  dpd_clock_gate u_y_q_gate (
    .clk         (clk),
    .enable      (at_step[2]),
    .test_enable (test_enable),
    .gated_clk   (y_q_clk)
  );

  dpd_clock_gate u_phi3_i_gate (
    .clk         (clk),
    .enable      (at_step[6]),
    .test_enable (test_enable),
    .gated_clk   (phi3_i_clk)
  );

  dpd_clock_gate u_phi3_q_gate (
    .clk         (clk),
    .enable      (at_step[7]),
    .test_enable (test_enable),
    .gated_clk   (phi3_q_clk)
  );

  dpd_clock_gate u_phi5_i_gate (
    .clk         (clk),
    .enable      (at_step[8]),
    .test_enable (test_enable),
    .gated_clk   (phi5_i_clk)
  );

  dpd_clock_gate u_phi5_q_gate (
    .clk         (clk),
    .enable      (at_step[9]),
    .test_enable (test_enable),
    .gated_clk   (phi5_q_clk)
  );

  dpd_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (at_step[4] || at_step[8] || at_step[9] || square_pending),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge y_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
    end else begin
      y_i <= y_next;
    end
  end

  always_ff @(posedge y_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_q <= '0;
    end else begin
      y_q <= y_next;
    end
  end

  always_ff @(posedge phi3_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi3_i <= '0;
    end else begin
      phi3_i <= phi3_next;
    end
  end

  always_ff @(posedge phi3_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi3_q <= '0;
    end else begin
      phi3_q <= phi3_next;
    end
  end

  always_ff @(posedge phi5_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi5_i <= '0;
    end else begin
      phi5_i <= phi5_next;
    end
  end

  always_ff @(posedge phi5_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi5_q <= '0;
    end else begin
      phi5_q <= phi5_next;
    end
  end

  // The multiplier output is the step 8 sum, and every other load takes the adder.
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum <= '0;
    end else if (at_step[8] && !square_pending) begin
      square_sum <= product_a[31:0];
    end else begin
      square_sum <= main_sum[31:0];
    end
  end

  // operand loads for the next step
  logic operand_a_x_clk;
  logic operand_a_y_clk;
  logic operand_b_x_clk;
  logic operand_b_y_clk;

  dpd_clock_gate u_operand_a_x_gate (
    .clk         (clk),
    .enable      (start || at_step[1] || at_step[4] || at_step[5] || at_step[6] || at_step[7] || at_step[8]),
    .test_enable (test_enable),
    .gated_clk   (operand_a_x_clk)
  );

  dpd_clock_gate u_operand_a_y_gate (
    .clk         (clk),
    .enable      (start || at_step[0] || at_step[1] || at_step[4] || at_step[6] || at_step[7] || at_step[8]),
    .test_enable (test_enable),
    .gated_clk   (operand_a_y_clk)
  );

  dpd_clock_gate u_operand_b_x_gate (
    .clk         (clk),
    .enable      (start || at_step[2] || at_step[4] || at_step[6] || at_step[7] || at_step[9]),
    .test_enable (test_enable),
    .gated_clk   (operand_b_x_clk)
  );

  dpd_clock_gate u_operand_b_y_gate (
    .clk         (clk),
    .enable      (start || at_step[0] || at_step[2] || at_step[4] || at_step[6] || at_step[9]),
    .test_enable (test_enable),
    .gated_clk   (operand_b_y_clk)
  );

  always_ff @(posedge operand_a_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_x <= '0;
    end else if (start) begin
      operand_a_x <= {fb_i[15], fb_i};
    end else if (at_step[1]) begin
      operand_a_x <= {y_next[15], y_next};
    end else if (at_step[4]) begin
      operand_a_x <= {y_i[15], y_i};
    end else if (at_step[5]) begin
      operand_a_x <= {y_q[15], y_q};
    end else if (at_step[8]) begin
      operand_a_x <= {phi5_next[15], phi5_next};
    end else begin
      operand_a_x <= {phi3_next[15], phi3_next};
    end
  end

  always_ff @(posedge operand_a_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_y <= '0;
    end else if (start) begin
      operand_a_y <= {gain_i[15], gain_i};
    end else if (at_step[0]) begin
      operand_a_y <= {gain_q[15], gain_q};
    end else if (at_step[1]) begin
      operand_a_y <= {y_next[15], y_next};
    end else if (at_step[4]) begin
      operand_a_y <= {1'b0, rho_next};
    end else if (at_step[8]) begin
      operand_a_y <= {phi5_next[15], phi5_next};
    end else begin
      operand_a_y <= {phi3_next[15], phi3_next};
    end
  end

  always_ff @(posedge operand_b_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_b_x <= '0;
    end else if (start) begin
      operand_b_x <= {fb_q[15], fb_q};
    end else if (at_step[2]) begin
      operand_b_x <= {y_next[15], y_next};
    end else if (at_step[4]) begin
      operand_b_x <= {1'b0, rho_next};
    end else if (at_step[6]) begin
      operand_b_x <= {y_i[15], y_i};
    end else if (at_step[7]) begin
      operand_b_x <= {y_q[15], y_q};
    end else begin
      operand_b_x <= {phi5_next[15], phi5_next};
    end
  end

  always_ff @(posedge operand_b_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_b_y <= '0;
    end else if (start) begin
      operand_b_y <= {gain_q[15], gain_q};
    end else if (at_step[0]) begin
      operand_b_y <= {gain_i[15], gain_i};
    end else if (at_step[2]) begin
      operand_b_y <= {y_next[15], y_next};
    end else if (at_step[4]) begin
      operand_b_y <= {1'b0, rho_next};
    end else if (at_step[6]) begin
      operand_b_y <= {1'b0, rho2_next};
    end else begin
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
  assign power_total = power_base + {10'b0, square_sum};

  always_comb begin
    unique case (power_order)
      2'd0:    power_base = power_chain[0][TAPS-1];
      2'd1:    power_base = power_chain[1][TAPS-1];
      default: power_base = power_chain[2][TAPS-1];
    endcase
    if (power_fresh[power_order]) begin
      power_base = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_fresh <= '1;
    end else if (clear) begin
      power_fresh <= '1;
    end else if (power_add) begin
      power_fresh[power_order] <= 1'b0;
    end
  end

  // Per order, the newest sum loads only when that order adds. The older sums shift on its add and
  // on a power shift without an add, because the shared adder takes priority over the shift. Each
  // entry is written with static indices only, so that Verilator can split the chain by its clocks.
  for (genvar o = 0; o < 3; o++) begin : g_order
    logic order_add;
    logic newest_clk;

    assign order_add = power_add && (power_order == 2'(o));

    dpd_clock_gate u_newest_gate (
      .clk         (clk),
      .enable      (order_add),
      .test_enable (test_enable),
      .gated_clk   (newest_clk)
    );

    always_ff @(posedge newest_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_chain[o][TAPS-1] <= '0;
      end else begin
        power_chain[o][TAPS-1] <= power_total;
      end
    end

    if (TAPS > 1) begin : g_older
      logic older_clk;

      dpd_clock_gate u_older_gate (
        .clk         (clk),
        .enable      (order_add || (power_shift && !power_add)),
        .test_enable (test_enable),
        .gated_clk   (older_clk)
      );

      for (genvar m = 0; m < TAPS - 1; m++) begin : g_entry
        always_ff @(posedge older_clk or negedge rst_n) begin
          if (!rst_n) begin
            power_chain[o][m] <= '0;
          end else begin
            power_chain[o][m] <= power_chain[o][m+1];
          end
        end
      end
    end
  end

  // outputs
  assign phi_i = {phi5_i, phi3_i, y_i};
  assign phi_q = {phi5_q, phi3_q, y_q};

  assign power[0] = power_chain[0][0];
  assign power[1] = power_chain[1][0];
  assign power[2] = power_chain[2][0];

endmodule
