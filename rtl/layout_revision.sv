// Layout revision held on one tie-high and one tie-low cell, so that a metal fix can change it.
module layout_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  logic tie_high;
  logic tie_low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  // Each bit is its own load pin on one of the two nets
  for (genvar i = 0; i < 4; i++) begin : g_bit
    assign revision[i] = VALUE[i] ? tie_high : tie_low;
  end

endmodule
