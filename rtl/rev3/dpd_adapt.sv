// The adaptation engine holds the coefficient set and runs capture, fit, coefficient update, table
// rebuild and swap for each command. During the fit every pair period issues the 3*TAPS estimate
// operations of pair k and then the 3*TAPS gradient operations of pair k-1, so the MAC never waits for
// an error. After the block each term moves by its gradient times the step over its power.

module dpd_adapt #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_enable,
  input  logic        command_update,
  input  logic        command_continuous,
  input  logic        command_stop,
  input  logic        command_initialize,
  input  logic        command_rebuild,
  input  logic        command_capture,
  // The capture takes fb_offset from the registers itself and capture_done alone ends a capture,
  // so these two inputs are unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  fb_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] fb_gain,
  input  logic [15:0] step,
  input  logic [31:0] power_floor,
  output logic        busy,
  output logic        continuous,
  output logic        tables_ready,
  output logic        update_done_event,
  output logic        low_power_event,
  output logic        stopped_event,
  output logic [31:0] update_count,
  output logic [11:0] term_flags,
  input  logic        coef_write,
  input  logic [3:0]  coef_term,
  input  logic        coef_part,
  input  logic [17:0] coef_write_data,
  output logic [17:0] coef_read_data,
  output logic        capture_start,
  output logic        capture_stop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        capture_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        capture_done,
  output logic        capture_request,
  output logic [9:0]  capture_index,
  input  logic        capture_ack,
  input  logic [31:0] capture_data_ref,
  input  logic [31:0] capture_data_fb,
  output logic        table_request,
  output logic [1:0]  table_tap,
  output logic [5:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic        table_ack,
  output logic        swap,
  input  logic        swap_done,
  input  logic        active_copy
);

  localparam int TERMS = 3 * TAPS;
  localparam int TERM_BITS = $clog2(TERMS);
  localparam int HIST_BITS = $clog2(TAPS + 1);
  localparam logic [10:0] PAIRS = 11'd1024;
  localparam logic [10:0] GRADIENT_PERIOD = 11'd1025;
  localparam logic [1:0] LAST_TAP = 2'(TAPS - 1);
  localparam logic signed [17:0] UNITY = 18'sd16384;
  localparam logic signed [15:0] TABLE_SCALE = 16'sd23170;

  function automatic logic signed [15:0] saturate16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -27'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [18:0] value);
    if (value > 19'sd131071) begin
      return 18'sh1ffff;
    end
    if (value < -19'sd131072) begin
      return 18'sh20000;
    end
    return value[17:0];
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_FIT,
    STATE_UPDATE,
    STATE_REBUILD,
    STATE_SWAP
  } state_t;

  // The datapath clock stops while idle, so each state spends its first cycle (entering) setting up
  // the datapath registers and flushing the MAC.
  state_t     state;
  state_t     next_state;
  logic       entering;
  logic       updating;
  logic [1:0] initialize_phase;
  logic       stop_pending;

  logic             fit_ops_done;
  logic             mac_pending;
  logic             dividing;
  logic             update_running;
  logic             update_test;
  logic             update_apply;
  logic             update_advance;
  logic             update_finished;
  logic             divider_start;
  logic             divider_done;
  logic [41:0]      power_head;
  logic             below_floor;
  logic [1:0][16:0] quotient;
  logic             rebuild_issue;
  logic             rebuild_op;
  logic             rebuild_next_tap;
  logic             rebuild_finished;
  logic             tap_done;
  logic             word_valid;
  logic [4:0]       entry;

  assign busy = (state != STATE_IDLE);

  // Gates of the register banks
  // The bank registers have no hold path, so their gates open for scan shift only. Test mode runs
  // the engine as in normal operation.

  // datapath clock
  logic gated_clk;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // command sequencing
  always_comb begin
    next_state = state;
    unique case (state)
      STATE_IDLE: begin
        if (command_initialize || command_rebuild) begin
          next_state = STATE_REBUILD;
        end else if (command_capture || command_update || command_continuous) begin
          next_state = STATE_CAPTURE;
        end
      end
      STATE_CAPTURE: begin
        if (command_stop) begin
          next_state = STATE_IDLE;
        end else if (capture_done && updating) begin
          next_state = STATE_FIT;
        end else if (capture_done) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_FIT: begin
        if (command_stop) begin
          next_state = STATE_IDLE;
        end else if (fit_ops_done && !entering && !mac_pending) begin
          next_state = STATE_UPDATE;
        end
      end
      STATE_UPDATE: begin
        if (update_finished) begin
          next_state = STATE_REBUILD;
        end
      end
      STATE_REBUILD: begin
        if (rebuild_finished && (initialize_phase == 2'd2)) begin
          next_state = STATE_IDLE;
        end else if (rebuild_finished) begin
          next_state = STATE_SWAP;
        end
      end
      STATE_SWAP: begin
        if (swap_done) begin
          if (initialize_phase == 2'd1) begin
            next_state = STATE_REBUILD;
          end else if (updating && continuous && !command_stop) begin
            next_state = STATE_CAPTURE;
          end else begin
            next_state = STATE_IDLE;
          end
        end
      end
      default: begin
      end
    endcase
  end

  logic stop_deferred;
  logic finishing;
  logic update_swapped;

  assign stop_deferred  = (state == STATE_UPDATE) || (state == STATE_REBUILD) || (state == STATE_SWAP);
  assign finishing      = (next_state == STATE_IDLE) && ((state == STATE_REBUILD) || (state == STATE_SWAP));
  assign update_swapped = (state == STATE_SWAP) && swap_done && updating;

  // Reset enters the rebuild of the initialize sequence directly, with the identity already loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= STATE_REBUILD;
      entering          <= 1'b1;
      updating          <= 1'b0;
      continuous        <= 1'b0;
      initialize_phase  <= 2'd1;
      stop_pending      <= 1'b0;
      tables_ready      <= 1'b0;
      capture_start     <= 1'b0;
      capture_stop      <= 1'b0;
      swap              <= 1'b0;
      update_done_event <= 1'b0;
      stopped_event     <= 1'b0;
    end else begin
      state             <= next_state;
      entering          <= (next_state != state);
      capture_start     <= (next_state == STATE_CAPTURE) && (state != STATE_CAPTURE);
      capture_stop      <= (state == STATE_CAPTURE) && command_stop;
      swap              <= (next_state == STATE_SWAP) && (state != STATE_SWAP);
      update_done_event <= update_swapped;
      stopped_event     <= (command_stop && ((state == STATE_CAPTURE) || (state == STATE_FIT)))
                           || (finishing && (stop_pending || command_stop));

      if (state == STATE_IDLE) begin
        if (command_initialize) begin
          initialize_phase <= 2'd1;
          updating         <= 1'b0;
        end else if (command_rebuild || command_capture) begin
          updating <= 1'b0;
        end else if (command_update) begin
          updating <= 1'b1;
        end else if (command_continuous) begin
          updating   <= 1'b1;
          continuous <= 1'b1;
        end
      end else if (command_stop) begin
        continuous <= 1'b0;
      end

      if (next_state == STATE_IDLE) begin
        stop_pending <= 1'b0;
      end else if (stop_deferred && command_stop) begin
        stop_pending <= 1'b1;
      end

      if ((state == STATE_SWAP) && swap_done && (initialize_phase == 2'd1)) begin
        initialize_phase <= 2'd2;
      end
      if ((state == STATE_REBUILD) && rebuild_finished && (initialize_phase == 2'd2)) begin
        initialize_phase <= 2'd0;
        tables_ready     <= 1'b1;
      end
    end
  end

  // The update count and the coefficient set stay on the ungated clock with their hold
  // multiplexers. The bus reads both before their first load, and a gated bank gets no edge while
  // the reset holds it, so a simulation that starts with the reset already low would leave them
  // unreset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (update_swapped) begin
      update_count <= update_count + 32'd1;
    end
  end

  // parameters sampled per update
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;
  logic [15:0]        step_sample;
  logic [31:0]        floor_sample;
  logic               sample_clk;

  dpd_clock_gate u_sample_gate (
    .clk         (gated_clk),
    .enable      (entering && (state == STATE_CAPTURE)),
    .test_enable (scan_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i       <= '0;
      gain_q       <= '0;
      step_sample  <= '0;
      floor_sample <= '0;
    end else begin
      gain_i       <= fb_gain[31:16];
      gain_q       <= fb_gain[15:0];
      step_sample  <= step;
      floor_sample <= power_floor;
    end
  end

  // term counters of fit, update and rebuild
  logic       op_half;
  logic [1:0] op_tap;
  logic [1:0] op_order;
  logic [TERM_BITS-1:0] term_index;

  assign term_index = TERM_BITS'(3 * op_tap) + TERM_BITS'(op_order);

  // coefficient set
  // Each term has its own gate, so each element is written by a process of its own. Verilator splits
  // the arrays into their elements, which needs static indices, so the reads take a packed copy.
  logic signed [17:0]     coef_i [TERMS] /* verilator split_var */;
  logic signed [17:0]     coef_q [TERMS] /* verilator split_var */;
  logic [TERMS-1:0][17:0] coef_i_read;
  logic [TERMS-1:0][17:0] coef_q_read;
  logic signed [17:0]     term_coef_i;
  logic signed [17:0]     term_coef_q;

  always_comb begin
    term_coef_i = '0;
    term_coef_q = '0;
    for (int t = 0; t < TERMS; t++) begin
      if (term_index == TERM_BITS'(t)) begin
        term_coef_i = coef_i_read[t];
        term_coef_q = coef_q_read[t];
      end
    end
  end

  always_comb begin
    coef_read_data = '0;
    for (int t = 0; t < TERMS; t++) begin
      if (coef_term == 4'(t)) begin
        coef_read_data = coef_part ? coef_q_read[t] : coef_i_read[t];
      end
    end
  end

  // fit
  logic        fit_start;
  logic        fit_running;
  logic [10:0] fetch_index;
  logic        fetch_valid;
  logic [31:0] fetch_ref;
  logic [31:0] fetch_fb;
  logic        phi_valid;
  logic [10:0] periods_begun;
  logic        issuing;
  logic        period_last_op;
  logic        period_end;
  logic        boundary;
  logic        fit_final;
  logic        fit_op;
  logic        fetch_request;

  logic             basis_start;
  logic             basis_ready;
  logic             basis_done;
  logic [2:0][15:0] basis_phi_i;
  logic [2:0][15:0] basis_phi_q;
  logic             power_shift;
  logic [2:0][41:0] basis_power;

  logic signed [15:0] hist_i [TAPS+1][3];
  logic signed [15:0] hist_q [TAPS+1][3];
  logic [TAPS:0]      hist_valid;
  logic signed [15:0] z_next_i;
  logic signed [15:0] z_next_q;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [15:0] error_next_i;
  logic signed [15:0] error_next_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  logic               estimate_done;
  logic signed [39:0] estimate_i;
  logic signed [39:0] estimate_q;
  logic signed [43:0] gradient_i;
  logic signed [43:0] gradient_q;

  assign fit_start      = entering && (state == STATE_FIT);
  assign fit_running    = (state == STATE_FIT) && !entering && !fit_ops_done;
  assign period_last_op = op_half && (op_tap == 2'd0) && (op_order == 2'd0);
  assign period_end     = fit_running && (!issuing || period_last_op);
  assign boundary       = period_end && (periods_begun != GRADIENT_PERIOD) && (phi_valid || (periods_begun == PAIRS));
  assign fit_final      = period_end && (periods_begun == GRADIENT_PERIOD);
  assign fit_op         = fit_running && issuing && (op_half ? (periods_begun > 11'd1) : (periods_begun != GRADIENT_PERIOD));
  assign basis_start    = fit_running && fetch_valid && basis_ready && (!phi_valid || boundary);
  assign fetch_request  = fit_running && !capture_request && !fetch_valid && (fetch_index != PAIRS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
    end else if (capture_ack) begin
      capture_request <= 1'b0;
    end else if (fetch_request) begin
      capture_request <= 1'b1;
    end
  end

  assign capture_index = fetch_index[9:0];

  logic fetch_take;
  logic index_clk;
  logic sample_pair_clk;

  assign fetch_take = !fit_start && (state == STATE_FIT) && capture_ack;

  dpd_clock_gate u_index_gate (
    .clk         (gated_clk),
    .enable      (fit_start || fetch_take),
    .test_enable (scan_enable),
    .gated_clk   (index_clk)
  );

  dpd_clock_gate u_fetch_gate (
    .clk         (gated_clk),
    .enable      (fetch_take),
    .test_enable (scan_enable),
    .gated_clk   (sample_pair_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fit_start) begin
      fetch_valid <= 1'b0;
    end else if (fetch_take) begin
      fetch_valid <= 1'b1;
    end else if (basis_start) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (fit_start) begin
      fetch_index <= '0;
    end else begin
      fetch_index <= fetch_index + 11'd1;
    end
  end

  always_ff @(posedge sample_pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ref <= '0;
      fetch_fb  <= '0;
    end else begin
      fetch_ref <= capture_data_ref;
      fetch_fb  <= capture_data_fb;
    end
  end

  // A period lasts 6*TAPS cycles, estimates first and the gradients of the previous pair after them.
  // The last period carries only the gradients of pair 1023 and starts in its second half.
  logic period_clk;

  dpd_clock_gate u_period_gate (
    .clk         (gated_clk),
    .enable      (fit_start || boundary),
    .test_enable (scan_enable),
    .gated_clk   (period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      periods_begun <= '0;
      hist_valid    <= '0;
    end else if (fit_start) begin
      periods_begun <= '0;
      hist_valid    <= '0;
    end else begin
      periods_begun <= periods_begun + 11'd1;
      hist_valid    <= {hist_valid[TAPS-1:0], 1'b1};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_valid     <= 1'b0;
      issuing       <= 1'b0;
      fit_ops_done  <= 1'b0;
      op_half       <= 1'b0;
      op_tap        <= LAST_TAP;
      op_order      <= 2'd2;
    end else if (fit_start) begin
      phi_valid     <= 1'b0;
      issuing       <= 1'b0;
      fit_ops_done  <= 1'b0;
    end else if (state == STATE_FIT) begin
      if (basis_done) begin
        phi_valid <= 1'b1;
      end else if (boundary) begin
        phi_valid <= 1'b0;
      end

      if (boundary) begin
        issuing  <= 1'b1;
        op_half  <= (periods_begun == PAIRS);
        op_tap   <= LAST_TAP;
        op_order <= 2'd2;
      end else if (period_end) begin
        issuing      <= 1'b0;
        fit_ops_done <= fit_final;
      end else if (fit_running) begin
        if (op_order != 2'd0) begin
          op_order <= op_order - 2'd1;
        end else begin
          op_order <= 2'd2;
          if (op_tap != 2'd0) begin
            op_tap <= op_tap - 2'd1;
          end else begin
            op_tap  <= LAST_TAP;
            op_half <= 1'b1;
          end
        end
      end
    end else if (entering) begin
      op_half  <= 1'b0;
      op_tap   <= LAST_TAP;
      op_order <= 2'd2;
    end else if ((update_advance && !update_finished) || rebuild_next_tap) begin
      if (op_order != 2'd0) begin
        op_order <= op_order - 2'd1;
      end else begin
        op_order <= 2'd2;
        op_tap   <= op_tap - 2'd1;
      end
    end else if (rebuild_op && (op_order != 2'd0)) begin
      op_order <= op_order - 2'd1;
    end
  end

  // basis history, entry k holding phi(n - k)
  logic history_clk;
  logic z_next_clk;

  dpd_clock_gate u_history_gate (
    .clk         (gated_clk),
    .enable      (boundary),
    .test_enable (scan_enable),
    .gated_clk   (history_clk)
  );

  dpd_clock_gate u_z_next_gate (
    .clk         (gated_clk),
    .enable      (basis_start),
    .test_enable (scan_enable),
    .gated_clk   (z_next_clk)
  );

  always_ff @(posedge z_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_next_i <= '0;
      z_next_q <= '0;
    end else begin
      z_next_i <= fetch_ref[31:16];
      z_next_q <= fetch_ref[15:0];
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= TAPS; k++) begin
        for (int o = 0; o < 3; o++) begin
          hist_i[k][o] <= '0;
          hist_q[k][o] <= '0;
        end
      end
      z_i     <= '0;
      z_q     <= '0;
      error_i <= '0;
      error_q <= '0;
    end else begin
      for (int o = 0; o < 3; o++) begin
        hist_i[0][o] <= basis_phi_i[o];
        hist_q[0][o] <= basis_phi_q[o];
      end
      for (int k = 1; k <= TAPS; k++) begin
        for (int o = 0; o < 3; o++) begin
          hist_i[k][o] <= hist_i[k-1][o];
          hist_q[k][o] <= hist_q[k-1][o];
        end
      end
      z_i     <= z_next_i;
      z_q     <= z_next_q;
      error_i <= error_next_i;
      error_q <= error_next_q;
    end
  end

  // error of the estimated pair
  logic signed [26:0] residual_i;
  logic signed [26:0] residual_q;

  assign residual_i = 27'(({{11{z_i[15]}}, z_i, 14'h2000} - {estimate_i[39], estimate_i}) >>> 14);
  assign residual_q = 27'(({{11{z_q[15]}}, z_q, 14'h2000} - {estimate_q[39], estimate_q}) >>> 14);

  logic error_clk;

  dpd_clock_gate u_error_gate (
    .clk         (gated_clk),
    .enable      ((state == STATE_FIT) && estimate_done),
    .test_enable (scan_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_next_i <= '0;
      error_next_q <= '0;
    end else begin
      error_next_i <= saturate16(residual_i);
      error_next_q <= saturate16(residual_q);
    end
  end

  dpd_basis #(
    .TAPS (TAPS)
  ) u_basis (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .test_enable (scan_enable),
    .clear       (fit_start),
    .start       (basis_start),
    .fb_i        (fetch_fb[31:16]),
    .fb_q        (fetch_fb[15:0]),
    .gain_i      (gain_i),
    .gain_q      (gain_q),
    .ready       (basis_ready),
    .done        (basis_done),
    .phi_i       (basis_phi_i),
    .phi_q       (basis_phi_q),
    .power_shift (power_shift),
    .power       (basis_power)
  );

  // coefficient update
  always_comb begin
    power_head = '0;
    for (int o = 0; o < 3; o++) begin
      if (op_order == 2'(o)) begin
        power_head = basis_power[o];
      end
    end
  end

  assign below_floor     = (power_head == '0) || (power_head[41:10] < floor_sample);
  assign update_running  = (state == STATE_UPDATE) && !entering;
  assign update_test     = update_running && !dividing;
  assign update_apply    = update_running && dividing && divider_done;
  assign update_advance  = (update_test && below_floor) || update_apply;
  assign divider_start   = update_test && !below_floor;
  assign update_finished = update_advance && (op_tap == 2'd0) && (op_order == 2'd0);
  assign power_shift     = update_advance && (op_order == 2'd0);

  dpd_update_divider u_divider (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .test_enable (scan_enable),
    .start       (divider_start),
    .step        (step_sample),
    .power       (power_head),
    .gradient    ({gradient_q, gradient_i}),
    .done        (divider_done),
    .quotient    (quotient)
  );

  logic signed [17:0] updated_i;
  logic signed [17:0] updated_q;
  logic signed [18:0] moved_i;
  logic signed [18:0] moved_q;

  assign moved_i   = {term_coef_i[17], term_coef_i} + (gradient_i[43] ? ~{2'b00, quotient[0]} : {2'b00, quotient[0]})
                     + {18'b0, gradient_i[43]};
  assign moved_q   = {term_coef_q[17], term_coef_q} + (gradient_q[43] ? ~{2'b00, quotient[1]} : {2'b00, quotient[1]})
                     + {18'b0, gradient_q[43]};
  assign updated_i = saturate18(moved_i);
  assign updated_q = saturate18(moved_q);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
    end else if (divider_start) begin
      dividing <= 1'b1;
    end else if (update_apply) begin
      dividing <= 1'b0;
    end
  end

  // term flags
  // Software can read TERM_FLAGS while an update runs, so we shift each flag in as its term is
  // tested (the last term first) and load the register and the low-power event once, at term 0.
  logic [TERMS-2:0] flags_tested;
  logic [TERMS-1:0] flags_decided;
  logic             flags_load;
  logic             flags_clk;

  assign flags_decided = {flags_tested, below_floor};
  assign flags_load    = update_test && (op_tap == 2'd0) && (op_order == 2'd0);

  dpd_clock_gate u_flags_gate (
    .clk         (gated_clk),
    .enable      (update_test),
    .test_enable (scan_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_tested <= '0;
    end else begin
      flags_tested <= flags_decided[TERMS-2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_flags      <= '0;
      low_power_event <= 1'b0;
    end else begin
      low_power_event <= flags_load && (flags_decided != '0);
      if (flags_load) begin
        term_flags <= 12'(flags_decided);
      end
    end
  end

  // Initialize takes priority over the update, and the update over the bus.
  logic coef_initialize;

  assign coef_initialize = (state == STATE_IDLE) && command_initialize;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic update_term;
    logic write_term;

    assign coef_i_read[t] = coef_i[t];
    assign coef_q_read[t] = coef_q[t];
    assign update_term    = update_apply && (term_index == TERM_BITS'(t));
    assign write_term     = !coef_initialize && !update_apply && coef_write && (coef_term == 4'(t));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_i[t] <= (t == 0) ? UNITY : '0;
      end else if (coef_initialize) begin
        coef_i[t] <= (t == 0) ? UNITY : '0;
      end else if (update_term) begin
        coef_i[t] <= updated_i;
      end else if (write_term && !coef_part) begin
        coef_i[t] <= coef_write_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q[t] <= '0;
      end else if (coef_initialize) begin
        coef_q[t] <= '0;
      end else if (update_term) begin
        coef_q[t] <= updated_q;
      end else if (write_term && coef_part) begin
        coef_q[t] <= coef_write_data;
      end
    end
  end

  // table rebuild
  logic rebuild_start;

  assign rebuild_start    = entering && (state == STATE_REBUILD);
  assign rebuild_op       = (state == STATE_REBUILD) && !entering && rebuild_issue;
  assign rebuild_finished = (state == STATE_REBUILD) && tap_done && (op_tap == 2'd0);
  assign rebuild_next_tap = (state == STATE_REBUILD) && tap_done && (op_tap != 2'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_issue <= 1'b0;
    end else if (rebuild_start) begin
      rebuild_issue <= 1'b1;
    end else if (rebuild_op && (op_order == 2'd0)) begin
      rebuild_issue <= 1'b0;
    end else if (rebuild_next_tap) begin
      rebuild_issue <= 1'b1;
    end
  end

  dpd_table_rebuild u_rebuild (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .test_enable   (scan_enable),
    .clear         (rebuild_start),
    .product_valid (estimate_done && (state == STATE_REBUILD)),
    .product       ({estimate_q[32:0], estimate_i[32:0]}),
    .word_taken    (table_ack),
    .word_valid    (word_valid),
    .entry         (entry),
    .word          (table_write_data),
    .tap_done      (tap_done)
  );

  assign table_request = word_valid;
  assign table_tap     = op_tap;
  assign table_address = {~active_copy, entry};

  // complex MAC
  logic               mac_op_valid;
  logic               mac_op_gradient;
  logic               mac_op_first;
  logic               mac_op_last;
  logic signed [17:0] mac_a_i;
  logic signed [17:0] mac_a_q;
  logic signed [15:0] mac_b_i;
  logic signed [15:0] mac_b_q;
  logic [HIST_BITS-1:0] hist_index;

  assign hist_index      = HIST_BITS'(op_tap) + HIST_BITS'(op_half);
  assign mac_op_valid    = fit_op || rebuild_op;
  assign mac_op_gradient = (state == STATE_FIT) && op_half;
  assign mac_op_first    = (state != STATE_FIT) || (op_half ? (periods_begun == 11'd2) : ((op_tap == LAST_TAP) && (op_order == 2'd2)));
  assign mac_op_last     = (state != STATE_FIT) || (!op_half && (op_tap == 2'd0) && (op_order == 2'd0));
  assign mac_a_i         = mac_op_gradient ? {{2{error_i[15]}}, error_i} : term_coef_i;
  assign mac_a_q         = mac_op_gradient ? {{2{error_q[15]}}, error_q} : term_coef_q;

  always_comb begin
    mac_b_i = '0;
    mac_b_q = '0;
    if (state == STATE_REBUILD) begin
      mac_b_i = TABLE_SCALE;
    end else begin
      for (int k = 0; k <= TAPS; k++) begin
        for (int o = 0; o < 3; o++) begin
          if ((hist_index == HIST_BITS'(k)) && (op_order == 2'(o)) && hist_valid[k]) begin
            mac_b_i = hist_i[k][o];
            mac_b_q = hist_q[k][o];
          end
        end
      end
    end
  end

  dpd_complex_mac #(
    .TERMS (TERMS)
  ) u_mac (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_enable),
    .flush           (entering),
    .op_valid        (mac_op_valid),
    .op_gradient     (mac_op_gradient),
    .op_first        (mac_op_first),
    .op_last         (mac_op_last),
    .a_i             (mac_a_i),
    .a_q             (mac_a_q),
    .b_i             (mac_b_i),
    .b_q             (mac_b_q),
    .gradient_rotate (update_advance),
    .pending         (mac_pending),
    .estimate_done   (estimate_done),
    .estimate_i      (estimate_i),
    .estimate_q      (estimate_q),
    .gradient_i      (gradient_i),
    .gradient_q      (gradient_q)
  );

endmodule
