// Four-state reset testbench: no output of helenium_dpd may stay unknown after both resets
`timescale 1ns / 1ps

module reset_xcheck_bench;

  localparam real CORE_PERIOD = 8.333;
  localparam real FABRIC_PERIOD = 16.666;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Inputs, unknown until the resets are asserted
  logic core_rst_n, fabric_rst_n;
  logic chan0_valid, chan1_valid, fb_valid, mon_in_valid;
  logic [11:0] chan0_i, chan0_q, chan1_i, chan1_q, fb_i, fb_q;
  logic [63:0] mon_in_data;
  logic ahb_hsel, ahb_hwrite, ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic scan_en, test_mode;
  logic [7:0] scan_in;

  // Outputs
  wire mon_out_valid, dac_valid, ahb_hreadyout, ahb_hresp, irq;
  wire [63:0] mon_out_data;
  wire [13:0] dac_i, dac_q;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;

  helenium_dpd dut (.*);

  // Idle inputs
  task automatic drive_idle();
    {chan0_valid, chan1_valid, fb_valid, mon_in_valid} = '0;
    {chan0_i, chan0_q, chan1_i, chan1_q, fb_i, fb_q} = '0;
    mon_in_data = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Unknown outputs
  int unknown_count = 0;
  string reported[$];

  task automatic check(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!(name inside {reported})) begin
        reported.push_back(name);
        $display("XCHECK unknown %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  task automatic check_outputs();
    check("mon_out_valid", mon_out_valid);
    check("mon_out_data", mon_out_data);
    check("dac_valid", dac_valid);
    check("dac_i", dac_i);
    check("dac_q", dac_q);
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
    check("ahb_hrdata", ahb_hrdata);
    check("irq", irq);
  endtask

  // scan_out is left out. In the layout it carries the last flop of each chain, which may be a
  // data register without reset, and it means something only while shifting.

  // Reset and run
  // Both resets are held for exactly their minimum length and released together, just after
  // a fabric_clk edge as the chip does, which is also a core_clk edge.
  initial begin
    @(posedge fabric_clk);
    #0.5;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    drive_idle();
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #0.5;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(negedge core_clk);
      check_outputs();
    end
    if (unknown_count != 0) begin
      $display("XCHECK FAIL %0d unknown samples on %0d outputs", unknown_count, reported.size());
      $error("outputs unknown after reset");
    end else begin
      $display("XCHECK PASS %0d core cycles after reset", RUN_CYCLES);
    end
    $finish;
  end

endmodule
