module frx_version_ties #(
  parameter logic [7:0] VERSION = 8'h00
) (
  output logic [7:0] version
);

  // Every bit has a tie-high and a tie-low beside it and takes the one that gives its value, so that a
  // metal-only release can change the version by moving one via per bit.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign version[bit_index] = VERSION[bit_index] ? high : low;
  end

endmodule
