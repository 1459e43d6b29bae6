// Memory-polynomial precorrector: y(n) is the sum over the taps of G_m(|x(n-m)|^2) * x(n-m), with
// each tap's complex gain read from its own table and interpolated by the fraction of |x|^2 below
// the entry. All tables are read once a slot, from addresses registered while the sample is in
// stage 1, and the other cycle of the slot serves one engine write or bus read. Until tables_ready
// the identity words replace the table words, so output and latency match identity tables.
module dpd_precorrector #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic        saturation_event,
  input  logic        tables_ready,
  input  logic        swap,
  output logic        active_copy,
  output logic        swap_done,
  input  logic        table_request,
  input  logic [1:0]  table_tap,
  input  logic [5:0]  table_address,
  input  logic [63:0] table_write_data,
  output logic        table_ack,
  input  logic        bus_table_request,
  input  logic [1:0]  bus_table_tap,
  input  logic [5:0]  bus_table_address,
  output logic        bus_table_ack,
  output logic [63:0] bus_table_read_data
);

  // sample valid by stage
  logic [8:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], in_valid};
    end
  end

  // stage 1: I^2 and Q^2
  logic [30:0] square_i;
  logic [30:0] square_q;
  logic [31:0] x_stage1;

  always_ff @(posedge clk) begin
    square_i <= 31'($signed(in_i) * $signed(in_i));
    square_q <= 31'($signed(in_q) * $signed(in_q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_stage1 <= '0;
    end else if (in_valid) begin
      x_stage1 <= {in_i, in_q};
    end
  end

  // stage 2: |x|^2, entry and fraction
  logic [31:0] power;
  logic [29:0] power_clamped;
  logic [4:0]  entry;
  logic [24:0] frac_stage2;
  logic        bypass_stage2;
  logic [31:0] x_stage3;

  assign power = square_i + square_q;
  assign power_clamped = (power[31:30] != 2'b00) ? {30{1'b1}} : power[29:0];
  assign entry = power_clamped[29:25];

  logic stage2_clk;
  logic stage3_clk;

  dpd_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  dpd_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_stage2 <= '0;
      bypass_stage2 <= 1'b1;
    end else begin
      frac_stage2 <= power_clamped[24:0];
      bypass_stage2 <= ~tables_ready;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_stage3 <= '0;
    end else begin
      x_stage3 <= x_stage1;
    end
  end

  // entry history
  logic [4:0] entry_history [TAPS-1];
  logic [4:0] read_entry [TAPS];

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < TAPS - 1; m++) begin
        entry_history[m] <= '0;
      end
    end else begin
      entry_history[0] <= entry;
      for (int m = 1; m < TAPS - 1; m++) begin
        entry_history[m] <= entry_history[m-1];
      end
    end
  end

  always_comb begin
    read_entry[0] = entry;
    for (int m = 1; m < TAPS; m++) begin
      read_entry[m] = entry_history[m-1];
    end
  end

  // active copy and swap
  logic swap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_copy <= 1'b0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
    end else if (stage_valid[1] && (swap || swap_pending)) begin
      active_copy <= ~active_copy;
      swap_pending <= 1'b0;
      swap_done <= 1'b1;
    end else begin
      swap_pending <= swap | swap_pending;
      swap_done <= 1'b0;
    end
  end

  // table port arbitration
  logic       write_go;
  logic       bus_go;
  logic [2:1] bus_stage;

  assign write_go = table_request & ~table_ack & ~stage_valid[1];
  assign bus_go = bus_table_request & ~stage_valid[1] & ~(|bus_stage) & ~bus_table_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ack <= 1'b0;
      bus_stage <= '0;
      bus_table_ack <= 1'b0;
    end else begin
      table_ack <= write_go;
      bus_stage <= {bus_stage[1], bus_go};
      bus_table_ack <= bus_stage[2];
    end
  end

  // table write staging clock
  logic staging_clk;

  dpd_clock_gate u_table_write_gate (
    .clk         (clk),
    .enable      (table_request),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  // stage 4: fraction and bypass per tap
  logic [24:0] frac_history [TAPS];
  logic        bypass_stage4;
  logic        stage4_clk;

  dpd_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < TAPS; m++) begin
        frac_history[m] <= '0;
      end
      bypass_stage4 <= 1'b1;
    end else begin
      frac_history[0] <= frac_stage2;
      for (int m = 1; m < TAPS; m++) begin
        frac_history[m] <= frac_history[m-1];
      end
      bypass_stage4 <= bypass_stage2;
    end
  end

  // stage 5: sample per tap
  logic [31:0] x_history [TAPS];
  logic        stage5_clk;

  dpd_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < TAPS; m++) begin
        x_history[m] <= '0;
      end
    end else begin
      x_history[0] <= x_stage3;
      for (int m = 1; m < TAPS; m++) begin
        x_history[m] <= x_history[m-1];
      end
    end
  end

  // taps
  logic [63:0]        tap_word [TAPS];
  logic signed [31:0] product_ii [TAPS];
  logic signed [31:0] product_qq [TAPS];
  logic signed [31:0] product_iq [TAPS];
  logic signed [31:0] product_qi [TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    dpd_gain_tap #(
      .TAP (m)
    ) u_tap (
      .clk            (clk),
      .rst_n          (rst_n),
      .staging_clk    (staging_clk),
      .read           (stage_valid[1]),
      .read_address   ({active_copy, read_entry[m]}),
      .write          (write_go && table_tap == 2'(m)),
      .write_address  (table_address),
      .write_data     (table_write_data),
      .bus_read       (bus_go && bus_table_tap == 2'(m)),
      .bus_address    (bus_table_address),
      .word           (tap_word[m]),
      .bypass         (bypass_stage4),
      .in_phase       (stage_valid[4]),
      .frac           (frac_history[m]),
      .first_products (stage_valid[5]),
      .x_i            (x_history[m][31:16]),
      .x_q            (x_history[m][15:0]),
      .product_ii     (product_ii[m]),
      .product_qq     (product_qq[m]),
      .product_iq     (product_iq[m]),
      .product_qi     (product_qi[m])
    );
  end

  // bus read data, valid with bus_table_ack
  always_comb begin
    bus_table_read_data = '0;
    for (int m = 0; m < TAPS; m++) begin
      if (bus_table_tap == 2'(m)) begin
        bus_table_read_data = tap_word[m];
      end
    end
  end

  // stage 8: tap sum
  logic signed [34:15] sum_i;
  logic signed [34:15] sum_q;
  logic signed [34:0] sum_i_next;
  logic signed [34:0] sum_q_next;

  always_comb begin
    sum_i_next = '0;
    sum_q_next = '0;
    for (int m = 0; m < TAPS; m++) begin
      sum_i_next = sum_i_next + 35'(product_ii[m]) - 35'(product_qq[m]);
      sum_q_next = sum_q_next + 35'(product_iq[m]) + 35'(product_qi[m]);
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= sum_i_next[34:15];
    sum_q <= sum_q_next[34:15];
  end

  // stage 9: round, saturate, DAC register
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic               clip_i;
  logic               clip_q;

  assign rounded_i = sum_i[34:16] + 19'(sum_i[15]);
  assign rounded_q = sum_q[34:16] + 19'(sum_q[15]);
  assign clip_i = (rounded_i > 19'sd8191) || (rounded_i < -19'sd8192);
  assign clip_q = (rounded_q > 19'sd8191) || (rounded_q < -19'sd8192);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      saturation_event <= 1'b0;
    end else begin
      out_valid <= stage_valid[8];
      saturation_event <= stage_valid[8] & (clip_i | clip_q);
    end
  end

  logic output_clk;

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[8]),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= clip_i ? {rounded_i[18], {13{~rounded_i[18]}}} : rounded_i[13:0];
      out_q <= clip_q ? {rounded_q[18], {13{~rounded_q[18]}}} : rounded_q[13:0];
    end
  end

  // usage checks
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && stage_valid[1]));
      assert (!(table_request && bus_table_request));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
