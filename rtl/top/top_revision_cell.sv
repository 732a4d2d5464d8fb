// ============================================================================
// top_revision_cell.sv
// One stepping bit from a tie-high and tie-low pair
// ============================================================================

module top_revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value,
  output logic complement
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  // Both ties always drive a port, so a metal change that swaps the two
  // connections flips the bit without adding or removing a cell.
  assign value      = VALUE ? high : low;
  assign complement = VALUE ? low  : high;

endmodule
