// Tie-low cell for simulation

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
