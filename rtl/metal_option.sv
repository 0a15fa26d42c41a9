// Metal option

module metal_option (
  output logic option
);

  logic high;
  logic low;

  // Keep both tie cells, so that a change in metal alone can move the output to the tie-high cell
  (* keep *)
  sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  (* keep *)
  sg13g2_tielo u_tie_low (
    .L_LO (low)
  );

  assign option = low;

endmodule
