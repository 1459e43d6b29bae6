// Normalized step of the coefficient update, for the I and Q parts of one term at once. Each part
// forms step * |gradient| by shift-and-add over the 16 step bits, then divides it by 4 * power in a
// restoring division with 17 quotient bits. A quotient of 2^17 or more is caught before the division
// and reads as 2^17 - 1. Done comes 35 cycles after start, and the inputs must hold until then.

module dpd_update_divider (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic [15:0]      step,
  input  logic [41:0]      power,
  input  logic [1:0][43:0] gradient,
  output logic             done,
  output logic [1:0][16:0] quotient
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_MULTIPLY,
    PHASE_CHECK,
    PHASE_DIVIDE
  } phase_t;

  // The engine drives test_enable from scan enable alone, because the bank registers have no hold
  // path.
  phase_t     phase;
  logic [4:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        phase <= PHASE_MULTIPLY;
      end else begin
        unique case (phase)
          PHASE_MULTIPLY: begin
            if (count == 5'd15) begin
              phase <= PHASE_CHECK;
            end
          end
          PHASE_CHECK: begin
            phase <= PHASE_DIVIDE;
          end
          PHASE_DIVIDE: begin
            if (count == 5'd16) begin
              phase <= PHASE_IDLE;
              done  <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // working registers
  // The count and both parts load on start and in every cycle outside idle.
  logic work_clk;

  dpd_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || (phase != PHASE_IDLE)),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start || (phase == PHASE_CHECK)) begin
      count <= '0;
    end else begin
      count <= count + 5'd1;
    end
  end

  logic [43:0] denominator;

  assign denominator = {power, 2'b00};

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic        negative;
    logic [42:0] magnitude;
    logic [44:0] high;
    logic [16:0] low;
    logic        saturated;
    logic [44:0] operand_a;
    logic [45:0] operand_b;
    logic        subtract;
    logic [45:0] sum;

    // For a negative gradient we multiply by ~gradient and preload step into the high half, which
    // adds the missing step * 1 without a negation.
    assign negative  = gradient[p][43];
    assign magnitude = negative ? ~gradient[p][42:0] : gradient[p][42:0];
    assign subtract  = (phase != PHASE_MULTIPLY);

    always_comb begin
      unique case (phase)
        PHASE_MULTIPLY: operand_a = high;
        PHASE_CHECK:    operand_a = {1'b0, high[44:1]};
        default:        operand_a = {high[43:0], low[16]};
      endcase
      if (subtract) begin
        operand_b = ~{2'b00, denominator};
      end else if (low[0]) begin
        operand_b = {3'b000, magnitude};
      end else begin
        operand_b = '0;
      end
    end

    assign sum = {1'b0, operand_a} + operand_b + {45'b0, subtract};

    // The idle arm is the divide step too, because the bank clock stops in idle unless start loads.
    always_ff @(posedge work_clk or negedge rst_n) begin
      if (!rst_n) begin
        high      <= '0;
        low       <= '0;
        saturated <= 1'b0;
      end else if (start) begin
        high      <= negative ? {29'b0, step} : '0;
        low       <= {1'b0, step};
        saturated <= 1'b0;
      end else begin
        unique case (phase)
          PHASE_MULTIPLY: begin
            high      <= sum[45:1];
            low[15:0] <= {sum[0], low[15:1]};
          end
          PHASE_CHECK: begin
            saturated <= !sum[45];
            high      <= {1'b0, high[44:1]};
            low       <= {high[0], low[15:0]};
          end
          default: begin
            if (!sum[45]) begin
              high <= sum[44:0];
            end else begin
              high <= operand_a;
            end
            low <= {low[15:0], !sum[45]};
          end
        endcase
      end
    end

    assign quotient[p] = saturated ? '1 : low;
  end

endmodule
