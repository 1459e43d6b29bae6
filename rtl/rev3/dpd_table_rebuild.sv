// Gain table of one tap, rebuilt from its three coefficients. The engine passes the products
// a5*23170, a3*23170 and a1*23170 of the tap from the complex MAC, in that order. X_e*23170 is a
// quadratic in the entry e, so we step it with two additions per entry and round its top bits to G_e.
// Word e = {G_e, sat16(G_(e+1) - G_e)} is offered until it is taken, and the next word replaces it at
// the edge that takes it.

module dpd_table_rebuild (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_enable,
  input  logic             product_valid,
  input  logic [1:0][32:0] product,
  input  logic             word_taken,
  output logic             word_valid,
  output logic [4:0]       entry,
  output logic [63:0]      word,
  output logic             tap_done
);

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic [1:0] product_count;
  logic       running;
  logic [5:0] step_count;
  logic       advance;

  assign advance = running && (!word_valid || word_taken);

  // The engine drives test_enable from scan enable alone, because the bank registers have no hold
  // path.

  // sequence
  logic start_tap;

  assign start_tap = product_valid && (product_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_count <= '0;
      running       <= 1'b0;
      step_count    <= '0;
      word_valid    <= 1'b0;
      tap_done      <= 1'b0;
    end else begin
      tap_done <= word_taken && (entry == 5'd31);
      // The count restarts with each rebuild, so that a stray product can't move the terms of
      // every later rebuild by one place.
      if (clear) begin
        product_count <= '0;
      end else if (product_valid) begin
        if (product_count == 2'd2) begin
          product_count <= '0;
          running       <= 1'b1;
          step_count    <= '0;
        end else begin
          product_count <= product_count + 2'd1;
        end
      end
      if (word_taken) begin
        word_valid <= 1'b0;
      end
      if (advance) begin
        step_count <= step_count + 6'd1;
        running    <= (step_count != 6'd32);
        if (step_count != 6'd0) begin
          word_valid <= 1'b1;
        end
      end
    end
  end

  // register banks
  // The products arrive in the order a5, a3, a1. A count of 3 never occurs, so it loads nothing.
  logic curvature_load;
  logic slope_load;
  logic level_load;
  logic gain_load;
  logic word_load;
  logic curvature_clk;
  logic slope_clk;
  logic level_clk;
  logic gain_clk;
  logic word_clk;

  assign curvature_load = product_valid && (product_count == 2'd0);
  assign slope_load     = (product_valid && ((product_count == 2'd0) || (product_count == 2'd1)))
                          || (!product_valid && advance);
  assign level_load     = start_tap || (!product_valid && advance);
  assign gain_load      = !product_valid && advance;
  assign word_load      = advance && (step_count != 6'd0);

  dpd_clock_gate u_curvature_gate (
    .clk         (clk),
    .enable      (curvature_load),
    .test_enable (test_enable),
    .gated_clk   (curvature_clk)
  );

  dpd_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_load),
    .test_enable (test_enable),
    .gated_clk   (slope_clk)
  );

  dpd_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_load),
    .test_enable (test_enable),
    .gated_clk   (level_clk)
  );

  dpd_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  dpd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= 5'(step_count - 6'd1);
    end
  end

  // level X_e*23170 and its step to the next entry, per part
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic signed [32:0] value;
    logic signed [45:0] level;
    logic signed [40:0] slope;
    logic signed [40:0] slope_addend;
    logic signed [32:0] curvature;
    logic signed [19:0] rounded;
    logic signed [15:0] gain;
    logic signed [15:0] gain_previous;
    logic signed [16:0] difference;

    assign value      = product[p];
    assign rounded    = {level[45], level[45:27]} + {19'b0, level[26]};
    assign gain       = saturate16(rounded);
    assign difference = {gain[15], gain} - {gain_previous[15], gain_previous};

    always_comb begin
      if (product_valid) begin
        slope_addend = {{2{value[32]}}, value, 6'b0};
      end else begin
        slope_addend = {{7{curvature[32]}}, curvature, 1'b0};
      end
    end

    always_ff @(posedge curvature_clk or negedge rst_n) begin
      if (!rst_n) begin
        curvature <= '0;
      end else begin
        curvature <= value;
      end
    end

    always_ff @(posedge slope_clk or negedge rst_n) begin
      if (!rst_n) begin
        slope <= '0;
      end else if (curvature_load) begin
        slope <= {{8{value[32]}}, value};
      end else begin
        slope <= slope + slope_addend;
      end
    end

    always_ff @(posedge level_clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= '0;
      end else if (product_valid) begin
        level <= {value[32], value, 12'b0};
      end else begin
        level <= level + {{5{slope[40]}}, slope};
      end
    end

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_previous <= '0;
      end else begin
        gain_previous <= gain;
      end
    end

    // word halves of this part
    logic signed [15:0] word_gain;
    logic signed [15:0] word_slope;

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_gain  <= '0;
        word_slope <= '0;
      end else begin
        word_gain  <= gain_previous;
        word_slope <= saturate16({{3{difference[16]}}, difference});
      end
    end
  end

  assign word = {g_part[0].word_gain, g_part[1].word_gain, g_part[0].word_slope, g_part[1].word_slope};

endmodule
