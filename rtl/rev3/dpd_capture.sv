// Capture of 1024 reference (DAC) samples and 1024 feedback samples for the adaptation. After
// start, the reference stream records the next 1024 ref_valid samples. The feedback stream counts
// fb_valid samples from the cycle after the first reference sample, skips `offset` of them and
// records 1024. done pulses when both are full. Samples 0 to 511 of a stream go to its first SRAM
// and 512 to 1023 to its second. The SRAMs are read back by the engine (both streams at one index)
// or the bus while the capture is idle, and the bus sees a word only below the stream's high-water
// count since the core reset.
module dpd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  offset,
  output logic        busy,
  output logic        done,
  input  logic        ref_valid,
  input  logic [13:0] ref_i,
  input  logic [13:0] ref_q,
  input  logic        fb_valid,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,
  input  logic        engine_request,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        engine_stream,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]  engine_index,
  output logic        engine_ack,
  output logic [31:0] engine_data_ref,
  output logic [31:0] engine_data_fb,
  input  logic        bus_request,
  input  logic        bus_stream,
  input  logic [9:0]  bus_index,
  output logic        bus_ack,
  output logic [31:0] bus_data
);

  // busy and done
  logic ref_full;
  logic fb_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (stop) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      busy <= busy & ~(ref_full & fb_full);
      done <= busy & ref_full & fb_full;
    end
  end

  // sample counters
  logic [10:0] ref_count;
  logic [10:0] fb_count;
  logic [7:0]  fb_skip;
  logic        ref_write;
  logic        fb_counting;
  logic        fb_write;
  logic        fb_skipping;

  assign ref_full = ref_count[10];
  assign fb_full = fb_count[10];
  assign ref_write = busy & ref_valid & ~ref_full;

  // The feedback count opens in the cycle after ref[0] leaves, so that fb[0] is the next slot's
  // sample whatever the phase of start. Both valids come straight from the ports.
  assign fb_counting = busy & (ref_count != 11'd0);
  assign fb_skipping = fb_counting & fb_valid & (fb_skip != 8'd0);
  assign fb_write = fb_counting & fb_valid & (fb_skip == 8'd0) & ~fb_full;

  // Each counter has its own gate, opened by start or its own step.
  logic ref_count_clk;
  logic fb_count_clk;
  logic fb_skip_clk;

  dpd_clock_gate u_ref_count_gate (
    .clk         (clk),
    .enable      (start | ref_write),
    .test_enable (test_enable),
    .gated_clk   (ref_count_clk)
  );

  dpd_clock_gate u_fb_count_gate (
    .clk         (clk),
    .enable      (start | fb_write),
    .test_enable (test_enable),
    .gated_clk   (fb_count_clk)
  );

  dpd_clock_gate u_fb_skip_gate (
    .clk         (clk),
    .enable      (start | fb_skipping),
    .test_enable (test_enable),
    .gated_clk   (fb_skip_clk)
  );

  always_ff @(posedge ref_count_clk or negedge rst_n) begin
    if (!rst_n)
      ref_count <= '0;
    else if (start)
      ref_count <= '0;
    else
      ref_count <= ref_count + 11'd1;
  end

  always_ff @(posedge fb_count_clk or negedge rst_n) begin
    if (!rst_n)
      fb_count <= '0;
    else if (start)
      fb_count <= '0;
    else
      fb_count <= fb_count + 11'd1;
  end

  always_ff @(posedge fb_skip_clk or negedge rst_n) begin
    if (!rst_n)
      fb_skip <= '0;
    else if (start)
      fb_skip <= offset;
    else
      fb_skip <= fb_skip - 8'd1;
  end

  // Words written since the core reset
  // Every capture writes from word 0 up, so the largest count of a stream bounds its written words.
  logic [10:0] ref_reached;
  logic [10:0] fb_reached;
  logic        ref_extend;
  logic        fb_extend;
  logic        ref_reached_clk;
  logic        fb_reached_clk;

  assign ref_extend = ref_write & (ref_count == ref_reached);
  assign fb_extend = fb_write & (fb_count == fb_reached);

  dpd_clock_gate u_ref_reached_gate (
    .clk         (clk),
    .enable      (ref_extend),
    .test_enable (test_enable),
    .gated_clk   (ref_reached_clk)
  );

  dpd_clock_gate u_fb_reached_gate (
    .clk         (clk),
    .enable      (fb_extend),
    .test_enable (test_enable),
    .gated_clk   (fb_reached_clk)
  );

  always_ff @(posedge ref_reached_clk or negedge rst_n) begin
    if (!rst_n)
      ref_reached <= '0;
    else
      ref_reached <= ref_count + 11'd1;
  end

  always_ff @(posedge fb_reached_clk or negedge rst_n) begin
    if (!rst_n)
      fb_reached <= '0;
    else
      fb_reached <= fb_count + 11'd1;
  end

  // write data, clocked only by its own stream's writes
  logic [27:0] ref_sample;
  logic [23:0] fb_sample;
  logic        ref_sample_clk;
  logic        fb_sample_clk;

  dpd_clock_gate u_ref_sample_gate (
    .clk         (clk),
    .enable      (ref_write),
    .test_enable (test_enable),
    .gated_clk   (ref_sample_clk)
  );

  dpd_clock_gate u_fb_sample_gate (
    .clk         (clk),
    .enable      (fb_write),
    .test_enable (test_enable),
    .gated_clk   (fb_sample_clk)
  );

  always_ff @(posedge ref_sample_clk) begin
    ref_sample <= {ref_i, ref_q};
  end

  always_ff @(posedge fb_sample_clk) begin
    fb_sample <= {fb_i, fb_q};
  end

  // read requests, engine first
  logic       read_go;
  logic       read_engine;
  logic [9:0] read_index;
  logic       ref_read;
  logic       fb_read;
  logic [2:1] read_stage;
  logic       read_by_engine;
  logic       read_half;
  logic       read_stream;
  logic       read_written;

  assign read_go = (engine_request | bus_request) & ~(|read_stage) & ~engine_ack & ~bus_ack;
  assign read_engine = engine_request;
  assign read_index = engine_request ? engine_index : bus_index;
  assign ref_read = read_go & (read_engine | ~bus_stream);
  assign fb_read = read_go & (read_engine | bus_stream);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      read_by_engine <= 1'b0;
      read_half <= 1'b0;
      read_stream <= 1'b0;
      read_written <= 1'b0;
      engine_ack <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      read_stage <= {read_stage[1], read_go};
      if (read_go) begin
        read_by_engine <= read_engine;
        read_half <= read_index[9];
        read_stream <= bus_stream;
        read_written <= {1'b0, bus_index} < (bus_stream ? fb_reached : ref_reached);
      end
      engine_ack <= read_stage[2] & read_by_engine;
      bus_ack <= read_stage[2] & ~read_by_engine;
    end
  end

  // SRAM port registers, one address per stream
  logic [1:0] ref_enable;
  logic [1:0] fb_enable;
  logic       ref_write_port;
  logic       fb_write_port;
  logic [8:0] ref_address;
  logic [8:0] fb_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_enable <= '0;
      fb_enable <= '0;
      ref_write_port <= 1'b0;
      fb_write_port <= 1'b0;
      ref_address <= '0;
      fb_address <= '0;
    end else begin
      ref_write_port <= ref_write;
      fb_write_port <= fb_write;
      if (ref_write) begin
        ref_enable <= {ref_count[9], ~ref_count[9]};
        ref_address <= ref_count[8:0];
      end else begin
        ref_enable <= {ref_read & read_index[9], ref_read & ~read_index[9]};
        ref_address <= read_index[8:0];
      end
      if (fb_write) begin
        fb_enable <= {fb_count[9], ~fb_count[9]};
        fb_address <= fb_count[8:0];
      end else begin
        fb_enable <= {fb_read & read_index[9], fb_read & ~read_index[9]};
        fb_address <= read_index[8:0];
      end
    end
  end

  // SRAMs
  logic [31:0] ref_write_data;
  logic [31:0] fb_write_data;
  logic [31:0] ref0_data;
  logic [31:0] ref1_data;
  logic [31:0] fb0_data;
  logic [31:0] fb1_data;

  assign ref_write_data = {{2{ref_sample[27]}}, ref_sample[27:14], {2{ref_sample[13]}}, ref_sample[13:0]};
  assign fb_write_data = {{4{fb_sample[23]}}, fb_sample[23:12], {4{fb_sample[11]}}, fb_sample[11:0]};

  dpd_sram_512x32 u_ref0 (
    .clk        (clk),
    .enable     (ref_enable[0]),
    .write      (ref_write_port),
    .address    (ref_address),
    .write_data (ref_write_data),
    .read_data  (ref0_data)
  );

  dpd_sram_512x32 u_ref1 (
    .clk        (clk),
    .enable     (ref_enable[1]),
    .write      (ref_write_port),
    .address    (ref_address),
    .write_data (ref_write_data),
    .read_data  (ref1_data)
  );

  dpd_sram_512x32 u_fb0 (
    .clk        (clk),
    .enable     (fb_enable[0]),
    .write      (fb_write_port),
    .address    (fb_address),
    .write_data (fb_write_data),
    .read_data  (fb0_data)
  );

  dpd_sram_512x32 u_fb1 (
    .clk        (clk),
    .enable     (fb_enable[1]),
    .write      (fb_write_port),
    .address    (fb_address),
    .write_data (fb_write_data),
    .read_data  (fb1_data)
  );

  // read data registers at the pins
  logic [31:0] ref0_word;
  logic [31:0] ref1_word;
  logic [31:0] fb0_word;
  logic [31:0] fb1_word;

  always_ff @(posedge clk) begin
    ref0_word <= ref0_data;
    ref1_word <= ref1_data;
    fb0_word <= fb0_data;
    fb1_word <= fb1_data;
  end

  assign engine_data_ref = read_half ? ref1_word : ref0_word;
  assign engine_data_fb = read_half ? fb1_word : fb0_word;
  assign bus_data = !read_written ? '0 : read_stream ? engine_data_fb : engine_data_ref;

  // usage checks
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((engine_request || bus_request) && busy));
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
