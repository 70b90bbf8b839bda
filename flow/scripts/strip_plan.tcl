# Macro row and pin spans of the strip, from the core box (um)

# From west to east: the AXI band, four facing bank pairs, the fragment
# queue, the walker and cutter, and the record stack flush with the east
# edge. The bank row, the queue and the record stack share the mid-height.
# Positions snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that macro pins land on routing tracks.
proc sbd_strip_plan {core_x0 core_y0 core_x1 core_y1} {
  set bank_width 16.72
  set bank_height 42.0
  set queue_width 16.72
  set queue_height 21.6
  set record_length 84.0
  set record_depth 16.72
  set pair_channel 10.0
  set record_channel 10.0
  set min_band 10.0

  set width [expr {$core_x1 - $core_x0}]
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set pair_width [expr {2 * $bank_width + $pair_channel}]
  set row_width [expr {4 * $pair_width}]
  set record_x [expr {$core_x1 - $record_length}]
  set spare [expr {$width - $row_width - $queue_width - $record_length}]
  if {$spare < 2 * $min_band} {
    utl::error FLW 910 [format "Core of %.1f um leaves %.1f um beside the macro row, less than %.1f." \
      $width $spare [expr {2 * $min_band}]]
  }
  set stack_height [expr {2 * $record_depth + $record_channel}]
  if {$core_y1 - $core_y0 < $stack_height + 4.0 || $core_y1 - $core_y0 < $bank_height + 4.0} {
    utl::error FLW 911 [format "Core of %.1f um height does not hold the macro row." [expr {$core_y1 - $core_y0}]]
  }

  # Bank pairs share their pin channel: MY on the west side, R0 on the east
  set row_x [sbd_snap [expr {$core_x0 + $spare / 2.0}] 0.432]
  set bank_y [sbd_snap [expr {$middle - $bank_height / 2.0}] 2.16]
  set banks {}
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {$row_x + $pair * [sbd_snap $pair_width 0.432]}]
    set east [sbd_snap [expr {$west + $bank_width + $pair_channel}] 0.432]
    lappend banks [list $west $bank_y MY] [list $east $bank_y R0]
    lappend channels [list [expr {$west + $bank_width}] $bank_y $east [expr {$bank_y + $bank_height}]]
  }
  set row_end [expr {$east + $bank_width}]

  # Fragment queue against the row, pins facing the cutter to its east
  set queue_x [sbd_snap [expr {$row_end + 0.432}] 0.432]
  set queue_y [sbd_snap [expr {$middle - $queue_height / 2.0}] 2.16]

  # Record macros turned, R90 above R270, pins facing the shared channel
  set record_x [expr {floor($record_x / 0.432) * 0.432}]
  set lower_y [sbd_snap [expr {$middle - $record_channel / 2.0 - $record_depth}] 2.16]
  set upper_y [sbd_snap [expr {$lower_y + $record_depth + $record_channel}] 2.16]
  set record_channel_box [list $record_x [expr {$lower_y + $record_depth}] $core_x1 $upper_y]

  # Pin spans along the north and south edges
  set row_centre [expr {($row_x + $row_end) / 2.0}]
  set queue_centre [expr {$queue_x + $queue_width / 2.0}]
  set pred_span [list [expr {$row_centre - 0.13 * $width}] [expr {$row_centre + 0.13 * $width}]]
  set frag_span [list [expr {$queue_centre - 0.06 * $width}] [expr {$queue_centre + 0.06 * $width}]]
  set mi_span [list [expr {[lindex $frag_span 1] + 2.0}] [expr {$core_x1 - 2.0}]]
  set rc_span [list [expr {$row_centre - 0.15 * $width}] [expr {$row_centre + 0.15 * $width}]]
  if {[lindex $pred_span 1] >= [lindex $frag_span 0]} {
    utl::error FLW 912 "pred and frag pin spans overlap."
  }

  return [dict create \
    banks $banks \
    bank_channels $channels \
    queue [list $queue_x $queue_y MY] \
    records [list [list $record_x $upper_y R90] [list $record_x $lower_y R270]] \
    record_channel $record_channel_box \
    pred_span $pred_span frag_span $frag_span mi_span $mi_span rc_span $rc_span]
}

proc sbd_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
