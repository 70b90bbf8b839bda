# Macro row and pin spans of the strip, from the core box (um)

# From west to east: the AXI band, four facing bank pairs, the fragment
# queue, the walker and cutter, and the two record macros side by side
# flush with the east edge. The bank row and the queue share the mid-height.
# Positions snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that macro pins land on routing tracks.
proc sbd_strip_plan {core_x0 core_y0 core_x1 core_y1} {
  set bank_width 16.72
  set bank_height 42.0
  set queue_width 16.72
  set queue_height 21.6
  set record_width 16.72
  set record_height 84.0
  set pair_channel 10.0
  set record_channel 10.0
  set min_band 10.0

  set width [expr {$core_x1 - $core_x0}]
  set middle [expr {($core_y0 + $core_y1) / 2.0}]
  set pair_width [expr {2 * $bank_width + $pair_channel}]
  set row_width [expr {4 * $pair_width}]
  set record_length [expr {2 * $record_width + $record_channel}]
  set spare [expr {$width - $row_width - $queue_width - $record_length}]
  if {$spare < 2 * $min_band} {
    utl::error FLW 910 [format "Core of %.1f um leaves %.1f um beside the macro row, less than %.1f." \
      $width $spare [expr {2 * $min_band}]]
  }
  if {$core_y1 - $core_y0 < $record_height || $core_y1 - $core_y0 < $bank_height + 4.0} {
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

  # Record macros upright (R0), side by side against the east edge, each
  # with its pins on the west side on M4, where the router reaches them
  # through the kit's abstract. The eastern macro's pins face a channel
  # between the two, and its nets cross the western macro on M5 and M6. The
  # macro is 84 um high in a core of about 87 um, so it stands at the
  # point of the 2.16 um grid nearest mid-height that keeps it inside.
  set east_x [expr {floor(($core_x1 - $record_width) / 0.432) * 0.432}]
  set west_x [sbd_snap [expr {$east_x - $record_channel - $record_width}] 0.432]
  set record_y [sbd_snap [expr {$middle - $record_height / 2.0}] 2.16]
  if {$record_y < $core_y0} {
    set record_y [expr {ceil($core_y0 / 2.16) * 2.16}]
  }
  if {$record_y + $record_height > $core_y1} {
    set record_y [expr {floor(($core_y1 - $record_height) / 2.16) * 2.16}]
  }
  if {$record_y < $core_y0 || $record_y + $record_height > $core_y1} {
    utl::error FLW 911 [format "Core of %.1f um height does not hold the record macros on the 2.16 um grid." [expr {$core_y1 - $core_y0}]]
  }
  set record_channel_box [list [expr {$west_x + $record_width}] $record_y $east_x [expr {$record_y + $record_height}]]

  return [dict create \
    banks $banks \
    bank_channels $channels \
    queue [list $queue_x $queue_y MY] \
    records [list [list $west_x $record_y R0] [list $east_x $record_y R0]] \
    record_channel $record_channel_box]
}

proc sbd_snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
