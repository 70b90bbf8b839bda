// Synthesis view of the tie-high wrapper on the kit's tie cell
module tie_high (
  output high
);

  (* keep *)
  TIEHIx1_ASAP7_75t_L u_tie (
    .H(high)
  );

endmodule
