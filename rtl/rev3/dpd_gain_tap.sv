// One memory tap of the precorrector: its gain table with port and staging registers, the
// interpolated gain and the complex multiply by the delayed sample. The table is read in the
// first cycle of a slot and serves one write or bus read in the other. The interpolator makes
// gI in cycle 4 and gQ in cycle 5, and the two multipliers form the four products in cycles 5 and 6.
module dpd_gain_tap #(
  parameter int TAP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               staging_clk,
  input  logic               read,
  input  logic [5:0]         read_address,
  input  logic               write,
  input  logic [5:0]         write_address,
  input  logic [63:0]        write_data,
  input  logic               bus_read,
  input  logic [5:0]         bus_address,
  output logic [63:0]        word,
  input  logic               bypass,
  input  logic               in_phase,
  input  logic [24:0]        frac,
  input  logic               first_products,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic signed [31:0] product_ii,
  output logic signed [31:0] product_qq,
  output logic signed [31:0] product_iq,
  output logic signed [31:0] product_qi
);

  localparam logic signed [15:0] IDENTITY_GAIN = (TAP == 0) ? 16'sd11585 : 16'sd0;

  // table port registers
  logic        table_enable;
  logic        table_write;
  logic [5:0]  table_address;
  logic [63:0] staged_data;
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
    end else begin
      table_enable <= read | write | bus_read;
      table_write <= write;
      if (read) begin
        table_address <= read_address;
      end else if (write) begin
        table_address <= write_address;
      end else begin
        table_address <= bus_address;
      end
    end
  end

  // write data staging
  always_ff @(posedge staging_clk) begin
    staged_data <= write_data;
  end

  // gain table
  if (TAP == 0) begin : g_table
    dpd_sram_64x64 u_table0 (
      .clk        (clk),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (staged_data),
      .read_data  (read_data)
    );
  end else if (TAP == 1) begin : g_table
    dpd_sram_64x64 u_table1 (
      .clk        (clk),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (staged_data),
      .read_data  (read_data)
    );
  end else if (TAP == 2) begin : g_table
    dpd_sram_64x64 u_table2 (
      .clk        (clk),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (staged_data),
      .read_data  (read_data)
    );
  end else begin : g_table
    dpd_sram_64x64 u_table3 (
      .clk        (clk),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (staged_data),
      .read_data  (read_data)
    );
  end

  // word register at the pins
  logic signed [15:0] held_gain_q;
  logic signed [15:0] held_slope_q;

  always_ff @(posedge clk) begin
    word <= read_data;
    held_gain_q <= word[47:32];
    held_slope_q <= word[15:0];
  end

  // gain interpolation
  logic signed [15:0] gain;
  logic signed [15:0] slope;
  logic signed [16:0] gain_wide;
  logic signed [15:0] gain_register;

  always_comb begin
    if (bypass) begin
      gain = in_phase ? IDENTITY_GAIN : 16'sd0;
      slope = 16'sd0;
    end else if (in_phase) begin
      gain = word[63:48];
      slope = word[31:16];
    end else begin
      gain = held_gain_q;
      slope = held_slope_q;
    end
  end

  // The gain is added below the shift, which floors the same way as adding it after.
  assign gain_wide = 17'((slope * $signed({1'b0, frac}) + (42'(gain) <<< 25)) >>> 25);

  always_ff @(posedge clk) begin
    if (gain_wide[16] != gain_wide[15]) begin
      gain_register <= gain_wide[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      gain_register <= gain_wide[15:0];
    end
  end

  // complex multiply
  logic signed [15:0] x_first;
  logic signed [15:0] x_second;

  assign x_first = first_products ? x_i : x_q;
  assign x_second = first_products ? x_q : x_i;

  // The multiplier registers hold gI*xI and gI*xQ in cycle 6 and gQ*xQ and gQ*xI in cycle 7,
  // so the gI products are kept one more cycle for the tap sum.
  always_ff @(posedge clk) begin
    product_qq <= gain_register * x_first;
    product_qi <= gain_register * x_second;
    product_ii <= product_qq;
    product_iq <= product_qi;
  end

endmodule
