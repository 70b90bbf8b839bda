# B1's logic difference against B0, built from spare cells
#
# Each row is one spare: its label, cell type, input pins and the nets on
# them, and the net that its output drives. An input net is one of the
# signals that the ECO script finds in B0's netlist, or the output of
# another row:
#   pending_n        write_pending's QN
#   word_n0..word_n9 write_word's QN, bit by bit
#   axi_rst_n        the AXI logic reset, active low
#   rst_n            the core logic reset, active low (the nearest copy)
#   write_bresp_d    the net on the response flop's D before the patch
# Rows with a load take that load's pins over: "response" the D pin of the
# response flop, "reset:COUNTER" every pin where the core reset enters the
# counter's next state and its clock gate's enable active low, and
# "reset_high:COUNTER" those where it enters active high (a row that the
# netlist does not need is left out).
#
# write_clear_hit is write_pending with word 4 or 5 (bits 9:3 and 1 low,
# bit 2 high). counter_clear registers it on axi_clk with the AXI reset
# folded into D, because the spare flop has no reset pin. The response flop
# answers SLVERR for a word that is not decoded, so its next state is
# cleared whenever counter_clear will be set. The AXI reset already holds
# that next state low.
#
# The spare flop's QN is weak and the nearest one stands some 30 um from
# the counters, so the clear goes out through a BUFx4. Each counter's 33
# active-low reset pins are split by x between two BUFx6f, since one spare
# buffer off their middle broke the 100 ps slew limit on B0.
#
# Every register output that the patch reads feeds one spare only, because
# the SDFHx1's QN is weak and the spares stand some way off. For the same
# reason bit 0 is inverted twice rather than read twice (the first inverter
# is the netlist's own where it has one), and write_pending, which sits away
# from the word bits, is read by a gate of its own.
#
# The counters are clocked behind their gates, about 90 ps after the
# axi_clk registers at FF, so the clear path between the clocks takes two
# delay cells ahead of each counter's buffer to meet hold.

set b1_patch {
  word_high      NAND4xp75 {A word_n9 B word_n8 C word_n7 D word_n6}          word_high_n           {}
  word_mid       NAND3x1   {A word_n5 B word_n4 C word_n3}                    word_mid_n            {}
  word_low       NAND2x1   {A word_n1 B axi_rst_n}                            word_low_n            {}
  word_hit       NOR4xp75  {A word_high_n B word_mid_n C word_low_n D word_n2} word_hit             {}
  word_miss      INVx2     {A word_hit}                                       word_miss             {}
  clear_decode   NOR2x1    {A word_miss B pending_n}                          counter_clear_d       {}
  clear_invert   INVx2     {A counter_clear_d}                                counter_clear_d_n     {}
  counter_clear  DFFHQNx1  {D counter_clear_d}                                counter_clear_q       {}
  clear_buf      BUFx4     {A counter_clear_q}                                counter_clear_n       {}
  response       AND2x2    {A write_bresp_d B counter_clear_d_n}              write_bresp_next      response
  word0_invert   INVx2     {A word_n0}                                        word0                 {}
  word0_again    INVx2     {A word0}                                          word0_n               {}
  bad_tags_west  BUFx6f    {A bad_tags_late}                                  bad_tags_reset_n      reset_west:bad_tags
  bad_tags_east  BUFx6f    {A bad_tags_late}                                  bad_tags_reset_e_n    reset_east:bad_tags
  bad_tags_high  INVx2     {A bad_tags_reset_n}                               bad_tags_reset        reset_high:bad_tags
  bad_tags_hold  HB3xp67   {A bad_tags_slow}                                  bad_tags_late         {}
  bad_tags_delay HB1xp67   {A bad_tags_keep}                                  bad_tags_slow         {}
  bad_tags_or    AO22x1    {A1 rst_n A2 counter_clear_n B1 rst_n B2 word0}    bad_tags_keep         {}
  record_west    BUFx6f    {A record_errors_late}                             record_errors_reset_n reset_west:record_errors
  record_east    BUFx6f    {A record_errors_late}                             record_errors_reset_e_n reset_east:record_errors
  record_high    INVx2     {A record_errors_reset_n}                          record_errors_reset   reset_high:record_errors
  record_hold    HB3xp67   {A record_errors_slow}                             record_errors_late    {}
  record_delay   HB1xp67   {A record_errors_keep}                             record_errors_slow    {}
  record_or      AO22x1    {A1 rst_n A2 counter_clear_n B1 rst_n B2 word0_n}  record_errors_keep    {}
}
