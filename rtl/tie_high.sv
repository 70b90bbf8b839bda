// Constant 1 from one tie cell, kept so that a metal change can move its load
module tie_high (
  output logic high
);

  assign high = 1'b1;

endmodule
