// Bit-exact reference model of the Helenium-DPD core
`timescale 1ns/1ps
package dpd_model_pkg;

  // Register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0004;
  localparam logic [15:0] REG_COMMAND       = 16'h0008;
  localparam logic [15:0] REG_STICKY        = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] REG_UPDATE_COUNT  = 16'h0014;
  localparam logic [15:0] REG_TERM_FLAGS    = 16'h0018;
  localparam logic [15:0] REG_CH0_DELAY     = 16'h0020;
  localparam logic [15:0] REG_CH1_DELAY     = 16'h0024;
  localparam logic [15:0] REG_CH0_FREQUENCY = 16'h0028;
  localparam logic [15:0] REG_CH1_FREQUENCY = 16'h002C;
  localparam logic [15:0] REG_FB_OFFSET     = 16'h0030;
  localparam logic [15:0] REG_FB_GAIN       = 16'h0034;
  localparam logic [15:0] REG_STEP          = 16'h0038;
  localparam logic [15:0] REG_POWER_FLOOR   = 16'h003C;
  localparam logic [15:0] REG_COEF          = 16'h0100;
  localparam logic [15:0] REG_TABLE         = 16'h1000;
  localparam logic [15:0] REG_CAPTURE_REF   = 16'h2000;
  localparam logic [15:0] REG_CAPTURE_FB    = 16'h3000;

  // ID: 0x4844, the design revision, the tap count
  localparam logic [31:0] ID_UPPER = 32'h4844_0000;
  localparam int FIRST_REVISION = 1;
  localparam int LAST_REVISION = 5;

  // Command bits
  localparam int CMD_UPDATE     = 0;
  localparam int CMD_CONTINUOUS = 1;
  localparam int CMD_STOP       = 2;
  localparam int CMD_INITIALIZE = 3;
  localparam int CMD_REBUILD    = 4;
  localparam int CMD_CAPTURE    = 5;

  // Status bits
  localparam int STATUS_CAPTURE_BUSY = 0;
  localparam int STATUS_ENGINE_BUSY  = 1;
  localparam int STATUS_CONTINUOUS   = 2;
  localparam int STATUS_TABLES_READY = 3;
  localparam int STATUS_ACTIVE_COPY  = 4;

  // Sticky bits
  localparam int STICKY_CH0_UNDERFLOW  = 0;
  localparam int STICKY_CH0_OVERFLOW   = 1;
  localparam int STICKY_CH1_UNDERFLOW  = 2;
  localparam int STICKY_CH1_OVERFLOW   = 3;
  localparam int STICKY_COMBINER_SAT   = 4;
  localparam int STICKY_OUTPUT_SAT     = 5;
  localparam int STICKY_UPDATE_DONE    = 6;
  localparam int STICKY_LOW_POWER      = 7;
  localparam int STICKY_UPDATE_STOPPED = 8;
  localparam int STICKY_BITS           = 9;

  // Reset values
  localparam logic [31:0] RESET_FB_GAIN     = 32'h4000_0000;
  localparam logic [31:0] RESET_STEP        = 32'h0000_0800;
  localparam logic [31:0] RESET_POWER_FLOOR = 32'h0000_0001;
  localparam longint      MAX_FREQUENCY     = 64'sd1717986918;

  localparam int MAX_TAPS     = 4;
  localparam int MAX_TERMS    = 3 * MAX_TAPS;
  localparam int CAPTURE_SIZE = 1024;
  localparam int IDENTITY_GAIN = 11585;

  // Interpolator prototype
  localparam int INTERP_H [32] = '{
    -71, -188, -360, -551, -691, -673, -374, 326, 1506, 3181, 5279, 7637, 9989, 12138, 13765, 14623,
    14623, 13765, 12138, 9989, 7637, 5279, 3181, 1506, 326, -374, -673, -691, -551, -360, -188, -71};

  // Internal model faults, counted into the verdict
  int model_errors = 0;

  function automatic void model_fail(string message);
    $display("BENCH FAIL model: %s", message);
    model_errors++;
  endfunction

  // Arithmetic
  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic bit clips(longint value, int bits);
    return saturate(value, bits) != value;
  endfunction

  function automatic longint sext(logic [63:0] value, int bits);
    logic [63:0] shifted = value << (64 - bits);
    return $signed(shifted) >>> (64 - bits);
  endfunction

  function automatic longint min_long(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint abs_long(longint a);
    return a < 0 ? -a : a;
  endfunction

  // NCO quarter table, half-sample offset so no entry is zero
  function automatic int nco_quarter(int k);
    real pi = 3.14159265358979323846;
    real value = 32767.0 * $sin(2.0 * pi * (k + 0.5) / 512.0);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int nco_sine(logic [31:0] acc);
    int quadrant = int'(acc[31:30]);
    int index = int'(acc[29:23]);
    case (quadrant)
      0: return nco_quarter(index);
      1: return nco_quarter(127 - index);
      2: return -nco_quarter(index);
      default: return -nco_quarter(127 - index);
    endcase
  endfunction

  function automatic int nco_cosine(logic [31:0] acc);
    logic [31:0] shifted = acc + 32'h4000_0000;
    return nco_sine(shifted);
  endfunction

  // Interpolator output for phase p of input n; x holds x[n], x[n-1], x[n-2], x[n-3]
  function automatic int interp_phase(int p, int x0, int x1, int x2, int x3);
    longint sum;
    sum = longint'(INTERP_H[p]) * x0 + longint'(INTERP_H[8 + p]) * x1
        + longint'(INTERP_H[16 + p]) * x2 + longint'(INTERP_H[24 + p]) * x3;
    return int'(saturate((sum + 512) >>> 10, 16));
  endfunction

  function automatic void mix(int xi, int xq, logic [31:0] acc, output int yi, output int yq);
    longint c = nco_cosine(acc);
    longint s = nco_sine(acc);
    yi = int'(saturate((longint'(xi) * c - longint'(xq) * s + (64'sd1 <<< 14)) >>> 15, 16));
    yq = int'(saturate((longint'(xi) * s + longint'(xq) * c + (64'sd1 <<< 14)) >>> 15, 16));
  endfunction

  // Coefficient set and gain tables
  class coef_set;
    int re [MAX_TERMS];
    int im [MAX_TERMS];

    function new();
      set_identity();
    endfunction

    function void set_identity();
      foreach (re[t]) begin
        re[t] = 0;
        im[t] = 0;
      end
      re[0] = 16384;
    endfunction

    function coef_set copy();
      coef_set result = new();
      result.re = re;
      result.im = im;
      return result;
    endfunction
  endclass

  class table_set;
    int taps;
    logic [63:0] word [MAX_TAPS][32];

    function new(int taps_count);
      taps = taps_count;
      foreach (word[m, e]) word[m][e] = '0;
      for (int e = 0; e < 32; e++) word[0][e] = {16'(IDENTITY_GAIN), 48'd0};
    endfunction
  endclass

  function automatic bit tables_equal(table_set a, table_set b);
    if (a == b) return 1;
    if (a == null || b == null) return 0;
    for (int m = 0; m < MAX_TAPS; m++)
      for (int e = 0; e < 32; e++)
        if (a.word[m][e] !== b.word[m][e]) return 0;
    return 1;
  endfunction

  // Precorrector for one sample; x_i[m], x_q[m] hold x(n-m)
  function automatic void precorrect(table_set tables, int taps, int x_i [MAX_TAPS], int x_q [MAX_TAPS],
                                     output int dac_i, output int dac_q, output bit clipped);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int m = 0; m < taps; m++) begin
      longint power = longint'(x_i[m]) * x_i[m] + longint'(x_q[m]) * x_q[m];
      longint clamped = min_long(power, (64'sd1 <<< 30) - 1);
      int entry = int'(clamped >>> 25);
      longint frac = clamped & ((64'sd1 <<< 25) - 1);
      logic [63:0] word = tables.word[m][entry];
      longint big_i = sext(64'(word[63:48]), 16);
      longint big_q = sext(64'(word[47:32]), 16);
      longint slope_i = sext(64'(word[31:16]), 16);
      longint slope_q = sext(64'(word[15:0]), 16);
      longint g_i = saturate(big_i + ((slope_i * frac) >>> 25), 16);
      longint g_q = saturate(big_q + ((slope_q * frac) >>> 25), 16);
      sum_i += g_i * x_i[m] - g_q * x_q[m];
      sum_q += g_i * x_q[m] + g_q * x_i[m];
    end
    begin
      longint round_i = (sum_i + (64'sd1 <<< 15)) >>> 16;
      longint round_q = (sum_q + (64'sd1 <<< 15)) >>> 16;
      clipped = clips(round_i, 14) || clips(round_q, 14);
      dac_i = int'(saturate(round_i, 14));
      dac_q = int'(saturate(round_q, 14));
    end
  endfunction

  // Adaptation fit over one capture, then the coefficient update
  class fit_result;
    longint grad_re [MAX_TERMS];
    longint grad_im [MAX_TERMS];
    longint power [MAX_TERMS];
    coef_set coef;
    logic [11:0] term_flags;
  endclass

  // Kept as class methods so that each is compiled once, not at every call
  class dpd_reference;
    static function table_set rebuild_tables(coef_set coef, int taps);
      table_set result = new(taps);
      for (int m = 0; m < taps; m++) begin
        longint gain_i [33];
        longint gain_q [33];
        for (int e = 0; e <= 32; e++) begin
          longint x_i = 4096 * longint'(coef.re[3 * m]) + 64 * e * longint'(coef.re[3 * m + 1])
                      + e * e * longint'(coef.re[3 * m + 2]);
          longint x_q = 4096 * longint'(coef.im[3 * m]) + 64 * e * longint'(coef.im[3 * m + 1])
                      + e * e * longint'(coef.im[3 * m + 2]);
          gain_i[e] = saturate((x_i * 23170 + (64'sd1 <<< 26)) >>> 27, 16);
          gain_q[e] = saturate((x_q * 23170 + (64'sd1 <<< 26)) >>> 27, 16);
        end
        for (int e = 0; e < 32; e++) begin
          longint slope_i = saturate(gain_i[e + 1] - gain_i[e], 16);
          longint slope_q = saturate(gain_q[e + 1] - gain_q[e], 16);
          result.word[m][e] = {16'(gain_i[e]), 16'(gain_q[e]), 16'(slope_i), 16'(slope_q)};
        end
      end
      return result;
    endfunction

    static function fit_result adapt_update(coef_set start, int taps,
                                               int ref_i [CAPTURE_SIZE], int ref_q [CAPTURE_SIZE],
                                               int fb_i [CAPTURE_SIZE], int fb_q [CAPTURE_SIZE],
                                               logic [31:0] fb_gain, logic [15:0] step, logic [31:0] power_floor);
      fit_result result = new();
      longint gain_i = sext(64'(fb_gain[31:16]), 16);
      longint gain_q = sext(64'(fb_gain[15:0]), 16);
      longint phi_i [3][CAPTURE_SIZE];
      longint phi_q [3][CAPTURE_SIZE];
      int terms = 3 * taps;

      // Basis
      for (int n = 0; n < CAPTURE_SIZE; n++) begin
        longint y_i = saturate((fb_i[n] * gain_i - fb_q[n] * gain_q + 2048) >>> 12, 16);
        longint y_q = saturate((fb_i[n] * gain_q + fb_q[n] * gain_i + 2048) >>> 12, 16);
        longint rho = min_long((y_i * y_i + y_q * y_q) >> 13, 65535);
        longint rho2 = min_long((rho * rho + 4096) >> 13, 65535);
        phi_i[0][n] = y_i;
        phi_q[0][n] = y_q;
        phi_i[1][n] = saturate((y_i * rho + 4096) >>> 13, 16);
        phi_q[1][n] = saturate((y_q * rho + 4096) >>> 13, 16);
        phi_i[2][n] = saturate((y_i * rho2 + 4096) >>> 13, 16);
        phi_q[2][n] = saturate((y_q * rho2 + 4096) >>> 13, 16);
      end

      for (int t = 0; t < MAX_TERMS; t++) begin
        result.grad_re[t] = 0;
        result.grad_im[t] = 0;
        result.power[t] = 0;
      end

      // Powers
      for (int t = 0; t < terms; t++) begin
        int m = t / 3;
        int o = t % 3;
        for (int j = 0; j <= CAPTURE_SIZE - 1 - m; j++)
          result.power[t] += phi_i[o][j] * phi_i[o][j] + phi_q[o][j] * phi_q[o][j];
      end

      // Estimate, error and gradient
      for (int n = 0; n < CAPTURE_SIZE; n++) begin
        longint est_i = 0;
        longint est_q = 0;
        longint e_i, e_q;
        for (int t = 0; t < terms; t++) begin
          int m = t / 3;
          int o = t % 3;
          longint p_i = (n - m >= 0) ? phi_i[o][n - m] : 0;
          longint p_q = (n - m >= 0) ? phi_q[o][n - m] : 0;
          est_i += longint'(start.re[t]) * p_i - longint'(start.im[t]) * p_q;
          est_q += longint'(start.re[t]) * p_q + longint'(start.im[t]) * p_i;
        end
        e_i = saturate(((longint'(ref_i[n]) <<< 14) - est_i + (64'sd1 <<< 13)) >>> 14, 16);
        e_q = saturate(((longint'(ref_q[n]) <<< 14) - est_q + (64'sd1 <<< 13)) >>> 14, 16);
        for (int t = 0; t < terms; t++) begin
          int m = t / 3;
          int o = t % 3;
          longint p_i = (n - m >= 0) ? phi_i[o][n - m] : 0;
          longint p_q = (n - m >= 0) ? phi_q[o][n - m] : 0;
          result.grad_re[t] += e_i * p_i + e_q * p_q;
          result.grad_im[t] += e_q * p_i - e_i * p_q;
        end
      end

      // Coefficient update
      result.coef = start.copy();
      result.term_flags = '0;
      for (int t = 0; t < terms; t++) begin
        longint pw = result.power[t];
        if (pw == 0 || (pw >> 10) < longint'({32'd0, power_floor})) begin
          result.term_flags[t] = 1'b1;
        end else begin
          longint grads [2];
          grads[0] = result.grad_re[t];
          grads[1] = result.grad_im[t];
          for (int c = 0; c < 2; c++) begin
            longint q = min_long((longint'({48'd0, step}) * abs_long(grads[c])) / (4 * pw), (64'sd1 <<< 17) - 1);
            longint old = (c == 0) ? result.coef.re[t] : result.coef.im[t];
            longint delta = grads[c] > 0 ? q : (grads[c] < 0 ? -q : 0);
            longint updated = saturate(old + delta, 18);
            if (c == 0) result.coef.re[t] = int'(updated);
            else result.coef.im[t] = int'(updated);
          end
        end
      end
      return result;
    endfunction
  endclass

  function automatic table_set rebuild_tables(coef_set coef, int taps);
    return dpd_reference::rebuild_tables(coef, taps);
  endfunction

  function automatic fit_result adapt_update(coef_set start, int taps,
                                             int ref_i [CAPTURE_SIZE], int ref_q [CAPTURE_SIZE],
                                             int fb_i [CAPTURE_SIZE], int fb_q [CAPTURE_SIZE],
                                             logic [31:0] fb_gain, logic [15:0] step, logic [31:0] power_floor);
    return dpd_reference::adapt_update(start, taps, ref_i, ref_q, fb_i, fb_q, fb_gain, step, power_floor);
  endfunction

  // Cycle-level model of one channel: port register, elastic buffer and delay line
  class chan_model;
    bit port_valid;
    logic [23:0] port_data;
    logic [23:0] fifo [$];
    bit primed;
    int debt;
    logic [23:0] memory [512];
    int written;
    int count;
    int delay;
    int stream_index;
    int output_i [$];
    int output_q [$];
    int output_base;
    longint hash;

    function new();
      reset();
    endfunction

    function void reset();
      port_valid = 0;
      port_data = '0;
      fifo.delete();
      primed = 0;
      debt = 0;
      foreach (memory[k]) memory[k] = '0;
      written = 0;
      count = 0;
      delay = 0;
      stream_index = 0;
      output_i.delete();
      output_q.delete();
      output_base = 0;
      hash = 0;
    endfunction

    function chan_model copy();
      chan_model result = new();
      result.port_valid = port_valid;
      result.port_data = port_data;
      result.fifo = fifo;
      result.primed = primed;
      result.debt = debt;
      result.memory = memory;
      result.written = written;
      result.count = count;
      result.delay = delay;
      result.stream_index = stream_index;
      result.output_i = output_i;
      result.output_q = output_q;
      result.output_base = output_base;
      result.hash = hash;
      return result;
    endfunction

    // One core cycle; in_* is what the port presents in this cycle
    function void cycle(bit input_strobe, bit in_valid, logic [11:0] in_i, logic [11:0] in_q,
                        output bit underflow, output bit overflow);
      int level = fifo.size();
      logic [23:0] sample = '0;
      int pops = 0;
      underflow = 0;
      overflow = 0;

      if (input_strobe) begin
        if (!primed) begin
          if (level >= 2) begin
            primed = 1;
            pops = 1;
            sample = fifo[0];
          end
        end else if (level == 0) begin
          underflow = 1;
          if (debt < 15) debt++;
        end else if (debt > 0 && level >= 2) begin
          pops = 2;
          sample = fifo[1];
          debt--;
        end else begin
          pops = 1;
          sample = fifo[0];
        end
        stream_push(sample);
      end

      for (int k = 0; k < pops; k++) fifo.delete(0);
      if (port_valid) begin
        if (level == 4) overflow = 1;
        else fifo.push_back(port_data);
      end
      port_valid = in_valid;
      port_data = {in_i, in_q};
    endfunction

    function void stream_push(logic [23:0] sample);
      logic [23:0] delayed;
      if (delay == 0) delayed = sample;
      else if (delay <= count) delayed = memory[(stream_index - delay) & 511];
      else delayed = '0;
      memory[stream_index & 511] = sample;
      if (count < 512) count++;
      stream_index++;
      output_i.push_back(int'(sext(64'(delayed[23:12]), 12)));
      output_q.push_back(int'(sext(64'(delayed[11:0]), 12)));
      hash = hash * 1000003 + delayed;
      while (output_i.size() > 16) begin
        void'(output_i.pop_front());
        void'(output_q.pop_front());
        output_base++;
      end
    endfunction

    // Delay-line output o[n], zero before the first
    function void delayed_sample(int n, output int value_i, output int value_q);
      value_i = 0;
      value_q = 0;
      if (n < 0) return;
      if (n < output_base || n >= output_base + output_i.size()) begin
        model_fail($sformatf("delay output %0d not held (base %0d size %0d)", n, output_base, output_i.size()));
        return;
      end
      value_i = output_i[n - output_base];
      value_q = output_q[n - output_base];
    endfunction
  endclass

  // Slot timer: phase, slot index and the feedback slip
  class slot_model;
    bit phase;
    bit hold;
    int slot_index;
    int strobes;

    function new();
      reset();
    endfunction

    function void reset();
      phase = 0;
      hold = 0;
      slot_index = 0;
      strobes = 0;
    endfunction

    function void copy_from(slot_model other);
      phase = other.phase;
      hold = other.hold;
      slot_index = other.slot_index;
      strobes = other.strobes;
    endfunction

    function void cycle(bit fb_seen, output bit sample_strobe, output bit input_strobe, output bit slip);
      sample_strobe = phase;
      input_strobe = phase && slot_index == 7;
      slip = 0;
      if (phase) begin
        if (fb_seen) begin
          hold = 1;
          slip = 1;
        end
        phase = 0;
        slot_index = (slot_index + 1) % 8;
        strobes++;
      end else if (hold) begin
        hold = 0;
      end else begin
        phase = 1;
      end
    endfunction
  endclass

  // One hypothesis of the whole core datapath, stepped once per core cycle
  class core_model;
    int taps;
    int first_slot;          // slot that carries interpolator phase 0 of input 0
    int dac_latency;         // cycles from a sample strobe to its DAC register

    slot_model timer;
    chan_model chan [2];
    logic [31:0] frequency [2];
    logic [31:0] acc [2];
    int cycle_count;

    // slots in flight towards the DAC
    int flight_slot [$];
    int flight_due [$];
    logic [31:0] flight_acc0 [$];
    logic [31:0] flight_acc1 [$];

    // precorrector state
    int history_i [MAX_TAPS];
    int history_q [MAX_TAPS];
    table_set active;
    table_set pending;
    bit pending_known;
    bit pending_unknown;
    bit switched_unknown;
    int deferred_x_i [$][MAX_TAPS];
    int deferred_x_q [$][MAX_TAPS];
    int deferred_dac_i [$];
    int deferred_dac_q [$];

    // event history for sticky checks
    int combiner_sat_cycle;
    int output_sat_cycle;
    int underflow_cycle [2];
    int overflow_cycle [2];
    int combiner_sat_count;
    int output_sat_count;

    // expected outputs of the last cycle
    bit expect_valid;
    int expect_i;
    int expect_q;
    int expect_slot;
    int expect_comb_i;
    int expect_comb_q;
    longint signature_value;
    bit write_applied;
    int write_offset_lo;
    int write_offset_hi;

    function new(int taps_count, int first_slot_value, int dac_latency_value);
      taps = taps_count;
      first_slot = first_slot_value;
      dac_latency = dac_latency_value;
      timer = new();
      chan[0] = new();
      chan[1] = new();
      reset();
    endfunction

    function void reset();
      timer.reset();
      chan[0].reset();
      chan[1].reset();
      frequency[0] = '0;
      frequency[1] = '0;
      acc[0] = '0;
      acc[1] = '0;
      cycle_count = 0;
      flight_slot.delete();
      flight_due.delete();
      flight_acc0.delete();
      flight_acc1.delete();
      foreach (history_i[m]) begin
        history_i[m] = 0;
        history_q[m] = 0;
      end
      active = new(taps);
      pending = null;
      pending_known = 0;
      pending_unknown = 0;
      switched_unknown = 0;
      deferred_x_i.delete();
      deferred_x_q.delete();
      deferred_dac_i.delete();
      deferred_dac_q.delete();
      combiner_sat_cycle = -1000000;
      output_sat_cycle = -1000000;
      underflow_cycle[0] = -1000000;
      underflow_cycle[1] = -1000000;
      overflow_cycle[0] = -1000000;
      overflow_cycle[1] = -1000000;
      combiner_sat_count = 0;
      output_sat_count = 0;
      expect_valid = 0;
      expect_i = 0;
      expect_q = 0;
      signature_value = 0;
      write_applied = 0;
      write_offset_lo = 0;
      write_offset_hi = 0;
    endfunction

    function core_model copy();
      core_model result = new(taps, first_slot, dac_latency);
      result.timer.copy_from(timer);
      result.chan[0] = chan[0].copy();
      result.chan[1] = chan[1].copy();
      result.frequency = frequency;
      result.acc = acc;
      result.cycle_count = cycle_count;
      result.flight_slot = flight_slot;
      result.flight_due = flight_due;
      result.flight_acc0 = flight_acc0;
      result.flight_acc1 = flight_acc1;
      result.history_i = history_i;
      result.history_q = history_q;
      result.active = active;
      result.pending = pending;
      result.pending_known = pending_known;
      result.pending_unknown = pending_unknown;
      result.switched_unknown = switched_unknown;
      result.deferred_x_i = deferred_x_i;
      result.deferred_x_q = deferred_x_q;
      result.deferred_dac_i = deferred_dac_i;
      result.deferred_dac_q = deferred_dac_q;
      result.combiner_sat_cycle = combiner_sat_cycle;
      result.output_sat_cycle = output_sat_cycle;
      result.underflow_cycle = underflow_cycle;
      result.overflow_cycle = overflow_cycle;
      result.combiner_sat_count = combiner_sat_count;
      result.output_sat_count = output_sat_count;
      result.signature_value = signature_value;
      result.write_applied = write_applied;
      result.write_offset_lo = write_offset_lo;
      result.write_offset_hi = write_offset_hi;
      return result;
    endfunction

    // Datapath register write, effective from the next cycle
    function void write_register(logic [15:0] address, logic [31:0] data);
      case (address)
        REG_CH0_DELAY: chan[0].delay = int'(data[8:0]);
        REG_CH1_DELAY: chan[1].delay = int'(data[8:0]);
        REG_CH0_FREQUENCY: frequency[0] = data;
        REG_CH1_FREQUENCY: frequency[1] = data;
        default: ;
      endcase
    endfunction

    function longint signature();
      longint value = signature_value;
      value = value * 31 + frequency[0];
      value = value * 31 + frequency[1];
      value = value * 31 + acc[0];
      value = value * 31 + acc[1];
      value = value * 31 + chan[0].delay;
      value = value * 31 + chan[1].delay;
      value = value * 31 + chan[0].hash;
      value = value * 31 + chan[1].hash;
      return value;
    endfunction

    // Combiner output for slot j (interpolator, mixer, sum)
    function void combiner_output(int slot, logic [31:0] acc0, logic [31:0] acc1,
                                  output int out_i, output int out_q, output bit clipped);
      int k = slot - first_slot;
      int mixed_i [2];
      int mixed_q [2];
      longint sum_i, sum_q;
      for (int ch = 0; ch < 2; ch++) begin
        int interp_i = 0;
        int interp_q = 0;
        if (k >= 0) begin
          int n = k / 8;
          int p = k % 8;
          int xi [4];
          int xq [4];
          for (int d = 0; d < 4; d++) chan[ch].delayed_sample(n - d, xi[d], xq[d]);
          interp_i = interp_phase(p, xi[0], xi[1], xi[2], xi[3]);
          interp_q = interp_phase(p, xq[0], xq[1], xq[2], xq[3]);
        end
        mix(interp_i, interp_q, ch == 0 ? acc0 : acc1, mixed_i[ch], mixed_q[ch]);
      end
      sum_i = longint'(mixed_i[0]) + mixed_i[1];
      sum_q = longint'(mixed_q[0]) + mixed_q[1];
      clipped = clips(sum_i, 16) || clips(sum_q, 16);
      out_i = int'(saturate(sum_i, 16));
      out_q = int'(saturate(sum_q, 16));
    endfunction

    // One core cycle: inputs as presented in this cycle
    function void cycle(bit fb_seen, bit valid0, logic [11:0] i0, logic [11:0] q0,
                        bit valid1, logic [11:0] i1, logic [11:0] q1);
      bit sample_strobe, input_strobe, slip;
      bit under [2];
      bit over [2];

      timer.cycle(fb_seen, sample_strobe, input_strobe, slip);
      chan[0].cycle(input_strobe, valid0, i0, q0, under[0], over[0]);
      chan[1].cycle(input_strobe, valid1, i1, q1, under[1], over[1]);
      for (int ch = 0; ch < 2; ch++) begin
        if (under[ch]) underflow_cycle[ch] = cycle_count;
        if (over[ch]) overflow_cycle[ch] = cycle_count;
      end

      if (sample_strobe) begin
        flight_slot.push_back(timer.strobes - 1);
        flight_due.push_back(cycle_count + dac_latency);
        flight_acc0.push_back(acc[0]);
        flight_acc1.push_back(acc[1]);
        signature_value = signature_value * 1000003 + acc[0] * 7 + acc[1];
        acc[0] += frequency[0];
        acc[1] += frequency[1];
      end

      // DAC register contents in this cycle
      expect_valid = 0;
      if (flight_due.size() > 0 && flight_due[0] == cycle_count) begin
        int comb_i, comb_q;
        bit comb_clip;
        expect_slot = flight_slot[0];
        combiner_output(flight_slot[0], flight_acc0[0], flight_acc1[0], comb_i, comb_q, comb_clip);
        void'(flight_slot.pop_front());
        void'(flight_due.pop_front());
        void'(flight_acc0.pop_front());
        void'(flight_acc1.pop_front());
        if (comb_clip) begin
          combiner_sat_cycle = cycle_count;
          combiner_sat_count++;
        end
        for (int m = MAX_TAPS - 1; m > 0; m--) begin
          history_i[m] = history_i[m - 1];
          history_q[m] = history_q[m - 1];
        end
        history_i[0] = comb_i;
        history_q[0] = comb_q;
        expect_comb_i = comb_i;
        expect_comb_q = comb_q;
        signature_value = signature_value * 1000003 + comb_i * 65537 + comb_q;
        expect_valid = 1;
        evaluate(active, expect_i, expect_q, comb_clip);
      end
      cycle_count++;
    endfunction

    function void evaluate(table_set tables, output int out_i, output int out_q, output bit clipped);
      precorrect(tables, taps, history_i, history_q, out_i, out_q, clipped);
    endfunction

    // Compare the DAC sample of this cycle; returns 1 when it matches this hypothesis
    function bit match_dac(int dac_i, int dac_q);
      int a_i, a_q, b_i, b_q;
      bit clip_a, clip_b;
      if (switched_unknown) begin
        deferred_x_i.push_back(history_i);
        deferred_x_q.push_back(history_q);
        deferred_dac_i.push_back(dac_i);
        deferred_dac_q.push_back(dac_q);
        return 1;
      end
      evaluate(active, a_i, a_q, clip_a);
      if (a_i == dac_i && a_q == dac_q) begin
        if (clip_a) output_sat_note();
        return 1;
      end
      if (pending_known) begin
        evaluate(pending, b_i, b_q, clip_b);
        if (b_i == dac_i && b_q == dac_q) begin
          active = pending;
          pending = null;
          pending_known = 0;
          if (clip_b) output_sat_note();
          return 1;
        end
      end
      if (pending_unknown) begin
        switched_unknown = 1;
        pending_unknown = 0;
        deferred_x_i.push_back(history_i);
        deferred_x_q.push_back(history_q);
        deferred_dac_i.push_back(dac_i);
        deferred_dac_q.push_back(dac_q);
        return 1;
      end
      return 0;
    endfunction

    function void output_sat_note();
      output_sat_cycle = cycle_count - 1;
      output_sat_count++;
    endfunction

    // Tables that a later swap will bring, known now
    function void expect_swap(table_set next);
      if (pending_known && !tables_equal(pending, next))
        model_fail("second swap announced before the first took effect");
      if (tables_equal(active, next)) return;
      pending = next;
      pending_known = 1;
    endfunction

    // Swap whose tables are computed later
    function void expect_unknown_swap();
      pending_unknown = 1;
    endfunction

    // Check the samples held since an unknown swap; returns the mismatch count
    function int resolve_swap(table_set next, output int checked);
      int errors = 0;
      checked = deferred_dac_i.size();
      if (!switched_unknown) begin
        pending_unknown = 0;
        expect_swap(next);
        return 0;
      end
      for (int k = 0; k < deferred_dac_i.size(); k++) begin
        int b_i, b_q;
        bit clip_b;
        precorrect(next, taps, deferred_x_i[k], deferred_x_q[k], b_i, b_q, clip_b);
        if (b_i != deferred_dac_i[k] || b_q != deferred_dac_q[k]) begin
          if (errors < 5)
            $display("model: deferred sample %0d: DAC %0d,%0d expected %0d,%0d", k,
                     deferred_dac_i[k], deferred_dac_q[k], b_i, b_q);
          errors++;
        end
      end
      deferred_x_i.delete();
      deferred_x_q.delete();
      deferred_dac_i.delete();
      deferred_dac_q.delete();
      if (switched_unknown) active = next;
      switched_unknown = 0;
      pending_unknown = 0;
      return errors;
    endfunction
  endclass

endpackage
