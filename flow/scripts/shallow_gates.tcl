# Shallow gated trees for the output FIFOs' clock gates

# A clock gate takes its enable at its own clock pin, a whole gated subtree
# ahead of its registers. The output FIFOs' gates take enables that start
# at rc_px_ready, rc_mi_ready and frag_ready, and they were the block's worst
# setup paths (the packer's gates 131 ps ahead of the clk mean at SS, the
# drain's 75). For each gate that matches SBD_SHALLOW_GATES, the buffers
# between the gate and its leaf buffers are removed, so that the gate drives
# the leaf buffers itself, as an ICGx5. The DC variants drive better but take
# 30 to 35 ps more setup at the enable, which undid the gain when tried. The
# gate's registers then come early, and the balance step that follows puts
# the delay back in front of the gate's clock pin, where it gives the enable
# that much more time.

proc sbd_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sbd_flatten_gate {gate} {
  set top [[$gate findITerm GCLK] getNet]
  set inner {}
  set dummies {}
  set leaves {}
  set nets [list $top]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      if {![sbd_is_buffer $load]} continue
      set output [[$load findITerm Y] getNet]
      set kinds {}
      if {$output ne "NULL"} {
        foreach below [$output getITerms] {
          if {![$below isInputSignal]} continue
          dict set kinds [expr {[sbd_is_buffer [$below getInst]] ? "buffer" : "sink"}] 1
        }
      }
      if {[dict exists $kinds sink]} {
        if {$net ne $top} { lappend leaves $iterm }
      } elseif {[dict exists $kinds buffer]} {
        lappend inner $load
        lappend nets $output
      } else {
        lappend dummies $load
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $top
  }
  foreach inst [concat $dummies [lreverse $inner]] {
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  return [list [llength $leaves] [llength $inner] [llength $dummies]]
}

set shallow 0
foreach inst [$::sbd_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set match 0
  foreach pattern $::env(SBD_SHALLOW_GATES) {
    if {[string match $pattern $name]} { set match 1 }
  }
  if {!$match} continue
  lassign [sbd_flatten_gate $inst] leaves inner dummies
  puts [format "gate %s: drives %d leaf buffers, %d buffers and %d dummy loads removed" $name $leaves $inner $dummies]
  incr shallow
}
detailed_placement
estimate_parasitics -placement
puts "shallow gated trees: $shallow gates"
