// ==========================================================================
// rob_revision_tie.sv : constant byte from one tie cell per bit
// ==========================================================================

module rob_revision_tie #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Both branches use one block name, so every cell is g_bit[N].g_tie.u_tie
  // whichever value its bit takes.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VALUE[b]) begin : g_tie
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value[b])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value[b])
      );
    end
  end

endmodule
