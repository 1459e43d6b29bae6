// Spare cells for metal-only changes
//
// Groups of small gates are spread over the core so that a later revision can rebuild a few
// gates of logic in metal alone. Every group holds two NAND2, two NOR2, two inverters, an
// AOI21, an OAI21, a 2-input multiplexer and a buffer, with inputs tied low and outputs open.
// Eight groups also hold a spare flop on core_clk, which the layout makes a scan flop and
// stitches into a chain like any other register. The flat names (group12_nand0) can be used
// in a change script as they are, and the layout moves each group as one cluster.
module dpd_spare_cells (
  input logic clk
);

  // One group of spare gates
`define DPD_SPARE_GROUP(n) \
  (* keep *) sg13g2_nand2_1 group``n``_nand0 (.A(1'b0), .B(1'b0), .Y()); \
  (* keep *) sg13g2_nand2_1 group``n``_nand1 (.A(1'b0), .B(1'b0), .Y()); \
  (* keep *) sg13g2_nor2_1 group``n``_nor0 (.A(1'b0), .B(1'b0), .Y()); \
  (* keep *) sg13g2_nor2_1 group``n``_nor1 (.A(1'b0), .B(1'b0), .Y()); \
  (* keep *) sg13g2_inv_1 group``n``_inv0 (.A(1'b0), .Y()); \
  (* keep *) sg13g2_inv_1 group``n``_inv1 (.A(1'b0), .Y()); \
  (* keep *) sg13g2_a21oi_1 group``n``_aoi0 (.A1(1'b0), .A2(1'b0), .B1(1'b0), .Y()); \
  (* keep *) sg13g2_o21ai_1 group``n``_oai0 (.A1(1'b0), .A2(1'b0), .B1(1'b0), .Y()); \
  (* keep *) sg13g2_mux2_1 group``n``_mux0 (.A0(1'b0), .A1(1'b0), .S(1'b0), .X()); \
  (* keep *) sg13g2_buf_2 group``n``_buf0 (.A(1'b0), .X());

  // Spare flop of a group
  // D is tied low and the reset held off. Its clock comes from the core_clk tree, so the flop
  // can take over a register of that domain.
`define DPD_SPARE_FLOP(n) \
  (* keep *) sg13g2_dfrbpq_1 group``n``_flop0 (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .Q());

  // Groups
  `DPD_SPARE_GROUP(0)
  `DPD_SPARE_GROUP(1)
  `DPD_SPARE_GROUP(2)
  `DPD_SPARE_GROUP(3)
  `DPD_SPARE_GROUP(4)
  `DPD_SPARE_GROUP(5)
  `DPD_SPARE_GROUP(6)
  `DPD_SPARE_GROUP(7)
  `DPD_SPARE_GROUP(8)
  `DPD_SPARE_GROUP(9)
  `DPD_SPARE_GROUP(10)
  `DPD_SPARE_GROUP(11)
  `DPD_SPARE_GROUP(12)
  `DPD_SPARE_GROUP(13)
  `DPD_SPARE_GROUP(14)
  `DPD_SPARE_GROUP(15)
  `DPD_SPARE_GROUP(16)
  `DPD_SPARE_GROUP(17)
  `DPD_SPARE_GROUP(18)
  `DPD_SPARE_GROUP(19)
  `DPD_SPARE_GROUP(20)
  `DPD_SPARE_GROUP(21)
  `DPD_SPARE_GROUP(22)
  `DPD_SPARE_GROUP(23)
  `DPD_SPARE_GROUP(24)
  `DPD_SPARE_GROUP(25)
  `DPD_SPARE_GROUP(26)
  `DPD_SPARE_GROUP(27)
  `DPD_SPARE_GROUP(28)
  `DPD_SPARE_GROUP(29)
  `DPD_SPARE_GROUP(30)
  `DPD_SPARE_GROUP(31)
  `DPD_SPARE_GROUP(32)
  `DPD_SPARE_GROUP(33)
  `DPD_SPARE_GROUP(34)
  `DPD_SPARE_GROUP(35)
  `DPD_SPARE_GROUP(36)
  `DPD_SPARE_GROUP(37)
  `DPD_SPARE_GROUP(38)
  `DPD_SPARE_GROUP(39)
  `DPD_SPARE_GROUP(40)
  `DPD_SPARE_GROUP(41)
  `DPD_SPARE_GROUP(42)
  `DPD_SPARE_GROUP(43)
  `DPD_SPARE_GROUP(44)
  `DPD_SPARE_GROUP(45)
  `DPD_SPARE_GROUP(46)
  `DPD_SPARE_GROUP(47)

  // Flops
  `DPD_SPARE_FLOP(0)
  `DPD_SPARE_FLOP(6)
  `DPD_SPARE_FLOP(12)
  `DPD_SPARE_FLOP(18)
  `DPD_SPARE_FLOP(24)
  `DPD_SPARE_FLOP(30)
  `DPD_SPARE_FLOP(36)
  `DPD_SPARE_FLOP(42)

`undef DPD_SPARE_GROUP
`undef DPD_SPARE_FLOP

endmodule
