// Self-checking top-level testbench of helenium_dpd
`timescale 1ns/1ps

module helenium_dpd_tb;
  import dpd_model_pkg::*;

  // Datapath alignment: cycles from the input strobe that takes sample n to DAC sample 8n,
  // and from a sample strobe to its dac_valid. +show_latency measures both.
  localparam int COMPOSITE_LATENCY = 24;
  localparam int DAC_LATENCY = 18;
  localparam int FIRST_SLOT = (COMPOSITE_LATENCY - DAC_LATENCY + 14) / 2;

  // Register write latency: a written value is held from the core cycle that begins at the fifth
  // core_clk edge after the fabric_clk edge ending the first data-phase cycle. The NCO takes its
  // word four cycles after the sample strobe at which the model advances it.
  localparam int WRITE_EFFECT_EDGES = 5;
  localparam int NCO_STROBE_OFFSET = 4;

  // Update length from capture start to swap: a fixed part, two cycles a skipped feedback sample
  // and a part per tap
  localparam int UPDATE_FIXED_CYCLES = 2078;
  localparam int UPDATE_TAP_CYCLES = 6329;

  localparam bit UNMAPPED_IS_ERROR = 1;
  localparam int STICKY_SLACK = 24;
  localparam int MAX_HYPOTHESES = 96;
  localparam int MAX_ERRORS = 20;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;
  localparam int RESP_NOT_ACCEPTED = 3;

  // Ports
  logic        core_clk = 0;
  logic        core_rst_n = 1;
  logic        fabric_clk = 0;
  logic        fabric_rst_n = 1;
  logic        chan0_valid = 0;
  logic [11:0] chan0_i = '0;
  logic [11:0] chan0_q = '0;
  logic        chan1_valid = 0;
  logic [11:0] chan1_i = '0;
  logic [11:0] chan1_q = '0;
  logic        mon_in_valid = 0;
  logic [63:0] mon_in_data = '0;
  wire         mon_out_valid;
  wire  [63:0] mon_out_data;
  wire         dac_valid;
  wire  [13:0] dac_i;
  wire  [13:0] dac_q;
  logic        fb_valid = 0;
  logic [11:0] fb_i = '0;
  logic [11:0] fb_q = '0;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
  // Defined only while shifting: the last flop of each chain in the layout, tied low in the RTL
  wire  [7:0]  scan_out;
  logic        hready_low = 0;

  assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

  helenium_dpd dut (
    .core_clk, .core_rst_n, .fabric_clk, .fabric_rst_n,
    .chan0_valid, .chan0_i, .chan0_q, .chan1_valid, .chan1_i, .chan1_q,
    .mon_in_valid, .mon_in_data, .mon_out_valid, .mon_out_data,
    .dac_valid, .dac_i, .dac_q, .fb_valid, .fb_i, .fb_q,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hresp, .ahb_hrdata, .irq,
    .scan_en, .test_mode, .scan_in, .scan_out);

  // Run control
  string test_name = "";
  int errors = 0;
  bit show_latency = 0;
  real core_period = 8.333;
  real fabric_period = 16.666;
  real fabric_offset = 2.1;
  bit fabric_locked = 1;
  bit fabric_slip = 0;
  bit clocks_started = 0;
  longint deadline_ns = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0d ns: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d ns] %s", $time, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Clocks
  initial begin
    int seed;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    show_latency = $test$plusargs("show_latency");
    fabric_period = 2.0 * core_period;
    fabric_locked = !(test_name == "reset_core" || test_name == "reset_fabric" || test_name == "reset_rule");
    clocks_started = 1;

    // Both resets fall before the first clock edge, so asynchronous resets act from a random start
    #0.2;
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_reset_seen = 1;
    #0.8;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // The fabric clock runs at exactly half the core rate with a fixed phase, so register writes
  // reach the datapath at a fixed cycle. A slip holds it for one more core cycle, which moves its
  // edges to the other core cycle of each pair. The reset runs let the phase drift instead.
  initial begin
    wait (clocks_started);
    if (fabric_locked) begin
      forever begin
        @(posedge core_clk);
        #(fabric_offset);
        if (fabric_slip) fabric_slip = 0;
        else fabric_clk = ~fabric_clk;
      end
    end else begin
      #(1.0 + fabric_offset);
      forever begin
        fabric_clk = ~fabric_clk;
        #(fabric_period * 1.0073 / 2.0);
      end
    end
  end

  // Watchdog
  initial begin
    wait (clocks_started);
    forever begin
      #1000;
      if (deadline_ns > 0 && $time > deadline_ns) begin
        $display("BENCH FAIL: watchdog at %0d ns in %s", $time, test_name);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Core-side state of the bench

  longint edge_count = 0;          // core_clk rising edges since time 0
  longint cycle0_edge = 0;
  longint core_cycle = 0;          // cycle that started at the last edge
  bit core_active = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  bit core_reset_full = 0;
  int core_epoch = 0;
  realtime core_rise_time = 0;
  realtime core_rise_period = 0;
  realtime cycle0_time = 0;

  int model_taps = 3;
  int model_revision = 0;
  core_model hyps [$];
  bit dac_check = 1;
  bit calibrating = 0;
  bit calibrated_dac = 0;
  bit calibration_done = 0;
  bit calibration_split = 0;
  int model_first_slot = FIRST_SLOT;
  int model_dac_latency = DAC_LATENCY;

  // register writes that reach the datapath
  bit flight_active = 0;
  bit flight_datapath = 0;
  logic [15:0] flight_address = '0;
  logic [31:0] flight_data = '0;
  longint flight_accept_cycle = 0;
  longint flight_effect_cycle = 0;
  longint flight_apply_cycle = 0;
  bit flight_toggle_due = 0;
  bit flight_spawned = 0;
  int flight_result = 0;
  bit flight_finished = 0;
  int flight_class = 0;              // 0 delay, 1 frequency
  bit track_writes = 1;

  // With probing on, each write also tries the cycles on either side of its figure, and the
  // DAC samples must rule them out.
  bit write_probe = 0;
  bit probe_pending = 0;
  bit probe_early_ruled_out [2] = '{0, 0};
  bit probe_late_ruled_out [2] = '{0, 0};
  longint input_strobe_cycle = 0;

  // stimulus
  int chan_mode [2] = '{0, 0};       // 0 idle, 1 jittered grid, 2 schedule, 3 every cycle
  int chan_source [2] = '{0, 0};     // 0 random, 1 tone, 2 constant, 3 extremes, 4 counter
  int chan_jitter [2] = '{6, 6};
  longint chan_grid [2] = '{0, 0};
  longint chan_next [2] = '{0, 0};
  longint chan_schedule [2][$];
  real tone_step [2] = '{0.0, 0.0};
  real tone_amplitude [2] = '{1500.0, 1500.0};
  real tone_phase [2] = '{0.0, 0.0};
  logic [11:0] const_i [2] = '{12'd0, 12'd0};
  logic [11:0] const_q [2] = '{12'd0, 12'd0};
  int counter_value [2] = '{0, 0};
  int chan_sent [2] = '{0, 0};

  int fb_mode = 0;                   // 0 idle, 1 every other cycle, 2 every cycle
  bit fb_parity = 0;
  int fb_align = 1;                  // 1 phase-0 cycles after reset, -1 the other parity, 0 keep
  int loop_delay = 40;
  real amp_compression = 0.3;
  real amp_cos = 0.9950;
  real amp_sin = 0.0998;
  bit fb_zero = 0;
  bit fb_repeat = 0;                 // feedback from a table that repeats every capture length
  int fb_table_i [CAPTURE_SIZE];
  int fb_table_q [CAPTURE_SIZE];
  int fb_table_index = 0;

  bit mon_enable = 1;
  int mon_percent = 50;

  // traces
  int dac_trace_i [1024];
  int dac_trace_q [1024];
  int held_dac_i = 0;
  int held_dac_q = 0;
  logic [13:0] dac_hold_i = '0;
  logic [13:0] dac_hold_q = '0;
  bit logging = 0;
  longint dac_log_edge [$];
  int dac_log_i [$];
  int dac_log_q [$];
  int comb_log_i [$];
  int comb_log_q [$];
  longint fb_log_edge [$];
  int fb_log_i [$];
  int fb_log_q [$];
  longint dac_valid_count = 0;
  longint last_dac_edge = 0;
  int dac_gap_count [8];
  longint mon_expect_valid [$];
  logic [63:0] mon_expect_data [$];
  longint mon_in_count = 0;
  longint mon_out_count = 0;
  int mon_latency_seen = -1;
  bit mon_marker_armed = 0;
  longint mon_marker_edge = -1;
  int mon_marker_latency = -1;
  localparam logic [63:0] MON_MARKER = 64'h5AC3_0F96_A53C_F069;
  bit dac_nonzero_watch = 0;
  longint dac_first_nonzero_edge = -1;
  bit fb_relation_check = 0;
  longint last_fb_edge = -1;

  // sticky events of the datapath, core cycles of this reset epoch
  longint sticky_events [6][$];
  longint clear_low [STICKY_BITS];
  longint clear_high [STICKY_BITS];

  function automatic void sticky_reset_epoch();
    for (int b = 0; b < 6; b++) sticky_events[b].delete();
    for (int b = 0; b < STICKY_BITS; b++) begin
      clear_low[b] = 0;
      clear_high[b] = 0;
    end
  endfunction

  function automatic void sticky_event(int bit_index, longint cycle);
    sticky_events[bit_index].push_back(cycle);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Model hypotheses

  function automatic void start_model();
    core_model h;
    hyps.delete();
    if (calibrating) begin
      for (int latency = 2; latency <= 80; latency++) begin
        h = new(model_taps, model_first_slot, latency);
        hyps.push_back(h);
      end
      calibrated_dac = 0;
    end else begin
      h = new(model_taps, model_first_slot, model_dac_latency);
      hyps.push_back(h);
    end
    sticky_reset_epoch();
  endfunction

  function automatic logic [31:0] expected_id();
    return ID_UPPER | 32'(model_revision << 8) | 32'(model_taps);
  endfunction

  function automatic void set_model_taps(int taps);
    model_taps = taps;
    foreach (hyps[k]) hyps[k].taps = taps;
  endfunction

  function automatic bit hypotheses_alike(core_model a, core_model b);
    return a.signature() == b.signature() && a.active == b.active && a.pending_known == b.pending_known
        && a.pending == b.pending && a.write_applied == b.write_applied
        && a.pending_unknown == b.pending_unknown && a.switched_unknown == b.switched_unknown;
  endfunction

  function automatic void merge_hypotheses();
    core_model kept [$];
    foreach (hyps[k]) begin
      bit merged = 0;
      foreach (kept[j]) begin
        if (!merged && hypotheses_alike(kept[j], hyps[k])) begin
          if (hyps[k].write_offset_lo < kept[j].write_offset_lo) kept[j].write_offset_lo = hyps[k].write_offset_lo;
          if (hyps[k].write_offset_hi > kept[j].write_offset_hi) kept[j].write_offset_hi = hyps[k].write_offset_hi;
          merged = 1;
        end
      end
      if (!merged) kept.push_back(hyps[k]);
    end
    hyps = kept;
  endfunction

  function automatic bit is_datapath_register(logic [15:0] address);
    return address == REG_CH0_DELAY || address == REG_CH1_DELAY
        || address == REG_CH0_FREQUENCY || address == REG_CH1_FREQUENCY;
  endfunction

  // Spawn and prune hypotheses for a register write in flight. The model applies a write after the
  // cycle given, so a delay is applied in the cycle before the effect cycle and a frequency word
  // NCO_STROBE_OFFSET cycles earlier than that.
  function automatic void track_write(longint cycle);
    if (flight_active && flight_datapath) begin
      longint offset = cycle - flight_apply_cycle;
      int reach = write_probe ? 1 : 0;
      if (offset >= -reach && offset <= reach) begin
        core_model spawned [$];
        foreach (hyps[k]) begin
          if (!hyps[k].write_applied) begin
            core_model h = hyps[k].copy();
            h.write_register(flight_address, flight_data);
            h.write_applied = 1;
            h.write_offset_lo = int'(offset);
            h.write_offset_hi = int'(offset);
            spawned.push_back(h);
          end
        end
        foreach (spawned[k]) hyps.push_back(spawned[k]);
        merge_hypotheses();
        if (offset == 0) flight_spawned = 1;
      end
    end
    if (flight_finished) begin
      core_model kept [$];
      if (flight_datapath && flight_result == RESP_OKAY && !flight_spawned)
        fail($sformatf("register write to %h ended before its effect cycle %0d", flight_address, flight_effect_cycle));
      foreach (hyps[k]) begin
        bit keep = (flight_result == RESP_OKAY) ? hyps[k].write_applied : !hyps[k].write_applied;
        if (flight_result == RESP_ABORTED) keep = 1;
        if (keep) kept.push_back(hyps[k]);
      end
      if (kept.size() == 0) fail($sformatf("register write to %h: no model hypothesis left", flight_address));
      else hyps = kept;
      foreach (hyps[k]) hyps[k].write_applied = 0;
      merge_hypotheses();
      flight_finished = 0;
      flight_datapath = 0;
      probe_pending = write_probe && flight_result == RESP_OKAY;
    end
    if (hyps.size() > MAX_HYPOTHESES && !calibrating) begin
      fail($sformatf("%0d model hypotheses; writes come faster than data resolves them", hyps.size()));
      while (hyps.size() > 1) void'(hyps.pop_back());
    end

    // a probed write must take effect at its figure, and counts where the data told the cycles apart
    if (probe_pending && !flight_active && hyps.size() == 1) begin
      int low = hyps[0].write_offset_lo;
      int high = hyps[0].write_offset_hi;
      if (low > 0 || high < 0)
        fail($sformatf("register write to %h took effect %0d cycles off its figure", flight_address, low > 0 ? low : high));
      if (low == 0) probe_early_ruled_out[flight_class] = 1;
      if (high == 0) probe_late_ruled_out[flight_class] = 1;
      probe_pending = 0;
    end
  endfunction

  always @(negedge core_rst_n) begin
    core_active = 0;
    core_high_edges = 0;
    core_reset_seen = 1;
  end

  // Rising edges number the cycles and end the core reset. Inputs are driven and outputs
  // checked on falling edges, away from every edge the design samples on.
  always @(posedge core_clk) begin
    edge_count++;
    core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
    if (!core_rst_n) begin
      core_high_edges = 0;
      core_active = 0;
      core_reset_full = core_reset_seen;
    end else if (!core_active) begin
      if (core_reset_seen) core_high_edges++;
      if (test_mode !== 1'b1 && core_high_edges == 2) start_epoch();
    end else begin
      core_cycle++;
    end
  end

  always @(negedge core_clk) begin
    // the bypassed synchronizer makes the cycle of the release cycle 0
    if (!core_active && test_mode === 1'b1 && core_rst_n === 1'b1 && core_reset_seen && core_high_edges == 0)
      start_epoch();
    drive_core_inputs();
    if (core_active) check_core_cycle(core_cycle);
    else if (core_reset_full) check_reset_outputs();
  end

  function automatic void start_epoch();
    core_active = 1;
    core_reset_full = 0;
    core_cycle = 0;
    cycle0_edge = edge_count;
    cycle0_time = $realtime;
    core_epoch++;
    start_model();
    mon_expect_valid.delete();
    mon_expect_data.delete();
    dac_hold_i = '0;
    dac_hold_q = '0;
    if (fb_align != 0) fb_parity = (fb_align > 0) ? edge_count[0] : !edge_count[0];
  endfunction

  function automatic void check_reset_outputs();
    if (dac_valid !== 1'b0 || dac_i !== '0 || dac_q !== '0)
      fail($sformatf("DAC port not reset: valid %b i %h q %h", dac_valid, dac_i, dac_q));
    if (mon_out_valid !== 1'b0) fail("mon_out_valid not reset");
  endfunction

  function automatic void check_core_cycle(longint cycle);
    bit expected_valid;
    longint this_edge = edge_count;

    // pass-through: exactly two cycles
    mon_expect_valid.push_back(mon_in_valid);
    mon_expect_data.push_back(mon_in_data);
    if (mon_in_valid === 1'b1) mon_in_count++;
    if (mon_expect_valid.size() > 2) begin
      bit expected_mon = mon_expect_valid[0][0];
      logic [63:0] expected_data = mon_expect_data[0];
      void'(mon_expect_valid.pop_front());
      void'(mon_expect_data.pop_front());
      if (mon_out_valid !== expected_mon)
        fail($sformatf("mon_out_valid %b, expected %b in core cycle %0d", mon_out_valid, expected_mon, cycle));
      if (mon_out_data !== expected_data)
        fail($sformatf("mon_out_data %h, expected %h in core cycle %0d", mon_out_data, expected_data, cycle));
      if (expected_mon && mon_out_valid === 1'b1) begin
        mon_out_count++;
        mon_latency_seen = 2;
      end
    end else if (mon_out_valid !== 1'b0) begin
      fail($sformatf("mon_out_valid in core cycle %0d after reset", cycle));
    end

    // datapath model; a calibration tries every interpolator offset once the DAC latency is known
    if (calibration_split) begin
      core_model base = hyps[0];
      hyps.delete();
      for (int slot = 4; slot <= 100; slot++) begin
        core_model h = base.copy();
        h.first_slot = slot;
        hyps.push_back(h);
      end
      calibration_split = 0;
    end
    foreach (hyps[k])
      hyps[k].cycle(fb_valid === 1'b1, chan0_valid === 1'b1, chan0_i, chan0_q,
                    chan1_valid === 1'b1, chan1_i, chan1_q);
    if (hyps.size() > 0 && hyps[0].timer.phase && hyps[0].timer.slot_index == 7) input_strobe_cycle = cycle + 1;

    // DAC port holds its sample between valids
    if (dac_valid === 1'b1) begin
      dac_hold_i = dac_i;
      dac_hold_q = dac_q;
    end else if (dac_i !== dac_hold_i || dac_q !== dac_hold_q) begin
      fail($sformatf("DAC port moved to %h,%h without dac_valid in core cycle %0d, holding %h,%h",
                     dac_i, dac_q, cycle, dac_hold_i, dac_hold_q));
    end

    if (calibrating && !calibrated_dac) begin
      core_model kept [$];
      foreach (hyps[k]) if (hyps[k].expect_valid == (dac_valid === 1'b1)) kept.push_back(hyps[k]);
      hyps = kept;
      if (hyps.size() == 0) begin
        fail("calibration: no DAC latency fits the first dac_valid");
        calibrating = 0;
        start_model();
      end else if (dac_valid === 1'b1) begin
        model_dac_latency = hyps[0].dac_latency;
        calibrated_dac = 1;
        calibration_split = 1;
        note($sformatf("calibration: DAC latency %0d cycles from the sample strobe", model_dac_latency));
      end
    end
    if (hyps.size() > 0) begin
      expected_valid = hyps[0].expect_valid;
      if (dac_valid !== expected_valid) begin
        fail($sformatf("dac_valid %b, expected %b in core cycle %0d", dac_valid, expected_valid, cycle));
      end else if (expected_valid) begin
        int value_i = int'(sext(64'(dac_i), 14));
        int value_q = int'(sext(64'(dac_q), 14));
        core_model kept [$];
        if (dac_check) begin
          foreach (hyps[k]) if (hyps[k].match_dac(value_i, value_q)) kept.push_back(hyps[k]);
          if (kept.size() == 0) begin
            int exp_i, exp_q;
            bit clip;
            hyps[0].evaluate(hyps[0].active, exp_i, exp_q, clip);
            fail($sformatf("DAC %0d,%0d in core cycle %0d (slot %0d), expected %0d,%0d from combiner %0d,%0d (%0d hypotheses)",
                           value_i, value_q, cycle, hyps[0].expect_slot, exp_i, exp_q,
                           hyps[0].expect_comb_i, hyps[0].expect_comb_q, hyps.size()));
          end else begin
            hyps = kept;
          end
        end
        if (calibrating && calibrated_dac && !calibration_done && hyps.size() == 1
            && (value_i != 0 || value_q != 0)) begin
          calibration_done = 1;
          model_first_slot = hyps[0].first_slot;
          $display("LATENCY dac_latency %0d first_slot %0d composite %0d", model_dac_latency, model_first_slot,
                   2 * model_first_slot + model_dac_latency - 14);
        end
        held_dac_i = value_i;
        held_dac_q = value_q;
        if (dac_nonzero_watch && dac_first_nonzero_edge < 0 && (value_i != 0 || value_q != 0))
          dac_first_nonzero_edge = this_edge;
        if (fb_relation_check && fb_mode == 1 && last_fb_edge >= 0
            && (this_edge - last_fb_edge) % 2 != (1 + model_dac_latency) % 2)
          fail($sformatf("dac_valid %0d cycles after fb_valid", this_edge - last_fb_edge));
        dac_valid_count++;
        if (last_dac_edge > 0 && this_edge - last_dac_edge < 8) dac_gap_count[this_edge - last_dac_edge]++;
        last_dac_edge = this_edge;
        if (logging) begin
          dac_log_edge.push_back(this_edge);
          dac_log_i.push_back(value_i);
          dac_log_q.push_back(value_q);
          comb_log_i.push_back(hyps[0].expect_comb_i);
          comb_log_q.push_back(hyps[0].expect_comb_q);
        end
      end
      if (hyps.size() > 0) begin
        for (int ch = 0; ch < 2; ch++) begin
          if (hyps[0].underflow_cycle[ch] == cycle) sticky_event(2 * ch, cycle);
          if (hyps[0].overflow_cycle[ch] == cycle) sticky_event(2 * ch + 1, cycle);
        end
        if (hyps[0].combiner_sat_cycle == cycle) sticky_event(STICKY_COMBINER_SAT, cycle);
        if (hyps[0].output_sat_cycle == cycle) sticky_event(STICKY_OUTPUT_SAT, cycle);
      end
      track_write(cycle);
    end

    if (fb_valid === 1'b1) last_fb_edge = this_edge;
    if (mon_out_valid === 1'b1 && mon_out_data === MON_MARKER && mon_marker_edge >= 0 && mon_marker_latency < 0)
      mon_marker_latency = int'(this_edge - mon_marker_edge);
    if (fb_valid === 1'b1 && logging) begin
      fb_log_edge.push_back(this_edge);
      fb_log_i.push_back(int'(sext(64'(fb_i), 12)));
      fb_log_q.push_back(int'(sext(64'(fb_q), 12)));
    end
  endfunction

  // Stimulus for the cycle that starts now
  function automatic void drive_core_inputs();
    logic valid [2];
    logic [11:0] value_i [2];
    logic [11:0] value_q [2];
    dac_trace_i[edge_count % 1024] = held_dac_i;
    dac_trace_q[edge_count % 1024] = held_dac_q;

    for (int ch = 0; ch < 2; ch++) begin
      valid[ch] = 0;
      case (chan_mode[ch])
        1: if (edge_count >= chan_next[ch]) begin
             valid[ch] = 1;
             chan_grid[ch] += 16;
             chan_next[ch] = chan_grid[ch] + random_range(-chan_jitter[ch], chan_jitter[ch]);
             if (chan_next[ch] <= edge_count) chan_next[ch] = edge_count + 1;
           end
        2: while (chan_schedule[ch].size() > 0 && chan_schedule[ch][0] <= edge_count) begin
             if (chan_schedule[ch][0] == edge_count) valid[ch] = 1;
             void'(chan_schedule[ch].pop_front());
           end
        3: valid[ch] = 1;
        default: ;
      endcase
      value_i[ch] = random32();
      value_q[ch] = random32();
      if (valid[ch]) begin
        chan_sent[ch]++;
        case (chan_source[ch])
          1: begin
               value_i[ch] = 12'($rtoi(tone_amplitude[ch] * $cos(tone_phase[ch]) + 4096.5) - 4096);
               value_q[ch] = 12'($rtoi(tone_amplitude[ch] * $sin(tone_phase[ch]) + 4096.5) - 4096);
               tone_phase[ch] += tone_step[ch];
             end
          2: begin
               value_i[ch] = const_i[ch];
               value_q[ch] = const_q[ch];
             end
          3: begin
               value_i[ch] = random32() % 2 ? 12'h7FF : 12'h800;
               value_q[ch] = random32() % 2 ? 12'h7FF : 12'h800;
             end
          5: begin
               value_i[ch] = 12'(random_range(-int'(const_i[ch]), int'(const_i[ch])));
               value_q[ch] = 12'(random_range(-int'(const_i[ch]), int'(const_i[ch])));
             end
          4: begin
               counter_value[ch]++;
               value_i[ch] = 12'(counter_value[ch] * 37);
               value_q[ch] = 12'(-counter_value[ch] * 91);
             end
          default: ;
        endcase
      end
    end
    chan0_valid = valid[0];
    chan0_i = value_i[0];
    chan0_q = value_q[0];
    chan1_valid = valid[1];
    chan1_i = value_i[1];
    chan1_q = value_q[1];

    // observation receiver
    begin
      bit fb_now = 0;
      case (fb_mode)
        1: fb_now = (edge_count[0] == fb_parity);
        2: fb_now = 1;
        default: ;
      endcase
      fb_valid = fb_now;
      if (fb_now) begin
        logic [11:0] out_i, out_q;
        amplifier(dac_trace_i[(edge_count - loop_delay) % 1024], dac_trace_q[(edge_count - loop_delay) % 1024],
                  out_i, out_q);
        fb_i = fb_zero ? 12'd0 : out_i;
        fb_q = fb_zero ? 12'd0 : out_q;
        if (fb_repeat) begin
          fb_i = 12'(fb_table_i[fb_table_index]);
          fb_q = 12'(fb_table_q[fb_table_index]);
          fb_table_index = (fb_table_index + 1) % CAPTURE_SIZE;
        end
      end else begin
        fb_i = random32();
        fb_q = random32();
      end
    end

    // monitor traffic
    begin
      bit mon_now = mon_enable && (random32() % 100) < mon_percent;
      logic [63:0] word = {random32(), random32()};
      if (mon_marker_armed && core_active) begin
        mon_now = 1;
        word = MON_MARKER;
        mon_marker_armed = 0;
        mon_marker_edge = edge_count;
      end
      mon_in_valid = mon_now;
      mon_in_data = word;
    end
  endfunction

  // Amplifier: compression and a small phase rotation, DAC units to receiver units
  function automatic void amplifier(int in_i, int in_q, output logic [11:0] out_i, output logic [11:0] out_q);
    real u_i = in_i / 8192.0;
    real u_q = in_q / 8192.0;
    real gain = 0.25 * (1.0 - amp_compression * (u_i * u_i + u_q * u_q));
    real r_i = gain * (in_i * amp_cos - in_q * amp_sin);
    real r_q = gain * (in_q * amp_cos + in_i * amp_sin);
    out_i = 12'(saturate(longint'($rtoi(r_i + 8192.5)) - 8192, 12));
    out_q = 12'(saturate(longint'($rtoi(r_q + 8192.5)) - 8192, 12));
  endfunction

  function automatic longint core_now();
    return core_active ? core_cycle : -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  longint last_accept_cycle = 0;
  longint last_done_cycle = 0;
  int ahb_error_count = 0;
  bit expect_no_error = 0;

  task automatic ahb_address(bit write, logic [15:0] address, logic [2:0] size);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(random32());
    ahb_hwrite = random32() % 2;
    ahb_hsize = 3'(random32());
  endtask

  // Finish a transfer whose address phase was driven at this falling edge
  task automatic ahb_finish(bit write, logic [15:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output int response);
    bit first_error_cycle = 0;
    read_data = '0;
    while (fabric_rst_n === 1'b1 && ahb_hready !== 1'b1) @(negedge fabric_clk);
    if (fabric_rst_n !== 1'b1) begin
      ahb_idle();
      response = RESP_NOT_ACCEPTED;
      return;
    end
    @(negedge fabric_clk);
    last_accept_cycle = core_now();
    if (write && track_writes && is_datapath_register(address) && core_active) begin
      if (!fabric_locked) fail("a datapath register write is tracked with the fabric clock unlocked");
      flight_address = address;
      flight_data = write_data;
      flight_accept_cycle = core_cycle;
      flight_class = (address == REG_CH0_FREQUENCY || address == REG_CH1_FREQUENCY) ? 1 : 0;

      // the edge ending the first data-phase cycle falls in the next core cycle
      flight_effect_cycle = core_cycle + 1 + WRITE_EFFECT_EDGES;
      flight_apply_cycle = flight_effect_cycle - 1 - (flight_class ? NCO_STROBE_OFFSET : 0);
      flight_toggle_due = 1;
      flight_spawned = 0;
      flight_datapath = 1;
      flight_active = 1;
    end
    ahb_idle();
    ahb_hwdata = write ? write_data : 32'(random32());
    forever begin
      if (fabric_rst_n !== 1'b1) begin
        response = RESP_ABORTED;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        if (ahb_hresp === 1'b1) begin
          response = RESP_ERROR;
          if (!first_error_cycle) fail($sformatf("ERROR response to %h without its first cycle", address));
        end else if (ahb_hresp === 1'b0) begin
          response = RESP_OKAY;
          if (first_error_cycle) fail($sformatf("response to %h: hresp fell before hreadyout rose", address));
        end else begin
          response = RESP_ERROR;
          fail($sformatf("hresp is %b", ahb_hresp));
        end
        break;
      end else if (ahb_hreadyout !== 1'b0) begin
        fail($sformatf("hreadyout is %b", ahb_hreadyout));
      end else if (ahb_hresp === 1'b1) begin
        if (first_error_cycle) fail($sformatf("response to %h: ERROR first cycle lasts more than one cycle", address));
        first_error_cycle = 1;
      end else if (first_error_cycle) begin
        fail($sformatf("response to %h: hresp fell inside the ERROR response", address));
      end
      @(negedge fabric_clk);
    end
    last_done_cycle = core_now();
    if (flight_active) begin
      flight_result = response;
      flight_finished = 1;
      flight_active = 0;
    end
    if (response == RESP_ERROR) begin
      ahb_error_count++;
      if (expect_no_error) fail($sformatf("unexpected ERROR from %h", address));
    end
  endtask


  realtime fabric_rise_time = 0;
  realtime fabric_rise_period = 0;

  always @(posedge fabric_clk) begin
    fabric_rise_period = $realtime - fabric_rise_time;
    fabric_rise_time = $realtime;
  end

  // The effect cycle of a write assumes the locked phase of the two clocks
  always @(posedge fabric_clk) begin
    if (flight_toggle_due) begin
      flight_toggle_due = 0;
      if (core_cycle != flight_accept_cycle + 1)
        fail($sformatf("write to %h: data phase ended in core cycle %0d, expected %0d", flight_address,
                       core_cycle, flight_accept_cycle + 1));
    end
  end

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORTED: return "aborted";
      default: return "not accepted";
    endcase
  endfunction


  // Bus operations run in one process, which also checks their results; a test hands an
  // operation over and waits. With now set, the caller stands at a falling fabric edge and the address
  // phase starts in the cycle that begins there.
  localparam int OP_TRANSFER = 0;
  localparam int OP_WAIT_IDLE = 1;
  localparam int OP_WAIT_READY = 2;
  localparam int OP_STICKY = 3;
  localparam int OP_WAIT_IRQ = 4;

  bit bus_pending = 0;
  int bus_op = 0;
  bit bus_now = 0;
  bit bus_write_request = 0;
  logic [15:0] bus_address_request = '0;
  logic [31:0] bus_data_request = '0;
  logic [2:0] bus_size_request = '0;
  logic [1:0] bus_trans_request = 2'b10;
  int bus_expected = -1;
  logic [31:0] bus_mask = '0;
  logic [31:0] bus_value = '0;
  int bus_limit = 0;
  string bus_label = "";
  logic [31:0] bus_read_result = '0;
  int bus_response_result = 0;
  logic [31:0] status_value = '0;

  task automatic bus_call(int op, bit write, logic [15:0] address, logic [31:0] write_data, logic [2:0] size,
                          int expected, logic [31:0] mask, logic [31:0] value, int limit, bit now,
                          logic [1:0] trans, output logic [31:0] read_data, output int response);
    bus_op = op;
    bus_write_request = write;
    bus_address_request = address;
    bus_data_request = write_data;
    bus_size_request = size;
    bus_expected = expected;
    bus_mask = mask;
    bus_value = value;
    bus_limit = limit;
    bus_trans_request = trans;
    bus_now = now;
    bus_pending = 1;
    wait (!bus_pending);
    read_data = bus_read_result;
    response = bus_response_result;
  endtask

  task automatic engine_transfer(bit write, logic [15:0] address, logic [31:0] write_data, logic [2:0] size,
                                 logic [1:0] trans, bit now, output logic [31:0] read_data, output int response);
    if (!now) @(negedge fabric_clk);
    ahb_address(write, address, size);
    ahb_htrans = trans;
    ahb_finish(write, address, write_data, read_data, response);
  endtask

  initial begin
    logic [31:0] data;
    int response;
    int polls;
    wait (clocks_started);
    forever begin
      wait (bus_pending);
      case (bus_op)
        OP_TRANSFER: begin
          engine_transfer(bus_write_request, bus_address_request, bus_data_request, bus_size_request,
                          bus_trans_request, bus_now, data, response);
          check_transfer(data, response);
        end

        // poll STATUS until the engine and the capture are idle
        OP_WAIT_IDLE: begin
          polls = 0;
          forever begin
            engine_transfer(0, REG_STATUS, '0, 3'd2, 2'b10, 0, data, response);
            if (response == RESP_OKAY && data[STATUS_ENGINE_BUSY] === 1'b0 && data[STATUS_CAPTURE_BUSY] === 1'b0) break;
            polls++;
            if (polls > bus_limit) begin
              fail($sformatf("engine still busy, STATUS %h", data));
              break;
            end
          end
          status_value = data;
          check_status_reserved(data);
        end

        // after a core reset: OKAY, the initial rebuild done, then the ID
        OP_WAIT_READY: begin
          polls = 0;
          forever begin
            engine_transfer(0, REG_STATUS, '0, 3'd2, 2'b10, 0, data, response);
            if (response == RESP_OKAY && data[STATUS_TABLES_READY] === 1'b1 && data[STATUS_ENGINE_BUSY] === 1'b0) break;
            polls++;
            if (polls > 3000) begin
              fail($sformatf("core not ready after reset, STATUS %h", data));
              break;
            end
          end
          status_value = data;
          if (data !== 32'h0000_0018) fail($sformatf("STATUS after initialization %h, expected 0x18", data));
          engine_transfer(0, REG_ID, '0, 3'd2, 2'b10, 0, data, response);
          if (response != RESP_OKAY || $isunknown(data) || data[31:16] !== ID_UPPER[31:16] || data[7:0] < 2
              || data[7:0] > 4 || data[15:8] < FIRST_REVISION || data[15:8] > LAST_REVISION
              || (model_revision != 0 && data[15:8] != model_revision))
            fail($sformatf("ID %h", data));
          else begin
            set_model_taps(int'(data[7:0]));
            model_revision = int'(data[15:8]);
          end
        end

        // STICKY bits 0..5 against the model, 6..8 as given
        OP_STICKY: begin
          engine_transfer(0, REG_STICKY, '0, 3'd2, 2'b10, 0, data, response);
          if (response != RESP_OKAY) fail("STICKY read refused");
          check_sticky(data, bus_value[5:3], bus_value[2:0]);
        end

        // irq reaches a level and holds it
        OP_WAIT_IRQ: begin
          polls = 0;
          while (irq !== bus_value[0] && polls < bus_limit) begin
            @(negedge fabric_clk);
            polls++;
          end
          if (irq !== bus_value[0]) fail($sformatf("irq not %b after %0d fabric cycles: %s", bus_value[0], bus_limit, bus_label));
          repeat (6) begin
            @(negedge fabric_clk);
            if (irq !== bus_value[0]) fail($sformatf("irq not held at %b: %s", bus_value[0], bus_label));
          end
        end
        default: ;
      endcase
      bus_read_result = data;
      bus_response_result = response;
      bus_pending = 0;
    end
  end

  function automatic void check_transfer(logic [31:0] data, int response);
    if (bus_expected >= 0 && response != bus_expected)
      fail($sformatf("%s %h (size %0d): %s, expected %s", bus_write_request ? "write" : "read",
                     bus_address_request, bus_size_request, response_name(response), response_name(bus_expected)));
    else if (response == RESP_OKAY && bus_mask != '0 && (data & bus_mask) !== (bus_value & bus_mask))
      fail($sformatf("read %h: %h, expected %h (mask %h)", bus_address_request, data, bus_value, bus_mask));
    if (response == RESP_OKAY && !bus_write_request && bus_address_request == REG_STATUS) begin
      status_value = data;
      check_status_reserved(data);
    end
  endfunction

  function automatic void check_status_reserved(logic [31:0] data);
    if (data[31:5] !== '0) fail($sformatf("STATUS reserved bits %h", data));
  endfunction

  function automatic void check_sticky(logic [31:0] value, logic [2:0] adapt_high, logic [2:0] adapt_low);
    longint low = last_accept_cycle;
    longint high = last_done_cycle;
    if (value[31:9] !== '0) fail($sformatf("STICKY reserved bits %h", value));
    for (int b = 0; b < 6; b++) begin
      bit certain = 0;
      bit possible = 0;
      for (int k = 0; k < sticky_events[b].size(); k++) begin
        longint e = sticky_events[b][k];
        if (e - STICKY_SLACK > clear_high[b] && e + STICKY_SLACK < low) certain = 1;
        if (e + STICKY_SLACK >= clear_low[b] && e - STICKY_SLACK <= high) possible = 1;
      end
      if (value[b] === 1'b1 && !possible) fail($sformatf("STICKY bit %0d set without its event (%h)", b, value));
      if (value[b] !== 1'b1 && certain) fail($sformatf("STICKY bit %0d clear after its event (%h)", b, value));
    end
    for (int b = 0; b < 3; b++) begin
      if (adapt_high[b] && value[6 + b] !== 1'b1) fail($sformatf("STICKY bit %0d not set (%h)", 6 + b, value));
      if (adapt_low[b] && value[6 + b] !== 1'b0) fail($sformatf("STICKY bit %0d set (%h)", 6 + b, value));
    end
  endfunction

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] write_data, logic [2:0] size,
                              output logic [31:0] read_data, output int response, input bit now = 0,
                              input logic [1:0] trans = 2'b10);
    bus_call(OP_TRANSFER, write, address, write_data, size, -1, '0, '0, 0, now, trans, read_data, response);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int expected = RESP_OKAY);
    int response;
    bus_call(OP_TRANSFER, 0, address, '0, 3'd2, expected, '0, '0, 0, 0, 2'b10, data, response);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, input int expected = RESP_OKAY);
    logic [31:0] unused;
    int response;
    bus_call(OP_TRANSFER, 1, address, data, 3'd2, expected, '0, '0, 0, 0, 2'b10, unused, response);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    int response;
    bus_call(OP_TRANSFER, 0, address, '0, 3'd2, RESP_OKAY, mask, expected, 0, 0, 2'b10, data, response);
  endtask

  task automatic ahb_expect_error(bit write, logic [15:0] address, logic [31:0] write_data, logic [2:0] size);
    logic [31:0] data;
    int response;
    bus_call(OP_TRANSFER, write, address, write_data, size, RESP_ERROR, '0, '0, 0, 0, 2'b10, data, response);
  endtask

  task automatic read_status();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
  endtask

  task automatic wait_idle(int limit = 4000);
    logic [31:0] data;
    int response;
    bus_call(OP_WAIT_IDLE, 0, REG_STATUS, '0, 3'd2, -1, '0, '0, limit, 0, 2'b10, data, response);
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int response;
    bus_call(OP_WAIT_READY, 0, REG_STATUS, '0, 3'd2, -1, '0, '0, 0, 0, 2'b10, data, response);
  endtask

  task automatic sticky_check(logic [2:0] adapt_high, logic [2:0] adapt_low, output logic [31:0] value);
    int response;
    bus_call(OP_STICKY, 0, REG_STICKY, '0, 3'd2, -1, '0, {26'd0, adapt_high, adapt_low}, 0, 0, 2'b10,
             value, response);
  endtask

  task automatic wait_irq(bit level, int limit, string label);
    logic [31:0] data;
    int response;
    bus_label = label;
    bus_call(OP_WAIT_IRQ, 0, REG_ID, '0, 3'd2, -1, '0, {31'd0, level}, limit, 0, 2'b10, data, response);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Common sequences




  task automatic core_reset_release();
    core_rst_n = 1;
  endtask

  task automatic power_up();
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_reset_seen = 1;
    wait_fabric(20);
    #(0.5);
    fabric_rst_n = 1;
    #(2.8);
    core_rst_n = 1;
    wait_ready();
  endtask



  task automatic sticky_clear(logic [31:0] bits);
    reg_write(REG_STICKY, bits);
    for (int b = 0; b < STICKY_BITS; b++) begin
      if (bits[b]) begin
        clear_low[b] = last_accept_cycle;
        clear_high[b] = last_done_cycle;
      end
    end
  endtask

  // Coefficients over the bus
  task automatic read_coefficients(coef_set coef);
    logic [31:0] data;
    for (int t = 0; t < 3 * model_taps; t++) begin
      reg_read(REG_COEF + 16'(8 * t), data);
      if (data[31:17] !== {15{data[17]}}) fail($sformatf("COEF %0d I not sign-extended: %h", t, data));
      coef.re[t] = int'(sext(64'(data[17:0]), 18));
      reg_read(REG_COEF + 16'(8 * t + 4), data);
      if (data[31:17] !== {15{data[17]}}) fail($sformatf("COEF %0d Q not sign-extended: %h", t, data));
      coef.im[t] = int'(sext(64'(data[17:0]), 18));
    end
  endtask

  task automatic write_coefficients(coef_set coef);
    for (int t = 0; t < 3 * model_taps; t++) begin
      reg_write(REG_COEF + 16'(8 * t), 32'(coef.re[t]));
      reg_write(REG_COEF + 16'(8 * t + 4), 32'(coef.im[t]));
    end
  endtask

  task automatic compare_coefficients(coef_set expected, string label);
    coef_set seen = new();
    read_coefficients(seen);
    for (int t = 0; t < 3 * model_taps; t++) begin
      if (seen.re[t] != expected.re[t] || seen.im[t] != expected.im[t])
        fail($sformatf("%s: COEF %0d is %0d,%0d, expected %0d,%0d", label, t, seen.re[t], seen.im[t],
                       expected.re[t], expected.im[t]));
    end
  endtask

  // Every TABLE word of both copies
  task automatic compare_tables(table_set copy0, table_set copy1, string label);
    logic [31:0] high_word, low_word;
    int mismatches = 0;
    for (int m = 0; m < model_taps; m++) begin
      for (int w = 0; w < 64; w++) begin
        table_set expected = (w < 32) ? copy0 : copy1;
        logic [63:0] word = expected.word[m][w % 32];
        reg_read(REG_TABLE + 16'(m * 'h200 + 8 * w), high_word);
        reg_read(REG_TABLE + 16'(m * 'h200 + 8 * w + 4), low_word);
        if ({high_word, low_word} !== word) begin
          if (mismatches < 6)
            fail($sformatf("%s: TABLE tap %0d word %0d is %h, expected %h", label, m, w, {high_word, low_word}, word));
          mismatches++;
        end
      end
    end
    if (mismatches > 6) fail($sformatf("%s: %0d table words differ", label, mismatches));
  endtask

  // Pick table copies from the active copy bit
  table_set copy_tables [2];

  task automatic note_swap(table_set next);
    int shadow = status_value[STATUS_ACTIVE_COPY] ? 0 : 1;
    copy_tables[shadow] = next;
  endtask

  task automatic write_delay(int ch, int delay);
    reg_write(ch == 0 ? REG_CH0_DELAY : REG_CH1_DELAY, 32'(delay));
  endtask

  task automatic write_frequency(int ch, logic [31:0] frequency, input int expected = RESP_OKAY);
    reg_write(ch == 0 ? REG_CH0_FREQUENCY : REG_CH1_FREQUENCY, frequency, expected);
  endtask

  task automatic command(int bit_index, input int expected = RESP_OKAY);
    reg_write(REG_COMMAND, 32'(1) << bit_index, expected);
  endtask

  // Channel stimulus
  localparam real PI = 3.14159265358979;

  // Both channels at DC, turned so that their sum lies at the given angle; both frequencies must be zero
  task automatic dc_vector(real angle, real amplitude);
    for (int ch = 0; ch < 2; ch++) begin
      real turned = angle - 2.0 * PI * real'(hyps[0].acc[ch]) / 4294967296.0;
      chan_source[ch] = 2;
      const_i[ch] = 12'($rtoi(amplitude * $cos(turned) + 4096.5) - 4096);
      const_q[ch] = 12'($rtoi(amplitude * $sin(turned) + 4096.5) - 4096);
    end
  endtask

  function automatic void schedule_valid(int ch, longint when);
    int position = chan_schedule[ch].size();
    while (position > 0 && chan_schedule[ch][position - 1] > when) position--;
    if (position > 0 && chan_schedule[ch][position - 1] == when) return;
    chan_schedule[ch].insert(position, when);
  endfunction

  task automatic chan_jittered(int ch, int jitter);
    chan_grid[ch] = edge_count + 2;
    chan_next[ch] = chan_grid[ch];
    chan_jitter[ch] = jitter;
    chan_mode[ch] = 1;
  endtask

  task automatic chan_tone(int ch, real amplitude, real step);
    chan_source[ch] = 1;
    tone_amplitude[ch] = amplitude;
    tone_step[ch] = step;
  endtask

  // Wait until the model has resolved every register write
  task automatic settle(int limit = 3000);
    int waited = 0;
    while ((hyps.size() > 1 || flight_active) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (hyps.size() > 1) fail($sformatf("register write timing still open after %0d cycles (%0d hypotheses)", limit, hyps.size()));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  initial begin
    wait (clocks_started);
    for (int b = 0; b < STICKY_BITS; b++) begin
      clear_low[b] = 0;
      clear_high[b] = 0;
    end
    foreach (dac_trace_i[k]) begin
      dac_trace_i[k] = 0;
      dac_trace_q[k] = 0;
    end
    foreach (dac_gap_count[k]) dac_gap_count[k] = 0;
    calibrating = show_latency;
    deadline_ns = 3_000_000;
    note($sformatf("run %s, core period %0.3f ns", test_name, core_period));
    case (test_name)
      "workload": run_workload();
      "datapath": run_datapath();
      "adapt": run_adapt();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_rule": run_reset_rule();
      "buffer": run_buffer();
      "delay_unwritten": run_delay_unwritten();
      "phase": run_phase();
      "stop": run_stop();
      "update_count": run_update_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(40);
    if (model_errors > 0) errors += model_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Throughput, adaptation in a closed loop, and the activity for power
  task automatic run_workload();
    logic [31:0] data;
    longint window_edge;
    longint window_count;
    longint swap_cycles [$];
    int last_count;
    real before_db, after_db;
    longint adapt_edge;

    deadline_ns = 2_500_000;
    mon_percent = 60;
    // narrowband tones, so a one-sample slip between the captured streams costs little
    chan_tone(0, 1100.0, 0.04);
    chan_tone(1, 700.0, -0.07);
    fb_mode = 1;
    loop_delay = 510;
    chan_jittered(0, 6);
    chan_jittered(1, 7);
    power_up();
    expect_no_error = 1;
    ahb_error_count = 0;

    reg_read(REG_ID, data);
    $display("FIGURE taps %0d", data[7:0]);
    $display("FIGURE revision %0d", data[15:8]);
    write_frequency(0, 32'd28633115);
    settle();
    write_frequency(1, -32'sd50107952);
    settle();
    reg_write(REG_FB_OFFSET, 32'd255);
    reg_write(REG_STEP, 32'h0000_2000);
    reg_write(REG_POWER_FLOOR, 32'd1);
    logging = 1;

    // pass-through latency from a marked word
    wait_core(20);
    mon_marker_armed = 1;
    wait_core(200);
    if (mon_marker_latency < 0) fail("pass-through marker never came out");
    $display("FIGURE passthrough_cycles %0d", mon_marker_latency);
    if (mon_marker_latency != 2) fail($sformatf("pass-through latency %0d cycles", mon_marker_latency));

    // throughput over a long window
    window_edge = edge_count;
    window_count = dac_valid_count;
    wait_core(3000);
    begin
      real ratio = real'(edge_count - window_edge) / real'(dac_valid_count - window_count);
      $display("FIGURE cycles_per_sample %0.3f", ratio);
      if (ratio < 1.999 || ratio > 2.001) fail($sformatf("%0.3f cycles per DAC sample", ratio));
    end

    // continuous adaptation
    adapt_edge = edge_count;
    dac_check = 0;
    command(CMD_CONTINUOUS);
    last_count = 0;
    while (swap_cycles.size() < 4) begin
      reg_read(REG_UPDATE_COUNT, data);
      if (int'(data) != last_count) begin
        if (int'(data) != last_count + 1) fail($sformatf("UPDATE_COUNT jumped from %0d to %0d", last_count, data));
        swap_cycles.push_back(last_done_cycle);
        last_count = int'(data);
      end
      reg_read(REG_STATUS, data);
      if (data[STATUS_CONTINUOUS] !== 1'b1 || data[STATUS_ENGINE_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h during continuous adaptation", data));
      if (edge_count - adapt_edge > 200000) begin
        fail("fewer than four updates in 200000 cycles");
        break;
      end
    end
    if (swap_cycles.size() >= 3) begin
      longint gap = swap_cycles[2] - swap_cycles[1];
      int figure = UPDATE_FIXED_CYCLES + 2 * 255 + UPDATE_TAP_CYCLES * model_taps;
      $display("FIGURE update_cycles %0d", gap);
      if (gap > 32000 || gap * 3 > 32000 * model_taps)
        fail($sformatf("%0d cycles between table swaps", gap));

      // the count is polled, so each swap is known to within one poll
      if (gap < figure - 100 || gap > figure + 100)
        fail($sformatf("%0d cycles between table swaps, %0d expected", gap, figure));
    end

    command(CMD_STOP);
    wait_idle();
    if (status_value[STATUS_CONTINUOUS] !== 1'b0) fail("continuous still set after STOP");
    reg_read(REG_STICKY, data);
    if (data[STICKY_UPDATE_DONE] !== 1'b1) fail($sformatf("STICKY %h without update done", data));
    if (data[5:0] !== '0) fail($sformatf("STICKY %h: datapath flags in the workload", data));

    before_db = loop_error_db(adapt_edge - 6000, adapt_edge);
    after_db = loop_error_db(edge_count - 6000, edge_count);
    note($sformatf("loop error %0.2f dB before adaptation, %0.2f dB after", before_db, after_db));
    if (after_db > before_db + 0.5) fail("adaptation made the loop error worse");
    expect_no_error = 0;
    if (ahb_error_count != 0) fail($sformatf("%0d ERROR responses", ahb_error_count));
  endtask

  // Error of the feedback against the linear target, after the best complex gain, in dB
  function automatic real loop_error_db(longint first_edge, longint last_edge);
    int k = 0;
    real cross_i = 0, cross_q = 0, target_power = 0, feedback_power = 0;
    real gain_i, gain_q, residual = 0;
    int used [$];
    int pair [$];
    for (int f = 0; f < fb_log_edge.size(); f++) begin
      longint seen_edge = fb_log_edge[f] - loop_delay - 1;
      if (fb_log_edge[f] < first_edge || fb_log_edge[f] > last_edge) continue;
      while (k + 1 < dac_log_edge.size() && dac_log_edge[k + 1] <= seen_edge) k++;
      if (k >= dac_log_edge.size() || dac_log_edge[k] > seen_edge) continue;
      used.push_back(f);
      pair.push_back(k);
    end
    foreach (used[n]) begin
      real y_i = 4.0 * fb_log_i[used[n]];
      real y_q = 4.0 * fb_log_q[used[n]];
      real t_i = comb_log_i[pair[n]] * 11585.0 / 65536.0;
      real t_q = comb_log_q[pair[n]] * 11585.0 / 65536.0;
      cross_i += y_i * t_i + y_q * t_q;
      cross_q += y_q * t_i - y_i * t_q;
      target_power += t_i * t_i + t_q * t_q;
    end
    if (target_power == 0) return 0.0;
    gain_i = cross_i / target_power;
    gain_q = cross_q / target_power;
    foreach (used[n]) begin
      real y_i = 4.0 * fb_log_i[used[n]];
      real y_q = 4.0 * fb_log_q[used[n]];
      real t_i = comb_log_i[pair[n]] * 11585.0 / 65536.0;
      real t_q = comb_log_q[pair[n]] * 11585.0 / 65536.0;
      real e_i = y_i - (gain_i * t_i - gain_q * t_q);
      real e_q = y_q - (gain_i * t_q + gain_q * t_i);
      residual += e_i * e_i + e_q * e_q;
      feedback_power += y_i * y_i + y_q * y_q;
    end
    return 10.0 * $log10(residual / feedback_power + 1.0e-12);
  endfunction

  // Bit-exact DAC against the model over frequencies, delays, levels and tables
  task automatic run_datapath();
    coef_set coef = new();
    table_set identity = new(3);
    table_set next;
    logic [31:0] data;
    int active;

    deadline_ns = 1_500_000;
    chan_source[0] = 0;
    fb_mode = 1;
    chan_jittered(0, 6);
    power_up();
    identity = new(model_taps);
    copy_tables[0] = identity;
    copy_tables[1] = identity;
    active = 1;

    // bypass and identity with data flowing
    wait_core(800);
    write_frequency(0, 32'h6666_6666);
    settle();
    chan_tone(1, 2047.0, 0.05);
    chan_jittered(1, 5);
    write_frequency(1, 32'h9999_999A);
    settle();
    wait_core(1500);
    write_latency_sweep();

    // delays, 0 and 511 included
    write_delay(0, random_range(1, 40));
    settle();
    write_delay(1, 511);
    settle();
    wait_core(1200);
    write_delay(0, 0);
    settle();
    write_delay(1, random_range(100, 300));
    settle();
    wait_core(1200);
    write_delay(1, 0);
    settle();

    // zero inputs, then full-scale extremes that saturate the combiner
    chan_source[0] = 2;
    chan_source[1] = 2;
    const_i = '{12'd0, 12'd0};
    const_q = '{12'd0, 12'd0};
    wait_core(100);
    sticky_clear(32'h0000_003F);
    wait_core(800);
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_COMBINER_SAT] !== 1'b0) fail("combiner saturation with zero inputs");
    chan_source[0] = 3;
    chan_source[1] = 3;
    wait_core(1200);
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_COMBINER_SAT] !== 1'b1) fail("combiner saturation not flagged");
    sticky_clear(32'h0000_003F);
    sticky_check(3'b000, 3'b111, data);

    // I = Q = -32768 at the combiner
    write_frequency(0, 32'd0);
    settle();
    write_frequency(1, 32'd0);
    settle();
    dc_vector(1.25 * PI, 2047.0);
    wait_core(600);
    if (hyps[0].expect_comb_i != -32768 || hyps[0].expect_comb_q != -32768)
      fail($sformatf("full-scale case reached %0d,%0d at the combiner", hyps[0].expect_comb_i, hyps[0].expect_comb_q));

    // each component saturating alone
    for (int part = 0; part < 2; part++) begin
      dc_vector(part * 0.5 * PI, 2047.0);
      wait_core(300);
      sticky_clear(32'h0000_003F);
      wait_core(300);
      sticky_check(3'b000, 3'b111, data);
      if (data[STICKY_COMBINER_SAT] !== 1'b1) fail($sformatf("combiner saturation of %s alone not flagged", part ? "Q" : "I"));
    end

    // loaded coefficients, rebuilt while the full-scale corner is applied
    for (int t = 0; t < 3 * model_taps; t++) begin
      coef.re[t] = random_range(-3000, 3000);
      coef.im[t] = random_range(-3000, 3000);
    end
    coef.re[0] = 15000;
    coef.re[1] = -2500;
    coef.re[2] = 900;
    write_coefficients(coef);
    compare_coefficients(coef, "loaded");
    next = rebuild_tables(coef, model_taps);
    hyps[0].expect_swap(next);
    command(CMD_REBUILD);
    wait_idle();
    copy_tables[1 - active] = next;
    active = 1 - active;
    if (status_value[STATUS_ACTIVE_COPY] !== active[0]) fail("REBUILD did not toggle the active copy");
    wait_core(300);
    if (hyps[0].pending_known) fail("REBUILD swap never showed at the DAC");

    // full-scale circle on one channel, frequency offset
    chan_tone(0, 2047.0, 0.11);
    const_i[1] = 12'd0;
    const_q[1] = 12'd0;
    write_frequency(0, 32'h2000_0000);
    settle();
    wait_core(1500);
    compare_tables(copy_tables[0], copy_tables[1], "after REBUILD");

    // output saturation with a gain of 2
    coef.set_identity();
    coef.re[0] = 32768;
    coef.im[0] = 4000;
    write_coefficients(coef);
    next = rebuild_tables(coef, model_taps);
    hyps[0].expect_swap(next);
    command(CMD_REBUILD);
    wait_idle();
    copy_tables[1 - active] = next;
    active = 1 - active;
    chan_source[1] = 0;
    wait_core(1500);
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_OUTPUT_SAT] !== 1'b1) fail("output saturation not flagged");

    // each DAC component saturating alone
    write_frequency(0, 32'd0);
    settle();
    for (int part = 0; part < 2; part++) begin
      dc_vector(part * 0.5 * PI, 1000.0);
      wait_core(300);
      sticky_clear(32'h0000_003F);
      wait_core(300);
      sticky_check(3'b000, 3'b111, data);
      if (data[STICKY_OUTPUT_SAT] !== 1'b1) fail($sformatf("output saturation of %s alone not flagged", part ? "Q" : "I"));
    end
    chan_source[1] = 0;
    chan_tone(0, 2047.0, 0.11);
    sticky_clear(32'h0000_003F);

    // INITIALIZE returns both copies to the identity
    hyps[0].expect_swap(identity);
    command(CMD_INITIALIZE);
    wait_idle();
    copy_tables[0] = identity;
    copy_tables[1] = identity;
    wait_core(600);
    compare_tables(copy_tables[0], copy_tables[1], "after INITIALIZE");
    coef.set_identity();
    compare_coefficients(coef, "after INITIALIZE");
    write_frequency(1, 32'hE000_0000);
    settle();
    wait_core(1000);
    sticky_check(3'b000, 3'b111, data);
  endtask

  // Cycles since the last input strobe, modulo the input slot
  function automatic int slot_position();
    return int'(((core_cycle - input_strobe_cycle) % 16 + 16) % 16);
  endfunction

  task automatic wait_slot_position(int position);
    int waited = 0;
    do begin
      @(negedge fabric_clk);
      waited++;
    end while (slot_position() != position && waited <= 16);
    if (slot_position() != position) fail($sformatf("no fabric edge at slot position %0d", position));
  endtask

  // Frequency and delay writes of channel 0 started at every cycle of the input slot, on both
  // parities of the fabric clock against the core clock. Each kind must see its effect cycle told
  // apart from the cycle before and from the cycle after at least once.
  task automatic write_latency_sweep();
    logic [31:0] unused;
    int response;
    int position;

    write_probe = 1;
    for (int parity = 0; parity < 2; parity++) begin
      @(negedge fabric_clk);
      position = slot_position();
      for (int step = 0; step < 8; step++) begin
        int frequency = (step + 1) * 32'sh0A00_0000 * (step % 2 ? -1 : 1);
        wait_slot_position((position + 2 * step) % 16);
        ahb_transfer(1, REG_CH0_FREQUENCY, 32'(frequency), 3'd2, unused, response, 1);
        if (response != RESP_OKAY) fail($sformatf("CH0_FREQUENCY write: %s", response_name(response)));
        settle();
        wait_slot_position((position + 2 * step) % 16);
        ahb_transfer(1, REG_CH0_DELAY, 32'(3 + 4 * step + parity), 3'd2, unused, response, 1);
        if (response != RESP_OKAY) fail($sformatf("CH0_DELAY write: %s", response_name(response)));
        settle();
      end
      fabric_slip = 1;
      wait (!fabric_slip);
    end
    write_probe = 0;

    for (int kind = 0; kind < 2; kind++) begin
      string name = kind ? "frequency" : "delay";
      if (!probe_early_ruled_out[kind]) fail($sformatf("no %s write ruled out the cycle before its effect cycle", name));
      if (!probe_late_ruled_out[kind]) fail($sformatf("no %s write ruled out the cycle after its effect cycle", name));
    end
  endtask

  // Settings of the second update
  localparam logic [31:0] SECOND_FB_GAIN = 32'h8000_0000;
  localparam logic [15:0] SECOND_STEP = 16'h1B37;
  localparam int SECOND_FB_OFFSET = 41;

  // Two updates against the model: capture windows, coefficients, flags and both table copies
  task automatic run_adapt();
    coef_set start_coef = new();
    coef_set loaded = new();
    table_set identity;
    table_set next;
    table_set second_next;
    fit_result expected;
    fit_result second;
    logic [31:0] data;
    int fb_i_window [CAPTURE_SIZE], fb_q_window [CAPTURE_SIZE];
    logic [31:0] power_floor_value;
    logic [31:0] second_floor;
    longint command_edge;
    int checked;
    real power_before, power_after;

    deadline_ns = 2_500_000;
    chan_tone(0, 1200.0, 0.23);
    chan_source[1] = 5;
    const_i[1] = 12'd900;
    fb_mode = 1;
    loop_delay = 2 * 23;
    chan_jittered(0, 6);
    chan_jittered(1, 6);
    power_up();
    identity = new(model_taps);
    write_frequency(0, 32'd300000000);
    settle();
    write_frequency(1, -32'sd200000000);
    settle();
    reg_write(REG_FB_OFFSET, 32'd23);
    reg_write(REG_STEP, 32'h0000_2000);
    reg_write(REG_FB_GAIN, 32'h4000_0000);
    logging = 1;
    wait_core(2400);

    // a power floor between the order-3 and order-5 powers of the current feedback
    begin
      int zero [CAPTURE_SIZE];
      fit_result probe;
      longint low5, high3;
      for (int n = 0; n < CAPTURE_SIZE; n++) begin
        int index = fb_log_i.size() - CAPTURE_SIZE + n;
        zero[n] = 0;
        fb_i_window[n] = fb_log_i[index];
        fb_q_window[n] = fb_log_q[index];
      end
      probe = adapt_update(start_coef, model_taps, zero, zero, fb_i_window, fb_q_window, 32'h4000_0000, 16'h2000, 32'd1);
      low5 = probe.power[2];
      high3 = probe.power[1];
      for (int m = 0; m < model_taps; m++) begin
        if (probe.power[3 * m + 2] > low5) low5 = probe.power[3 * m + 2];
        if (probe.power[3 * m + 1] < high3) high3 = probe.power[3 * m + 1];
      end
      power_floor_value = 32'($rtoi($sqrt(real'(low5) * real'(high3))) >> 10);
      note($sformatf("power floor %0d between order-5 power %0d and order-3 power %0d", power_floor_value, low5, high3));
    end
    reg_write(REG_POWER_FLOOR, power_floor_value);

    // The second update sees feedback that repeats every 1,024 samples, so the power of term 0 is
    // known before its capture, and its floor lies one LSB above that power.
    begin
      int zero [CAPTURE_SIZE];
      fit_result probe;
      for (int n = 0; n < CAPTURE_SIZE; n++) begin
        zero[n] = 0;
        fb_table_i[n] = random_range(-2047, 2047);
        fb_table_q[n] = random_range(-2047, 2047);
      end
      probe = adapt_update(start_coef, model_taps, zero, zero, fb_table_i, fb_table_q, SECOND_FB_GAIN, SECOND_STEP, 32'd1);
      second_floor = 32'(probe.power[0] >> 10) + 32'd1;
    end
    read_coefficients(start_coef);
    compare_coefficients(identity_coefficients(), "after reset");

    // the update; commands and windows are refused meanwhile
    power_before = dac_power(dac_log_i.size() - 512, dac_log_i.size());
    hyps[0].expect_unknown_swap();
    command(CMD_UPDATE);
    command_edge = cycle0_edge + last_accept_cycle;
    read_status();
    if (status_value[STATUS_ENGINE_BUSY] !== 1'b1) fail($sformatf("STATUS %h right after UPDATE", status_value));
    command(CMD_INITIALIZE, RESP_ERROR);
    command(CMD_REBUILD, RESP_ERROR);
    command(CMD_UPDATE, RESP_ERROR);
    command(CMD_CAPTURE, RESP_ERROR);
    command(CMD_CONTINUOUS, RESP_ERROR);
    reg_read(REG_COEF, data, RESP_ERROR);
    reg_write(REG_COEF + 16'd4, 32'd5, RESP_ERROR);
    reg_read(REG_TABLE, data, RESP_ERROR);
    reg_read(REG_CAPTURE_REF + 16'd8, data, RESP_ERROR);
    reg_read(REG_CAPTURE_FB, data, RESP_ERROR);
    reg_write(REG_CH0_DELAY, 32'd0);
    reg_expect(REG_STEP, 32'h0000_2000);

    // The settings of the second update are written now, and this one must keep those it took at
    // its start.
    reg_write(REG_FB_OFFSET, 32'(SECOND_FB_OFFSET));
    reg_write(REG_FB_GAIN, SECOND_FB_GAIN);
    reg_write(REG_STEP, 32'(SECOND_STEP));
    reg_write(REG_POWER_FLOOR, second_floor);
    reg_expect(REG_FB_GAIN, SECOND_FB_GAIN);
    reg_expect(REG_STEP, 32'(SECOND_STEP));
    read_status();
    if (status_value[STATUS_ENGINE_BUSY] !== 1'b1 || status_value[STATUS_CONTINUOUS] !== 1'b0)
      fail($sformatf("STATUS %h during the update", status_value));
    refused_window_reads(100);
    wait_idle(6000);

    reg_expect(REG_UPDATE_COUNT, 32'd1);
    read_status();
    if (status_value[STATUS_ACTIVE_COPY] !== 1'b0) fail($sformatf("STATUS %h: the update did not swap", status_value));
    check_update(start_coef, command_edge, 23, 32'h4000_0000, 16'h2000, power_floor_value, expected);
    if (expected.term_flags == '0) fail("the power floor flagged no term; the case is not covered");
    begin
      logic [31:0] sticky;
      sticky_check({1'b0, 1'b1, 1'b1}, 3'b100, sticky);
    end
    next = rebuild_tables(expected.coef, model_taps);
    if (hyps[0].resolve_swap(next, checked) != 0) fail("DAC samples after the update swap differ from the new tables");
    note($sformatf("%0d DAC samples checked against the tables of the update", checked));
    compare_tables(next, identity, "after UPDATE");

    // the level holds across the first swap
    wait_core(1200);
    power_after = dac_power(dac_log_i.size() - 512, dac_log_i.size());
    note($sformatf("DAC power %0.1f dB before the update, %0.1f dB after",
                   10.0 * $log10(power_before), 10.0 * $log10(power_after)));
    if (power_after < power_before * 0.79 || power_after > power_before * 1.26)
      fail("DAC level moved by more than 1 dB across the first swap");

    // a second update from the new coefficients, with the settings written during the first
    fb_repeat = 1;
    wait_core(100);
    sticky_clear(32'h0000_01C0);
    hyps[0].expect_unknown_swap();
    command(CMD_UPDATE);
    command_edge = cycle0_edge + last_accept_cycle;
    wait_idle(6000);
    reg_expect(REG_UPDATE_COUNT, 32'd2);
    read_status();
    if (status_value[STATUS_ACTIVE_COPY] !== 1'b1) fail($sformatf("STATUS %h: the second update did not swap", status_value));
    check_update(expected.coef, command_edge, SECOND_FB_OFFSET, SECOND_FB_GAIN, SECOND_STEP, second_floor, second);
    fb_repeat = 0;
    note($sformatf("second update: floor %0d, term flags %h", second_floor, second.term_flags));
    if (second.term_flags[0] !== 1'b1) fail("term 0 of the second update was not just under its floor");
    begin
      logic [31:0] sticky;
      sticky_check({1'b0, |second.term_flags, 1'b1}, {1'b1, ~|second.term_flags, 1'b0}, sticky);
    end
    second_next = rebuild_tables(second.coef, model_taps);
    if (hyps[0].resolve_swap(second_next, checked) != 0) fail("DAC samples after the second update differ from its tables");
    note($sformatf("%0d DAC samples checked against the tables of the second update", checked));
    compare_tables(next, second_next, "after the second UPDATE");

    // two captures whose offsets differ by one must start at the same distance from their command
    begin
      longint mask_even, mask_odd;
      logging = 1;
      capture_alignment(22, mask_even);
      capture_alignment(23, mask_odd);
      if (mask_even == 0 || mask_odd == 0 || (mask_even & mask_odd) == 0)
        fail($sformatf("capture start against its command: %h with offset 22, %h with offset 23", mask_even, mask_odd));
    end

    // loaded coefficients, REBUILD into the other copy
    for (int t = 0; t < 3 * model_taps; t++) begin
      loaded.re[t] = random_range(-20000, 20000);
      loaded.im[t] = random_range(-20000, 20000);
    end
    loaded.re[0] = 16000;
    loaded.re[3 * model_taps - 1] = 131071;
    loaded.im[3 * model_taps - 1] = -131072;
    write_coefficients(loaded);
    compare_coefficients(loaded, "loaded");
    logging = 0;
    hyps[0].expect_swap(rebuild_tables(loaded, model_taps));
    command(CMD_REBUILD);
    wait_idle();
    if (status_value[STATUS_ACTIVE_COPY] !== 1'b0) fail("REBUILD did not toggle the active copy");
    compare_tables(rebuild_tables(loaded, model_taps), second_next, "after REBUILD");
    reg_expect(REG_UPDATE_COUNT, 32'd2);

    // INITIALIZE
    hyps[0].expect_swap(identity);
    command(CMD_INITIALIZE);
    wait_idle();
    compare_tables(identity, identity, "after INITIALIZE");
    compare_coefficients(identity_coefficients(), "after INITIALIZE");
    reg_expect(REG_TERM_FLAGS, {20'd0, second.term_flags});
    wait_core(400);
  endtask

  // Capture windows of the last update against what the bench sent and saw, then its coefficients
  // and term flags against the model with the settings it must have taken at its start
  task automatic check_update(coef_set start_coef, longint command_edge, int offset, logic [31:0] gain,
                              logic [15:0] step_value, logic [31:0] floor_value, output fit_result expected);
    logic [31:0] data;
    int ref_i [CAPTURE_SIZE], ref_q [CAPTURE_SIZE], fb_i_window [CAPTURE_SIZE], fb_q_window [CAPTURE_SIZE];
    int ref_start, fb_start;

    for (int k = 0; k < CAPTURE_SIZE; k++) begin
      reg_read(REG_CAPTURE_REF + 16'(4 * k), data);
      ref_i[k] = int'($signed(data[31:16]));
      ref_q[k] = int'($signed(data[15:0]));
      if (ref_i[k] < -8192 || ref_i[k] > 8191 || ref_q[k] < -8192 || ref_q[k] > 8191)
        fail($sformatf("CAPTURE_REF %0d = %h is not a sign-extended 14-bit pair", k, data));
    end
    for (int k = 0; k < CAPTURE_SIZE; k++) begin
      reg_read(REG_CAPTURE_FB + 16'(4 * k), data);
      fb_i_window[k] = int'($signed(data[31:16]));
      fb_q_window[k] = int'($signed(data[15:0]));
      if (fb_i_window[k] < -2048 || fb_i_window[k] > 2047 || fb_q_window[k] < -2048 || fb_q_window[k] > 2047)
        fail($sformatf("CAPTURE_FB %0d = %h is not a sign-extended 12-bit pair", k, data));
    end
    ref_start = find_window(dac_log_i, dac_log_q, ref_i, ref_q);
    if (ref_start < 0) begin
      fail("CAPTURE_REF is not a run of consecutive DAC samples");
    end else begin
      longint first_ref = dac_log_edge[ref_start];
      bit fb_ok = 0;
      if (first_ref <= command_edge) fail("capture starts before the UPDATE command");
      if (ref_start > 0 && dac_log_edge[ref_start - 1] > command_edge + 400)
        fail($sformatf("capture started %0d cycles after the command", dac_log_edge[ref_start - 1] - command_edge));
      for (longint start = first_ref - 2; start < first_ref; start++) begin
        int first_fb = 0;
        while (first_fb < fb_log_edge.size() && fb_log_edge[first_fb] <= start) first_fb++;
        fb_start = first_fb + offset;
        if (window_at(fb_log_i, fb_log_q, fb_i_window, fb_q_window, fb_start)) fb_ok = 1;
      end
      if (!fb_ok) fail($sformatf("CAPTURE_FB is not the feedback run after %0d skipped samples", offset));
    end

    expected = adapt_update(start_coef, model_taps, ref_i, ref_q, fb_i_window, fb_q_window, gain, step_value, floor_value);
    compare_coefficients(expected.coef, $sformatf("after UPDATE %0d", offset));
    reg_expect(REG_TERM_FLAGS, {20'd0, expected.term_flags});
  endtask

  // Window reads refused during the fit, each followed by a register read at a varied distance, so
  // that the held window address meets the engine's capture reads at every phase. The distances
  // span the engine's period of 3 x TAPS fabric cycles, and their count is odd so that both
  // streams meet every distance.
  task automatic refused_window_reads(int count);
    logic [31:0] data;
    int polls = 0;
    int spread = (3 * model_taps) | 1;
    do begin
      read_status();
      polls++;
    end while (status_value[STATUS_CAPTURE_BUSY] === 1'b1 && polls < 400);
    for (int k = 0; k < count; k++) begin
      reg_read((k % 2 ? REG_CAPTURE_FB : REG_CAPTURE_REF) + 16'(4 * k), data, RESP_ERROR);
      wait_fabric(k % spread);
      reg_expect(REG_ID, expected_id());
    end
    read_status();
    if (status_value[STATUS_ENGINE_BUSY] !== 1'b1 || status_value[STATUS_CAPTURE_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h: the window reads did not all fall in the fit", status_value));
  endtask

  // CAPTURE with an offset; the mask marks each distance from the command to the start cycle
  // that both windows agree with
  task automatic capture_alignment(int offset, output longint mask);
    localparam int PREFIX = 16;
    logic [31:0] data;
    int ref_i [PREFIX], ref_q [PREFIX], fb_i_prefix [PREFIX], fb_q_prefix [PREFIX];
    longint command_edge;
    int found = -1;
    mask = 0;
    reg_write(REG_FB_OFFSET, 32'(offset));
    command(CMD_CAPTURE);
    command_edge = cycle0_edge + last_accept_cycle;
    wait_idle(400);
    for (int k = 0; k < PREFIX; k++) begin
      reg_read(REG_CAPTURE_REF + 16'(4 * k), data);
      ref_i[k] = int'($signed(data[31:16]));
      ref_q[k] = int'($signed(data[15:0]));
      reg_read(REG_CAPTURE_FB + 16'(4 * k), data);
      fb_i_prefix[k] = int'($signed(data[31:16]));
      fb_q_prefix[k] = int'($signed(data[15:0]));
    end
    for (int start = 0; start + PREFIX <= dac_log_i.size(); start++) begin
      bit same = 1;
      for (int k = 0; k < PREFIX && same; k++)
        if (dac_log_i[start + k] != ref_i[k] || dac_log_q[start + k] != ref_q[k]) same = 0;
      if (same) begin
        if (found >= 0) fail("CAPTURE_REF prefix matches twice");
        found = start;
      end
    end
    if (found < 0) begin
      fail($sformatf("CAPTURE_REF with offset %0d is not a run of DAC samples", offset));
      return;
    end
    for (longint start = dac_log_edge[found] - 2; start < dac_log_edge[found]; start++) begin
      int first_fb = 0;
      bit same = 1;
      while (first_fb < fb_log_edge.size() && fb_log_edge[first_fb] <= start) first_fb++;
      for (int k = 0; k < PREFIX && same; k++)
        if (first_fb + offset + k >= fb_log_i.size() || fb_log_i[first_fb + offset + k] != fb_i_prefix[k]
            || fb_log_q[first_fb + offset + k] != fb_q_prefix[k]) same = 0;
      if (same && start - command_edge >= 0 && start - command_edge < 64) mask |= longint'(1) << (start - command_edge);
    end
  endtask

  function automatic coef_set identity_coefficients();
    coef_set result = new();
    return result;
  endfunction

  function automatic real dac_power(int first, int last);
    real sum = 0;
    if (first < 0) first = 0;
    for (int k = first; k < last; k++) sum += real'(dac_log_i[k]) ** 2 + real'(dac_log_q[k]) ** 2;
    return sum / (last - first) + 1.0;
  endfunction

  function automatic bit window_at(ref int log_i [$], ref int log_q [$], ref int window_i [CAPTURE_SIZE],
                                   ref int window_q [CAPTURE_SIZE], input int start);
    if (start < 0 || start + CAPTURE_SIZE > log_i.size()) return 0;
    for (int k = 0; k < CAPTURE_SIZE; k++)
      if (log_i[start + k] != window_i[k] || log_q[start + k] != window_q[k]) return 0;
    return 1;
  endfunction

  function automatic int find_window(ref int log_i [$], ref int log_q [$], ref int window_i [CAPTURE_SIZE],
                                     ref int window_q [CAPTURE_SIZE]);
    int found = -1;
    for (int start = 0; start + CAPTURE_SIZE <= log_i.size(); start++) begin
      if (window_at(log_i, log_q, window_i, window_q, start)) begin
        if (found >= 0) return -1;
        found = start;
      end
    end
    return found;
  endfunction

  // Reset values, access types, stickies, interrupt and every ERROR case
  task automatic run_registers();
    logic [31:0] data;
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];
    coef_set coef = new();

    deadline_ns = 1_500_000;
    dac_check = 0;
    track_writes = 0;
    fb_mode = 1;
    power_up();
    if (irq !== 1'b0) fail("irq after reset");

    // reset values
    reg_expect(REG_ID, expected_id());
    reg_expect(REG_STATUS, 32'h0000_0018);
    reg_expect(REG_COMMAND, 32'h0);
    reg_expect(REG_STICKY, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_UPDATE_COUNT, 32'h0);
    reg_expect(REG_TERM_FLAGS, 32'h0);
    reg_expect(REG_CH0_DELAY, 32'h0);
    reg_expect(REG_CH1_DELAY, 32'h0);
    reg_expect(REG_CH0_FREQUENCY, 32'h0);
    reg_expect(REG_CH1_FREQUENCY, 32'h0);
    reg_expect(REG_FB_OFFSET, 32'h0);
    reg_expect(REG_FB_GAIN, RESET_FB_GAIN);
    reg_expect(REG_STEP, RESET_STEP);
    reg_expect(REG_POWER_FLOOR, RESET_POWER_FLOOR);
    compare_coefficients(coef, "reset");

    // stickies, write-one-to-clear and the interrupt, while both oscillators still stand at zero
    run_sticky_irq();
    sticky_set_and_clear();

    // read-write fields and reserved bits
    rw_check(REG_IRQ_ENABLE, 32'h0000_01FF);
    rw_check(REG_CH0_DELAY, 32'h0000_01FF);
    rw_check(REG_CH1_DELAY, 32'h0000_01FF);
    rw_check(REG_FB_OFFSET, 32'h0000_00FF);
    rw_check(REG_FB_GAIN, 32'hFFFF_FFFF);
    rw_check(REG_STEP, 32'h0000_FFFF);
    rw_check(REG_POWER_FLOOR, 32'hFFFF_FFFF);
    foreach (coef.re[t]) if (t < 3 * model_taps) begin
      coef.re[t] = random_range(-131072, 131071);
      coef.im[t] = random_range(-131072, 131071);
    end
    coef.re[0] = -131072;
    coef.im[0] = 131071;
    for (int t = 0; t < 3 * model_taps; t++) begin
      reg_write(REG_COEF + 16'(8 * t), {14'h2AAA, 18'(coef.re[t])});
      reg_write(REG_COEF + 16'(8 * t + 4), {14'h1555, 18'(coef.im[t])});
    end
    compare_coefficients(coef, "written");
    reg_write(REG_COEF, 32'h0003_FFFF);
    reg_expect(REG_COEF, 32'hFFFF_FFFF);
    reg_write(REG_COEF, 32'h0001_FFFF);
    reg_expect(REG_COEF, 32'h0001_FFFF);
    coef.set_identity();
    write_coefficients(coef);

    // frequency range
    for (int ch = 0; ch < 2; ch++) begin
      logic [15:0] address = ch == 0 ? REG_CH0_FREQUENCY : REG_CH1_FREQUENCY;
      reg_write(address, 32'h6666_6666);
      reg_expect(address, 32'h6666_6666);
      reg_write(address, 32'h6666_6667, RESP_ERROR);
      reg_expect(address, 32'h6666_6666);
      reg_write(address, 32'h9999_999A);
      reg_expect(address, 32'h9999_999A);
      reg_write(address, 32'h9999_9999, RESP_ERROR);
      reg_write(address, 32'h8000_0000, RESP_ERROR);
      reg_write(address, 32'h7FFF_FFFF, RESP_ERROR);
      reg_expect(address, 32'h9999_999A);
      reg_write(address, 32'h0000_0001);
      reg_write(address, 32'hF000_0000, RESP_OKAY);
      reg_expect(address, 32'hF000_0000);
      reg_write(address, 32'h0);
    end

    // sizes and alignment, answered without crossing
    reg_write(REG_CH0_DELAY, 32'h0);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_expect_error(0, REG_ID, 32'h0, 3'(size));
      ahb_expect_error(1, REG_CH0_DELAY, 32'h0000_0123, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(0, REG_ID + 16'(offset), 32'h0, 3'd2);
      ahb_expect_error(1, REG_CH0_DELAY + 16'(offset), 32'h0000_0155, 3'd2);
    end
    reg_expect(REG_CH0_DELAY, 32'h0);

    // unmapped addresses and read-only registers
    unmapped = '{16'h001C, 16'h0040, 16'h0044, 16'h00FC, 16'h0200, 16'h0FFC, 16'h4000, 16'h8000, 16'hFFFC,
                 16'(REG_COEF + 8 * 3 * model_taps), 16'(REG_COEF + 8 * 3 * model_taps + 4),
                 16'(REG_TABLE + 'h200 * model_taps), 16'h0E00};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, UNMAPPED_IS_ERROR ? RESP_ERROR : RESP_OKAY);
      if (!UNMAPPED_IS_ERROR && data !== '0) fail($sformatf("unmapped %h reads %h", unmapped[k], data));
      reg_write(unmapped[k], 32'hFFFF_FFFF, UNMAPPED_IS_ERROR ? RESP_ERROR : RESP_OKAY);
    end
    read_only = '{REG_ID, REG_STATUS, REG_UPDATE_COUNT, REG_TERM_FLAGS, REG_TABLE, 16'(REG_TABLE + 'h1F8),
                  REG_CAPTURE_REF, 16'(REG_CAPTURE_REF + 'hFFC), REG_CAPTURE_FB, 16'(REG_CAPTURE_FB + 'hFFC)};
    foreach (read_only[k]) reg_write(read_only[k], 32'hFFFF_FFFF, UNMAPPED_IS_ERROR ? RESP_ERROR : RESP_OKAY);
    reg_expect(REG_ID, expected_id());
    reg_expect(REG_STATUS, 32'h0000_0018);
    reg_expect(REG_UPDATE_COUNT, 32'h0);
    reg_expect(REG_TERM_FLAGS, 32'h0);

    // commands: zero, reserved bits, several bits, STOP with others
    reg_write(REG_COMMAND, 32'h0);
    reg_write(REG_COMMAND, 32'hFFFF_FFC0);
    reg_expect(REG_STATUS, 32'h0000_0018);
    reg_write(REG_COMMAND, 32'h0000_0011, RESP_ERROR);
    reg_write(REG_COMMAND, 32'h0000_0028, RESP_ERROR);
    reg_write(REG_COMMAND, 32'h0000_0003, RESP_ERROR);
    reg_expect(REG_STATUS, 32'h0000_0018);
    reg_write(REG_COMMAND, 32'h0000_003F);
    reg_write(REG_COMMAND, 32'h0000_0005);
    reg_expect(REG_STATUS, 32'h0000_0018);
    reg_expect(REG_UPDATE_COUNT, 32'h0);

    // busy: a capture refuses windows, coefficients and commands other than STOP
    reg_write(REG_FB_OFFSET, 32'd200);
    command(CMD_CAPTURE);
    read_status();
    if (status_value[STATUS_CAPTURE_BUSY] !== 1'b1 || status_value[STATUS_ENGINE_BUSY] !== 1'b1)
      fail($sformatf("STATUS %h during CAPTURE", status_value));
    reg_read(REG_COEF, data, RESP_ERROR);
    reg_write(REG_COEF, 32'd1, RESP_ERROR);
    reg_read(REG_TABLE + 16'h0208, data, RESP_ERROR);
    reg_read(REG_CAPTURE_REF, data, RESP_ERROR);
    reg_read(REG_CAPTURE_FB + 16'h0100, data, RESP_ERROR);
    command(CMD_REBUILD, RESP_ERROR);
    command(CMD_INITIALIZE, RESP_ERROR);
    command(CMD_UPDATE, RESP_ERROR);
    command(CMD_CAPTURE, RESP_ERROR);
    reg_expect(REG_COMMAND, 32'h0);
    reg_expect(REG_ID, expected_id());
    command(CMD_STOP);
    wait_idle(20);
    begin
      logic [31:0] sticky;
      reg_read(REG_STICKY, sticky);
      if (sticky[8:6] !== 3'b100) fail($sformatf("STICKY %h after STOP of a capture", sticky));
      sticky_clear(32'h0000_0100);
      reg_read(REG_STICKY, sticky);
      if (sticky[8] !== 1'b0) fail("update-stopped bit not cleared");
    end
    reg_expect(REG_COEF, 32'h0000_4000);

    // a capture that completes leaves the windows readable
    reg_write(REG_FB_OFFSET, 32'd0);
    command(CMD_CAPTURE);
    wait_idle(400);
    reg_expect(REG_UPDATE_COUNT, 32'h0);
    reg_read(REG_CAPTURE_REF + 16'h0FFC, data);
    reg_read(REG_CAPTURE_FB, data);
    reg_read(REG_TABLE + 16'h01FC, data);
    begin
      logic [31:0] sticky;
      reg_read(REG_STICKY, sticky);
      if (sticky[8:6] !== 3'b000) fail($sformatf("STICKY %h after a completed capture", sticky));
    end

    // back-to-back transfers and the transfer qualifiers
    run_bus_protocol();

    // the core in reset as the fabric sees it
    core_rst_n = 0;
    wait_fabric(20);
    reg_read(REG_ID, data, RESP_ERROR);
    reg_write(REG_IRQ_ENABLE, 32'h1, RESP_ERROR);
    ahb_expect_error(0, REG_ID, 32'h0, 3'd1);
    if (irq !== 1'b0) fail("irq high while the core is in reset");
    #(2.7);
    core_rst_n = 1;
    wait_ready();
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_STICKY, 32'h0);
    reg_expect(REG_CH0_FREQUENCY, 32'h0);
  endtask

  task automatic rw_check(logic [15:0] address, logic [31:0] mask);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[k]) begin
      reg_write(address, patterns[k]);
      reg_expect(address, patterns[k] & mask);
    end
    patterns[0] = random32();
    reg_write(address, patterns[0]);
    reg_expect(address, patterns[0] & mask);
  endtask



  task automatic run_sticky_irq();
    logic [31:0] data;
    longint base;

    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_CH0_FREQUENCY, 32'h0);
    reg_write(REG_CH1_FREQUENCY, 32'h0);
    reg_write(REG_COEF, 32'd32768);
    command(CMD_REBUILD);
    wait_idle();

    // channel 0: prime, overflow with a burst, then run dry
    chan_source[0] = 2;
    chan_source[1] = 2;
    const_i = '{12'h7FF, 12'h7FF};
    const_q = '{12'h7FF, 12'h7FF};
    base = edge_count + 4;
    for (int k = 0; k < 6; k++) chan_schedule[0].push_back(base + k);
    chan_mode[0] = 2;
    wait_core(200);
    reg_read(REG_STICKY, data);
    if (data[1:0] !== 2'b11 || data[3:2] !== 2'b00) fail($sformatf("STICKY %h after channel 0 overflow and underflow", data));
    wait_irq(1'b0, 4, "sticky bits with no enable");

    // interrupt from an enabled bit, cleared by writing one
    reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
    wait_irq(1'b1, 16, "overflow enabled");
    reg_write(REG_STICKY, 32'h0000_01FD);
    reg_read(REG_STICKY, data);
    if (data[1] !== 1'b1) fail("a write of zero cleared overflow");
    reg_write(REG_STICKY, 32'h0000_0002);
    reg_read(REG_STICKY, data);
    if (data[1] !== 1'b0 || data[0] !== 1'b1) fail($sformatf("STICKY %h after clearing overflow", data));
    wait_irq(1'b0, 16, "overflow cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    wait_irq(1'b1, 16, "underflow enabled");
    reg_write(REG_STICKY, 32'h0000_0001);
    wait_irq(1'b1, 16, "underflow keeps coming");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
    wait_irq(1'b0, 16, "enable removed");

    // channel 1 the same way, both at full scale for the combiner and the output
    base = edge_count + 4;
    for (int k = 0; k < 7; k++) chan_schedule[1].push_back(base + k);
    for (int k = 0; k < 7; k++) chan_schedule[0].push_back(base + k);
    chan_mode[1] = 2;
    wait_core(300);
    reg_read(REG_STICKY, data);
    if (data[5:0] !== 6'h3F) fail($sformatf("STICKY %h after both channels at full scale", data));
    for (int b = 0; b < 9; b++) begin
      reg_write(REG_IRQ_ENABLE, 32'(1) << b);
      wait_irq(data[b], 16, $sformatf("enable bit %0d", b));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0000_0030);
    wait_irq(1'b1, 16, "saturation enabled");
    reg_write(REG_STICKY, 32'h0000_0030);
    reg_read(REG_STICKY, data);
    if (data[5:4] !== 2'b00 || data[3:0] !== 4'hF) fail($sformatf("STICKY %h after clearing saturation", data));
    wait_irq(1'b0, 16, "saturation cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    chan_mode[0] = 0;
    chan_mode[1] = 0;
    reg_write(REG_COEF, 32'd16384);
    command(CMD_REBUILD);
    wait_idle();
  endtask

  // A sticky set in the cycle of its clear must stay set. An overflow of channel 0 is placed at each
  // cycle around a STICKY access: the valid burst moves by one core cycle and the access by one
  // fabric cycle. A read stops seeing the overflow at the same placement from which a clear of bit 1
  // stops removing it, because a read and a write taken at the same edge are served in the same core
  // cycle. The burst of five valids meets an empty buffer between two input strobes, so only its last
  // valid overflows.
  task automatic sticky_set_and_clear();
    logic [31:0] data;
    int response;
    int missed_from = -1;
    int kept_from = -1;

    chan_mode[0] = 2;
    for (int write = 0; write < 2; write++) begin
      for (int placement = 0; placement < 10; placement++) begin
        longint base;
        wait_core(100);
        reg_write(REG_STICKY, 32'h0000_0003);
        reg_read(REG_STICKY, data);
        if (data[1] !== 1'b0) fail($sformatf("STICKY %h: overflow not cleared", data));
        do @(negedge fabric_clk); while ((edge_count - cycle0_edge) % 16 > 1);
        base = edge_count;
        for (int n = 0; n < 5; n++) chan_schedule[0].push_back(base + 2 + placement % 2 + n);
        repeat (4 - placement / 2) @(negedge fabric_clk);
        ahb_transfer(write[0], REG_STICKY, 32'h0000_0002, 3'd2, data, response, 1);
        if (response != RESP_OKAY) fail($sformatf("STICKY access refused: %s", response_name(response)));
        if (write) begin
          wait_core(20);
          reg_read(REG_STICKY, data);
          if (data[1] === 1'b1 && kept_from < 0) kept_from = placement;
          if (data[1] !== 1'b1 && kept_from >= 0)
            fail($sformatf("overflow at placement %0d removed by the clear, at %0d kept", placement, kept_from));
        end else begin
          if (data[1] !== 1'b1 && missed_from < 0) missed_from = placement;
          if (data[1] === 1'b1 && missed_from >= 0)
            fail($sformatf("overflow at placement %0d seen by the read, at %0d missed", placement, missed_from));
        end
      end
    end
    note($sformatf("STICKY read misses the overflow from placement %0d on, a clear keeps it from %0d on",
                   missed_from, kept_from));
    if (missed_from <= 0 || kept_from <= 0) fail("overflow placements do not straddle the STICKY access");
    else if (kept_from != missed_from) fail($sformatf("an overflow in the cycle of its clear was lost (placement %0d)", missed_from));
    chan_mode[0] = 0;
    wait_core(200);
    sticky_clear(32'h0000_003F);
  endtask

  task automatic run_bus_protocol();
    logic [31:0] data;
    int response;

    // back-to-back: the read's address phase overlaps the write's data phase
    @(negedge fabric_clk);
    ahb_address(1, REG_FB_OFFSET, 3'd2);
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);
    @(negedge fabric_clk);
    ahb_address(0, REG_FB_OFFSET, 3'd2);
    ahb_hwdata = 32'h0000_00C3;
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    if (ahb_hresp !== 1'b0) fail("back-to-back write got ERROR");
    @(negedge fabric_clk);
    ahb_idle();
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    if (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0000_00C3)
      fail($sformatf("back-to-back read: %h resp %b", ahb_hrdata, ahb_hresp));

    // an error followed at once by a good transfer
    @(negedge fabric_clk);
    ahb_address(0, REG_ID + 16'd2, 3'd2);
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);
    @(negedge fabric_clk);
    ahb_idle();
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    if (ahb_hresp !== 1'b1) fail("misaligned read not answered with ERROR");
    ahb_address(0, REG_FB_OFFSET, 3'd2);
    @(negedge fabric_clk);
    ahb_idle();
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    if (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0000_00C3)
      fail($sformatf("read after ERROR: %h resp %b", ahb_hrdata, ahb_hresp));

    // not selected, BUSY, IDLE, or hready low: nothing happens
    @(negedge fabric_clk);
    ahb_address(1, REG_FB_OFFSET, 3'd2);
    ahb_hsel = 0;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h11;
    ahb_hsel = 1;
    ahb_htrans = 2'b01;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h22;
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h33;
    ahb_htrans = 2'b10;
    hready_low = 1;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h44;
    ahb_idle();
    hready_low = 0;
    repeat (4) begin
      if (ahb_hreadyout !== 1'b1) fail("hreadyout fell for a transfer that was not accepted");
      @(negedge fabric_clk);
    end
    reg_expect(REG_FB_OFFSET, 32'h0000_00C3);

    // SEQ counts as a transfer
    ahb_transfer(1, REG_FB_OFFSET, 32'h0000_003C, 3'd2, data, response, 0, 2'b11);
    if (response != RESP_OKAY) fail("SEQ write refused");
    reg_expect(REG_FB_OFFSET, 32'h0000_003C);
  endtask
  // Traffic that keeps every core input busy during the reset runs
  task automatic start_traffic();
    chan_source[0] = 4;
    chan_source[1] = 0;
    fb_mode = 1;
    chan_jittered(0, 6);
    chan_jittered(1, 6);
  endtask

  // Release the core reset and present channel valids in the cycle before core cycle 0 and in cycle 0
  task automatic core_reset_pulse(int fabric_cycles, bit mark_edges);
    core_rst_n = 0;
    wait_fabric(fabric_cycles);
    @(posedge core_clk);
    #(0.5);
    if (mark_edges) begin
      chan_mode[0] = 2;
      chan_schedule[0].delete();
      chan_schedule[0].push_back(edge_count + 1);
      chan_schedule[0].push_back(edge_count + 2);
      for (int k = 1; k < 40; k++) chan_schedule[0].push_back(edge_count + 2 + 16 * k + random_range(-5, 5));
    end
    #(0.8);
    core_rst_n = 1;
  endtask

  // Register that no datapath check depends on, with its reset value
  localparam logic [15:0] PROBE_REGISTER = REG_POWER_FLOOR;

  task automatic run_reset_core();
    logic [31:0] data;
    int response;
    logic [31:0] probe;

    deadline_ns = 2_000_000;
    track_writes = 0;
    start_traffic();
    power_up();
    wait_core(600);

    // mid-traffic reset at minimum length, valids around its end
    probe = 32'h5A5A_1234;
    reg_write(PROBE_REGISTER, probe);
    wait_core(random_range(10, 40));
    core_reset_pulse(16, 1);
    wait (core_active);
    wait_core(700);
    reg_expect(PROBE_REGISTER, RESET_POWER_FLOOR);
    chan_jittered(0, 6);

    // a transfer accepted in the last fabric cycle of the core reset, and one in the first after it
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] value = variant == 0 ? 32'h0000_0BEF : 32'h0000_0CEF;
      core_rst_n = 0;
      wait_fabric(16);
      if (variant == 0) begin
        @(negedge fabric_clk);
        fork
          ahb_transfer(1, PROBE_REGISTER, value, 3'd2, data, response, 1);
          begin
            @(posedge fabric_clk);
            #(1.0);
            core_rst_n = 1;
          end
        join
        if (response != RESP_ERROR) fail($sformatf("write accepted in core reset: %s", response_name(response)));
      end else begin
        #(1.0);
        core_rst_n = 1;
        wait (core_active);
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_transfer(1, PROBE_REGISTER, value, 3'd2, data, response, 1);
        if (response != RESP_OKAY && response != RESP_ERROR)
          fail($sformatf("write in the first cycle after core reset: %s", response_name(response)));
      end
      wait_fabric(8);
      reg_read(PROBE_REGISTER, data);
      if (response == RESP_OKAY && data !== value)
        fail($sformatf("write answered OKAY next to core reset was lost: %h", data));
      if (response == RESP_ERROR && data !== RESET_POWER_FLOOR)
        fail($sformatf("write answered ERROR next to core reset took effect: %h", data));
      wait_ready();
    end

    // core reset asserted in each fabric cycle of a read and of a write
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < 14; k++) begin
        logic [31:0] value = 32'h3C00_0000 + 32'(k * 97 + write);
        bit done = 0;
        reg_write(PROBE_REGISTER, probe);
        wait_fabric(random_range(0, 3));
        fork
          begin
            @(negedge fabric_clk);
            ahb_transfer(write[0], PROBE_REGISTER, value, 3'd2, data, response, 1);
            done = 1;
          end
          begin
            @(negedge fabric_clk);
            @(posedge fabric_clk);
            repeat (k) @(posedge fabric_clk);
            #(random_range(1, 15) * 1.0);
            core_rst_n = 0;
            wait_fabric(16);
            #(random_range(1, 15) * 1.0);
            core_rst_n = 1;
          end
        join
        if (!done) fail("transfer never ended");
        if (k < 2 && response != RESP_ERROR)
          fail($sformatf("%s with core reset %0d fabric cycles after acceptance: %s", write ? "write" : "read", k,
                         response_name(response)));
        if (!write && response == RESP_OKAY && data !== probe)
          fail($sformatf("read across core reset returned %h with OKAY", data));
        if (response != RESP_OKAY && response != RESP_ERROR)
          fail($sformatf("transfer across core reset: %s", response_name(response)));
        wait_ready();
        reg_expect(PROBE_REGISTER, RESET_POWER_FLOOR);
      end
    end
    wait_core(400);
  endtask

  // Revision 2 answers ERROR after a fabric reset until the core's running flag has passed the two
  // fabric stages, which with the core running takes the first two edges after the release
  localparam int FABRIC_FLAG_EDGES = 2;

  function automatic int fabric_hold_edges();
    return model_revision >= 2 ? FABRIC_FLAG_EDGES : 0;
  endfunction

  // Assert the fabric reset now, check the fabric outputs, release it just after a rising edge
  task automatic fabric_reset_pulse(int fabric_cycles);
    fabric_rst_n = 0;
    repeat (fabric_cycles) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0 || irq !== 1'b0)
        fail($sformatf("fabric outputs in reset: hreadyout %b hresp %b hrdata %h irq %b",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata, irq));
    end
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1;
  endtask

  task automatic run_reset_fabric();
    logic [31:0] data;
    int response;
    logic [31:0] probe;
    logic [31:0] previous;

    deadline_ns = 2_000_000;
    track_writes = 0;
    start_traffic();
    power_up();
    wait_core(600);
    probe = 32'h0BAD_CAFE;
    reg_write(PROBE_REGISTER, probe);
    chan_mode[1] = 0;
    reg_write(REG_IRQ_ENABLE, 32'h0000_0004);
    wait_irq(1'b1, 40, "underflow enabled");

    // alone in mid-traffic; the core keeps its registers and its datapath
    wait_fabric(random_range(1, 9));
    #(3.1);
    fabric_reset_pulse(16);
    if (model_revision >= 2) reg_read(PROBE_REGISTER, data, RESP_ERROR);
    reg_expect(PROBE_REGISTER, probe);
    wait_irq(1'b1, 40, "underflow after the fabric reset");

    // a transfer only in the last cycle of the reset
    fabric_rst_n = 0;
    wait_fabric(15);
    @(negedge fabric_clk);
    ahb_address(1, PROBE_REGISTER, 3'd2);
    @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1;
    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata = 32'h0000_1111;
    repeat (4) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1) fail("a transfer presented in reset was accepted");
    end
    reg_expect(PROBE_REGISTER, probe);

    // a read sampled at each of the first fabric edges after the release
    begin
      int error_edges = 0;
      for (int edge_index = 1; edge_index <= 4; edge_index++) begin
        int expected = edge_index <= fabric_hold_edges() ? RESP_ERROR : RESP_OKAY;
        fabric_reset_pulse(16);
        repeat (edge_index - 1) @(posedge fabric_clk);
        @(negedge fabric_clk);
        ahb_transfer(0, PROBE_REGISTER, '0, 3'd2, data, response, 1);
        if (response == RESP_ERROR) error_edges++;
        if (response != expected || (response == RESP_OKAY && data !== probe))
          fail($sformatf("read at fabric edge %0d after fabric reset: %s %h, expected %s", edge_index,
                         response_name(response), data, response_name(expected)));
      end
      $display("FIGURE fabric_reset_error_edges %0d", error_edges);
    end
    ahb_transfer(1, PROBE_REGISTER, 32'h0000_2222, 3'd2, data, response);
    if (response != RESP_OKAY) fail("write after fabric reset refused");
    reg_expect(PROBE_REGISTER, 32'h0000_2222);
    probe = 32'h0000_2222;

    // fabric reset asserted in each core cycle of a transfer
    for (int write = 0; write < 2; write++) begin
      for (int k = 0; k < 26; k++) begin
        logic [31:0] value = 32'h7700_0000 + 32'(k * 13 + write);
        previous = probe;
        fork
          begin
            @(negedge fabric_clk);
            ahb_transfer(write[0], PROBE_REGISTER, value, 3'd2, data, response, 1);
          end
          begin
            @(negedge fabric_clk);
            @(posedge fabric_clk);
            repeat (k) @(posedge core_clk);
            #(1.7);
            fabric_reset_pulse(16);
          end
        join
        if (response == RESP_OKAY && !write && data !== previous) fail($sformatf("read returned %h", data));
        if (response == RESP_ERROR) fail("ERROR from a transfer cut by the fabric reset");
        // first cycle after the release
        @(negedge fabric_clk);
        ahb_transfer(0, PROBE_REGISTER, '0, 3'd2, data, response, 1);
        if (model_revision >= 2) begin
          if (response != RESP_ERROR)
            fail($sformatf("read right after fabric reset: %s, expected ERROR", response_name(response)));
          ahb_transfer(0, PROBE_REGISTER, '0, 3'd2, data, response);
        end
        if (response != RESP_OKAY) fail($sformatf("read right after fabric reset: %s", response_name(response)));
        if (write && response == RESP_OKAY && data !== previous && data !== value)
          fail($sformatf("register holds %h after a write cut by fabric reset", data));
        if (!write && data !== previous) fail($sformatf("read after fabric reset gave %h", data));
        probe = data;
        reg_expect(PROBE_REGISTER, probe);
      end
    end

    // both resets together at minimum length, from random traffic, in each cycle of a transfer
    for (int k = 0; k < 12; k++) begin
      bit write = random32() % 2;
      for (int n = 0; n < 3; n++) begin
        logic [31:0] junk;
        logic [15:0] mapped [6] = '{REG_ID, REG_STATUS, REG_STICKY, REG_FB_GAIN, REG_STEP, REG_UPDATE_COUNT};
        reg_read(mapped[random_range(0, 5)], junk, RESP_OKAY);
      end
      reg_write(PROBE_REGISTER, 32'h0000_5000 + k);
      fork
        begin
          @(negedge fabric_clk);
          ahb_transfer(write, PROBE_REGISTER, 32'h0000_6000 + k, 3'd2, data, response, 1);
        end
        begin
          @(negedge fabric_clk);
          repeat (k) @(posedge fabric_clk);
          #(2.3);
          core_rst_n = 0;
          fabric_reset_pulse(16);
          #(0.9);
          core_rst_n = 1;
        end
      join
      @(negedge fabric_clk);
      ahb_transfer(0, PROBE_REGISTER, '0, 3'd2, data, response, 1);
      if (response == RESP_OKAY && data !== RESET_POWER_FLOOR)
        fail($sformatf("read after both resets: %h", data));
      if (response != RESP_OKAY && response != RESP_ERROR) fail("read after both resets not answered");
      if (model_revision >= 2 && response != RESP_ERROR) fail("read right after both resets served");
      wait_ready();
      reg_expect(PROBE_REGISTER, RESET_POWER_FLOOR);
      reg_expect(REG_IRQ_ENABLE, 32'h0);
      if (irq !== 1'b0) fail("irq after both resets");
    end

    // both resets released together at every phase of core_clk
    if (model_revision >= 2 || $test$plusargs("reset_sweep")) reset_sweep(24);
    else note("reset sweep skipped on revision 1 (known erratum)");
    wait_core(300);
  endtask

  // Both resets released together half a core period after a fabric_clk edge, at phases of core_clk
  // from late to early in its period. The phase moves by the clocks' slip (Tf - 2 Tc) at each fabric
  // edge, so a release waits for the edge whose phase lies within one step below the last. The first
  // pass steps by at most the slip, so that no phase interval that wide goes without a release, and
  // reads from the first fabric edge after the release. The second takes coarser steps and reads from
  // the second edge. Reads follow back to back until one is served.
  // Revision 2 answers ERROR up to the second fabric edge after the release and up to the second after
  // the start of core cycle 0. Revision 1 fails in a band one slip wide, where the core sees its
  // request toggle for three cycles: it serves the first read twice and answers every later transfer
  // with the data of the one before.
  task automatic reset_sweep(int coarse_phases);
    logic [31:0] data;
    int response;
    real margin = 0.2;
    real release_delay = core_period / 2;
    real slip = fabric_rise_period - 2 * core_rise_period;
    int releases = 0;
    int window_count [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int window_low = 7;
    int window_high = 0;

    if (slip < 0) slip = -slip;
    if (slip < 0.01) fail($sformatf("no slip between the clocks for the reset sweep (%0.3f ns)", slip));
    deadline_ns = $time + longint'(fabric_period * 400 * (4 * core_period / slip + coarse_phases));
    for (int first_edge = 1; first_edge <= 2; first_edge++) begin
      real step = first_edge == 1 ? slip : (core_rise_period - 2 * margin) / coarse_phases;
      real phase = core_rise_period - margin;
      if (step < slip) step = slip;
      while (phase - step >= margin) begin
        realtime release_edge;
        realtime next_core;
        int waited = 0;
        int probe_edge [$];
        int probe_response [$];
        real cycle0_edges;
        int after_low, after_high;
        int expected_low, expected_high;
        logic [31:0] value = 32'h0000_A000 + 32'(releases);

        // minimum length, then the first fabric edge that puts the release one step below the last
        core_rst_n = 0;
        fabric_rst_n = 0;
        wait_fabric(16);
        forever begin
          real edge_phase;
          real top = phase - step + slip;

          // a step of at least half a slip while one comes within two passes, so the walk cannot stall
          if (first_edge == 1 && waited < 2 * core_period / slip) top -= slip / 2;
          @(posedge fabric_clk);
          release_edge = $realtime;
          next_core = core_rise_time;
          while (next_core <= release_edge + release_delay) next_core += core_rise_period;
          edge_phase = next_core - release_edge - release_delay;
          if (edge_phase >= phase - step && edge_phase < top) begin
            phase = edge_phase;
            break;
          end
          if (++waited > 3 * core_period / slip) begin
            fail($sformatf("no release at core phase %0.3f ns", phase - step));
            phase = -1.0;
            break;
          end
        end
        #(release_delay);
        fabric_rst_n = 1;
        core_rst_n = 1;
        releases++;

        // reads of ID until one is served
        if (first_edge == 2) @(posedge fabric_clk);
        @(negedge fabric_clk);
        for (int edge_index = first_edge; edge_index < first_edge + 8; edge_index += 2) begin
          ahb_transfer(0, REG_ID, '0, 3'd2, data, response, 1);
          probe_edge.push_back(edge_index);
          probe_response.push_back(response);
          if (response == RESP_OKAY && data !== expected_id())
            fail($sformatf("ID read at fabric edge %0d after both resets: %h", edge_index, data));
          if (response != RESP_ERROR) break;
        end
        if (probe_response[$] != RESP_OKAY)
          fail($sformatf("no read served after both resets: %s", response_name(probe_response[$])));

        // window from the start of core cycle 0, either edge where the two meet
        cycle0_edges = (cycle0_time - release_edge) / fabric_rise_period;
        after_low = int'($ceil(cycle0_edges - 0.05 / fabric_rise_period));
        after_high = int'($ceil(cycle0_edges + 0.05 / fabric_rise_period));
        expected_low = after_low + 1 > 2 ? after_low + 1 : 2;
        expected_high = after_high + 1 > 2 ? after_high + 1 : 2;
        if (model_revision >= 2) begin
          foreach (probe_edge[k]) begin
            if (probe_edge[k] <= expected_low && probe_response[k] != RESP_ERROR
                || probe_edge[k] > expected_high && probe_response[k] != RESP_OKAY)
              fail($sformatf("read at fabric edge %0d after both resets: %s, core cycle 0 at %0.3f edges",
                             probe_edge[k], response_name(probe_response[k]), cycle0_edges));
          end
          if (expected_low == expected_high && expected_low < 8) window_count[expected_low]++;
          if (expected_low < window_low) window_low = expected_low;
          if (expected_high > window_high) window_high = expected_high;
        end

        // each transfer answered with its own data
        reg_expect(REG_ID, expected_id());
        reg_write(PROBE_REGISTER, value);
        reg_expect(PROBE_REGISTER, value);
        reg_expect(REG_ID, expected_id());
      end
    end
    wait_ready();
    note($sformatf("reset sweep: %0d releases, phase step %0.3f ns, ERROR up to fabric edge 2 in %0d, up to edge 3 in %0d",
                   releases, slip, window_count[2], window_count[3]));
    if (model_revision >= 2) begin
      $display("FIGURE both_resets_error_edges_min %0d", window_low);
      $display("FIGURE both_resets_error_edges_max %0d", window_high);
    end
  endtask

  // Software rule: fabric_clk edges after both resets before the first transfer
  localparam int RULE_WAIT_EDGES = 4;

  task automatic rule_transfer(bit write, logic [15:0] address, logic [31:0] value, bit now, string label);
    logic [31:0] data;
    int response;
    ahb_transfer(write, address, value, 3'd2, data, response, now);
    if (response != RESP_OKAY)
      fail($sformatf("%s %h after the reset wait, %s: %s", write ? "write" : "read", address, label,
                     response_name(response)));
    else if (!write && data !== value)
      fail($sformatf("read %h after the reset wait, %s: %h, expected %h", address, label, data, value));
  endtask

  task automatic run_reset_rule();
    logic [31:0] data;
    int response;
    logic [15:0] mapped [6] = '{REG_ID, REG_STATUS, REG_STICKY, REG_FB_GAIN, REG_STEP, REG_UPDATE_COUNT};
    string order_name [3] = '{"core reset first", "fabric reset first", "both together"};
    real slip;
    real bin_width;
    int phase_count;
    int releases = 0;

    deadline_ns = 20_000_000;
    track_writes = 0;
    start_traffic();
    power_up();
    wait_core(600);
    slip = fabric_rise_period - 2 * core_rise_period;
    if (slip < 0) slip = -slip;
    if (slip < 0.01) fail($sformatf("no slip between the clocks for the reset rule (%0.3f ns)", slip));
    bin_width = slip / 2;
    phase_count = int'($ceil(core_period / bin_width));

    for (int order = 0; order < 3; order++) begin
      for (int pass = 0; pass < 2; pass++) begin
        bit visited [] = new[phase_count];
        for (int count = 0; count < phase_count; count++) begin
          real offset = pass == 0 ? core_period / 2 : 0.2 + (fabric_period - 0.4) * (random32() % 1000) / 1000.0;
          real lead = order == 2 ? 0.0 : 4 * fabric_period * (random32() % 1000 + 1) / 1000.0;
          int ahead = order == 2 ? 0 : int'($ceil(lead / fabric_period)) + 1;
          real phase = 0;
          real start = 0;
          int waited = 0;
          string label;
          logic [31:0] value = 32'h0000_B000 + 32'(releases);

          // random traffic, the last transfer cut by both resets
          repeat (random_range(0, 3)) begin
            if (random32() % 3 == 0) reg_write(PROBE_REGISTER, random32());
            else reg_read(mapped[random_range(0, 5)], data);
          end
          fork
            begin
              bit write = random32() % 2;
              @(negedge fabric_clk);
              ahb_transfer(write, write ? PROBE_REGISTER : mapped[random_range(0, 5)], random32(), 3'd2,
                           data, response, 1);
            end
            begin
              @(negedge fabric_clk);
              repeat (random_range(0, 24)) @(posedge core_clk);
              #(random_range(1, 15) * 0.5);
              core_rst_n = 0;
              fabric_rst_n = 0;
            end
          join

          // minimum length, then a core phase not yet taken
          wait_fabric(16);
          forever begin
            realtime later;
            realtime next_core;
            int phase_bin;
            @(posedge fabric_clk);
            later = $realtime + ahead * fabric_rise_period + offset;
            next_core = core_rise_time;
            while (next_core <= later) next_core += core_rise_period;
            phase = next_core - later;
            phase_bin = int'($floor(phase / bin_width));
            if (phase_bin >= phase_count) phase_bin = phase_count - 1;
            if (!visited[phase_bin]) begin
              visited[phase_bin] = 1;
              start = later - lead - $realtime;
              break;
            end
            if (++waited > 8 * phase_count) begin
              fail($sformatf("%s: no release at a new core phase", order_name[order]));
              break;
            end
          end

          // releases
          #(start);
          if (order == 0) core_rst_n = 1;
          if (order == 1) fabric_rst_n = 1;
          if (lead > 0) #(lead);
          core_rst_n = 1;
          fabric_rst_n = 1;
          releases++;
          label = $sformatf("%s, lead %0.3f ns, core phase %0.3f ns", order_name[order], lead, phase);

          // the wait, then transfers with their own data
          repeat (RULE_WAIT_EDGES) @(posedge fabric_clk);
          if (fabric_clk !== 1'b0) @(negedge fabric_clk);
          rule_transfer(0, REG_ID, expected_id(), 1, label);
          rule_transfer(1, PROBE_REGISTER, value, 0, label);
          rule_transfer(0, PROBE_REGISTER, value, 0, label);
          rule_transfer(0, REG_ID, expected_id(), 0, label);
        end
      end
    end
    wait_ready();
    note($sformatf("reset rule: %0d releases, wait %0d fabric edges, phase step %0.3f ns", releases,
                   RULE_WAIT_EDGES, bin_width));
  endtask

  // Elastic buffer: consecutive valids, jitter, overflow, underflow and recovery
  task automatic run_buffer();
    logic [31:0] data;
    longint base;
    int offsets [$];

    deadline_ns = 1_500_000;
    fb_mode = 1;
    chan_source[0] = 4;
    chan_source[1] = 4;
    counter_value[1] = 1000;
    power_up();
    write_delay(0, 0);
    base = cycle0_edge + 16 * ((edge_count - cycle0_edge) / 16 + 2) + 15;

    // two valids in consecutive cycles prime the buffer, then jittered spacing
    offsets = '{-3, -2, 15, 33, 47, 63, 79, 97, 111, 127, 143, 161, 175, 191, 206, 224, 239, 255};
    foreach (offsets[k]) chan_schedule[0].push_back(base + offsets[k]);
    for (int k = 0; k < 60; k++) chan_schedule[0].push_back(base + 271 + 16 * k + (k % 3 == 0 ? 6 : -6));
    chan_mode[0] = 2;
    chan_jittered(1, 7);
    wait_core(400);
    write_delay(0, 7);
    settle();
    wait_core(800);
    sticky_check(3'b000, 3'b111, data);
    if (data[3:0] !== 4'b0000) fail($sformatf("STICKY %h with a buffer that never ran dry or full", data));

    // bursts in consecutive cycles: four fit, the fifth overflows
    wait (chan_schedule[0].size() == 0);
    base = edge_count + 20;
    for (int k = 0; k < 4; k++) chan_schedule[0].push_back(base + k);
    for (int k = 0; k < 30; k++) chan_schedule[0].push_back(base + 30 + 16 * k);
    wait_core(300);
    base = edge_count + 3;
    for (int k = 0; k < 6; k++) schedule_valid(0, base + k);
    wait_core(400);
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_CH0_OVERFLOW] !== 1'b1) fail("no overflow flagged for six valids in a row");
    sticky_clear(32'h0000_000F);

    // a gap runs the buffer dry, then double rate pays the debt back
    wait (chan_schedule[0].size() == 0);
    wait_core(16 * 6);
    base = edge_count + 1;
    for (int k = 0; k < 24; k++) chan_schedule[0].push_back(base + 8 * k);
    for (int k = 0; k < 40; k++) chan_schedule[0].push_back(base + 8 * 24 + 16 * k + (k % 2 ? 5 : -4));
    wait_core(400);
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_CH0_UNDERFLOW] !== 1'b1) fail("no underflow flagged for a dry buffer");
    sticky_clear(32'h0000_000F);
    wait (chan_schedule[0].size() == 0);
    sticky_check(3'b000, 3'b111, data);

    // a long gap saturates the debt at 15, then double rate pays it back
    chan_mode[1] = 0;
    wait (chan_schedule[0].size() == 0);
    wait_core(16 * 22);
    base = edge_count + 1;
    for (int k = 0; k < 40; k++) chan_schedule[0].push_back(base + 8 * k);
    for (int k = 0; k < 30; k++) chan_schedule[0].push_back(base + 8 * 40 + 16 * k + (k % 2 ? 3 : -3));
    wait (chan_schedule[0].size() == 0);
    wait_core(200);
    sticky_clear(32'h0000_000F);

    // channel 1 in consecutive cycles for a long burst
    chan_mode[1] = 3;
    wait_core(40);
    chan_mode[1] = 0;
    wait_core(300);
    chan_jittered(1, 3);
    wait_core(900);
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_CH1_OVERFLOW] !== 1'b1 || data[STICKY_CH1_UNDERFLOW] !== 1'b1)
      fail($sformatf("STICKY %h after a long burst and a gap on channel 1", data));
  endtask

  // a long delay right after reset sends zeros until written words come back
  task automatic run_delay_unwritten();
    logic [31:0] data;
    int response;
    longint first_nonzero = -1;
    longint data_edge;

    deadline_ns = 1_500_000;
    fb_mode = 1;
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_reset_seen = 1;
    wait_fabric(20);
    #(0.5);
    fabric_rst_n = 1;
    #(3.3);
    core_rst_n = 1;
    do begin
      ahb_transfer(1, REG_CH0_DELAY, 32'd511, 3'd2, data, response);
    end while (response != RESP_OKAY);
    reg_write(REG_CH1_DELAY, 32'd511);
    settle();
    data_edge = edge_count;
    chan_source[0] = 5;
    chan_source[1] = 5;
    const_i = '{12'd900, 12'd800};
    chan_jittered(0, 6);
    chan_jittered(1, 6);
    wait_ready();
    dac_nonzero_watch = 1;
    wait_core(16 * 520 + 200);
    dac_nonzero_watch = 0;
    if (dac_first_nonzero_edge < 0) fail("no data came out after 520 input slots");
    else if (dac_first_nonzero_edge - data_edge < 16 * 505)
      fail($sformatf("DAC left zero %0d cycles after data began, before the written words came back",
                     dac_first_nonzero_edge - data_edge));
    sticky_check(3'b000, 3'b111, data);
    if (data[STICKY_COMBINER_SAT] !== 1'b0) fail("combiner saturation from unwritten words");
    write_delay(0, 100);
    settle();
    write_delay(1, 0);
    settle();
    wait_core(1000);
  endtask

  // Slot alignment to the feedback after reset, on both parities
  task automatic run_phase();
    logic [31:0] data;
    int slips = 0;

    deadline_ns = 1_500_000;
    fb_mode = 1;
    fb_align = -1;
    chan_source[0] = 0;
    chan_source[1] = 1;
    tone_step[1] = 0.3;
    chan_jittered(0, 6);
    chan_jittered(1, 6);
    power_up();
    fb_relation_check = 1;
    wait_core(1500);
    if (dac_gap_count[3] != 1) fail($sformatf("%0d three-cycle DAC gaps after one slip", dac_gap_count[3]));

    // release on the other parity: the feedback pattern stays, so no slip this time
    fb_relation_check = 0;
    fb_align = 0;
    for (int parity = 0; parity < 2; parity++) begin
      core_rst_n = 0;
      wait_fabric(16);
      @(posedge core_clk);
      #(0.5);
      if (edge_count[0] != parity[0]) begin
        @(posedge core_clk);
        #(0.5);
      end
      core_rst_n = 1;
      dac_gap_count = '{0, 0, 0, 0, 0, 0, 0, 0};
      last_dac_edge = 0;
      wait_ready();
      fb_relation_check = 1;
      wait_core(1200);
      fb_relation_check = 0;
      note($sformatf("release parity %0d: %0d slips", parity, dac_gap_count[3]));
      slips += dac_gap_count[3];
      if (dac_gap_count[3] > 1) fail("more than one slip after reset");
    end

    if (slips != 1) fail($sformatf("%0d slips over the two release parities", slips));

    // feedback in every cycle: a slot every three cycles
    fb_mode = 2;
    wait_core(30);
    dac_gap_count = '{0, 0, 0, 0, 0, 0, 0, 0};
    wait_core(60);
    if (dac_gap_count[2] > 0 || dac_gap_count[3] < 15) fail($sformatf("DAC spacing with feedback every cycle: %0d twos %0d threes",
                                                                       dac_gap_count[2], dac_gap_count[3]));
    fb_mode = 1;
    wait_core(100);
    fb_relation_check = 1;
    dac_gap_count = '{0, 0, 0, 0, 0, 0, 0, 0};
    wait_core(800);
    if (dac_gap_count[3] != 0) fail("slot spacing did not return to two cycles");
    fb_relation_check = 0;

    // test mode bypasses the core reset synchronizer; it changes only with both resets asserted
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_fabric(4);
    test_mode = 1;
    wait_fabric(12);
    #(0.5);
    fabric_rst_n = 1;
    @(posedge core_clk);
    #(1.0);
    core_rst_n = 1;
    wait_ready();
    wait_core(900);
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_fabric(4);
    test_mode = 0;
    wait_fabric(12);
    #(0.5);
    fabric_rst_n = 1;
    #(3.3);
    core_rst_n = 1;
    wait_ready();
    wait_core(300);
  endtask

  // STOP in each phase of the engine and recovery without a core reset
  task automatic run_stop();
    logic [31:0] data;
    longint update_start;
    longint update_length;
    coef_set identity = new();
    coef_set seen = new();
    int polls;

    deadline_ns = 2_500_000;
    chan_tone(0, 1000.0, 0.23);
    chan_source[1] = 5;
    const_i[1] = 12'd500;
    fb_mode = 1;
    loop_delay = 40;
    chan_jittered(0, 6);
    chan_jittered(1, 6);
    power_up();
    reg_write(REG_FB_OFFSET, 32'd255);

    // feedback stops during a capture in continuous mode
    command(CMD_CONTINUOUS);
    wait_core(300);
    read_status();
    if (status_value[2:0] !== 3'b111) fail($sformatf("STATUS %h in continuous capture", status_value));
    fb_mode = 0;
    wait_core(3000);
    read_status();
    if (status_value[2:0] !== 3'b111) fail($sformatf("STATUS %h with the feedback stopped", status_value));
    command(CMD_STOP);
    wait_idle(30);
    if (status_value[4:0] !== 5'b11000) fail($sformatf("STATUS %h after STOP", status_value));
    reg_expect(REG_UPDATE_COUNT, 32'h0);
    reg_read(REG_STICKY, data);
    if (data[8:6] !== 3'b100) fail($sformatf("STICKY %h after STOP", data));
    sticky_clear(32'h0000_01C0);
    compare_coefficients(identity, "after STOP");

    // INITIALIZE works without a core reset
    command(CMD_INITIALIZE);
    wait_idle();
    if (status_value[4:0] !== 5'b01000 && status_value[4:0] !== 5'b11000)
      fail($sformatf("STATUS %h after INITIALIZE", status_value));
    if (status_value[STATUS_ACTIVE_COPY] !== 1'b0) fail("INITIALIZE did not swap");

    // STOP during the fit: no change, no swap
    fb_mode = 1;
    wait_core(600);
    command(CMD_UPDATE);
    polls = 0;
    do begin
      read_status();
      polls++;
    end while (status_value[STATUS_CAPTURE_BUSY] === 1'b1 && polls < 400);
    if (status_value[STATUS_ENGINE_BUSY] !== 1'b1) fail($sformatf("STATUS %h: the fit ended with the capture", status_value));
    command(CMD_STOP);
    wait_idle(30);
    if (status_value[4:0] !== 5'b01000) fail($sformatf("STATUS %h after STOP in the fit", status_value));
    if (hyps[0].pending_known || hyps[0].switched_unknown) fail("model saw a swap");
    reg_expect(REG_UPDATE_COUNT, 32'h0);
    reg_read(REG_STICKY, data);
    if (data[8:6] !== 3'b100) fail($sformatf("STICKY %h after STOP in the fit", data));
    sticky_clear(32'h0000_01C0);
    compare_coefficients(identity, "after STOP in the fit");

    // an update still completes afterwards
    dac_check = 0;
    command(CMD_UPDATE);
    update_start = last_accept_cycle;
    wait_idle(6000);
    update_length = last_done_cycle - update_start;
    reg_expect(REG_UPDATE_COUNT, 32'h1);
    if (status_value[STATUS_ACTIVE_COPY] !== 1'b1) fail("update after STOP did not swap");
    read_coefficients(seen);
    if (seen.re[0] == 16384 && seen.im[0] == 0 && seen.re[1] == 0) fail("update after STOP left the identity");
    reg_read(REG_STICKY, data);
    if (data[8:6] !== 3'b001) fail($sformatf("STICKY %h after an update", data));
    sticky_clear(32'h0000_01C0);

    // STOP shortly before the swap: once the coefficients change, the update runs to its swap
    command(CMD_UPDATE);
    update_start = last_accept_cycle;
    while (core_cycle < update_start + update_length - 150) @(posedge core_clk);
    command(CMD_STOP);
    wait_idle(40);
    reg_read(REG_UPDATE_COUNT, data);
    begin
      logic [31:0] sticky;
      reg_read(REG_STICKY, sticky);
      note($sformatf("STOP %0d cycles into an update of about %0d: UPDATE_COUNT %0d, STICKY %h",
                     update_length - 150, update_length, data, sticky));
      if (data == 32'd2 && sticky[8:6] !== 3'b101) fail($sformatf("STICKY %h after an update that STOP let finish", sticky));
      if (data == 32'd1 && sticky[8:6] !== 3'b100) fail($sformatf("STICKY %h after an update that STOP ended", sticky));
      if (data != 32'd1 && data != 32'd2) fail($sformatf("UPDATE_COUNT %0d", data));
      if (status_value[STATUS_CONTINUOUS] !== 1'b0) fail("continuous set after STOP");
    end
  endtask

  // UPDATE_COUNT past bit 6, in 65 updates. The feedback is zero, so every term of every update
  // lies under the power floor, the coefficients stay at the identity, and no swap moves the DAC
  // output, which the model checks throughout.
  task automatic run_update_count();
    int target = 65;
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] count_before;
    longint last_change;
    coef_set identity = new();
    int update_bound;

    deadline_ns = 1_000_000;
    chan_tone(0, 1500.0, 0.07);
    chan_jittered(0, 6);
    fb_mode = 1;
    fb_zero = 1;
    power_up();

    // deadline from the tap count: every update a quarter over its figure, and 20,000 cycles for the rest
    update_bound = (UPDATE_FIXED_CYCLES + UPDATE_TAP_CYCLES * model_taps) * 5 / 4;
    deadline_ns = $time + longint'(core_period * (20000 + (target + 2) * update_bound));
    reg_expect(REG_UPDATE_COUNT, 32'd0);
    sticky_clear(32'h0000_01C0);

    // each read comes well within one update, so it sees the count unchanged or one higher
    command(CMD_CONTINUOUS);
    count = 0;
    last_change = edge_count;
    while (count < target) begin
      wait_core(3000);
      reg_read(REG_UPDATE_COUNT, data);
      if (data == count + 1) begin
        count = data;
        last_change = edge_count;
      end else if (data != count) begin
        fail($sformatf("UPDATE_COUNT read %0d after %0d", data, count));
        break;
      end else if (edge_count - last_change > 40000) begin
        fail($sformatf("UPDATE_COUNT held at %0d for 40000 cycles", count));
        break;
      end
    end
    note($sformatf("UPDATE_COUNT reached %0d", count));

    // STOP lets a begun update finish and count
    reg_read(REG_UPDATE_COUNT, count_before);
    command(CMD_STOP);
    wait_idle();
    if (status_value[STATUS_CONTINUOUS] !== 1'b0) fail("continuous still set after STOP");
    reg_read(REG_UPDATE_COUNT, count);
    if (count != count_before && count != count_before + 1)
      fail($sformatf("UPDATE_COUNT %0d after STOP, %0d before it", count, count_before));
    sticky_check(3'b111, 3'b000, data);
    reg_expect(REG_TERM_FLAGS, 32'((1 << (3 * model_taps)) - 1));
    compare_coefficients(identity, "after the updates");

    // swaps of REBUILD and INITIALIZE are not counted, an UPDATE is, and the register is read-only
    command(CMD_REBUILD);
    wait_idle();
    reg_expect(REG_UPDATE_COUNT, count);
    command(CMD_INITIALIZE);
    wait_idle();
    reg_expect(REG_UPDATE_COUNT, count);
    command(CMD_UPDATE);
    wait_idle();
    reg_expect(REG_UPDATE_COUNT, count + 1);
    reg_write(REG_UPDATE_COUNT, 32'd0, RESP_ERROR);
    reg_expect(REG_UPDATE_COUNT, count + 1);

    // a core reset clears it
    core_reset_pulse(20, 0);
    wait_ready();
    reg_expect(REG_UPDATE_COUNT, 32'd0);
  endtask

endmodule
