// Metal revision of ID[7:0]: a kit tie-high and tie-low cell per bit, one
// driving the bit and the other left open beside it, so that a metal-only
// change flips a bit by moving the bit's connection to the other cell.
module metal_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    // Both cells and their nets stay, and no constant is folded through them
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* dont_touch = "true" *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
