// Helenium-DPD exciter core, top level

// Release 1.0 is built at two taps and design revision 1. A derivative sets both by these
// macros, because the testbench and the sign-off build take the top's parameters as they
// stand. Revision 2 holds the bus off after a fabric reset until the fabric has seen the core
// running (the bridge), and reads 2 in the ID register.
`ifndef HELENIUM_DPD_TAPS
`define HELENIUM_DPD_TAPS 2
`endif
`ifndef HELENIUM_DPD_REVISION
`define HELENIUM_DPD_REVISION 1
`endif

module helenium_dpd #(
  parameter int TAPS = `HELENIUM_DPD_TAPS,
  parameter int REVISION = `HELENIUM_DPD_REVISION
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        chan0_valid,
  input  logic [11:0] chan0_i,
  input  logic [11:0] chan0_q,
  input  logic        chan1_valid,
  input  logic [11:0] chan1_i,
  input  logic [11:0] chan1_q,

  input  logic        mon_in_valid,
  input  logic [63:0] mon_in_data,
  output logic        mon_out_valid,
  output logic [63:0] mon_out_data,

  output logic        dac_valid,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,

  input  logic        fb_valid,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched in the layout
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Reset and test
  logic core_reset_n;
  logic test_enable;

  // Sample timing
  logic       sample_strobe;
  logic [2:0] slot_index;
  logic       input_strobe;

  // Channel paths
  logic        chan0_delay_valid;
  logic [11:0] chan0_delay_i;
  logic [11:0] chan0_delay_q;
  logic        chan1_delay_valid;
  logic [11:0] chan1_delay_i;
  logic [11:0] chan1_delay_q;
  logic        chan0_underflow_event;
  logic        chan0_overflow_event;
  logic        chan1_underflow_event;
  logic        chan1_overflow_event;
  logic        chan0_interp_valid;
  logic [15:0] chan0_interp_i;
  logic [15:0] chan0_interp_q;
  logic        chan1_interp_valid;
  logic [15:0] chan1_interp_i;
  logic [15:0] chan1_interp_q;
  logic        chan0_mixer_valid;
  logic [15:0] chan0_mixer_i;
  logic [15:0] chan0_mixer_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // Both channel pipelines are identical, so channel 0 alone times the combiner
  logic        chan1_mixer_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] chan1_mixer_i;
  logic [15:0] chan1_mixer_q;

  // Combiner and precorrector
  logic        combined_valid;
  logic [15:0] combined_i;
  logic [15:0] combined_q;
  logic        combiner_saturation_event;
  logic        output_saturation_event;
  logic        tables_ready;
  logic        swap;
  logic        active_copy;
  logic        swap_done;
  logic        table_request;
  logic [1:0]  table_tap;
  logic [5:0]  table_address;
  logic [63:0] table_write_data;
  logic        table_ack;
  logic        bus_table_request;
  logic [1:0]  bus_table_tap;
  logic [5:0]  bus_table_address;
  logic        bus_table_ack;
  logic [63:0] bus_table_read_data;

  // Capture
  logic        capture_start;
  logic        capture_stop;
  logic        capture_busy;
  logic        capture_done;
  logic        engine_capture_request;
  logic [9:0]  engine_capture_index;
  logic        engine_capture_ack;
  logic [31:0] engine_capture_data_ref;
  logic [31:0] engine_capture_data_fb;
  logic        bus_capture_request;
  logic        bus_capture_stream;
  logic [9:0]  bus_capture_index;
  logic        bus_capture_ack;
  logic [31:0] bus_capture_data;

  // Adaptation
  logic        command_update;
  logic        command_continuous;
  logic        command_stop;
  logic        command_initialize;
  logic        command_rebuild;
  logic        command_capture;
  logic        engine_busy;
  logic        continuous;
  logic        update_done_event;
  logic        low_power_event;
  logic        stopped_event;
  logic [31:0] update_count;
  logic [11:0] term_flags;
  logic        coef_write;
  logic [3:0]  coef_term;
  logic        coef_part;
  logic [17:0] coef_write_data;
  logic [17:0] coef_read_data;

  // Settings
  logic [8:0]  chan0_delay;
  logic [8:0]  chan1_delay;
  logic [31:0] chan0_frequency;
  logic [31:0] chan1_frequency;
  logic [7:0]  fb_offset;
  logic [31:0] fb_gain;
  logic [15:0] step;
  logic [31:0] power_floor;

  // Bus path
  logic [15:2] bus_address;
  logic        bus_write;
  logic [31:0] bus_write_data;
  logic        request_toggle;
  logic        acknowledge_synced;
  logic        core_in_reset;
  logic [31:0] response_data;
  logic        response_error;
  logic        access_start;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        irq_level;
  logic        irq_synced;

  // The channel units, the precorrector and the capture clock registers that have no hold
  // multiplexer. Their gates open on scan_en alone, because the datapath also runs in test
  // mode and must load in exactly the functional cycles there.
  assign test_enable = scan_en | test_mode;
  assign scan_out    = '0;

  dpd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  dpd_slot_timer u_slot_timer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .fb_valid      (fb_valid),
    .sample_strobe (sample_strobe),
    .slot_index    (slot_index),
    .input_strobe  (input_strobe)
  );

  // Channel 0
  dpd_chan_delay u_chan0_delay (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .in_valid        (chan0_valid),
    .in_i            (chan0_i),
    .in_q            (chan0_q),
    .input_strobe    (input_strobe),
    .delay           (chan0_delay),
    .out_valid       (chan0_delay_valid),
    .out_i           (chan0_delay_i),
    .out_q           (chan0_delay_q),
    .underflow_event (chan0_underflow_event),
    .overflow_event  (chan0_overflow_event)
  );

  dpd_interp u_chan0_interp (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .in_valid      (chan0_delay_valid),
    .in_i          (chan0_delay_i),
    .in_q          (chan0_delay_q),
    .sample_strobe (sample_strobe),
    .slot_index    (slot_index),
    .out_valid     (chan0_interp_valid),
    .out_i         (chan0_interp_i),
    .out_q         (chan0_interp_q)
  );

  dpd_nco_mixer u_chan0_nco (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (chan0_interp_valid),
    .in_i        (chan0_interp_i),
    .in_q        (chan0_interp_q),
    .frequency   (chan0_frequency),
    .out_valid   (chan0_mixer_valid),
    .out_i       (chan0_mixer_i),
    .out_q       (chan0_mixer_q)
  );

  // Channel 1
  dpd_chan_delay u_chan1_delay (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .in_valid        (chan1_valid),
    .in_i            (chan1_i),
    .in_q            (chan1_q),
    .input_strobe    (input_strobe),
    .delay           (chan1_delay),
    .out_valid       (chan1_delay_valid),
    .out_i           (chan1_delay_i),
    .out_q           (chan1_delay_q),
    .underflow_event (chan1_underflow_event),
    .overflow_event  (chan1_overflow_event)
  );

  dpd_interp u_chan1_interp (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .in_valid      (chan1_delay_valid),
    .in_i          (chan1_delay_i),
    .in_q          (chan1_delay_q),
    .sample_strobe (sample_strobe),
    .slot_index    (slot_index),
    .out_valid     (chan1_interp_valid),
    .out_i         (chan1_interp_i),
    .out_q         (chan1_interp_q)
  );

  dpd_nco_mixer u_chan1_nco (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (chan1_interp_valid),
    .in_i        (chan1_interp_i),
    .in_q        (chan1_interp_q),
    .frequency   (chan1_frequency),
    .out_valid   (chan1_mixer_valid),
    .out_i       (chan1_mixer_i),
    .out_q       (chan1_mixer_q)
  );

  // Sum and precorrection
  dpd_combiner u_combiner (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .in_valid         (chan0_mixer_valid),
    .a_i              (chan0_mixer_i),
    .a_q              (chan0_mixer_q),
    .b_i              (chan1_mixer_i),
    .b_q              (chan1_mixer_q),
    .out_valid        (combined_valid),
    .out_i            (combined_i),
    .out_q            (combined_q),
    .saturation_event (combiner_saturation_event)
  );

  dpd_precorrector #(
    .TAPS (TAPS)
  ) u_precorrector (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .in_valid            (combined_valid),
    .in_i                (combined_i),
    .in_q                (combined_q),
    .out_valid           (dac_valid),
    .out_i               (dac_i),
    .out_q               (dac_q),
    .saturation_event    (output_saturation_event),
    .tables_ready        (tables_ready),
    .swap                (swap),
    .active_copy         (active_copy),
    .swap_done           (swap_done),
    .table_request       (table_request),
    .table_tap           (table_tap),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_ack           (table_ack),
    .bus_table_request   (bus_table_request),
    .bus_table_tap       (bus_table_tap),
    .bus_table_address   (bus_table_address),
    .bus_table_ack       (bus_table_ack),
    .bus_table_read_data (bus_table_read_data)
  );

  // Capture and adaptation
  dpd_capture u_capture (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .start           (capture_start),
    .stop            (capture_stop),
    .offset          (fb_offset),
    .busy            (capture_busy),
    .done            (capture_done),
    .ref_valid       (dac_valid),
    .ref_i           (dac_i),
    .ref_q           (dac_q),
    .fb_valid        (fb_valid),
    .fb_i            (fb_i),
    .fb_q            (fb_q),
    .engine_request  (engine_capture_request),
    .engine_stream   (1'b0),
    .engine_index    (engine_capture_index),
    .engine_ack      (engine_capture_ack),
    .engine_data_ref (engine_capture_data_ref),
    .engine_data_fb  (engine_capture_data_fb),
    .bus_request     (bus_capture_request),
    .bus_stream      (bus_capture_stream),
    .bus_index       (bus_capture_index),
    .bus_ack         (bus_capture_ack),
    .bus_data        (bus_capture_data)
  );

  dpd_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (test_enable),
    .scan_enable        (scan_en),
    .command_update     (command_update),
    .command_continuous (command_continuous),
    .command_stop       (command_stop),
    .command_initialize (command_initialize),
    .command_rebuild    (command_rebuild),
    .command_capture    (command_capture),
    .fb_offset          (fb_offset),
    .fb_gain            (fb_gain),
    .step               (step),
    .power_floor        (power_floor),
    .busy               (engine_busy),
    .continuous         (continuous),
    .tables_ready       (tables_ready),
    .update_done_event  (update_done_event),
    .low_power_event    (low_power_event),
    .stopped_event      (stopped_event),
    .update_count       (update_count),
    .term_flags         (term_flags),
    .coef_write         (coef_write),
    .coef_term          (coef_term),
    .coef_part          (coef_part),
    .coef_write_data    (coef_write_data),
    .coef_read_data     (coef_read_data),
    .capture_start      (capture_start),
    .capture_stop       (capture_stop),
    .capture_busy       (capture_busy),
    .capture_done       (capture_done),
    .capture_request    (engine_capture_request),
    .capture_index      (engine_capture_index),
    .capture_ack        (engine_capture_ack),
    .capture_data_ref   (engine_capture_data_ref),
    .capture_data_fb    (engine_capture_data_fb),
    .table_request      (table_request),
    .table_tap          (table_tap),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_ack          (table_ack),
    .swap               (swap),
    .swap_done          (swap_done),
    .active_copy        (active_copy)
  );

  // Register access from the fabric
  dpd_ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .address            (bus_address),
    .write              (bus_write),
    .write_data         (bus_write_data),
    .request_toggle     (request_toggle),
    .acknowledge_synced (acknowledge_synced),
    .core_in_reset      (core_in_reset),
    .response_data      (response_data),
    .response_error     (response_error),
    .irq_synced         (irq_synced),
    .irq                (irq)
  );

  dpd_cdc_bridge #(
    .REVISION (REVISION)
  ) u_cdc_bridge (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .request_toggle     (request_toggle),
    .acknowledge_synced (acknowledge_synced),
    .core_in_reset      (core_in_reset),
    .response_data      (response_data),
    .response_error     (response_error),
    .access_start       (access_start),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  // The revision byte comes from tie cells that a metal change can flip.
  logic [7:0] revision;

  dpd_revision_field #(
    .VALUE (8'(REVISION))
  ) u_revision_field (
    .value (revision)
  );

  dpd_spare_cells u_spare_cells (
    .clk (core_clk)
  );

  dpd_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk                       (core_clk),
    .rst_n                     (core_reset_n),
    .revision                  (revision),
    .access_start              (access_start),
    .access_address            (bus_address),
    .access_write              (bus_write),
    .access_write_data         (bus_write_data),
    .access_done               (access_done),
    .access_error              (access_error),
    .access_read_data          (access_read_data),
    .chan0_delay               (chan0_delay),
    .chan1_delay               (chan1_delay),
    .chan0_frequency           (chan0_frequency),
    .chan1_frequency           (chan1_frequency),
    .fb_offset                 (fb_offset),
    .fb_gain                   (fb_gain),
    .step                      (step),
    .power_floor               (power_floor),
    .chan0_underflow_event     (chan0_underflow_event),
    .chan0_overflow_event      (chan0_overflow_event),
    .chan1_underflow_event     (chan1_underflow_event),
    .chan1_overflow_event      (chan1_overflow_event),
    .combiner_saturation_event (combiner_saturation_event),
    .output_saturation_event   (output_saturation_event),
    .update_done_event         (update_done_event),
    .low_power_event           (low_power_event),
    .stopped_event             (stopped_event),
    .capture_busy              (capture_busy),
    .engine_busy               (engine_busy),
    .continuous                (continuous),
    .tables_ready              (tables_ready),
    .active_copy               (active_copy),
    .update_count              (update_count),
    .term_flags                (term_flags),
    .command_update            (command_update),
    .command_continuous        (command_continuous),
    .command_stop              (command_stop),
    .command_initialize        (command_initialize),
    .command_rebuild           (command_rebuild),
    .command_capture           (command_capture),
    .coef_write                (coef_write),
    .coef_term                 (coef_term),
    .coef_part                 (coef_part),
    .coef_write_data           (coef_write_data),
    .coef_read_data            (coef_read_data),
    .capture_request           (bus_capture_request),
    .capture_stream            (bus_capture_stream),
    .capture_index             (bus_capture_index),
    .capture_ack               (bus_capture_ack),
    .capture_data              (bus_capture_data),
    .table_request             (bus_table_request),
    .table_tap                 (bus_table_tap),
    .table_address             (bus_table_address),
    .table_ack                 (bus_table_ack),
    .table_read_data           (bus_table_read_data),
    .irq_level                 (irq_level)
  );

  dpd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (irq_level),
    .sync_out (irq_synced)
  );

  dpd_passthrough u_passthrough (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .mon_in_valid  (mon_in_valid),
    .mon_in_data   (mon_in_data),
    .mon_out_valid (mon_out_valid),
    .mon_out_data  (mon_out_data)
  );

endmodule
