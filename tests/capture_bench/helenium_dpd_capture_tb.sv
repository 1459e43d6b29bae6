// Read-back of the capture windows after stopped, completed and update captures
`timescale 1ns/1ps

module helenium_dpd_capture_tb;
  import dpd_model_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int MAX_ERRORS = 40;
  localparam int SHOWN_WORDS = 4;

  // Streams, in the order of their windows
  localparam int REF = 0;
  localparam int FB = 1;

  localparam int FB_OFF = 0;
  localparam int FB_CONTINUOUS = 1;
  localparam int FB_COUNTED = 2;

  // Latest first sample of a capture, in core cycles after its command's address phase
  localparam int CAPTURE_START_WINDOW = 64;
  localparam int UPDATE_START_WINDOW = 200;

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
  longint deadline_ns = 5_000_000;
  int unsigned random_state = 32'h6d2b_79f5;

  function automatic void finish_run();
    if (model_errors > 0) errors += model_errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0d ns: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL at %0d ns: too many errors, run stopped", $time);
      finish_run();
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
  // Both resets fall before the first edge, so that a netlist's flops start from their reset.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    if (!$value$plusargs("test=%s", test_name)) test_name = "stopped_capture";
    #0.2;
    core_rst_n = 0;
    fabric_rst_n = 0;
    clocks_started = 1;
    #0.8;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  // The fabric clock runs at half the core rate with a fixed phase, so every bus command reaches
  // the core at a fixed cycle and the sample streams can be counted against the bus edges.
  // Skipping one toggle moves every later fabric edge by one core cycle.
  int fabric_skips = 0;

  initial begin
    wait (clocks_started);
    forever begin
      @(posedge core_clk);
      if (fabric_skips > 0) begin
        fabric_skips--;
      end else begin
        #(fabric_offset);
        fabric_clk = ~fabric_clk;
      end
    end
  end

  // Watchdog
  initial begin
    wait (clocks_started);
    forever begin
      #1000;
      if ($time > deadline_ns) begin
        fail($sformatf("watchdog in run %s", test_name));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus and logs

  longint core_edges = 0;
  longint fabric_edges = 0;
  longint fabric_core_edge = 0;

  always @(posedge core_clk) core_edges++;

  always @(posedge fabric_clk) begin
    fabric_edges++;
    fabric_core_edge = core_edges;
  end

  // DAC log, by launching edge
  longint dac_edge [$];
  logic [31:0] dac_word [$];

  // Feedback log, by sampling edge
  longint fb_edge [$];
  logic [31:0] fb_word [$];

  int fb_mode = FB_OFF;
  int fb_left = 0;

  // Feedback data from a running count instead of random, so that every sample is distinct
  bit fb_serial_data = 0;
  int unsigned fb_serial = 0;

  // Both channels on a fixed 16-cycle grid. Channel 1 holds a constant that keeps the DAC's I
  // away from zero, so a captured reference word never reads 0.
  always @(negedge core_clk) begin
    bit strobe;
    bit pulse;

    strobe = core_edges % 16 == 0;
    chan0_valid = strobe;
    chan1_valid = strobe;
    chan0_i = strobe ? 12'(random_range(-300, 300)) : 12'(random32());
    chan0_q = strobe ? 12'(random_range(-300, 300)) : 12'(random32());
    chan1_i = strobe ? 12'(700) : 12'(random32());
    chan1_q = strobe ? 12'(-500) : 12'(random32());

    // feedback on odd edges only, so the slot timer slips at most once after each core reset
    pulse = 0;
    if (core_edges % 2 == 1) begin
      if (fb_mode == FB_CONTINUOUS) begin
        pulse = 1;
      end else if (fb_mode == FB_COUNTED && fb_left > 0) begin
        pulse = 1;
        fb_left--;
      end
    end
    fb_valid = pulse;
    if (pulse) begin
      // bit 0 of I set, so a captured feedback word never reads 0
      if (fb_serial_data) begin
        fb_serial++;
        fb_i = {fb_serial[10:0], 1'b1};
        fb_q = fb_serial[22:11];
      end else begin
        fb_i = {11'(random32()), 1'b1};
        fb_q = 12'(random32());
      end
      fb_edge.push_back(core_edges + 1);
      fb_word.push_back({{4{fb_i[11]}}, fb_i, {4{fb_q[11]}}, fb_q});
    end else begin
      fb_i = 12'(random32());
      fb_q = 12'(random32());
    end

    if (core_rst_n === 1'b1 && dac_valid === 1'b1) begin
      dac_edge.push_back(core_edges);
      dac_word.push_back({{2{dac_i[13]}}, dac_i, {2{dac_q[13]}}, dac_q});
    end
  end

  function automatic int log_size(int stream);
    return stream == REF ? dac_word.size() : fb_word.size();
  endfunction

  function automatic longint log_edge(int stream, int index);
    return stream == REF ? dac_edge[index] : fb_edge[index];
  endfunction

  function automatic logic [31:0] log_word(int stream, int index);
    if (index < 0 || index >= log_size(stream)) return 'x;
    return stream == REF ? dac_word[index] : fb_word[index];
  endfunction

  // First sample of a stream logged at or after an edge
  function automatic int first_at(int stream, longint edge_number);
    int low = 0;
    int high = log_size(stream);
    while (low < high) begin
      int middle = (low + high) / 2;
      if (log_edge(stream, middle) < edge_number) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic string window_name(int stream);
    return stream == REF ? "CAPTURE_REF" : "CAPTURE_FB";
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AHB-Lite master

  longint address_edge = 0;
  longint address_core_edge = 0;
  logic [31:0] status_value = '0;

  // One transfer. With at_edge given, the address phase is sampled at that fabric edge.
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output int response, input longint at_edge = -1);
    bit error_first = 0;
    @(negedge fabric_clk);
    if (at_edge >= 0) begin
      if (fabric_edges >= at_edge) fail($sformatf("transfer to %h due at fabric edge %0d, now %0d", address, at_edge, fabric_edges));
      while (fabric_edges < at_edge - 1) @(negedge fabric_clk);
    end
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hready !== 1'b1) @(negedge fabric_clk);
    @(negedge fabric_clk);
    address_edge = fabric_edges;
    address_core_edge = fabric_core_edge;
    if (at_edge >= 0 && address_edge != at_edge)
      fail($sformatf("transfer to %h sampled at fabric edge %0d, due at %0d", address, address_edge, at_edge));
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'(random32());
    ahb_hwdata = write ? write_data : random32();
    forever begin
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hreadyout !== 1'b0) fail($sformatf("hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp === 1'b1) error_first = 1;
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

  task automatic reg_write(logic [15:0] address, logic [31:0] data, input int expected = RESP_OKAY,
                           input longint at_edge = -1);
    logic [31:0] unused;
    int response;
    ahb_transfer(1, address, data, unused, response, at_edge);
    if (response != expected)
      fail($sformatf("write %h: %s", address, response == RESP_OKAY ? "OKAY, expected ERROR" : "ERROR"));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %h gave %h, expected %h", label, address, data, expected));
  endtask

  task automatic command(int bit_index, input longint at_edge = -1);
    reg_write(REG_COMMAND, 32'(1) << bit_index, RESP_OKAY, at_edge);
  endtask

  task automatic sticky_expect(logic [2:0] engine_bits, string label);
    logic [31:0] data;
    reg_read(REG_STICKY, data);
    if (data[8:6] !== engine_bits) fail($sformatf("%s: STICKY %h, expected bits 8:6 at %b", label, data, engine_bits));
    reg_write(REG_STICKY, 32'h0000_01C0);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle(string label, int limit);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while ((data[STATUS_CAPTURE_BUSY] !== 1'b0 || data[STATUS_ENGINE_BUSY] !== 1'b0) && polls < limit);
    if (polls >= limit) fail($sformatf("%s: still busy after %0d polls, STATUS %h", label, limit, data));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Windows
  // Word k holds sample k of the last capture that reached it. It reads back while k is below
  // the largest count that any capture wrote into its stream since the core reset, and reads 0
  // from there up, so a completed capture makes every word readable.

  logic [31:0] model_word [2][CAPTURE_SIZE];
  int model_count [2] = '{0, 0};
  int model_largest [2] = '{0, 0};
  int last_first [2] = '{0, 0};

  logic [31:0] seen [2][CAPTURE_SIZE];

  function automatic void model_capture(int stream, int first, int count);
    for (int k = 0; k < count; k++) model_word[stream][k] = log_word(stream, first + k);
    model_count[stream] = count;
    if (count > model_largest[stream]) model_largest[stream] = count;
    last_first[stream] = first;
  endfunction

  function automatic int readable(int stream);
    return model_largest[stream];
  endfunction

  function automatic logic [31:0] model_read(int stream, int k);
    return k < readable(stream) ? model_word[stream][k] : 32'h0;
  endfunction

  function automatic void model_reset();
    for (int stream = REF; stream <= FB; stream++) begin
      model_count[stream] = 0;
      model_largest[stream] = 0;
    end
  endfunction

  // The feedback window is read from its last word down, so that each read follows one of a
  // higher index and the read-back can't lean on the order of the reads.
  task automatic read_window(int stream, int first_word, int last_word);
    logic [31:0] data;
    logic [15:0] base = stream == REF ? REG_CAPTURE_REF : REG_CAPTURE_FB;
    for (int j = 0; j <= last_word - first_word; j++) begin
      int k = stream == REF ? first_word + j : last_word - j;
      reg_read(base + 16'(4 * k), data);
      seen[stream][k] = data;
    end
  endtask

  function automatic int compare_window(int stream, int first_word, int last_word, string label);
    int wrong = 0;
    for (int k = first_word; k <= last_word; k++) begin
      logic [31:0] expected = model_read(stream, k);
      if (seen[stream][k] !== expected) begin
        if (wrong < SHOWN_WORDS)
          fail($sformatf("%s: %s %0d read %08h, expected %08h", label, window_name(stream), k,
                         seen[stream][k], expected));
        wrong++;
      end
    end
    if (wrong > SHOWN_WORDS)
      fail($sformatf("%s: %0d of %0d %s words wrong", label, wrong, last_word - first_word + 1, window_name(stream)));
    return wrong;
  endfunction

  task automatic check_word(int stream, int k, string label);
    read_window(stream, k, k);
    void'(compare_window(stream, k, k, label));
  endtask

  task automatic check_windows(string label);
    int wrong = 0;
    for (int stream = REF; stream <= FB; stream++) begin
      read_window(stream, 0, CAPTURE_SIZE - 1);
      wrong += compare_window(stream, 0, CAPTURE_SIZE - 1, label);
    end
    if (wrong == 0)
      note($sformatf("%s: both windows as expected (%0d and %0d samples of the last capture, %0d and %0d words readable)",
                     label, model_count[REF], model_count[FB], readable(REF), readable(FB)));
  endtask

  // Leading samples of the last capture
  function automatic int reached(int stream);
    int k = 0;
    while (k < CAPTURE_SIZE && last_first[stream] + k < log_size(stream)
           && seen[stream][k] === log_word(stream, last_first[stream] + k)) k++;
    return k;
  endfunction

  // Windows after a stopped capture
  // Besides the model's comparison, the leading words are counted from the sample logs alone.
  // They must hold every sample that the stopped capture wrote, and the words from the largest
  // count since the core reset up must read 0.
  task automatic check_stopped(string label);
    check_windows(label);
    for (int stream = REF; stream <= FB; stream++) begin
      int count = model_count[stream];
      int leading = reached(stream);
      int unwritten = 0;
      if (leading != count)
        fail($sformatf("%s: %s holds the first %0d samples of the stopped capture, expected %0d", label,
                       window_name(stream), leading, count));
      for (int k = model_largest[stream]; k < CAPTURE_SIZE; k++)
        if (seen[stream][k] !== 32'h0) unwritten++;
      if (unwritten > 0)
        fail($sformatf("%s: %0d of %s words %0d to %0d, unwritten since the core reset, don't read 0", label,
                       unwritten, window_name(stream), model_largest[stream], CAPTURE_SIZE - 1));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets and captures

  // Measured by calibrate(): first samples after a CAPTURE command, and the reference samples
  // that a STOP leaves beyond the fabric cycles between the two commands
  longint ref_latency = 0;
  longint fb_latency = 0;
  int ref_shift = 0;
  int fb_offset = 0;

  longint capture_edge = 0;
  longint capture_core_edge = 0;
  longint stop_edge = 0;

  // Slot timer alignment
  task automatic align_feedback();
    fb_mode = FB_CONTINUOUS;
    wait_core(64);
    fb_mode = FB_OFF;
    wait_core(8);
  endtask

  task automatic wait_ready(string label);
    logic [31:0] data;
    int polls = 0;
    repeat (6) @(posedge fabric_clk);
    forever begin
      int response;
      ahb_transfer(0, REG_STATUS, '0, data, response);
      if (response == RESP_OKAY && data[STATUS_TABLES_READY] === 1'b1 && data[STATUS_ENGINE_BUSY] === 1'b0) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: core not ready, STATUS %h", label, data));
        break;
      end
    end
    if (data !== 32'h0000_0018) fail($sformatf("%s: STATUS %h after the reset sequence, expected 00000018", label, data));
    fb_offset = 0;
  endtask

  task automatic power_up(bit align);
    logic [31:0] data;
    repeat (20) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1;
    #2.8;
    core_rst_n = 1;
    wait_ready("power-up");
    reg_read(REG_ID, data);
    if (data[31:16] !== ID_UPPER[31:16]) fail($sformatf("ID %h", data));
    note($sformatf("ID %h", data));
    model_reset();
    if (align) align_feedback();
  endtask

  // The core reset is released at the same phase of the clocks each time
  task automatic core_reset(string label);
    @(posedge fabric_clk);
    #0.5;
    core_rst_n = 0;
    repeat (20) @(posedge fabric_clk);
    #3.3;
    core_rst_n = 1;
    model_reset();
    wait_ready(label);
    reg_expect(REG_UPDATE_COUNT, 32'd0, label);
    align_feedback();
  endtask

  task automatic set_offset(int offset);
    reg_write(REG_FB_OFFSET, 32'(offset));
    fb_offset = offset;
  endtask

  task automatic start_capture(int command_bit);
    if (fb_left != 0) fail("feedback pulses still pending at a capture start");
    command(command_bit);
    capture_edge = address_edge;
    capture_core_edge = address_core_edge;
  endtask

  // Completed capture
  task automatic completed_capture(string label);
    fb_mode = FB_CONTINUOUS;
    start_capture(CMD_CAPTURE);
    wait_core(2 * (CAPTURE_SIZE + fb_offset));
    wait_idle(label, 200);
    fb_mode = FB_OFF;
    sticky_expect(3'b000, label);
    model_capture(REF, first_at(REF, capture_core_edge + ref_latency), CAPTURE_SIZE);
    model_capture(FB, first_at(FB, capture_core_edge + fb_latency) + fb_offset, CAPTURE_SIZE);
  endtask

  // CAPTURE, then exactly `pulses` feedback samples, then STOP. The STOP's address phase is
  // sampled `gap` fabric edges after the CAPTURE's, or as early as the bus allows with gap 0.
  task automatic stop_after(int pulses, int gap, string label, bit probe_busy = 0);
    logic [31:0] data;
    fb_mode = FB_COUNTED;
    start_capture(CMD_CAPTURE);
    fb_left = pulses;
    if (probe_busy) begin
      reg_read(REG_CAPTURE_REF + 16'(4 * 5), data, RESP_ERROR);
      reg_read(REG_CAPTURE_FB + 16'(4 * 5), data, RESP_ERROR);
    end
    if (pulses > 0) begin
      wait (fb_left == 0);
      wait_core(4);
    end
    fb_mode = FB_OFF;
    command(CMD_STOP, gap > 0 ? capture_edge + gap : -1);
    stop_edge = address_edge;
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("%s: STATUS %h after STOP, expected the block idle", label, data));
    sticky_expect(3'b100, label);
  endtask

  // Model of a stopped capture
  function automatic void model_stopped();
    int ref_first = first_at(REF, capture_core_edge + ref_latency);
    int ref_count = int'(stop_edge - capture_edge) + ref_shift;
    int fb_first = first_at(FB, capture_core_edge + fb_latency) + fb_offset;
    int fb_count = log_size(FB) - fb_first;
    if (ref_count > CAPTURE_SIZE) ref_count = CAPTURE_SIZE;
    if (fb_count < 0) fb_count = 0;
    if (fb_count > CAPTURE_SIZE) fb_count = CAPTURE_SIZE;
    model_capture(REF, ref_first, ref_count);
    model_capture(FB, fb_first, fb_count);
  endfunction

  task automatic stopped_capture(int pulses, int gap, string label);
    stop_after(pulses, gap, label);
    model_stopped();
    note($sformatf("%s: STOP %0d fabric cycles after CAPTURE, %0d reference and %0d feedback samples", label,
                   stop_edge - capture_edge, model_count[REF], model_count[FB]));
  endtask

  // The log entry that starts a window, among those after a command. Window words 0 to 3 must
  // match, with `offset` feedback samples skipped ahead of word 0.
  function automatic int find_start(int stream, longint command_core_edge, int window, int offset);
    for (int j = first_at(stream, command_core_edge + 1); j < log_size(stream); j++) begin
      bit same = 1;
      if (log_edge(stream, j) > command_core_edge + window) break;
      for (int k = 0; k < 4; k++)
        if (seen[stream][k] !== log_word(stream, j + offset + k)) same = 0;
      if (same) return j;
    end
    return -1;
  endfunction

  // A completed capture gives the first sample of each stream after the command. A stopped one
  // after it shows, where its samples give way to the completed capture's, how many reference
  // samples a STOP leaves for a given distance between the two commands. Both figures hold after
  // the core reset that follows, because the clocks keep their phase and the slot timer aligns
  // to the feedback again.
  task automatic calibrate();
    localparam int GAP = 40;
    localparam int PULSES = 16;
    int ref_first;
    int fb_first;
    int boundary;
    logic [31:0] old_ref [CAPTURE_SIZE];

    set_offset(0);
    fb_mode = FB_CONTINUOUS;
    start_capture(CMD_CAPTURE);
    wait_core(2 * CAPTURE_SIZE);
    wait_idle("calibration", 200);
    fb_mode = FB_OFF;
    sticky_expect(3'b000, "calibration");
    read_window(REF, 0, 3);
    read_window(FB, 0, 3);
    ref_first = find_start(REF, capture_core_edge, CAPTURE_START_WINDOW, 0);
    fb_first = find_start(FB, capture_core_edge, CAPTURE_START_WINDOW, 0);
    if (ref_first < 0 || fb_first < 0) begin
      fail($sformatf("calibration: CAPTURE_REF 0 (%08h) or CAPTURE_FB 0 (%08h) of a completed capture is no sample after CAPTURE",
                     seen[REF][0], seen[FB][0]));
      return;
    end
    ref_latency = log_edge(REF, ref_first) - capture_core_edge;
    fb_latency = log_edge(FB, fb_first) - capture_core_edge;
    model_capture(REF, ref_first, CAPTURE_SIZE);
    model_capture(FB, fb_first, CAPTURE_SIZE);
    for (int k = 0; k < CAPTURE_SIZE; k++) old_ref[k] = model_word[REF][k];

    stop_after(PULSES, GAP, "calibration");
    read_window(REF, 0, GAP + 16);
    ref_first = first_at(REF, capture_core_edge + ref_latency);
    boundary = 0;
    while (boundary <= GAP + 16 && seen[REF][boundary] === log_word(REF, ref_first + boundary)) boundary++;
    ref_shift = boundary - GAP;
    if (boundary < 1 || boundary > GAP + 16) fail($sformatf("calibration: no end of the stopped capture in CAPTURE_REF 0 to %0d", GAP + 16));
    for (int k = boundary; k <= GAP + 16; k++)
      if (seen[REF][k] !== old_ref[k])
        fail($sformatf("calibration: CAPTURE_REF %0d read %08h, expected %08h of the completed capture", k, seen[REF][k], old_ref[k]));
    model_stopped();
    read_window(FB, 0, PULSES + 8);
    void'(compare_window(FB, 0, PULSES + 8, "calibration"));
    note($sformatf("calibration: first samples %0d (reference) and %0d (feedback) core cycles after CAPTURE, STOP at %0d fabric cycles leaves %0d reference samples",
                   ref_latency, fb_latency, GAP, boundary));
    core_reset("calibration");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  initial begin
    wait (clocks_started);
    note($sformatf("run %s, core period %0.3f ns", test_name, core_period));
    case (test_name)
      "stopped_capture": run_stopped_capture();
      "feedback_absent": run_feedback_absent();
      "stop_count": run_stop_count();
      "completed_then_stopped": run_completed_then_stopped();
      "core_reset": run_core_reset();
      "update_after_stop": run_update_after_stop();
      "stopped_twice": run_stopped_twice();
      "pairing": run_pairing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

  // Core reset, CAPTURE, about 100 samples of each stream, STOP. Words 0 to 99 return the
  // samples and the rest read 0.
  task automatic run_stopped_capture();
    string label = "stopped capture";
    power_up(1);
    calibrate();
    stop_after(100, 120, label, 1);
    model_stopped();
    note($sformatf("%s: %0d reference and %0d feedback samples", label, model_count[REF], model_count[FB]));
    check_word(REF, 5, label);
    check_word(FB, 5, label);
    check_stopped(label);
  endtask

  // CAPTURE with no feedback at all and STOP after more than 1024 DAC samples. The reference
  // window is full and the feedback window reads 0.
  task automatic run_feedback_absent();
    string label = "feedback absent";
    logic [31:0] data;
    int ref_first;
    longint command_core_edge;
    power_up(0);
    start_capture(CMD_CAPTURE);
    command_core_edge = capture_core_edge;
    wait_core(2 * CAPTURE_SIZE + 200);
    reg_read(REG_STATUS, data);
    if (data[STATUS_CAPTURE_BUSY] !== 1'b1) fail($sformatf("%s: STATUS %h, expected the capture waiting for feedback", label, data));
    command(CMD_STOP);
    reg_read(REG_STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("%s: STATUS %h after STOP, expected the block idle", label, data));
    sticky_expect(3'b100, label);
    if (fb_word.size() != 0) fail($sformatf("%s: %0d feedback samples were sent", label, fb_word.size()));

    read_window(REF, 0, CAPTURE_SIZE - 1);
    read_window(FB, 0, CAPTURE_SIZE - 1);
    ref_first = find_start(REF, command_core_edge, CAPTURE_START_WINDOW, 0);
    model_capture(FB, 0, 0);
    if (ref_first < 0) begin
      int zeros = 0;
      for (int k = 0; k < CAPTURE_SIZE; k++) if (seen[REF][k] === 32'h0) zeros++;
      fail($sformatf("%s: CAPTURE_REF 0 read %08h, and words 0 to 3 match no DAC samples after CAPTURE", label, seen[REF][0]));
      fail($sformatf("%s: %0d of %0d CAPTURE_REF words read 0", label, zeros, CAPTURE_SIZE));
      void'(compare_window(FB, 0, CAPTURE_SIZE - 1, label));
      return;
    end
    note($sformatf("%s: reference window starts with the DAC sample of edge %0d, %0d core cycles after CAPTURE", label,
                   log_edge(REF, ref_first), log_edge(REF, ref_first) - command_core_edge));
    if (log_size(REF) - ref_first < CAPTURE_SIZE + 16) fail($sformatf("%s: fewer than 1040 DAC samples logged since the start", label));
    model_capture(REF, ref_first, CAPTURE_SIZE);
    void'(compare_window(REF, 0, CAPTURE_SIZE - 1, label));
    void'(compare_window(FB, 0, CAPTURE_SIZE - 1, label));
    if (reached(REF) == CAPTURE_SIZE && model_read(FB, 0) === 32'h0)
      note($sformatf("%s: all 1024 reference words are the DAC samples after the start, every feedback word reads 0", label));
  endtask

  // A capture stopped after +count=N feedback samples, and one stopped after N reference samples,
  // each after its own core reset. Words 0 to N - 1 read back and the rest read 0.
  // The feedback stream is counted at the port. The reference stream is placed by the STOP's
  // fabric edge, since the DAC sends one sample every other core cycle, and the earliest STOP
  // comes about ten samples after the start.
  task automatic run_stop_count();
    int count;
    string label;
    if (!$value$plusargs("count=%d", count)) count = 511;
    if (count < 0 || count > CAPTURE_SIZE - 1) begin
      fail($sformatf("count %0d is outside 0 to %0d", count, CAPTURE_SIZE - 1));
      return;
    end
    power_up(1);
    calibrate();

    label = $sformatf("feedback stopped at %0d", count);
    stopped_capture(count, 0, label);
    if (model_count[FB] != count) fail($sformatf("%s: the bench sent %0d", label, model_count[FB]));
    check_stopped(label);

    label = $sformatf("reference stopped at %0d", count);
    if (count - ref_shift < 16) begin
      note($sformatf("%s: can't be placed, the earliest STOP leaves %0d reference samples", label, model_count[REF]));
      return;
    end
    core_reset(label);
    stopped_capture(count / 2, count - ref_shift, label);
    if (model_count[REF] != count) fail($sformatf("%s: the STOP was placed for %0d", label, model_count[REF]));
    check_stopped(label);
  endtask

  // A completed capture, then a shorter stopped one. Words that the second reached are its own,
  // and the rest keep the completed capture's samples. Skipped feedback samples don't count.
  task automatic run_completed_then_stopped();
    localparam int OFFSET = 23;
    power_up(1);
    calibrate();
    set_offset(OFFSET);
    completed_capture("completed capture");
    check_windows("completed capture");
    stopped_capture(OFFSET + 300, 700 - ref_shift, "shorter stopped capture");
    check_stopped("shorter stopped capture");
  endtask

  // After a completed capture and a core reset every word reads 0 again, and a stopped capture
  // then shows exactly its own samples and 0 beyond them
  task automatic run_core_reset();
    power_up(1);
    calibrate();
    completed_capture("before the core reset");
    check_windows("before the core reset");
    core_reset("core reset");
    check_windows("after the core reset");
    stopped_capture(100, 120, "stopped after the core reset");
    check_word(REF, 5, "stopped after the core reset");
    check_word(FB, 5, "stopped after the core reset");
    check_stopped("stopped after the core reset");
  endtask

  // A stopped CAPTURE, then an UPDATE to completion, after which the windows hold the update's capture
  task automatic run_update_after_stop();
    localparam int OFFSET = 41;
    string label = "update";
    logic [31:0] data;
    int ref_first;
    int fb_first;
    longint command_core_edge;
    power_up(1);
    calibrate();
    stopped_capture(100, 120, "stopped capture");
    check_stopped("stopped capture");

    set_offset(OFFSET);
    fb_mode = FB_CONTINUOUS;
    start_capture(CMD_UPDATE);
    command_core_edge = capture_core_edge;
    wait_core(2 * (CAPTURE_SIZE + OFFSET) + 16_000);
    wait_idle(label, 2000);
    fb_mode = FB_OFF;
    reg_read(REG_STICKY, data);
    if (data[STICKY_UPDATE_DONE] !== 1'b1 || data[STICKY_UPDATE_STOPPED] !== 1'b0)
      fail($sformatf("%s: STICKY %h, expected bit 6 set and bit 8 clear", label, data));
    reg_write(REG_STICKY, 32'h0000_01C0);
    reg_expect(REG_UPDATE_COUNT, 32'd1, label);

    read_window(REF, 0, CAPTURE_SIZE - 1);
    read_window(FB, 0, CAPTURE_SIZE - 1);
    ref_first = find_start(REF, command_core_edge, UPDATE_START_WINDOW, 0);
    fb_first = find_start(FB, command_core_edge, UPDATE_START_WINDOW, OFFSET);
    if (ref_first < 0 || fb_first < 0) begin
      fail($sformatf("%s: CAPTURE_REF 0 (%08h) or CAPTURE_FB 0 (%08h) is not among the samples after UPDATE", label,
                     seen[REF][0], seen[FB][0]));
      return;
    end
    // both streams start in one cycle, as for CAPTURE
    if (log_edge(REF, ref_first) - log_edge(FB, fb_first) != ref_latency - fb_latency)
      fail($sformatf("%s: streams start at edges %0d (reference) and %0d (feedback), expected %0d apart", label,
                     log_edge(REF, ref_first), log_edge(FB, fb_first), ref_latency - fb_latency));
    note($sformatf("%s: capture starts %0d core cycles after UPDATE", label, log_edge(REF, ref_first) - command_core_edge));
    model_capture(REF, ref_first, CAPTURE_SIZE);
    model_capture(FB, fb_first + OFFSET, CAPTURE_SIZE);
    void'(compare_window(REF, 0, CAPTURE_SIZE - 1, label));
    void'(compare_window(FB, 0, CAPTURE_SIZE - 1, label));
    if (reached(REF) == CAPTURE_SIZE && reached(FB) == CAPTURE_SIZE)
      note($sformatf("%s: both windows hold the update's capture in full", label));
  endtask

  // Two stopped captures after a reset, the second shorter. Words that only the first reached keep
  // its samples, and words beyond the first's count read 0.
  task automatic run_stopped_twice();
    power_up(1);
    calibrate();
    stopped_capture(600, 700 - ref_shift, "first stopped capture");
    check_stopped("first stopped capture");
    stopped_capture(80, 100 - ref_shift, "second stopped capture");
    check_stopped("second stopped capture");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Pairing of the two streams

  localparam int PAIRED_WORDS [9] = '{0, 1, 2, 3, 31, 100, 511, 512, 1023};
  localparam int SHOWN_PAIRED = 2;

  localparam int KIND_CAPTURE = 0;
  localparam int KIND_UPDATE = 1;
  localparam int KIND_CONTINUOUS = 2;

  int taps = 0;
  int tries [3][2];

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CAPTURE: return "CAPTURE";
      KIND_UPDATE: return "UPDATE";
      default: return "CONTINUOUS";
    endcase
  endfunction

  // Slot phase of a core cycle from the DAC log: 1 for a dac_valid cycle, 0 for the cycle before
  // one, -1 for neither
  function automatic int slot_phase(longint cycle);
    int j = first_at(REF, cycle);
    if (j < log_size(REF) && log_edge(REF, j) == cycle) return 1;
    if (j < log_size(REF) && log_edge(REF, j) == cycle + 1) return 0;
    return -1;
  endfunction

  // A command written after the fabric edges moved by one core cycle, so that successive tries
  // put cycle W on alternate cycles of the slot. Edge 1 of the write timing follows A+1, two core
  // cycles after A, and W begins at edge 5.
  task automatic paired_command(int kind, int offset, output string label, output longint write_cycle);
    int phase;
    set_offset(offset);
    fabric_skips = 1;
    wait_core(4);
    case (kind)
      KIND_CAPTURE: command(CMD_CAPTURE);
      KIND_UPDATE: command(CMD_UPDATE);
      default: command(CMD_CONTINUOUS);
    endcase
    write_cycle = address_core_edge + 7;
    phase = slot_phase(write_cycle);
    if (phase < 0) begin
      fail($sformatf("%s at cycle %0d: no dac_valid in cycle W or W + 1", kind_name(kind), write_cycle));
      phase = 0;
    end
    tries[kind][phase]++;
    label = $sformatf("pairing, %s with W in a %s cycle, offset %0d", kind_name(kind),
                      phase == 1 ? string'("strobe") : string'("phase-0"), offset);
  endtask

  // STOP in the fit, which keeps the completed capture. `updates` is UPDATE_COUNT at that time.
  task automatic stop_in_fit(string label, int offset, int updates);
    logic [31:0] data;
    wait_core(2 * (CAPTURE_SIZE + offset) + 300);
    reg_read(REG_STATUS, data);
    if (data[STATUS_CAPTURE_BUSY] !== 1'b0 || data[STATUS_ENGINE_BUSY] !== 1'b1)
      fail($sformatf("%s: STATUS %h before STOP, expected the capture done and the fit running", label, data));
    reg_expect(REG_UPDATE_COUNT, 32'(updates), label);
    command(CMD_STOP);
    reg_read(REG_STATUS, data);
    if (data[2:0] !== 3'b000) fail($sformatf("%s: STATUS %h after STOP, expected the block idle", label, data));
    reg_read(REG_STICKY, data);
    if (data[STICKY_UPDATE_STOPPED] !== 1'b1 || data[STICKY_UPDATE_DONE] !== (updates > 0))
      fail($sformatf("%s: STICKY %h, expected bit 8 set and bit 6 %s", label, data, updates > 0 ? string'("set") : string'("clear")));
    reg_write(REG_STICKY, 32'h0000_01C0);
  endtask

  // CAPTURE_REF 0 is found by its data among the DAC samples after cycle `after`. CAPTURE_FB 0
  // must then be the feedback sample `offset` places after the first one whose fb_valid cycle
  // follows the DAC cycle of CAPTURE_REF 0.
  task automatic check_pairing(string label, longint after, int window, int offset, string origin = "");
    logic [31:0] data;
    int ref_first;
    int fb_first;
    longint ref_cycle;
    int wrong [2] = '{0, 0};

    foreach (PAIRED_WORDS[i]) begin
      reg_read(REG_CAPTURE_REF + 16'(4 * PAIRED_WORDS[i]), data);
      seen[REF][PAIRED_WORDS[i]] = data;
      reg_read(REG_CAPTURE_FB + 16'(4 * PAIRED_WORDS[i]), data);
      seen[FB][PAIRED_WORDS[i]] = data;
    end

    ref_first = find_start(REF, after, window, 0);
    if (ref_first < 0) begin
      fail($sformatf("%s: CAPTURE_REF 0 to 3 (%08h %08h %08h %08h) are no DAC samples of cycles %0d to %0d", label,
                     seen[REF][0], seen[REF][1], seen[REF][2], seen[REF][3], after + 1, after + window));
      return;
    end
    ref_cycle = log_edge(REF, ref_first);
    fb_first = first_at(FB, ref_cycle + 2) + offset;

    for (int stream = REF; stream <= FB; stream++) begin
      foreach (PAIRED_WORDS[i]) begin
        int k = PAIRED_WORDS[i];
        logic [31:0] expected = log_word(stream, (stream == REF ? ref_first : fb_first) + k);
        if (seen[stream][k] !== expected) begin
          if (wrong[stream] < SHOWN_PAIRED)
            fail($sformatf("%s: %s %0d read %08h, expected %08h", label, window_name(stream), k, seen[stream][k], expected));
          wrong[stream]++;
        end
      end
      if (wrong[stream] > SHOWN_PAIRED)
        fail($sformatf("%s: %0d of the %0d %s words checked are wrong", label, wrong[stream], $size(PAIRED_WORDS),
                       window_name(stream)));
    end

    // where the feedback window really starts
    if (seen[FB][0] !== log_word(FB, fb_first)) begin
      for (int j = first_at(FB, ref_cycle - 64); j < log_size(FB) && log_edge(FB, j) < ref_cycle + 2 * offset + 64; j++)
        if (fb_word[j] === seen[FB][0]) begin
          fail($sformatf("%s: CAPTURE_FB 0 is the feedback of cycle %0d, expected that of cycle %0d (CAPTURE_REF 0 left in cycle %0d)",
                         label, log_edge(FB, j) - 1, log_edge(FB, fb_first) - 1, ref_cycle));
          break;
        end
    end

    if (wrong[REF] + wrong[FB] == 0) begin
      string relative = origin == "" ? "" : $sformatf(" (%s + %0d)", origin, ref_cycle - after);
      note($sformatf("%s: CAPTURE_REF 0 left in cycle %0d%s, CAPTURE_FB 0 is the feedback of cycle %0d, the %0d words checked as paired",
                     label, ref_cycle, relative, log_edge(FB, fb_first) - 1, $size(PAIRED_WORDS)));
    end
  endtask

  // Captures with the feedback valid in the phase-0 cycle before every strobe, started by
  // CAPTURE, UPDATE and CONTINUOUS with W on both cycles of the slot, and the second capture of a
  // CONTINUOUS run. The step is 0, so the updates leave the coefficients and the DAC samples alone.
  task automatic run_pairing();
    localparam int CAPTURE_OFFSETS [6] = '{0, 0, 3, 3, 40, 40};
    localparam int UPDATE_OFFSET = 7;
    localparam int CONTINUOUS_OFFSET = 0;
    localparam int LATER_OFFSET = 40;
    logic [31:0] data;
    string label;
    longint write_cycle;
    longint previous;
    int polls;

    power_up(1);
    reg_read(REG_ID, data);
    taps = int'(data[7:0]);
    reg_write(REG_STEP, 32'h0);
    fb_serial_data = 1;
    fb_mode = FB_CONTINUOUS;
    wait_core(16);

    foreach (CAPTURE_OFFSETS[i]) begin
      paired_command(KIND_CAPTURE, CAPTURE_OFFSETS[i], label, write_cycle);
      wait_core(2 * (CAPTURE_SIZE + CAPTURE_OFFSETS[i]));
      wait_idle(label, 200);
      sticky_expect(3'b000, label);
      check_pairing(label, write_cycle, CAPTURE_START_WINDOW, CAPTURE_OFFSETS[i], "W");
    end

    repeat (2) begin
      paired_command(KIND_UPDATE, UPDATE_OFFSET, label, write_cycle);
      stop_in_fit(label, UPDATE_OFFSET, 0);
      check_pairing(label, write_cycle, UPDATE_START_WINDOW, UPDATE_OFFSET, "W");
    end

    repeat (2) begin
      paired_command(KIND_CONTINUOUS, CONTINUOUS_OFFSET, label, write_cycle);
      label = {label, ", first capture"};
      stop_in_fit(label, CONTINUOUS_OFFSET, 0);
      check_pairing(label, write_cycle, UPDATE_START_WINDOW, CONTINUOUS_OFFSET, "W");
    end

    // The second capture starts after the first swap, which UPDATE_COUNT shows
    set_offset(LATER_OFFSET);
    command(CMD_CONTINUOUS);
    label = $sformatf("pairing, CONTINUOUS, second capture, offset %0d", LATER_OFFSET);
    wait_core(2 * (CAPTURE_SIZE + LATER_OFFSET) + 6 * taps * CAPTURE_SIZE);
    polls = 0;
    do begin
      previous = address_core_edge;
      reg_read(REG_UPDATE_COUNT, data);
      polls++;
    end while (data !== 32'd1 && polls < 2000);
    if (data !== 32'd1) begin
      fail($sformatf("%s: UPDATE_COUNT %h after %0d polls, expected 1", label, data, polls));
      return;
    end
    note($sformatf("%s: first swap between cycles %0d and %0d", label, previous, address_core_edge));
    reg_read(REG_STATUS, data);
    if (data[STATUS_CONTINUOUS] !== 1'b1) fail($sformatf("%s: STATUS %h, expected CONTINUOUS in force", label, data));
    stop_in_fit(label, LATER_OFFSET, 1);
    check_pairing(label, previous - 2 * UPDATE_START_WINDOW, 4 * UPDATE_START_WINDOW, LATER_OFFSET);

    for (int kind = KIND_CAPTURE; kind <= KIND_CONTINUOUS; kind++) begin
      note($sformatf("pairing: %s tries with W in a strobe cycle %0d, in a phase-0 cycle %0d",
                     kind_name(kind), tries[kind][1], tries[kind][0]));
      if (tries[kind][1] == 0 || tries[kind][0] == 0)
        fail($sformatf("pairing: %s tries put W on one cycle of the slot only", kind_name(kind)));
    end
    fb_mode = FB_OFF;
  endtask

endmodule
