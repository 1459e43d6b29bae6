// Core-domain register file behind the AHB bridge. An access starts with a
// one-cycle access_start while the address, direction and write data are held
// stable by the fabric side. Registers and faults are answered in that cycle,
// while table and capture reads are forwarded to their units and answered when
// the unit acknowledges.
module dpd_regs #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  revision,

  input  logic        access_start,
  input  logic [15:2] access_address,
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,

  output logic [8:0]  chan0_delay,
  output logic [8:0]  chan1_delay,
  output logic [31:0] chan0_frequency,
  output logic [31:0] chan1_frequency,
  output logic [7:0]  fb_offset,
  output logic [31:0] fb_gain,
  output logic [15:0] step,
  output logic [31:0] power_floor,

  input  logic        chan0_underflow_event,
  input  logic        chan0_overflow_event,
  input  logic        chan1_underflow_event,
  input  logic        chan1_overflow_event,
  input  logic        combiner_saturation_event,
  input  logic        output_saturation_event,
  input  logic        update_done_event,
  input  logic        low_power_event,
  input  logic        stopped_event,

  input  logic        capture_busy,
  input  logic        engine_busy,
  input  logic        continuous,
  input  logic        tables_ready,
  input  logic        active_copy,
  input  logic [31:0] update_count,
  input  logic [11:0] term_flags,

  output logic        command_update,
  output logic        command_continuous,
  output logic        command_stop,
  output logic        command_initialize,
  output logic        command_rebuild,
  output logic        command_capture,

  output logic        coef_write,
  output logic [3:0]  coef_term,
  output logic        coef_part,
  output logic [17:0] coef_write_data,
  input  logic [17:0] coef_read_data,

  output logic        capture_request,
  output logic        capture_stream,
  output logic [9:0]  capture_index,
  input  logic        capture_ack,
  input  logic [31:0] capture_data,

  output logic        table_request,
  output logic [1:0]  table_tap,
  output logic [5:0]  table_address,
  input  logic        table_ack,
  input  logic [63:0] table_read_data,

  output logic        irq_level
);

  logic [31:0]                   identity;
  localparam logic signed [31:0] FREQUENCY_LIMIT = 32'sh6666_6666;

  localparam logic [3:0] REG_ID            = 4'h0;
  localparam logic [3:0] REG_STATUS        = 4'h1;
  localparam logic [3:0] REG_COMMAND       = 4'h2;
  localparam logic [3:0] REG_STICKY        = 4'h3;
  localparam logic [3:0] REG_IRQ_ENABLE    = 4'h4;
  localparam logic [3:0] REG_UPDATE_COUNT  = 4'h5;
  localparam logic [3:0] REG_TERM_FLAGS    = 4'h6;
  localparam logic [3:0] REG_CH0_DELAY     = 4'h8;
  localparam logic [3:0] REG_CH1_DELAY     = 4'h9;
  localparam logic [3:0] REG_CH0_FREQUENCY = 4'hA;
  localparam logic [3:0] REG_CH1_FREQUENCY = 4'hB;
  localparam logic [3:0] REG_FB_OFFSET     = 4'hC;
  localparam logic [3:0] REG_FB_GAIN       = 4'hD;
  localparam logic [3:0] REG_STEP          = 4'hE;
  localparam logic [3:0] REG_POWER_FLOOR   = 4'hF;

  logic [3:0]  register_index;
  logic        register_hit;
  logic        coef_hit;
  logic        table_hit;
  logic        capture_hit;
  logic        busy;
  logic        frequency_valid;
  logic [5:0]  command_bits;
  logic [4:0]  command_others;
  logic        command_many;
  logic        command_error;
  logic        command_write;
  logic        register_error;
  logic        window_read;
  logic        write_ok;
  logic [31:0] register_read_data;
  logic [8:0]  sticky;
  logic [8:0]  irq_enable;
  logic [8:0]  sticky_events;
  logic [8:0]  sticky_clear;

  // Address decode
  assign register_index = access_address[5:2];
  assign register_hit   = (access_address[15:6] == '0) & (register_index != 4'h7);
  assign coef_hit       = (access_address[15:7] == 9'h002) & (32'(access_address[6:3]) < 3 * TAPS);
  assign table_hit      = (access_address[15:11] == 5'b00010) & (32'(access_address[10:9]) < TAPS);
  assign capture_hit    = access_address[15:13] == 3'b001;

  assign busy = capture_busy | engine_busy;

  // Write checks
  assign frequency_valid = ($signed(access_write_data) <= FREQUENCY_LIMIT) &&
                           ($signed(access_write_data) >= -FREQUENCY_LIMIT);

  assign command_bits   = access_write_data[5:0];
  assign command_others = {command_bits[5:3], command_bits[1:0]};
  assign command_many   = (command_others & (command_others - 5'd1)) != '0;
  assign command_error  = ~command_bits[2] & (command_many | ((command_others != '0) & busy));

  assign identity = {16'h4844, revision, 8'(TAPS)};

  always_comb begin
    case (register_index)
      REG_ID, REG_STATUS, REG_UPDATE_COUNT, REG_TERM_FLAGS:
        register_error = access_write;
      REG_COMMAND:
        register_error = access_write & command_error;
      REG_CH0_FREQUENCY, REG_CH1_FREQUENCY:
        register_error = access_write & ~frequency_valid;
      default:
        register_error = 1'b0;
    endcase
  end

  always_comb begin
    if (register_hit) begin
      access_error = register_error;
    end else if (coef_hit) begin
      access_error = busy;
    end else if (table_hit || capture_hit) begin
      access_error = access_write | busy;
    end else begin
      access_error = 1'b1;
    end
  end

  assign write_ok    = access_start & access_write & ~access_error;
  assign window_read = ~access_error & (table_hit | capture_hit);

  // Completion
  assign access_done = (access_start & ~window_read) | (capture_request & capture_ack) |
                       (table_request & table_ack);

  // Read data
  always_comb begin
    case (register_index)
      REG_ID:            register_read_data = identity;
      REG_STATUS:        register_read_data = {27'b0, active_copy, tables_ready, continuous,
                                               engine_busy, capture_busy};
      REG_STICKY:        register_read_data = {23'b0, sticky};
      REG_IRQ_ENABLE:    register_read_data = {23'b0, irq_enable};
      REG_UPDATE_COUNT:  register_read_data = update_count;
      REG_TERM_FLAGS:    register_read_data = {20'b0, term_flags};
      REG_CH0_DELAY:     register_read_data = {23'b0, chan0_delay};
      REG_CH1_DELAY:     register_read_data = {23'b0, chan1_delay};
      REG_CH0_FREQUENCY: register_read_data = chan0_frequency;
      REG_CH1_FREQUENCY: register_read_data = chan1_frequency;
      REG_FB_OFFSET:     register_read_data = {24'b0, fb_offset};
      REG_FB_GAIN:       register_read_data = fb_gain;
      REG_STEP:          register_read_data = {16'b0, step};
      REG_POWER_FLOOR:   register_read_data = power_floor;
      default:           register_read_data = '0;
    endcase
  end

  always_comb begin
    if (capture_request) begin
      access_read_data = capture_data;
    end else if (table_request) begin
      access_read_data = access_address[2] ? table_read_data[31:0] : table_read_data[63:32];
    end else if (coef_hit) begin
      access_read_data = {{14{coef_read_data[17]}}, coef_read_data};
    end else begin
      access_read_data = register_read_data;
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable      <= '0;
      chan0_delay     <= '0;
      chan1_delay     <= '0;
      chan0_frequency <= '0;
      chan1_frequency <= '0;
      fb_offset       <= '0;
      fb_gain         <= 32'h4000_0000;
      step            <= 16'h0800;
      power_floor     <= 32'h0000_0001;
    end else if (write_ok && register_hit) begin
      case (register_index)
        REG_IRQ_ENABLE:    irq_enable      <= access_write_data[8:0];
        REG_CH0_DELAY:     chan0_delay     <= access_write_data[8:0];
        REG_CH1_DELAY:     chan1_delay     <= access_write_data[8:0];
        REG_CH0_FREQUENCY: chan0_frequency <= access_write_data;
        REG_CH1_FREQUENCY: chan1_frequency <= access_write_data;
        REG_FB_OFFSET:     fb_offset       <= access_write_data[7:0];
        REG_FB_GAIN:       fb_gain         <= access_write_data;
        REG_STEP:          step            <= access_write_data[15:0];
        REG_POWER_FLOOR:   power_floor     <= access_write_data;
        default:           ;
      endcase
    end
  end

  // Sticky status and interrupt level
  // A set in the same cycle as a clear wins, so no event is lost.
  assign sticky_events = {stopped_event, low_power_event, update_done_event,
                          output_saturation_event, combiner_saturation_event,
                          chan1_overflow_event, chan1_underflow_event,
                          chan0_overflow_event, chan0_underflow_event};
  assign sticky_clear = (write_ok && register_hit && register_index == REG_STICKY) ?
                        access_write_data[8:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky    <= '0;
      irq_level <= 1'b0;
    end else begin
      sticky    <= (sticky & ~sticky_clear) | sticky_events;
      irq_level <= |(sticky & irq_enable);
    end
  end

  // Commands
  // STOP wins over any other bit written with it.
  assign command_write = write_ok & register_hit & (register_index == REG_COMMAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_update     <= 1'b0;
      command_continuous <= 1'b0;
      command_stop       <= 1'b0;
      command_initialize <= 1'b0;
      command_rebuild    <= 1'b0;
      command_capture    <= 1'b0;
      coef_write         <= 1'b0;
    end else begin
      command_update     <= command_write & command_bits[0] & ~command_bits[2];
      command_continuous <= command_write & command_bits[1] & ~command_bits[2];
      command_stop       <= command_write & command_bits[2];
      command_initialize <= command_write & command_bits[3] & ~command_bits[2];
      command_rebuild    <= command_write & command_bits[4] & ~command_bits[2];
      command_capture    <= command_write & command_bits[5] & ~command_bits[2];
      coef_write         <= write_ok & coef_hit;
    end
  end

  // Coefficient port, straight from the held address and data
  assign coef_term       = access_address[6:3];
  assign coef_part       = access_address[2];
  assign coef_write_data = access_write_data[17:0];

  // Window reads, each held until its unit acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
      table_request   <= 1'b0;
    end else begin
      if (capture_request) begin
        capture_request <= ~capture_ack;
      end else begin
        capture_request <= access_start & window_read & capture_hit;
      end
      if (table_request) begin
        table_request <= ~table_ack;
      end else begin
        table_request <= access_start & window_read & table_hit;
      end
    end
  end

  assign capture_stream = access_address[12];
  assign capture_index  = access_address[11:2];
  assign table_tap      = access_address[10:9];
  assign table_address  = access_address[8:3];

endmodule
