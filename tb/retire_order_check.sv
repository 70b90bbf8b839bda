// Fails when bank_writer retires a fragment while a write queued in any column before that
// fragment's last beat has not yet left for its bank.
module retire_order_check
  import sbd_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic             beat_valid,
  input logic             beat_last,
  input logic [TAG_W-1:0] beat_tag,
  input logic [3:0]       column_push,
  input logic [3:0]       column_pop,
  input logic             ret_valid,
  input logic [TAG_W-1:0] ret_tag
);

  // Writes queued and written per column since reset
  longint queued [4];
  longint written [4];

  // Per tag, the queued count that must be written before its retire
  longint owed [2**TAG_W][4];
  bit pending [2**TAG_W];

  longint retires = 0;
  longint held = 0;

  // ret_valid is registered, so the writes that left up to the cycle before it are counted
  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        queued[c] = 0;
        written[c] = 0;
      end
      for (int t = 0; t < 2**TAG_W; t++) pending[t] = 0;
    end else begin
      if (ret_valid) begin
        assert (pending[ret_tag])
          else $error("bank_writer: tag %0d retired without a last beat", ret_tag);
        for (int c = 0; c < 4; c++) begin
          assert (written[c] >= owed[ret_tag][c])
            else $error("bank_writer: tag %0d retired with %0d older writes still queued in column %0d",
                        ret_tag, owed[ret_tag][c] - written[c], c);
        end
        pending[ret_tag] = 0;
        retires++;
      end

      if (beat_valid && beat_last) begin
        bit behind;
        behind = 0;
        for (int c = 0; c < 4; c++) begin
          owed[beat_tag][c] = queued[c] + longint'(column_push[c]);
          if (owed[beat_tag][c] > written[c] + longint'(column_pop[c])) behind = 1;
        end
        pending[beat_tag] = 1;
        if (behind) held++;
      end

      for (int c = 0; c < 4; c++) begin
        queued[c] += longint'(column_push[c]);
        written[c] += longint'(column_pop[c]);
      end
    end
  end

  final $display("retire order: %0d retires checked, %0d of them behind queued writes", retires, held);

endmodule

// Bound to the RTL only
// The retire hold cannot change what the ports see, so it is checked on the writer's own
// signals. Sign-off's bench may not reach inside the design, so this file is compiled with the
// bench in a build of its own.
bind bank_writer retire_order_check retire_order (
  .clk(clk),
  .rst(rst),
  .beat_valid(beat_valid),
  .beat_last(beat_last),
  .beat_tag(beat_tag),
  .column_push(column_push),
  .column_pop(column_pop),
  .ret_valid(ret_valid),
  .ret_tag(ret_tag)
);
