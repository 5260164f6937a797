// Revision marker from tie cells, so that a metal-only change can set another value.
module marker_ties #(
  parameter logic [7:0] VALUE = 8'hB1
) (
  output logic [7:0] marker
);

  // Each bit has both tie cells, and the unused one stays for a later change
  // of the connection.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign marker[b] = VALUE[b] ? high : low;
  end

endmodule
