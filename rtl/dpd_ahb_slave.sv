// AHB-Lite slave for the register space, on fabric_clk. Size and alignment
// faults, and any transfer while the core is seen in reset, get the two-cycle
// ERROR response here. Every other transfer is held in registers, handed to the
// core by flipping the request toggle, and completed when the synchronized
// acknowledge toggle changes, with the core's response and read data.
module dpd_ahb_slave (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  // rst_n also gates the holding registers' load
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only htrans[1] matters: IDLE and BUSY both leave the slave alone
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic [15:2] address,
  output logic        write,
  output logic [31:0] write_data,
  output logic        request_toggle,
  input  logic        acknowledge_synced,
  input  logic        core_in_reset,
  input  logic [31:0] response_data,
  input  logic        response_error,

  input  logic        irq_synced,
  output logic        irq
);

  logic transfer;
  logic format_error;
  logic data_phase;
  logic waiting;
  logic acknowledge_seen;

  assign transfer     = hsel & htrans[1] & hready;
  assign format_error = (hsize != 3'd2) | (haddr[1:0] != 2'b00);

  // Response state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout        <= 1'b1;
      hresp            <= 1'b0;
      hrdata           <= '0;
      data_phase       <= 1'b0;
      waiting          <= 1'b0;
      request_toggle   <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (!hreadyout && hresp) begin
        hreadyout <= 1'b1;
      end else if (data_phase) begin
        data_phase <= 1'b0;
        if (core_in_reset) begin
          hresp <= 1'b1;
        end else begin
          waiting        <= 1'b1;
          request_toggle <= ~request_toggle;
        end
      end else if (waiting) begin
        if (core_in_reset) begin
          waiting <= 1'b0;
          hresp   <= 1'b1;
        end else if (acknowledge_synced != acknowledge_seen) begin
          waiting          <= 1'b0;
          acknowledge_seen <= acknowledge_synced;
          hrdata           <= response_data;
          hresp            <= response_error;
          hreadyout        <= ~response_error;
        end
      end else if (transfer) begin
        hreadyout  <= 1'b0;
        hresp      <= format_error | core_in_reset;
        data_phase <= ~(format_error | core_in_reset);
      end else begin
        hresp <= 1'b0;
      end

      // The core reset flag drops our half of the handshake
      if (core_in_reset) begin
        request_toggle   <= 1'b0;
        acknowledge_seen <= 1'b0;
      end
    end
  end

  // Transfer holding registers
  // These have no reset and load only while rst_n is high, because the core
  // may still be using them when the fabric reset is asserted.
  always_ff @(posedge clk) begin
    if (rst_n && hreadyout && transfer) begin
      address <= haddr[15:2];
      write   <= hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (data_phase) begin
      write_data <= hwdata;
    end
  end

  // Interrupt output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

endmodule
