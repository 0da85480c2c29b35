// Metal revision ties

module ptw_metal_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision
);

  // One tie cell to a bit, so that a metal change can move each bit's loads to a tie of the other value
  for (genvar i = 0; i < 4; i++) begin : g_bit
    if (REVISION[i]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[i])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[i])
      );
    end
  end

endmodule
