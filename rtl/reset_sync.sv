// Reset synchroniser with asynchronous assertion and release on clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_ready
);

  logic first_stage;
  logic ready_stage;
  logic logic_stage;

  // Two-stage synchroniser, the one asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      ready_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      ready_stage <= first_stage;
    end
  end

  // The logic reset is one flop behind the synchroniser, so it asserts and
  // releases one edge after ready_stage. The ready reset holds until the logic
  // reset has released, so a ready register is low on the edge at which the
  // logic behind it is cleared and never rises before that logic is out of reset.
  always_ff @(posedge clk) begin
    logic_stage <= ready_stage;
  end

  assign rst = logic_stage;
  assign rst_ready = ready_stage | logic_stage;

endmodule
