// ==========================================================================
// TIEHIx1_ASAP7_75t_R.sv : simulation model of the kit's tie-high cell
// ==========================================================================

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
