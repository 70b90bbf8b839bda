# Scan replacement of the plain flip-flops, in odb

# The kit's scan twins have two more pins, so swapMaster refuses them and the
# stock scan_replace crashes on this kit. Each flop is rebuilt instead under
# its own name. Flops with an asynchronous reset have no twin and stay out of
# the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for [$master getName]."
  }

  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  set dont_touch [$flop isDoNotTouch]
  odb::dbInst_destroy $flop

  # SI loops back to the flop's own output until the chains are stitched
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  $scan_flop setDoNotTouch $dont_touch
  incr replaced
}

utl::info FLW 902 "Scan replacement: $replaced flops take their scan twins."
