// Complex multiply-accumulate of the adaptation engine, one operation a cycle. Operands, the four 18x16
// products and the complex sum are each registered, so a result lands three cycles after issue.
// Estimate operations add a * b into a 40-bit accumulator that the first operation of a group loads.
// Gradient operations add a * conj(b) to the head of a ring of 44-bit sums, one per term, which rotates
// by one place with each of them, and one marked first starts its term from zero.

module dpd_complex_mac #(
  parameter int TERMS = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               flush,
  input  logic               op_valid,
  input  logic               op_gradient,
  input  logic               op_first,
  input  logic               op_last,
  input  logic signed [17:0] a_i,
  input  logic signed [17:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic               gradient_rotate,
  output logic               pending,
  output logic               estimate_done,
  output logic signed [39:0] estimate_i,
  output logic signed [39:0] estimate_q,
  output logic signed [43:0] gradient_i,
  output logic signed [43:0] gradient_q
);

  // The engine drives test_enable from scan enable alone, because the bank registers have no hold
  // path.

  // operand stage
  logic               operand_valid;
  logic               operand_gradient;
  logic               operand_first;
  logic               operand_last;
  logic signed [17:0] operand_a_i;
  logic signed [17:0] operand_a_q;
  logic signed [15:0] operand_b_i;
  logic signed [15:0] operand_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_gradient <= 1'b0;
      operand_first    <= 1'b0;
      operand_last     <= 1'b0;
      operand_a_i      <= '0;
      operand_a_q      <= '0;
      operand_b_i      <= '0;
      operand_b_q      <= '0;
    end else begin
      operand_valid    <= op_valid && !flush;
      operand_gradient <= op_gradient;
      operand_first    <= op_first;
      operand_last     <= op_last;
      operand_a_i      <= a_i;
      operand_a_q      <= a_q;
      operand_b_i      <= b_i;
      operand_b_q      <= b_q;
    end
  end

  // product stage
  logic               product_valid;
  logic               product_gradient;
  logic               product_first;
  logic               product_last;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_qq;
  logic signed [33:0] product_iq;
  logic signed [33:0] product_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_gradient <= 1'b0;
      product_first    <= 1'b0;
      product_last     <= 1'b0;
      product_ii       <= '0;
      product_qq       <= '0;
      product_iq       <= '0;
      product_qi       <= '0;
    end else begin
      product_valid    <= operand_valid && !flush;
      product_gradient <= operand_gradient;
      product_first    <= operand_first;
      product_last     <= operand_last;
      product_ii       <= operand_a_i * operand_b_i;
      product_qq       <= operand_a_q * operand_b_q;
      product_iq       <= operand_a_i * operand_b_q;
      product_qi       <= operand_a_q * operand_b_i;
    end
  end

  // complex sum, a*b or a*conj(b)
  logic signed [34:0] term_addend_i;
  logic signed [34:0] term_addend_q;
  logic               sum_valid;
  logic               sum_gradient;
  logic               sum_first;
  logic               sum_last;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign term_addend_i = product_gradient ? {product_qq[33], product_qq} : ~{product_qq[33], product_qq};
  assign term_addend_q = product_gradient ? ~{product_iq[33], product_iq} : {product_iq[33], product_iq};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      sum_gradient <= 1'b0;
      sum_first    <= 1'b0;
      sum_last     <= 1'b0;
      sum_i        <= '0;
      sum_q        <= '0;
    end else begin
      sum_valid    <= product_valid && !flush;
      sum_gradient <= product_gradient;
      sum_first    <= product_first;
      sum_last     <= product_last;
      sum_i        <= {product_ii[33], product_ii} + term_addend_i + {34'b0, !product_gradient};
      sum_q        <= {product_qi[33], product_qi} + term_addend_q + {34'b0, product_gradient};
    end
  end

  assign pending = operand_valid || product_valid || sum_valid;

  // estimate accumulator
  // The adds and the done pulse are held off in the flush cycle, because the engine's clock can stop
  // right after a result of a stopped fit is registered, and the result stands until the next
  // command opens the clock again.
  logic estimate_add;
  logic estimate_last;

  assign estimate_add  = sum_valid && !sum_gradient && !flush;
  assign estimate_done = estimate_last && !flush;

  logic estimate_clk;

  dpd_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_add),
    .test_enable (test_enable),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_last <= 1'b0;
    end else begin
      estimate_last <= estimate_add && sum_last;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= '0;
      estimate_q <= '0;
    end else if (sum_first) begin
      estimate_i <= {{5{sum_i[34]}}, sum_i};
      estimate_q <= {{5{sum_q[34]}}, sum_q};
    end else begin
      estimate_i <= estimate_i + {{5{sum_i[34]}}, sum_i};
      estimate_q <= estimate_q + {{5{sum_q[34]}}, sum_q};
    end
  end

  // gradient ring
  logic signed [43:0] ring_i [TERMS];
  logic signed [43:0] ring_q [TERMS];
  logic               gradient_add;
  logic signed [43:0] ring_base_i;
  logic signed [43:0] ring_base_q;
  logic signed [34:0] ring_addend_i;
  logic signed [34:0] ring_addend_q;

  assign gradient_add  = sum_valid && sum_gradient && !flush;
  assign ring_base_i   = (gradient_add && sum_first) ? '0 : ring_i[0];
  assign ring_base_q   = (gradient_add && sum_first) ? '0 : ring_q[0];
  assign ring_addend_i = gradient_add ? sum_i : '0;
  assign ring_addend_q = gradient_add ? sum_q : '0;

  logic ring_clk;

  dpd_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (gradient_add || gradient_rotate),
    .test_enable (test_enable),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TERMS; t++) begin
        ring_i[t] <= '0;
        ring_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TERMS - 1; t++) begin
        ring_i[t] <= ring_i[t+1];
        ring_q[t] <= ring_q[t+1];
      end
      ring_i[TERMS-1] <= ring_base_i + {{9{ring_addend_i[34]}}, ring_addend_i};
      ring_q[TERMS-1] <= ring_base_q + {{9{ring_addend_q[34]}}, ring_addend_q};
    end
  end

  assign gradient_i = ring_i[0];
  assign gradient_q = ring_q[0];

endmodule
