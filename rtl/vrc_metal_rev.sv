// Metal revision field

module vrc_metal_rev #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // One kept tie cell per bit, so that a metal-only change can swap its value
  // with the spare tie of the other value placed beside it. Simulation and
  // the RTL proofs see the plain constant.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
`ifdef VRC_KIT_TIES
    if (VALUE[bit_index]) begin : g_one
      (* keep *) sg13g2_tiehi u_tie (.L_HI(revision[bit_index]));
    end else begin : g_zero
      (* keep *) sg13g2_tielo u_tie (.L_LO(revision[bit_index]));
    end
`else
    assign revision[bit_index] = VALUE[bit_index];
`endif
  end

endmodule
