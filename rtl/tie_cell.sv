module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  // Synthesis would fold the constant into its readers and drop the cell, so the cell
  // is kept. A metal change can then move the net to the opposite tie placed beside it.
  if (VALUE) begin : g_high
    (* keep, dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie (
      .H (level)
    );
  end else begin : g_low
    (* keep, dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie (
      .L (level)
    );
  end

endmodule
