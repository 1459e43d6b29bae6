// Adaptation engine after STOP in a fit and across continuous updates, against the reference model
`timescale 1ns/1ps

module helenium_dpd_engine_tb;
  import dpd_model_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int MAX_ERRORS = 20;

  // Estimate and gradient take 6 x TAPS operations a pair (specification, section Update cycle count)
  localparam int FIT_CYCLES_PER_TAP = 6 * CAPTURE_SIZE;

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
  wire  [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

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
  real core_period = 8.333;
  real fabric_offset = 2.1;
  bit clocks_started = 0;
  longint deadline_ns = 3_000_000;
  int unsigned random_state = 32'h2545_f491;
  int taps = 0;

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
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "stop_fit";
    clocks_started = 1;
    #1.0;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // The fabric clock runs at half the core rate with a fixed phase. A stretch request holds it for
  // one more core period, which moves its edges by one core cycle against the core's.
  bit fabric_stretch = 0;
  longint fabric_edge_count = 0;

  initial begin
    wait (clocks_started);
    forever begin
      @(posedge core_clk);
      #(fabric_offset);
      if (fabric_stretch) fabric_stretch = 0;
      else fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge fabric_clk) fabric_edge_count++;

  // Watchdog
  initial begin
    wait (clocks_started);
    forever begin
      #1000;
      if ($time > deadline_ns) begin
        $display("BENCH FAIL: watchdog at %0d ns in %s", $time, test_name);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus and logs

  longint edge_count = 0;

  int chan_mode [2] = '{0, 0};         // 0 idle, 1 grid of 16 cycles with jitter
  int chan_source [2] = '{0, 0};       // 0 tone, 1 uniform noise, 2 constant
  int chan_jitter [2] = '{6, 6};
  longint chan_grid [2] = '{0, 0};
  longint chan_next [2] = '{0, 0};
  real tone_amplitude [2] = '{1200.0, 1200.0};
  real tone_step [2] = '{0.23, 0.23};
  real tone_phase [2] = '{0.0, 0.0};
  int noise_amplitude [2] = '{900, 900};
  logic [11:0] const_i [2] = '{12'd0, 12'd0};
  logic [11:0] const_q [2] = '{12'd0, 12'd0};

  bit fb_on = 0;
  int loop_delay = 46;
  real amp_compression = 0.3;
  real amp_cos = 0.9950;
  real amp_sin = 0.0998;

  int dac_trace_i [1024];
  int dac_trace_q [1024];
  int held_dac_i = 0;
  int held_dac_q = 0;

  longint dac_log_edge [$];
  int dac_log_i [$];
  int dac_log_q [$];
  longint fb_log_edge [$];
  int fb_log_i [$];
  int fb_log_q [$];

  always @(posedge core_clk) edge_count++;

  initial begin
    foreach (dac_trace_i[k]) begin
      dac_trace_i[k] = 0;
      dac_trace_q[k] = 0;
    end
  end

  // Inputs are driven and outputs logged on falling edges
  always @(negedge core_clk) begin
    drive_inputs();
    if (core_rst_n === 1'b1 && dac_valid === 1'b1) begin
      held_dac_i = int'(sext(64'(dac_i), 14));
      held_dac_q = int'(sext(64'(dac_q), 14));
      dac_log_edge.push_back(edge_count);
      dac_log_i.push_back(held_dac_i);
      dac_log_q.push_back(held_dac_q);
    end
    if (fb_valid === 1'b1) begin
      fb_log_edge.push_back(edge_count);
      fb_log_i.push_back(int'(sext(64'(fb_i), 12)));
      fb_log_q.push_back(int'(sext(64'(fb_q), 12)));
    end
  end

  function automatic void drive_inputs();
    logic valid [2];
    logic [11:0] value_i [2];
    logic [11:0] value_q [2];
    dac_trace_i[edge_count % 1024] = held_dac_i;
    dac_trace_q[edge_count % 1024] = held_dac_q;

    for (int ch = 0; ch < 2; ch++) begin
      valid[ch] = 0;
      if (chan_mode[ch] == 1 && edge_count >= chan_next[ch]) begin
        valid[ch] = 1;
        chan_grid[ch] += 16;
        chan_next[ch] = chan_grid[ch] + random_range(-chan_jitter[ch], chan_jitter[ch]);
        if (chan_next[ch] <= edge_count) chan_next[ch] = edge_count + 1;
      end
      value_i[ch] = 12'(random32());
      value_q[ch] = 12'(random32());
      if (valid[ch]) begin
        case (chan_source[ch])
          0: begin
               value_i[ch] = 12'($rtoi(tone_amplitude[ch] * $cos(tone_phase[ch]) + 4096.5) - 4096);
               value_q[ch] = 12'($rtoi(tone_amplitude[ch] * $sin(tone_phase[ch]) + 4096.5) - 4096);
               tone_phase[ch] += tone_step[ch];
             end
          1: begin
               value_i[ch] = 12'(random_range(-noise_amplitude[ch], noise_amplitude[ch]));
               value_q[ch] = 12'(random_range(-noise_amplitude[ch], noise_amplitude[ch]));
             end
          default: begin
               value_i[ch] = const_i[ch];
               value_q[ch] = const_q[ch];
             end
        endcase
      end
    end
    chan0_valid = valid[0];
    chan0_i = value_i[0];
    chan0_q = value_q[0];
    chan1_valid = valid[1];
    chan1_i = value_i[1];
    chan1_q = value_q[1];

    // observation receiver, every other cycle
    fb_valid = fb_on && edge_count[0];
    if (fb_valid) begin
      amplifier(dac_trace_i[(edge_count - loop_delay) % 1024], dac_trace_q[(edge_count - loop_delay) % 1024],
                fb_i, fb_q);
    end else begin
      fb_i = 12'(random32());
      fb_q = 12'(random32());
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

  task automatic chan_start(int ch, int source, int jitter);
    chan_source[ch] = source;
    chan_jitter[ch] = jitter;
    chan_grid[ch] = edge_count + 2;
    chan_next[ch] = chan_grid[ch];
    chan_mode[ch] = 1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  longint accept_edge = 0;
  longint address_fabric_edge = 0;
  int wait_cycles = 0;
  logic [31:0] status_value = '0;

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output int response);
    bit error_first = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);
    @(negedge fabric_clk);
    accept_edge = edge_count;
    address_fabric_edge = fabric_edge_count;
    wait_cycles = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(random32());
    ahb_hwdata = write ? write_data : random32();
    forever begin
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hreadyout !== 1'b0) fail($sformatf("hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp === 1'b1) error_first = 1;
      wait_cycles++;
      @(negedge fabric_clk);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp === 1'b1) begin
      response = RESP_ERROR;
      if (!error_first) fail($sformatf("ERROR response to %h without its first cycle", address));
    end else if (ahb_hresp === 1'b0) begin
      response = RESP_OKAY;
      if (!write && $isunknown(read_data)) fail($sformatf("read %h returned %h", address, read_data));
    end else begin
      response = RESP_ERROR;
      fail($sformatf("hresp is %b", ahb_hresp));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input int expected = RESP_OKAY);
    int response;
    ahb_transfer(0, address, '0, data, response);
    if (response != expected)
      fail($sformatf("read %h: %s", address, response == RESP_OKAY ? "OKAY, expected ERROR" : "ERROR"));
    if (response == RESP_OKAY && address == REG_STATUS) status_value = data;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, input int expected = RESP_OKAY);
    logic [31:0] unused;
    int response;
    ahb_transfer(1, address, data, unused, response);
    if (response != expected)
      fail($sformatf("write %h: %s", address, response == RESP_OKAY ? "OKAY, expected ERROR" : "ERROR"));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h gave %h, expected %h", label, address, data, expected));
  endtask

  task automatic command(int bit_index, input int expected = RESP_OKAY);
    reg_write(REG_COMMAND, 32'(1) << bit_index, expected);
  endtask

  task automatic read_status();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
  endtask

  task automatic wait_idle(int limit);
    int polls = 0;
    do begin
      read_status();
      polls++;
    end while ((status_value[STATUS_ENGINE_BUSY] !== 1'b0 || status_value[STATUS_CAPTURE_BUSY] !== 1'b0)
               && polls < limit);
    if (polls >= limit) fail($sformatf("engine still busy after %0d polls, STATUS %h", limit, status_value));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Both resets, then the reset sequence's rebuild; the tap count comes from the ID
  task automatic power_up();
    logic [31:0] data;
    int polls = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    repeat (20) @(posedge fabric_clk);
    #(0.5);
    fabric_rst_n = 1;
    #(2.8);
    core_rst_n = 1;
    forever begin
      int response;
      ahb_transfer(0, REG_STATUS, '0, data, response);
      if (response == RESP_OKAY && data[STATUS_TABLES_READY] === 1'b1 && data[STATUS_ENGINE_BUSY] === 1'b0) break;
      polls++;
      if (polls > 3000) begin
        fail($sformatf("core not ready after reset, STATUS %h", data));
        break;
      end
    end
    if (data !== 32'h0000_0018) fail($sformatf("STATUS after the reset sequence %h, expected 0x18", data));
    status_value = data;
    reg_read(REG_ID, data);
    if (data[31:16] !== ID_UPPER[31:16] || data[7:0] < 2 || data[7:0] > 4) begin
      fail($sformatf("ID %h", data));
      taps = 2;
    end else begin
      taps = int'(data[7:0]);
    end
    note($sformatf("ID %h, %0d taps", data, taps));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Coefficients, tables and capture windows over the bus

  task automatic read_coefficients(coef_set coef);
    logic [31:0] data;
    for (int t = 0; t < 3 * taps; t++) begin
      for (int c = 0; c < 2; c++) begin
        reg_read(REG_COEF + 16'(8 * t + 4 * c), data);
        if (data[31:17] !== {15{data[17]}}) fail($sformatf("COEF %0d part %0d not sign-extended: %h", t, c, data));
        if (c == 0) coef.re[t] = int'(sext(64'(data[17:0]), 18));
        else coef.im[t] = int'(sext(64'(data[17:0]), 18));
      end
    end
  endtask

  function automatic bit coefficients_equal(coef_set a, coef_set b);
    for (int t = 0; t < 3 * taps; t++)
      if (a.re[t] != b.re[t] || a.im[t] != b.im[t]) return 0;
    return 1;
  endfunction

  function automatic void report_coefficients(coef_set seen, coef_set expected, string label);
    for (int t = 0; t < 3 * taps; t++)
      if (seen.re[t] != expected.re[t] || seen.im[t] != expected.im[t])
        fail($sformatf("%s: COEF %0d is %0d,%0d, expected %0d,%0d", label, t, seen.re[t], seen.im[t],
                       expected.re[t], expected.im[t]));
  endfunction

  task automatic compare_coefficients(coef_set expected, string label);
    coef_set seen = new();
    read_coefficients(seen);
    report_coefficients(seen, expected, label);
  endtask

  // Every TABLE word of both copies
  task automatic read_tables(table_set copy0, table_set copy1);
    logic [31:0] high_word, low_word;
    for (int m = 0; m < taps; m++) begin
      for (int w = 0; w < 64; w++) begin
        reg_read(REG_TABLE + 16'(m * 'h200 + 8 * w), high_word);
        reg_read(REG_TABLE + 16'(m * 'h200 + 8 * w + 4), low_word);
        if (w < 32) copy0.word[m][w] = {high_word, low_word};
        else copy1.word[m][w - 32] = {high_word, low_word};
      end
    end
  endtask

  function automatic int table_mismatches(table_set seen, table_set expected, string label, bit show);
    int count = 0;
    for (int m = 0; m < taps; m++) begin
      for (int e = 0; e < 32; e++) begin
        if (seen.word[m][e] !== expected.word[m][e]) begin
          if (show && count < 4)
            $display("%s: tap %0d entry %0d is %h, expected %h", label, m, e, seen.word[m][e], expected.word[m][e]);
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic compare_tables(table_set expected0, table_set expected1, string label);
    table_set seen0 = new(taps);
    table_set seen1 = new(taps);
    int count;
    read_tables(seen0, seen1);
    count = table_mismatches(seen0, expected0, {label, ", copy 0"}, 1) + table_mismatches(seen1, expected1, {label, ", copy 1"}, 1);
    if (count > 0) fail($sformatf("%s: %0d table words differ", label, count));
  endtask

  class capture_window;
    int ref_i [CAPTURE_SIZE];
    int ref_q [CAPTURE_SIZE];
    int fb_i [CAPTURE_SIZE];
    int fb_q [CAPTURE_SIZE];

    function bit same(capture_window other);
      for (int k = 0; k < CAPTURE_SIZE; k++)
        if (ref_i[k] != other.ref_i[k] || ref_q[k] != other.ref_q[k] || fb_i[k] != other.fb_i[k]
            || fb_q[k] != other.fb_q[k]) return 0;
      return 1;
    endfunction
  endclass

  task automatic read_window(capture_window window);
    logic [31:0] data;
    for (int k = 0; k < CAPTURE_SIZE; k++) begin
      reg_read(REG_CAPTURE_REF + 16'(4 * k), data);
      window.ref_i[k] = int'($signed(data[31:16]));
      window.ref_q[k] = int'($signed(data[15:0]));
      reg_read(REG_CAPTURE_FB + 16'(4 * k), data);
      window.fb_i[k] = int'($signed(data[31:16]));
      window.fb_q[k] = int'($signed(data[15:0]));
    end
  endtask

  function automatic int first_after(ref longint edges [$], input longint limit);
    int low = 0;
    int high = edges.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (edges[middle] <= limit) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // The capture that starts in the cycle after edge start_edge, built from the logs
  function automatic capture_window window_from_logs(longint start_edge, int offset);
    capture_window window = new();
    int ref_first = first_after(dac_log_edge, start_edge);
    int fb_first = first_after(fb_log_edge, start_edge) + offset;
    if (ref_first + CAPTURE_SIZE > dac_log_i.size() || fb_first + CAPTURE_SIZE > fb_log_i.size()) return null;
    for (int k = 0; k < CAPTURE_SIZE; k++) begin
      window.ref_i[k] = dac_log_i[ref_first + k];
      window.ref_q[k] = dac_log_q[ref_first + k];
      window.fb_i[k] = fb_log_i[fb_first + k];
      window.fb_q[k] = fb_log_q[fb_first + k];
    end
    return window;
  endfunction

  // Every distinct window of a capture that started in the cycle after one of the edges given
  function automatic void windows_between(longint first_edge, longint last_edge, int offset,
                                          ref capture_window windows [$]);
    windows.delete();
    for (longint start = first_edge; start <= last_edge; start++) begin
      capture_window window = window_from_logs(start, offset);
      bit known = 0;
      if (window == null) continue;
      foreach (windows[k]) if (windows[k].same(window)) known = 1;
      if (!known) windows.push_back(window);
    end
  endfunction

  // The windows read over the bus must be the capture that the command started
  function automatic void check_window_origin(capture_window seen, longint command_edge, int offset);
    bit found = 0;
    for (longint start = command_edge; start < command_edge + 400 && !found; start++) begin
      capture_window window = window_from_logs(start, offset);
      if (window != null && window.same(seen)) found = 1;
    end
    if (!found) fail($sformatf("capture windows are not the run of DAC and feedback samples (offset %0d) after the command", offset));
  endfunction

  function automatic fit_result fit(coef_set start, capture_window window, logic [31:0] gain,
                                    logic [15:0] step_value, logic [31:0] floor_value);
    return adapt_update(start, taps, window.ref_i, window.ref_q, window.fb_i, window.fb_q, gain, step_value, floor_value);
  endfunction

  // A floor between the highest order-5 power and the lowest order-3 power of one fit
  function automatic logic [31:0] floor_of_powers(fit_result result);
    longint low5 = result.power[2];
    longint high3 = result.power[1];
    for (int m = 0; m < taps; m++) begin
      if (result.power[3 * m + 2] > low5) low5 = result.power[3 * m + 2];
      if (result.power[3 * m + 1] < high3) high3 = result.power[3 * m + 1];
    end
    if (low5 >= high3) fail($sformatf("order-5 power %0d is not below order-3 power %0d", low5, high3));
    return 32'($rtoi($sqrt(real'(low5) * real'(high3))) >> 10);
  endfunction

  // The same floor for the recent feedback
  function automatic logic [31:0] floor_between_orders(logic [31:0] gain);
    capture_window window = window_from_logs(fb_log_edge[fb_log_edge.size() - CAPTURE_SIZE - 40], 0);
    coef_set identity = new();
    if (window == null) begin
      fail("too little feedback logged to place the power floor");
      return 32'd1;
    end
    return floor_of_powers(fit(identity, window, gain, 16'h0800, 32'd1));
  endfunction

  // The floor must flag some terms and pass others
  function automatic bit flags_split(logic [11:0] flags);
    return flags != '0 && flags != 12'((1 << (3 * taps)) - 1);
  endfunction

  task automatic sticky_expect(logic [2:0] engine_bits, string label);
    logic [31:0] data;
    reg_read(REG_STICKY, data);
    if (data[8:6] !== engine_bits) fail($sformatf("%s: STICKY %h, expected bits 8:6 at %b", label, data, engine_bits));
  endtask

  // One UPDATE, compared with the model from the coefficients read after the update before: the
  // swap, the count, the capture, the coefficients, the term flags, the sticky bits and both table
  // copies. Start and previous_tables move on to what the update left.
  task automatic modelled_update(int number, logic [31:0] gain, logic [15:0] step_value, logic [31:0] floor_value,
                                 int offset, inout coef_set start, inout table_set previous_tables,
                                 output fit_result expected);
    string label = $sformatf("update %0d", number);
    coef_set seen = new();
    capture_window window = new();
    table_set fitted_tables;
    longint command_edge;
    reg_write(REG_STICKY, 32'h0000_01C0);
    command(CMD_UPDATE);
    command_edge = accept_edge;
    wait_idle(8000);
    if (status_value[STATUS_ACTIVE_COPY] !== 1'((number + 1) % 2))
      fail($sformatf("STATUS %h: %s did not swap", status_value, label));
    reg_expect(REG_UPDATE_COUNT, 32'(number), label);
    read_window(window);
    check_window_origin(window, command_edge, offset);
    expected = fit(start, window, gain, step_value, floor_value);
    read_coefficients(seen);
    report_coefficients(seen, expected.coef, label);
    reg_expect(REG_TERM_FLAGS, {20'd0, expected.term_flags}, label);
    sticky_expect({1'b0, |expected.term_flags, 1'b1}, label);

    // the first update fills copy 0, because reset leaves copy 1 active
    fitted_tables = rebuild_tables(expected.coef, taps);
    if (number % 2 == 1) compare_tables(fitted_tables, previous_tables, label);
    else compare_tables(previous_tables, fitted_tables, label);
    previous_tables = rebuild_tables(seen, taps);
    start = seen;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  initial begin
    wait (clocks_started);
    note($sformatf("run %s, core period %0.3f ns", test_name, core_period));
    case (test_name)
      "stop_fit": run_stop_fit();
      "continuous": run_continuous();
      "small_signal": run_small_signal();
      "fifth_order": run_fifth_order();
      "stop_rebuild": run_stop_rebuild();
      "stop_sweep": run_stop_sweep();
      "term_flags": run_term_flags();
      "reset_first_edge": run_reset_first_edge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(40);
    if (model_errors > 0) errors += model_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Tone on channel 0, noise on channel 1, feedback 46 samples behind
  task automatic start_stop_stimulus();
    fb_on = 1;
    loop_delay = 46;
    tone_amplitude[0] = 1200.0;
    tone_step[0] = 0.23;
    noise_amplitude[1] = 900;
    chan_start(0, 0, 6);
    chan_start(1, 1, 6);
    power_up();
  endtask

  task automatic stop_settings(int offset, logic [15:0] step_value, logic [31:0] gain,
                               output logic [31:0] floor_value);
    reg_write(REG_CH0_FREQUENCY, 32'd300000000);
    reg_write(REG_CH1_FREQUENCY, -32'sd200000000);
    reg_write(REG_FB_OFFSET, 32'(offset));
    reg_write(REG_STEP, 32'(step_value));
    reg_write(REG_FB_GAIN, gain);
    wait_core(2400);
    floor_value = floor_between_orders(gain);
    reg_write(REG_POWER_FLOOR, floor_value);
    note($sformatf("power floor %0d", floor_value));
  endtask

  // A start away from the identity, so that the estimate uses every term
  task automatic load_random_start(coef_set start);
    for (int t = 0; t < 3 * taps; t++) begin
      start.re[t] = random_range(-1500, 1500);
      start.im[t] = random_range(-1500, 1500);
    end
    start.re[0] = 15800;
    start.im[0] = 900;
    for (int t = 0; t < 3 * taps; t++) begin
      reg_write(REG_COEF + 16'(8 * t), 32'(start.re[t]));
      reg_write(REG_COEF + 16'(8 * t + 4), 32'(start.im[t]));
    end
  endtask

  // STOP at a chosen point of a fit, then an UPDATE, which must fit exactly as one started from idle
  // with the coefficients that the STOP left. +stop=early, middle or late picks the point, and
  // +stop_cycles=N gives it in core cycles after the capture was seen to end.
  task automatic run_stop_fit();
    localparam logic [31:0] GAIN = 32'h4000_0000;
    localparam logic [15:0] FIRST_STEP = 16'h2000;
    localparam logic [15:0] SECOND_STEP = 16'h1B37;
    localparam int FIRST_OFFSET = 23;
    localparam int SECOND_OFFSET = 57;
    string stop_name;
    int stop_cycles;
    int fit_cycles;
    coef_set loaded = new();
    coef_set identity = new();
    table_set identity_tables;
    table_set loaded_tables;
    capture_window window = new();
    fit_result expected;
    logic [31:0] floor_value;
    longint fit_seen_edge;
    longint command_edge;
    int polls;

    deadline_ns = 2_500_000;
    start_stop_stimulus();
    fit_cycles = FIT_CYCLES_PER_TAP * taps;
    if (!$value$plusargs("stop=%s", stop_name)) stop_name = "middle";
    if (!$value$plusargs("stop_cycles=%d", stop_cycles)) begin
      case (stop_name)
        "early": stop_cycles = 40;
        "middle": stop_cycles = fit_cycles / 2;
        "late": stop_cycles = fit_cycles - 600;
        default: begin
          fail($sformatf("unknown stop point %s", stop_name));
          stop_cycles = 40;
        end
      endcase
    end

    stop_settings(FIRST_OFFSET, FIRST_STEP, GAIN, floor_value);

    load_random_start(loaded);
    compare_coefficients(loaded, "loaded");
    command(CMD_REBUILD);
    wait_idle(400);
    if (status_value[4:0] !== 5'b01000) fail($sformatf("STATUS %h after REBUILD", status_value));
    identity_tables = rebuild_tables(identity, taps);
    loaded_tables = rebuild_tables(loaded, taps);
    reg_write(REG_STICKY, 32'h0000_01C0);

    // the update that STOP ends in its fit
    command(CMD_UPDATE);
    polls = 0;
    do begin
      read_status();
      polls++;
    end while (status_value[STATUS_CAPTURE_BUSY] === 1'b1 && polls < 400);
    fit_seen_edge = edge_count;
    if (status_value[STATUS_ENGINE_BUSY] !== 1'b1 || status_value[STATUS_CAPTURE_BUSY] !== 1'b0)
      fail($sformatf("STATUS %h: the update did not reach its fit", status_value));
    while (edge_count < fit_seen_edge + stop_cycles) @(posedge core_clk);
    command(CMD_STOP);
    note($sformatf("STOP %s, accepted %0d cycles after the fit was seen, of about %0d", stop_name,
                   accept_edge - fit_seen_edge, fit_cycles));
    wait_idle(40);
    if (status_value[4:0] !== 5'b01000) fail($sformatf("STATUS %h after STOP in the fit", status_value));
    reg_expect(REG_UPDATE_COUNT, 32'd0, "after STOP in the fit");
    reg_expect(REG_TERM_FLAGS, 32'd0, "after STOP in the fit");
    sticky_expect(3'b100, "after STOP in the fit");
    reg_write(REG_STICKY, 32'h0000_01C0);
    compare_coefficients(loaded, "after STOP in the fit");
    compare_tables(loaded_tables, identity_tables, "after STOP in the fit");

    // the next update takes new settings, and must fit from the coefficients as loaded
    reg_write(REG_FB_OFFSET, 32'(SECOND_OFFSET));
    reg_write(REG_STEP, 32'(SECOND_STEP));
    wait_core(300);
    command(CMD_UPDATE);
    command_edge = accept_edge;
    wait_idle(8000);
    if (status_value[4:0] !== 5'b11000) fail($sformatf("STATUS %h: the update after STOP did not swap", status_value));
    reg_expect(REG_UPDATE_COUNT, 32'd1, "after the update");
    read_window(window);
    check_window_origin(window, command_edge, SECOND_OFFSET);
    expected = fit(loaded, window, GAIN, SECOND_STEP, floor_value);
    compare_coefficients(expected.coef, "after the update that followed STOP");
    reg_expect(REG_TERM_FLAGS, {20'd0, expected.term_flags}, "after the update that followed STOP");
    if (!flags_split(expected.term_flags))
      fail($sformatf("term flags %h: the floor does not split the terms", expected.term_flags));
    sticky_expect({1'b0, |expected.term_flags, 1'b1}, "after the update");
    compare_tables(loaded_tables, rebuild_tables(expected.coef, taps), "after the update");
    note($sformatf("update after STOP: term flags %h, COEF 0 %0d,%0d", expected.term_flags,
                   expected.coef.re[0], expected.coef.im[0]));
  endtask

  // CONTINUOUS until two updates have swapped, then STOP. The coefficients can be read only once
  // the engine is idle, so TERM_FLAGS is checked after each update, the coefficients after the STOP
  // and the shadow copy holds the tables of the first update. Both channels are held at DC, so
  // every capture is constant except for the few reference samples that still left the DAC with
  // the old tables after a swap. Each update is modelled for every capture start that the logs
  // allow, and one of them must agree with everything read.
  task automatic run_continuous();
    localparam logic [31:0] GAIN = 32'h4000_0000;
    localparam logic [15:0] STEP_VALUE = 16'h2000;
    localparam int OFFSET = 255;
    coef_set identity = new();
    coef_set seen = new();
    table_set seen0;
    table_set seen1;
    capture_window first_windows [$];
    capture_window second_windows [$];
    fit_result first_results [$];
    logic [31:0] floor_value;
    logic [31:0] data;
    logic [11:0] flags [2];
    longint command_edge;
    longint done_edge [2];
    int agreeing = 0;

    deadline_ns = 2_000_000;
    fb_on = 1;
    loop_delay = 40;
    for (int ch = 0; ch < 2; ch++) begin
      const_i[ch] = 12'($rtoi(700.0 * $cos(0.7) + 4096.5) - 4096);
      const_q[ch] = 12'($rtoi(700.0 * $sin(0.7) + 4096.5) - 4096);
      chan_start(ch, 2, 0);
    end
    power_up();
    reg_write(REG_FB_OFFSET, 32'(OFFSET));
    reg_write(REG_STEP, 32'(STEP_VALUE));
    reg_write(REG_FB_GAIN, GAIN);
    reg_write(REG_IRQ_ENABLE, 32'(1) << STICKY_UPDATE_DONE);
    wait_core(2400);
    floor_value = floor_between_orders(GAIN);
    reg_write(REG_POWER_FLOOR, floor_value);
    reg_write(REG_STICKY, 32'h0000_01C0);
    if (irq !== 1'b0) fail("irq set before the updates");

    command(CMD_CONTINUOUS);
    command_edge = accept_edge;
    for (int k = 0; k < 2; k++) begin
      longint waited = 0;
      while (irq !== 1'b1 && waited < 40000) begin
        @(posedge core_clk);
        waited++;
      end
      done_edge[k] = edge_count;
      if (irq !== 1'b1) fail($sformatf("no update-done interrupt for update %0d", k + 1));
      reg_write(REG_STICKY, 32'(1) << STICKY_UPDATE_DONE);
      reg_expect(REG_UPDATE_COUNT, 32'(k + 1), $sformatf("after update %0d", k + 1));
      reg_read(REG_TERM_FLAGS, data);
      flags[k] = data[11:0];
      if (data[31:12] !== '0) fail($sformatf("TERM_FLAGS %h", data));
      read_status();
      if (status_value[2:0] !== 3'b111 && status_value[2:0] !== 3'b110)
        fail($sformatf("STATUS %h in continuous mode", status_value));
      note($sformatf("update %0d done near edge %0d, term flags %h", k + 1, done_edge[k], flags[k]));
    end
    command(CMD_STOP);
    wait_idle(40);
    if (status_value[4:0] !== 5'b11000) fail($sformatf("STATUS %h after STOP", status_value));
    reg_expect(REG_UPDATE_COUNT, 32'd2, "after STOP");
    reg_expect(REG_TERM_FLAGS, {20'd0, flags[1]}, "after STOP");
    sticky_expect({1'b1, flags[0] != '0 || flags[1] != '0, 1'b0}, "after STOP");
    read_coefficients(seen);
    seen0 = new(taps);
    seen1 = new(taps);
    read_tables(seen0, seen1);

    // capture starts: after the command, and around the DAC step that the first swap made
    windows_between(command_edge - 8, command_edge + 200, OFFSET, first_windows);
    begin
      longint step_edge = -1;
      for (int k = first_after(dac_log_edge, done_edge[0] - 4000); k < dac_log_i.size()
           && dac_log_edge[k] <= done_edge[0] + 400; k++)
        if (k > 0 && (dac_log_i[k] != dac_log_i[k - 1] || dac_log_q[k] != dac_log_q[k - 1])) step_edge = dac_log_edge[k];
      if (step_edge < 0) begin
        note("the first swap left the DAC sample unchanged");
        windows_between(done_edge[0] - 400, done_edge[0], OFFSET, second_windows);
      end else begin
        note($sformatf("the first swap moved the DAC sample at edge %0d", step_edge));
        windows_between(step_edge - 40, step_edge + 8, OFFSET, second_windows);
      end
    end
    note($sformatf("%0d candidate captures for update 1, %0d for update 2", first_windows.size(), second_windows.size()));
    if (first_windows.size() == 0 || second_windows.size() == 0) fail("no capture window found in the logs");

    foreach (first_windows[j]) begin
      fit_result first_fit = fit(identity, first_windows[j], GAIN, STEP_VALUE, floor_value);
      if (first_fit.term_flags != flags[0]) continue;
      if (table_mismatches(seen0, rebuild_tables(first_fit.coef, taps), "", 0) != 0) continue;
      first_results.push_back(first_fit);
      foreach (second_windows[k]) begin
        fit_result second_fit = fit(first_fit.coef, second_windows[k], GAIN, STEP_VALUE, floor_value);
        if (second_fit.term_flags != flags[1]) continue;
        if (!coefficients_equal(seen, second_fit.coef)) continue;
        if (table_mismatches(seen1, rebuild_tables(second_fit.coef, taps), "", 0) != 0) continue;
        agreeing++;
      end
    end
    if (first_results.size() == 0) begin
      fit_result first_fit = fit(identity, first_windows[0], GAIN, STEP_VALUE, floor_value);
      fail($sformatf("update 1: term flags %h and copy 0 fit no capture start (model flags %h)", flags[0], first_fit.term_flags));
      void'(table_mismatches(seen0, rebuild_tables(first_fit.coef, taps), "update 1, copy 0", 1));
    end else if (agreeing == 0) begin
      fit_result second_fit = fit(first_results[0].coef, second_windows[0], GAIN, STEP_VALUE, floor_value);
      fail($sformatf("update 2: term flags %h, coefficients and copy 1 fit no capture start (model flags %h)",
                     flags[1], second_fit.term_flags));
      report_coefficients(seen, second_fit.coef, "update 2");
    end else begin
      note($sformatf("both updates agree with the model for %0d capture starts, COEF 0 %0d,%0d", agreeing,
                     seen.re[0], seen.im[0]));
    end
    if (coefficients_equal(seen, identity)) fail("the updates left the identity");
    if (!flags_split(flags[0])) fail($sformatf("term flags %h: the floor does not split the terms", flags[0]));
  endtask


  // Three UPDATEs from the identity with small inputs, a feedback gain of 1.0 and a large step.
  // The basis then stays near a hundred counts while the errors stay near the reference, and a
  // change of a few counts in one basis sample moves a coefficient by several units. Orders 3 and
  // 5 round to zero at this level and must be flagged. Each update is modelled from the
  // coefficients read after the one before.
  task automatic run_small_signal();
    localparam logic [31:0] GAIN = 32'h1000_0000;
    localparam logic [15:0] STEP_VALUE = 16'h4000;
    localparam logic [31:0] FLOOR_VALUE = 32'd1;
    localparam int OFFSET = 23;
    localparam int UPDATES = 3;
    coef_set start = new();
    table_set previous_tables;

    deadline_ns = 4_000_000;
    fb_on = 1;
    loop_delay = 46;
    tone_amplitude[0] = 100.0;
    tone_step[0] = 0.23;
    noise_amplitude[1] = 60;
    chan_start(0, 0, 6);
    chan_start(1, 1, 6);
    power_up();

    reg_write(REG_CH0_FREQUENCY, 32'd300000000);
    reg_write(REG_CH1_FREQUENCY, -32'sd200000000);
    reg_write(REG_FB_OFFSET, 32'(OFFSET));
    reg_write(REG_STEP, 32'(STEP_VALUE));
    reg_write(REG_FB_GAIN, GAIN);
    reg_write(REG_POWER_FLOOR, FLOOR_VALUE);
    compare_coefficients(start, "after reset");
    previous_tables = rebuild_tables(start, taps);
    wait_core(2400);

    for (int k = 1; k <= UPDATES; k++) begin
      string label = $sformatf("update %0d", k);
      fit_result expected;
      modelled_update(k, GAIN, STEP_VALUE, FLOOR_VALUE, OFFSET, start, previous_tables, expected);
      if (!flags_split(expected.term_flags))
        fail($sformatf("%s: term flags %h, expected orders 3 and 5 alone below the floor", label, expected.term_flags));
      note($sformatf("%s: term flags %h, COEF 0 %0d,%0d, COEF 6 %0d,%0d", label, expected.term_flags,
                     expected.coef.re[0], expected.coef.im[0], expected.coef.re[6], expected.coef.im[6]));
    end
  endtask

  // Two UPDATEs from the identity with one tone, a feedback gain of 4.0 and a floor that every term
  // passes. The fifth-order basis samples then stay within a few tens of counts while the term's
  // power is far above the floor, and a change of 4 counts in one of them moves a fifth-order
  // coefficient by several units. Each update is modelled from the coefficients read before it.
  task automatic run_fifth_order();
    localparam logic [31:0] GAIN = 32'h4000_0000;
    localparam logic [15:0] STEP_VALUE = 16'h1000;
    localparam logic [31:0] FLOOR_VALUE = 32'd1;
    localparam int OFFSET = 23;
    localparam int UPDATES = 2;
    localparam longint MAX_FIFTH_RMS = 64;
    coef_set start = new();
    table_set previous_tables;

    deadline_ns = 2_000_000;
    fb_on = 1;
    loop_delay = 46;
    tone_amplitude[0] = 1000.0;
    tone_step[0] = 0.23;
    chan_start(0, 0, 6);
    // channel 1 held at zero
    chan_start(1, 2, 6);
    power_up();

    reg_write(REG_CH0_FREQUENCY, 32'd300000000);
    reg_write(REG_FB_OFFSET, 32'(OFFSET));
    reg_write(REG_STEP, 32'(STEP_VALUE));
    reg_write(REG_FB_GAIN, GAIN);
    reg_write(REG_POWER_FLOOR, FLOOR_VALUE);
    compare_coefficients(start, "after reset");
    previous_tables = rebuild_tables(start, taps);
    wait_core(2400);

    for (int k = 1; k <= UPDATES; k++) begin
      string label = $sformatf("update %0d", k);
      fit_result expected;
      modelled_update(k, GAIN, STEP_VALUE, FLOOR_VALUE, OFFSET, start, previous_tables, expected);
      // fifth-order terms used, their basis small
      for (int m = 0; m < taps; m++) begin
        int t = 3 * m + 2;
        if (expected.term_flags[t]) fail($sformatf("%s: fifth-order term %0d below the floor", label, t));
        if (expected.power[t] > MAX_FIFTH_RMS * MAX_FIFTH_RMS * CAPTURE_SIZE)
          fail($sformatf("%s: fifth-order term %0d has power %0d, above %0d counts rms", label, t,
                         expected.power[t], MAX_FIFTH_RMS));
      end
      note($sformatf("%s: term flags %h, fifth-order basis %0.1f counts rms, COEF 2 %0d,%0d", label,
                     expected.term_flags, $sqrt(real'(expected.power[2]) / CAPTURE_SIZE),
                     expected.coef.re[2], expected.coef.im[2]));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Helpers of the STOP, read-back and reset runs

  // Returns at the first falling fabric edge at or after core edge core_edge
  task automatic wait_fabric_until(longint core_edge);
    while (edge_count < core_edge) @(negedge fabric_clk);
  endtask

  // Only while the bus is idle
  task automatic shift_fabric_phase();
    @(negedge fabric_clk);
    fabric_stretch = 1;
    wait (fabric_stretch == 0);
    @(negedge fabric_clk);
  endtask

  // Core reset alone, released at a fixed phase of the fabric clock, then the reset sequence
  task automatic core_reset(output longint release_edge);
    logic [31:0] data;
    int response;
    int polls = 0;
    @(posedge fabric_clk);
    #(1.0);
    core_rst_n = 0;
    repeat (20) @(posedge fabric_clk);
    #(1.0);
    core_rst_n = 1;
    release_edge = edge_count;
    do begin
      ahb_transfer(0, REG_STATUS, '0, data, response);
      polls++;
    end while (!(response == RESP_OKAY && data === 32'h0000_0018) && polls < 3000);
    if (polls >= 3000) fail($sformatf("core not ready after its reset, STATUS %h", data));
    status_value = data;
  endtask

  // Both copies of every tap against one expected set, with the first differing words named
  task automatic check_tables(table_set expected, string label);
    table_set seen [2];
    int count = 0;
    seen[0] = new(taps);
    seen[1] = new(taps);
    read_tables(seen[0], seen[1]);
    for (int c = 0; c < 2; c++)
      for (int m = 0; m < taps; m++)
        for (int e = 0; e < 32; e++)
          if (seen[c].word[m][e] !== expected.word[m][e]) begin
            if (count < 2)
              fail($sformatf("%s: TABLE tap %0d copy %0d entry %0d (%h) read %h, expected %h", label, m, c, e,
                             REG_TABLE + 16'(m * 'h200 + 8 * (32 * c + e)), seen[c].word[m][e],
                             expected.word[m][e]));
            count++;
          end
    if (count > 2) fail($sformatf("%s: %0d table words differ in all", label, count));
  endtask

  // Mean power of the DAC samples logged after core edge first up to edge last
  function automatic real dac_power(longint first, longint last);
    real sum = 0.0;
    int count = 0;
    for (int k = first_after(dac_log_edge, first); k < dac_log_edge.size() && dac_log_edge[k] <= last; k++) begin
      sum += real'(dac_log_i[k]) * dac_log_i[k] + real'(dac_log_q[k]) * dac_log_q[k];
      count++;
    end
    return count == 0 ? 0.0 : sum / count;
  endfunction

  task automatic check_dac_power(real expected, longint first, longint last, string label);
    real seen = dac_power(first, last);
    if (expected <= 0.0 || seen < 0.5 * expected || seen > 2.0 * expected)
      fail($sformatf("%s: DAC power %0.0f (rms %0.0f), expected %0.0f (rms %0.0f) as in the fit", label, seen,
                     $sqrt(seen), expected, $sqrt(expected)));
  endtask

  // Log index of the last of three logged samples equal to values, after edge "after"
  function automatic int last_sample_index(bit feedback, longint after, int value_i [3], int value_q [3]);
    if (feedback) begin
      for (int k = first_after(fb_log_edge, after); k + 2 < fb_log_edge.size(); k++)
        if (fb_log_i[k] == value_i[0] && fb_log_q[k] == value_q[0] && fb_log_i[k + 1] == value_i[1]
            && fb_log_q[k + 1] == value_q[1] && fb_log_i[k + 2] == value_i[2] && fb_log_q[k + 2] == value_q[2])
          return k + 2;
    end else begin
      for (int k = first_after(dac_log_edge, after); k + 2 < dac_log_edge.size(); k++)
        if (dac_log_i[k] == value_i[0] && dac_log_q[k] == value_q[0] && dac_log_i[k + 1] == value_i[1]
            && dac_log_q[k + 1] == value_q[1] && dac_log_i[k + 2] == value_i[2] && dac_log_q[k + 2] == value_q[2])
          return k + 2;
    end
    return -1;
  endfunction

  // Log indices of the capture's last reference and feedback samples, found by words 1021 to 1023
  task automatic capture_last_samples(longint after, output int ref_last, output int fb_last);
    int value_i [2][3];
    int value_q [2][3];
    logic [31:0] data;
    for (int stream = 0; stream < 2; stream++) begin
      for (int k = 0; k < 3; k++) begin
        reg_read((stream == 0 ? REG_CAPTURE_REF : REG_CAPTURE_FB) + 16'(4 * (CAPTURE_SIZE - 3 + k)), data);
        value_i[stream][k] = int'($signed(data[31:16]));
        value_q[stream][k] = int'($signed(data[15:0]));
      end
    end
    ref_last = last_sample_index(0, after, value_i[0], value_q[0]);
    fb_last = last_sample_index(1, after, value_i[1], value_q[1]);
  endtask

  // Core edge of the capture's last sample, the later of words 1023 of the two streams
  task automatic capture_end_edge(longint after, output longint end_edge);
    int ref_last;
    int fb_last;
    longint stream_end [2];
    capture_last_samples(after, ref_last, fb_last);
    stream_end[0] = ref_last < 0 ? -1 : dac_log_edge[ref_last];
    stream_end[1] = fb_last < 0 ? -1 : fb_log_edge[fb_last];
    if (stream_end[0] < 0 || stream_end[1] < 0)
      fail($sformatf("capture words 1021 to 1023 not found in the logs (reference %0d, feedback %0d)",
                     stream_end[0], stream_end[1]));
    end_edge = stream_end[0] > stream_end[1] ? stream_end[0] : stream_end[1];
  endtask

  // ---------------------------------------------------------------------------------------------
  // STOP in each cycle of one pair period of the fit

  // Each try starts with a core reset and repeats the same timing, so that only its STOP moves, by
  // one core cycle per try. The fabric clock moves by one core cycle before an odd try's STOP and
  // back after it, since its edges fall on every other core edge. After the STOP, REBUILD and then
  // INITIALIZE must each leave both copies at the identity's rebuild, with the DAC power unchanged.
  // The STOP's cycle in the pair period is counted from the capture's last sample.
  task automatic run_stop_rebuild();
    localparam int UPDATE_AFTER_RESET = 1600;
    localparam int STOP_AFTER_UPDATE = 3060;
    coef_set identity = new();
    table_set identity_tables;
    int period;
    bit covered [int];

    fb_on = 1;
    loop_delay = 46;
    noise_amplitude[0] = 1500;
    noise_amplitude[1] = 1500;
    chan_start(0, 1, 6);
    chan_start(1, 1, 6);
    power_up();
    period = 6 * taps;
    deadline_ns = $time + longint'(period) * 400_000;
    identity_tables = rebuild_tables(identity, taps);

    for (int step = 0; step < period; step++) begin
      string label = $sformatf("stop_rebuild, STOP %0d of %0d", step + 1, period);
      longint reset_edge, update_edge, stop_edge, capture_end;
      longint fit_cycle;
      longint mark;
      real fit_power;

      core_reset(reset_edge);
      if (edge_count >= reset_edge + UPDATE_AFTER_RESET) fail($sformatf("%s: reset sequence too long", label));
      wait_fabric_until(reset_edge + UPDATE_AFTER_RESET);
      command(CMD_UPDATE);
      update_edge = accept_edge;
      if (step % 2 == 1) begin
        wait_fabric_until(update_edge + 2400);
        shift_fabric_phase();
      end

      // STOP in the fit
      stop_edge = update_edge + STOP_AFTER_UPDATE + step;
      wait_fabric_until(stop_edge - 4);
      command(CMD_STOP);
      if (accept_edge != stop_edge)
        fail($sformatf("%s: STOP accepted at edge %0d, planned %0d", label, accept_edge, stop_edge));
      wait_idle(40);
      if (status_value !== 32'h0000_0018) fail($sformatf("%s: STATUS %h after STOP, expected 00000018", label, status_value));
      sticky_expect(3'b100, $sformatf("%s, after STOP", label));
      reg_expect(REG_UPDATE_COUNT, 32'd0, $sformatf("%s, after STOP", label));
      compare_coefficients(identity, $sformatf("%s, after STOP", label));
      capture_end_edge(update_edge, capture_end);
      fit_cycle = stop_edge - capture_end;
      if (fit_cycle < 200 || fit_cycle > FIT_CYCLES_PER_TAP * taps - 1000)
        fail($sformatf("%s: STOP %0d cycles after the capture's last sample, outside the fit", label, fit_cycle));
      covered[int'(fit_cycle % period)] = 1;
      fit_power = dac_power(capture_end + 100, stop_edge);

      // REBUILD, coefficients unchanged
      reg_write(REG_STICKY, 32'h0000_01C0);
      command(CMD_REBUILD);
      wait_idle(400);
      if (status_value !== 32'h0000_0008) fail($sformatf("%s: STATUS %h after REBUILD, expected 00000008", label, status_value));
      mark = edge_count;
      check_tables(identity_tables, $sformatf("%s, after REBUILD", label));
      check_dac_power(fit_power, mark, edge_count, $sformatf("%s, after REBUILD", label));

      // INITIALIZE
      command(CMD_INITIALIZE);
      wait_idle(400);
      if (status_value !== 32'h0000_0018) fail($sformatf("%s: STATUS %h after INITIALIZE, expected 00000018", label, status_value));
      mark = edge_count;
      compare_coefficients(identity, $sformatf("%s, after INITIALIZE", label));
      check_tables(identity_tables, $sformatf("%s, after INITIALIZE", label));
      check_dac_power(fit_power, mark, edge_count, $sformatf("%s, after INITIALIZE", label));

      note($sformatf("%s: %0d cycles after the capture's last sample (cycle %0d of the pair period), DAC rms %0.0f",
                     label, fit_cycle, fit_cycle % period, $sqrt(fit_power)));
      if (step % 2 == 1) shift_fabric_phase();
    end
    if (covered.num() != period)
      fail($sformatf("stop_rebuild: the STOPs met %0d of the %0d cycles of a pair period", covered.num(), period));
  endtask

  // ---------------------------------------------------------------------------------------------
  // STOP swept over an update, from the fit's first pair periods until the engine is idle

  localparam int SWEPT_IN_FIT = 0;
  localparam int SWEPT_IN_UPDATE = 1;
  localparam int SWEPT_AT_IDLE = 2;

  // What the engine must hold between commands
  coef_set sweep_coef;
  table_set sweep_copies [2];
  int sweep_active = 1;
  int sweep_count = 0;
  logic [11:0] sweep_flags = '0;
  logic [31:0] sweep_gain;
  logic [15:0] sweep_step;
  logic [31:0] sweep_floor;
  longint sweep_capture_length;

  // Only the samples after the next command are needed, and a long run would otherwise keep them all
  function automatic void clear_logs();
    dac_log_edge.delete();
    dac_log_i.delete();
    dac_log_q.delete();
    fb_log_edge.delete();
    fb_log_i.delete();
    fb_log_q.delete();
  endfunction

  // STATUS at idle, UPDATE_COUNT, TERM_FLAGS, STICKY bits 8:6, the coefficients and both copies
  task automatic check_sweep_state(logic [2:0] engine_bits, string label);
    coef_set seen = new();
    reg_expect(REG_STATUS, 32'h0000_0008 | (32'(sweep_active) << STATUS_ACTIVE_COPY), label);
    reg_expect(REG_UPDATE_COUNT, 32'(sweep_count), label);
    reg_expect(REG_TERM_FLAGS, {20'd0, sweep_flags}, label);
    sticky_expect(engine_bits, label);
    read_coefficients(seen);
    report_coefficients(seen, sweep_coef, label);
    compare_tables(sweep_copies[0], sweep_copies[1], label);
    sweep_coef = seen;
  endtask

  task automatic load_sweep_coefficients();
    sweep_coef = new();
    load_random_start(sweep_coef);
  endtask

  task automatic sweep_rebuild(string label);
    reg_write(REG_STICKY, 32'h0000_01C0);
    command(CMD_REBUILD);
    wait_idle(400);
    sweep_copies[1 - sweep_active] = rebuild_tables(sweep_coef, taps);
    sweep_active = 1 - sweep_active;
    check_sweep_state(3'b000, {label, ", after REBUILD"});
  endtask

  // An update that ran to its swap, against the model's fit from the coefficients before it. The
  // capture is taken from the logs up to its last samples, and its first words are read back to
  // confirm where it starts.
  task automatic check_swept_update(longint command_edge, bit stopped, string label, output longint end_edge);
    capture_window window = new();
    fit_result expected;
    int ref_last;
    int fb_last;
    logic [31:0] data;

    end_edge = -1;
    capture_last_samples(command_edge, ref_last, fb_last);
    if (ref_last < CAPTURE_SIZE - 1 || fb_last < CAPTURE_SIZE - 1) begin
      fail($sformatf("%s: capture words 1021 to 1023 not found in the logs (reference %0d, feedback %0d)",
                     label, ref_last, fb_last));
      return;
    end
    end_edge = dac_log_edge[ref_last] > fb_log_edge[fb_last] ? dac_log_edge[ref_last] : fb_log_edge[fb_last];
    for (int k = 0; k < CAPTURE_SIZE; k++) begin
      window.ref_i[k] = dac_log_i[ref_last - CAPTURE_SIZE + 1 + k];
      window.ref_q[k] = dac_log_q[ref_last - CAPTURE_SIZE + 1 + k];
      window.fb_i[k] = fb_log_i[fb_last - CAPTURE_SIZE + 1 + k];
      window.fb_q[k] = fb_log_q[fb_last - CAPTURE_SIZE + 1 + k];
    end
    for (int k = 0; k < 3; k++) begin
      reg_read(REG_CAPTURE_REF + 16'(4 * k), data);
      if (int'($signed(data[31:16])) != window.ref_i[k] || int'($signed(data[15:0])) != window.ref_q[k])
        fail($sformatf("%s: reference word %0d reads %h, not the logged sample", label, k, data));
      reg_read(REG_CAPTURE_FB + 16'(4 * k), data);
      if (int'($signed(data[31:16])) != window.fb_i[k] || int'($signed(data[15:0])) != window.fb_q[k])
        fail($sformatf("%s: feedback word %0d reads %h, not the logged sample", label, k, data));
    end

    expected = fit(sweep_coef, window, sweep_gain, sweep_step, sweep_floor);
    sweep_coef = expected.coef;
    sweep_flags = expected.term_flags;
    sweep_copies[1 - sweep_active] = rebuild_tables(sweep_coef, taps);
    sweep_active = 1 - sweep_active;
    sweep_count++;
    check_sweep_state({stopped, |expected.term_flags, 1'b1}, label);

    // The order-5 power follows the DAC level as the coefficients adapt, so each floor is placed
    // between the orders of the update before. A term that moved across it would move the end of
    // the update step by the 36 cycles of a division.
    sweep_floor = floor_of_powers(expected);
    reg_write(REG_POWER_FLOOR, sweep_floor);
  endtask

  task automatic sweep_update(string label);
    longint command_edge;
    longint end_edge;
    clear_logs();
    reg_write(REG_STICKY, 32'h0000_01C0);
    command(CMD_UPDATE);
    command_edge = accept_edge;
    wait_idle(8000);
    check_swept_update(command_edge, 0, label, end_edge);
  endtask

  // One UPDATE with its STOP accepted "cycle" core cycles after the capture's last sample. A STOP in
  // the fit must leave everything as it was, and a later one must let the update end with its swap.
  // REBUILD follows, and after a STOP in the fit an UPDATE that runs to its end, or with initialize
  // set, INITIALIZE and a new start before that UPDATE. After a STOP past the fit the stopped update
  // is itself the modelled one. The fabric clock moves by one core cycle before an odd STOP and back
  // after it, as in stop_rebuild.
  task automatic sweep_point(int cycle, int number, bit initialize, output int outcome);
    string label = $sformatf("stop_sweep, STOP %0d at %0d cycles after the capture", number, cycle);
    longint update_edge;
    longint stop_edge;
    longint end_edge;
    longint offset = sweep_capture_length + cycle;
    bit shifted = (offset % 2) != 0;
    logic [31:0] data;

    clear_logs();
    reg_write(REG_STICKY, 32'h0000_01C0);
    command(CMD_UPDATE);
    update_edge = accept_edge;
    stop_edge = update_edge + offset;
    if (shifted) shift_fabric_phase();
    wait_fabric_until(stop_edge - 4);
    command(CMD_STOP);
    if (accept_edge != stop_edge)
      fail($sformatf("%s: STOP accepted at edge %0d, planned %0d", label, accept_edge, stop_edge));
    wait_idle(100);
    if (shifted) shift_fabric_phase();

    reg_read(REG_UPDATE_COUNT, data);
    if (data === 32'(sweep_count)) begin
      outcome = SWEPT_IN_FIT;
      check_sweep_state(3'b100, {label, ", after STOP"});
      capture_end_edge(update_edge, end_edge);
    end else begin
      reg_read(REG_STICKY, data);
      outcome = data[STICKY_UPDATE_STOPPED] ? SWEPT_IN_UPDATE : SWEPT_AT_IDLE;
      check_swept_update(update_edge, data[STICKY_UPDATE_STOPPED], {label, ", after STOP"}, end_edge);
    end
    if (stop_edge - end_edge != cycle)
      fail($sformatf("%s: the capture ended %0d cycles before the STOP", label, stop_edge - end_edge));

    sweep_rebuild(label);
    if (outcome == SWEPT_IN_FIT) begin
      if (initialize) begin
        command(CMD_INITIALIZE);
        wait_idle(400);
        sweep_coef = new();
        sweep_copies[0] = rebuild_tables(sweep_coef, taps);
        sweep_copies[1] = rebuild_tables(sweep_coef, taps);
        sweep_active = 1 - sweep_active;
        check_sweep_state(3'b000, {label, ", after INITIALIZE"});
        load_sweep_coefficients();
      end
      sweep_update({label, ", update after STOP"});
    end
    note($sformatf("%s: %s, term flags %h, COEF 0 %0d,%0d", label,
                   outcome == SWEPT_IN_FIT ? "stopped before the update"
                   : outcome == SWEPT_IN_UPDATE ? "update ended, then stopped" : "engine already idle",
                   sweep_flags, sweep_coef.re[0], sweep_coef.im[0]));
  endtask

  // STOP in every cycle of the first pair periods after the capture, of one pair period in the
  // middle of the fit (each also followed by INITIALIZE) and from the fit's last pair periods until
  // the engine goes idle by itself. Every STOP before one cycle must find the fit and every STOP
  // from it on the update, and that cycle must lie past the start of the fit's last pair period.
  task automatic run_stop_sweep();
    localparam logic [31:0] GAIN = 32'h4000_0000;
    localparam logic [15:0] STEP_VALUE = 16'h2000;
    localparam int OFFSET = 23;
    localparam int FILL_START = -6;
    localparam int FILL_PERIODS = 5;
    localparam int END_LIMIT = 4000;
    int period;
    int number = 0;
    int outcome;
    int fill_end;
    int middle;
    int last_start;
    int update_start = -1;
    int idle_start = -1;
    logic [11:0] end_flags;
    longint command_edge;
    longint end_edge;

    start_stop_stimulus();
    period = 6 * taps;
    deadline_ns = $time + longint'(taps) * 250_000_000;
    sweep_gain = GAIN;
    sweep_step = STEP_VALUE;

    stop_settings(OFFSET, STEP_VALUE, GAIN, sweep_floor);

    // reset leaves both copies at the identity and copy 1 active
    sweep_coef = new();
    sweep_copies[0] = rebuild_tables(sweep_coef, taps);
    sweep_copies[1] = rebuild_tables(sweep_coef, taps);
    sweep_active = 1;
    sweep_count = 0;
    sweep_flags = '0;
    load_sweep_coefficients();
    sweep_rebuild("stop_sweep, loaded set");

    // a whole update gives the capture's length from the command
    clear_logs();
    reg_write(REG_STICKY, 32'h0000_01C0);
    command(CMD_UPDATE);
    command_edge = accept_edge;
    wait_idle(8000);
    check_swept_update(command_edge, 0, "stop_sweep, first update", end_edge);
    sweep_capture_length = end_edge - command_edge;
    if (!flags_split(sweep_flags))
      fail($sformatf("stop_sweep: term flags %h, the floor does not split the terms", sweep_flags));
    note($sformatf("stop_sweep: the capture ends %0d cycles after the command, term flags %h",
                   sweep_capture_length, sweep_flags));

    // the capture's last cycles and the pipelines filling
    fill_end = FILL_PERIODS * period + 24;
    for (int cycle = FILL_START; cycle < fill_end; cycle++) begin
      number++;
      sweep_point(cycle, number, 0, outcome);
      if (outcome != SWEPT_IN_FIT) fail($sformatf("stop_sweep: STOP at %0d cycles did not find the fit", cycle));
    end

    // one pair period in the middle
    middle = 512 * period;
    for (int cycle = middle; cycle < middle + period; cycle++) begin
      number++;
      sweep_point(cycle, number, 1, outcome);
      if (outcome != SWEPT_IN_FIT) fail($sformatf("stop_sweep: STOP at %0d cycles did not find the fit", cycle));
    end

    // the fit's end, the coefficient update, the rebuild and the swap
    last_start = 1023 * period;
    for (int cycle = last_start; idle_start < 0; cycle++) begin
      if (cycle >= last_start + END_LIMIT) begin
        fail($sformatf("stop_sweep: the engine still busy %0d cycles after the capture", cycle));
        break;
      end
      number++;
      sweep_point(cycle, number, 0, outcome);
      if (outcome == SWEPT_IN_FIT && update_start >= 0)
        fail($sformatf("stop_sweep: STOP at %0d cycles found the fit after STOP at %0d found the update",
                       cycle, update_start));
      if (outcome != SWEPT_IN_FIT && update_start < 0) begin
        update_start = cycle;
        end_flags = sweep_flags;
        if (!flags_split(end_flags))
          fail($sformatf("stop_sweep: term flags %h, the floor does not split the terms", end_flags));
      end
      if (outcome != SWEPT_IN_FIT && sweep_flags != end_flags)
        fail($sformatf("stop_sweep: STOP at %0d cycles met an update with term flags %h, not %h as before",
                       cycle, sweep_flags, end_flags));
      if (outcome == SWEPT_AT_IDLE) idle_start = cycle;
    end
    if (update_start >= 0 && update_start < last_start + period)
      fail($sformatf("stop_sweep: the fit ended %0d cycles after the capture, before its last pair period",
                     update_start));
    if (update_start == idle_start)
      fail("stop_sweep: no STOP found the coefficient update or the rebuild");
    note($sformatf("stop_sweep: %0d STOPs, at %0d to %0d, %0d to %0d and %0d to %0d cycles after the capture",
                   number, FILL_START, fill_end - 1, middle, middle + period - 1, last_start, idle_start));
    note($sformatf("stop_sweep: the update was under way from %0d cycles and the engine idle from %0d",
                   update_start, idle_start));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Registers read back to back across the end of an update

  logic [15:0] read_address [$];
  logic [31:0] read_data [$];
  longint read_edge [$];

  // From core edge first_edge until STATUS reads idle, the addresses in turn
  task automatic read_until_idle(logic [15:0] addresses [$], longint first_edge, string label);
    logic [31:0] data;
    int k = 0;
    read_address.delete();
    read_data.delete();
    read_edge.delete();
    if (edge_count > first_edge) fail($sformatf("%s: reads began %0d cycles late", label, edge_count - first_edge));
    wait_fabric_until(first_edge);
    forever begin
      logic [15:0] address = addresses[k % addresses.size()];
      reg_read(address, data);
      read_address.push_back(address);
      read_data.push_back(data);
      read_edge.push_back(accept_edge);
      k++;
      if (address == REG_STATUS && data[STATUS_ENGINE_BUSY] === 1'b0 && data[STATUS_CAPTURE_BUSY] === 1'b0) break;
      if (k >= 4000) begin
        fail($sformatf("%s: engine still busy after %0d reads", label, k));
        break;
      end
    end
  endtask

  // The masked field of one register must read old_value, then new_value, and change once
  function automatic int check_field(logic [15:0] address, string name, logic [31:0] mask, logic [31:0] old_value,
                                     logic [31:0] new_value, string label);
    bit changed = 0;
    int old_reads = 0;
    int bad = 0;
    foreach (read_address[k]) begin
      logic [31:0] value;
      if (read_address[k] != address) continue;
      value = read_data[k] & mask;
      if (value === (new_value & mask) && value !== (old_value & mask)) changed = 1;
      else if (value === (old_value & mask) && !changed) old_reads++;
      else if (value !== (new_value & mask)) begin
        if (bad < 2)
          fail($sformatf("%s: read %0d of %s (%h) at edge %0d gave %h in mask %h, expected %h before the change and %h after it",
                         label, k, name, address, read_edge[k], read_data[k], mask, old_value & mask, new_value & mask));
        bad++;
      end
    end
    return old_reads;
  endfunction

  // After a read that shows the update counted, every TERM_FLAGS read must show its flags
  function automatic void check_counted_order(logic [31:0] new_count, logic [31:0] new_flags, string label);
    bit counted = 0;
    foreach (read_address[k]) begin
      if (read_address[k] == REG_TERM_FLAGS && counted && read_data[k] !== new_flags) begin
        fail($sformatf("%s: read %0d of TERM_FLAGS at edge %0d gave %h after the update was counted, expected %h",
                       label, k, read_edge[k], read_data[k], new_flags));
        return;
      end
      if ((read_address[k] == REG_UPDATE_COUNT && read_data[k] === new_count)
          || (read_address[k] == REG_STICKY && read_data[k][STICKY_UPDATE_DONE] === 1'b1)) counted = 1;
      if (read_address[k] == REG_STATUS && read_data[k][STATUS_ENGINE_BUSY] === 1'b0) counted = 1;
    end
  endfunction

  // One UPDATE with the registers read across its end. Returns the values read at idle.
  task automatic watched_update(logic [31:0] floor_value, logic [15:0] addresses [$], logic [31:0] old_flags,
                                logic [31:0] new_flags, logic [31:0] old_count, logic [31:0] old_status,
                                string label);
    localparam int READ_AHEAD = 1500;
    logic [31:0] data;
    logic [31:0] new_status = old_status ^ (32'(1) << STATUS_ACTIVE_COPY);
    logic [31:0] new_sticky;
    int old_reads;

    reg_write(REG_POWER_FLOOR, floor_value);
    reg_write(REG_STICKY, 32'h0000_01C0);
    command(CMD_UPDATE);
    read_until_idle(addresses, accept_edge + 2100 + FIT_CYCLES_PER_TAP * taps - READ_AHEAD, label);

    // values at idle
    reg_expect(REG_TERM_FLAGS, new_flags, $sformatf("%s, at idle", label));
    reg_expect(REG_UPDATE_COUNT, old_count + 1, $sformatf("%s, at idle", label));
    reg_expect(REG_STATUS, new_status, $sformatf("%s, at idle", label));
    reg_read(REG_STICKY, data);
    new_sticky = {23'd0, 1'b0, new_flags != 0, 1'b1, data[5:0]};
    if (data[8:6] !== new_sticky[8:6])
      fail($sformatf("%s, at idle: STICKY %h, expected bits 8:6 at %b", label, data, new_sticky[8:6]));

    // every read the old or the new value
    old_reads = check_field(REG_TERM_FLAGS, "TERM_FLAGS", 32'hFFFF_FFFF, old_flags, new_flags, label);
    if (old_reads < 3)
      fail($sformatf("%s: only %0d TERM_FLAGS reads before the change, so the reads began too late", label, old_reads));
    void'(check_field(REG_UPDATE_COUNT, "UPDATE_COUNT", 32'hFFFF_FFFF, old_count, old_count + 1, label));
    void'(check_field(REG_STATUS, "STATUS active copy", 32'(1) << STATUS_ACTIVE_COPY, old_status | 32'h2,
                      new_status, label));
    void'(check_field(REG_STATUS, "STATUS engine busy", 32'(1) << STATUS_ENGINE_BUSY, old_status | 32'h2,
                      new_status, label));
    void'(check_field(REG_STATUS, "STATUS bits 3, 2, 0", 32'h0000_000D, old_status, new_status, label));
    for (int b = STICKY_UPDATE_DONE; b <= STICKY_UPDATE_STOPPED; b++)
      void'(check_field(REG_STICKY, $sformatf("STICKY bit %0d", b), 32'(1) << b, 32'd0, new_sticky, label));
    foreach (read_address[k])
      if (read_address[k] == REG_STATUS && read_data[k][STATUS_ENGINE_BUSY] === 1'b0
          && read_data[k][STATUS_ACTIVE_COPY] !== new_status[STATUS_ACTIVE_COPY])
        fail($sformatf("%s: read %0d of STATUS gave %h, idle before the swap", label, k, read_data[k]));
    check_counted_order(old_count + 1, new_flags, label);
    note($sformatf("%s: %0d reads from edge %0d to %0d, TERM_FLAGS %h before the change in %0d of them",
                   label, read_address.size(), read_edge[0], read_edge[read_edge.size() - 1], old_flags, old_reads));
  endtask

  // A floor that flags every term, then one that passes every term with TERM_FLAGS read back to back
  // across the end of the update, then the first floor again with STATUS, STICKY and UPDATE_COUNT
  // read in turn, each followed by TERM_FLAGS.
  task automatic run_term_flags();
    localparam logic [31:0] HIGH_FLOOR = 32'hFFFF_FFFF;
    logic [31:0] all_flags;
    logic [15:0] flags_only [$];
    logic [15:0] engine_registers [$];

    fb_on = 1;
    loop_delay = 46;
    noise_amplitude[0] = 1500;
    noise_amplitude[1] = 1500;
    chan_start(0, 1, 6);
    chan_start(1, 1, 6);
    power_up();
    all_flags = (32'd1 << (3 * taps)) - 1;
    deadline_ns = $time + 3 * 300_000 * taps / 2;
    wait_core(2400);

    // every term below the floor
    reg_write(REG_POWER_FLOOR, HIGH_FLOOR);
    command(CMD_UPDATE);
    wait_idle(8000);
    reg_expect(REG_TERM_FLAGS, all_flags, "term_flags, floor FFFFFFFF");
    reg_expect(REG_UPDATE_COUNT, 32'd1, "term_flags, floor FFFFFFFF");
    reg_expect(REG_STATUS, 32'h0000_0008, "term_flags, floor FFFFFFFF");

    // every term above it
    for (int k = 0; k < 8; k++) flags_only.push_back(REG_TERM_FLAGS);
    flags_only.push_back(REG_STATUS);
    watched_update(32'd1, flags_only, all_flags, 32'd0, 32'd1, 32'h0000_0008, "term_flags, floor 1");

    // every register that changes with the update
    engine_registers = '{REG_STATUS, REG_TERM_FLAGS, REG_STICKY, REG_TERM_FLAGS, REG_UPDATE_COUNT, REG_TERM_FLAGS};
    watched_update(HIGH_FLOOR, engine_registers, 32'd0, all_flags, 32'd2, 32'h0000_0018, "term_flags, floor FFFFFFFF again");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Both resets, a transfer at the first fabric edge after the release

  task automatic expect_served(logic [15:0] address, logic [31:0] expected, string name, string label);
    logic [31:0] data;
    int response;
    string response_name = "OKAY";
    ahb_transfer(0, address, '0, data, response);
    if (response != RESP_OKAY) response_name = "ERROR";
    if (response != RESP_OKAY || data !== expected || wait_cycles < 7 || wait_cycles > 8)
      fail($sformatf("%s: read %s (%h) gave %h with %s after %0d wait cycles, expected %h with OKAY after 7 to 8",
                     label, name, address, data, response_name, wait_cycles, expected));
  endtask

  // Both resets for 16 fabric cycles, the fabric's released just after a fabric_clk edge and the
  // core's a swept delay later within the same fabric cycle. The read of STEP sampled at the first
  // edge after the release must end with ERROR, and each read after it must be served with its own
  // value. The delays keep clear of the core clock's edges, 6.2 and 14.6 ns after the fabric edge.
  task automatic run_reset_first_edge();
    real core_delays [10] = '{0.2, 1.5, 3.0, 4.5, 5.5, 7.0, 9.0, 11.0, 13.0, 15.0};
    logic [31:0] id_value;

    power_up();
    reg_read(REG_ID, id_value);
    deadline_ns = $time + 200_000;

    foreach (core_delays[d]) begin
      string label = $sformatf("reset_first_edge, core release %0.1f ns after the fabric's", core_delays[d]);
      real delay = core_delays[d];
      longint release_fabric_edge;
      logic [31:0] data;
      int response;

      @(posedge fabric_clk);
      #(0.3);
      core_rst_n = 0;
      fabric_rst_n = 0;
      repeat (16) @(posedge fabric_clk);
      #(0.3);
      fabric_rst_n = 1;
      release_fabric_edge = fabric_edge_count;
      fork
        begin
          #(delay);
          core_rst_n = 1;
        end
      join_none

      // address phase at the first edge after the release
      ahb_transfer(0, REG_STEP, '0, data, response);
      if (address_fabric_edge != release_fabric_edge + 1)
        fail($sformatf("%s: STEP address phase sampled at edge %0d after the release, planned 1", label,
                       address_fabric_edge - release_fabric_edge));
      if (response != RESP_ERROR)
        fail($sformatf("%s: read STEP (%h) at the first edge gave %h with OKAY, expected ERROR", label, REG_STEP, data));

      expect_served(REG_FB_GAIN, RESET_FB_GAIN, "FB_GAIN", label);
      expect_served(REG_ID, id_value, "ID", label);
      expect_served(REG_STEP, RESET_STEP, "STEP", label);
      note($sformatf("%s: reads done", label));
    end
  endtask

endmodule
