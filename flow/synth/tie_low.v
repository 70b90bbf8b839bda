// Synthesis view of the tie-low wrapper on the kit's tie cell
module tie_low (
  output low
);

  (* keep *)
  TIELOx1_ASAP7_75t_L u_tie (
    .L(low)
  );

endmodule
