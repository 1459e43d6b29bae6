// Channel samples are registered at the port and queued in a four-entry elastic buffer that absorbs
// the jitter of the valids. On every input strobe one stream sample leaves the buffer (a zero when it
// has run dry), the SRAM reads back the sample from `delay` strobes earlier in the next cycle, and it
// stores the new one in the cycle after. A read is used only when that many samples have been written
// since reset, so a word left over from before reset never reaches the output.

module dpd_chan_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        input_strobe,
  input  logic [8:0]  delay,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        underflow_event,
  output logic        overflow_event
);

  // Port register
  logic        port_valid;
  logic [23:0] port_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sample <= '0;
    end else begin
      port_valid <= in_valid;
      port_sample <= {in_i, in_q};
    end
  end

  // Elastic buffer state
  logic [23:0] entry [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  level;
  logic        primed;
  logic [3:0]  debt;

  // Strobe decision
  logic        push;
  logic        overflow;
  logic        starved;
  logic        take;
  logic        skip;
  logic [1:0]  pop_count;
  logic [23:0] stream_next;

  assign overflow = port_valid && (level == 3'd4);
  assign push = port_valid && !overflow;
  assign starved = input_strobe && primed && (level == 3'd0);
  assign take = input_strobe && (primed ? (level != 3'd0) : (level >= 3'd2));

  // While in debt, a strobe that finds two or more samples drops the older one
  assign skip = take && (debt != 4'd0) && (level >= 3'd2);
  assign pop_count = {skip, take && !skip};
  assign stream_next = take ? entry[head + {1'b0, skip}] : '0;

  // Buffer entries, one clock gate each
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic entry_clk;

    dpd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (tail == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry[slot] <= '0;
      else
        entry[slot] <= port_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      level <= '0;
      primed <= 1'b0;
      debt <= '0;
      overflow_event <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      head <= head + pop_count;
      level <= level + {2'b00, push} - {1'b0, pop_count};
      if (take)
        primed <= 1'b1;
      if (starved && (debt != 4'd15))
        debt <= debt + 4'd1;
      else if (skip)
        debt <= debt - 4'd1;
      overflow_event <= overflow;
      underflow_event <= starved;
    end
  end

  // Delay SRAM read and write
  logic [8:0]  write_pointer;
  logic        wrapped;
  logic        readable;
  logic        read_stage;
  logic        output_stage;
  logic        use_stream;
  logic        use_memory;
  logic [23:0] stream;
  logic [23:0] memory_sample;

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;

  // The top byte of the SRAM word is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // The pointer and the wrap flag together form the written-sample count, saturating at 512
  assign readable = wrapped || (delay <= write_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      output_stage <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else begin
      read_stage <= input_strobe;
      sram_write <= read_stage;
      output_stage <= sram_write;

      if (input_strobe) begin
        sram_enable <= (delay != 9'd0) && readable;
        sram_address <= write_pointer - delay;
      end else if (read_stage) begin
        sram_enable <= 1'b1;
        sram_address <= write_pointer;
      end else begin
        sram_enable <= 1'b0;
      end
    end
  end

  // Stream sample and output choice, loaded on the strobe
  logic strobe_clk;

  dpd_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (input_strobe),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
      use_stream <= 1'b0;
      use_memory <= 1'b0;
    end else begin
      stream <= stream_next;
      use_stream <= (delay == 9'd0);
      use_memory <= (delay != 9'd0) && readable;
    end
  end

  // Write pointer, advanced after every write
  logic pointer_clk;

  dpd_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (read_stage && !input_strobe),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wrapped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      if (write_pointer == 9'd511)
        wrapped <= 1'b1;
    end
  end

  dpd_sram_512x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({8'b0, stream}),
    .read_data  (sram_read_data)
  );

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_sample <= '0;
      out_valid <= 1'b0;
    end else begin
      memory_sample <= sram_read_data[23:0];
      out_valid <= output_stage;
    end
  end

  logic output_clk;

  dpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_stage),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      {out_i, out_q} <= '0;
    else if (use_stream)
      {out_i, out_q} <= stream;
    else if (use_memory)
      {out_i, out_q} <= memory_sample;
    else
      {out_i, out_q} <= '0;
  end

endmodule
