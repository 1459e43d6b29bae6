// Revision field of the ID register, set in metal
//
// Every bit of the revision byte has a tie-high and a tie-low cell side by side, and the bit's
// net is wired to one of them while the other's output stays open. A later revision flips a
// bit by moving that one connection, in metal or a via, with no change to the base layers. The
// layout must keep both cells and the bit's net as they are, so they are kept here and marked
// dont_touch in the layout before the tie cells are repaired.
module dpd_revision_field #(
  parameter logic [7:0] VALUE = 8'd3
) (
  output logic [7:0] value
);

  logic [7:0] high;
  logic [7:0] low;

  // Tie pairs
  (* keep *) sg13g2_tiehi bit0_high (.L_HI(high[0]));
  (* keep *) sg13g2_tielo bit0_low  (.L_LO(low[0]));
  (* keep *) sg13g2_tiehi bit1_high (.L_HI(high[1]));
  (* keep *) sg13g2_tielo bit1_low  (.L_LO(low[1]));
  (* keep *) sg13g2_tiehi bit2_high (.L_HI(high[2]));
  (* keep *) sg13g2_tielo bit2_low  (.L_LO(low[2]));
  (* keep *) sg13g2_tiehi bit3_high (.L_HI(high[3]));
  (* keep *) sg13g2_tielo bit3_low  (.L_LO(low[3]));
  (* keep *) sg13g2_tiehi bit4_high (.L_HI(high[4]));
  (* keep *) sg13g2_tielo bit4_low  (.L_LO(low[4]));
  (* keep *) sg13g2_tiehi bit5_high (.L_HI(high[5]));
  (* keep *) sg13g2_tielo bit5_low  (.L_LO(low[5]));
  (* keep *) sg13g2_tiehi bit6_high (.L_HI(high[6]));
  (* keep *) sg13g2_tielo bit6_low  (.L_LO(low[6]));
  (* keep *) sg13g2_tiehi bit7_high (.L_HI(high[7]));
  (* keep *) sg13g2_tielo bit7_low  (.L_LO(low[7]));

  // VALUE is a constant, so each bit reduces to a wire from one cell of its pair.
  assign value = (VALUE & high) | (~VALUE & low);

endmodule
