// Constant 0 from one tie cell, kept so that a metal change can move its load
module tie_low (
  output logic low
);

  assign low = 1'b0;

endmodule
