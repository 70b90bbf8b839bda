# Clock tree set-up

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# and above, which has about 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the eleven macros on a tree of their own and
# clock them well before their registers. Their clock pins are taken off the
# tree here and hung on the register tree once it is built.
set ::sbd_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend ::sbd_macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "Clock pins of [llength $::sbd_macro_clocks] macros taken off the tree"
