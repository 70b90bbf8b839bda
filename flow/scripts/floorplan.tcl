# Scan replacement and die size, ahead of initialize_floorplan

source $::env(SBD_FLOW)/scripts/scan_replace.tcl

# ID tie cells
# The floorplan's tie repair would replace each tie cell with a new one per
# load and delete the unloaded ones, so the revision byte's pairs are held
# dont_touch from here to the end. A metal-only revision moves their loads.
set id_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_axi_regs.revision_tie* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr id_ties
  }
}
if {$id_ties != 16} {
  utl::error FLW 930 "Found $id_ties ID tie cells, expected 16."
}

# Cell and macro area
# The scan twins are in before the sum, so the placer starts from the
# specification's utilization of the netlist that it places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die
# The die is a 4:1 strip and the core sits inside it by CORE_MARGIN on every
# side. With core height h, margin m and ratio r, the die condition
# (w + 2m) = r (h + 2m) and the core area A = w h give
# r h^2 + 2m (r - 1) h - A = 0.
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set ratio $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($ratio - 1)}]
set height [expr {(-$b + sqrt($b * $b + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
set width [expr {$core_area / $height}]

# Snap to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($width / $site_width) * $site_width}]

# Frozen outline
# The outline was fixed at RTL freeze and handed over with the pin orders,
# so a later netlist keeps it while its utilization stays within a point of
# the target. The size from the formula above is still reported beside it.
if {[env_var_exists_and_non_empty SBD_CORE_SIZE]} {
  lassign $::env(SBD_CORE_SIZE) frozen_width frozen_height
  utl::info FLW 904 [format "Core from the cell area %.3f x %.3f um, frozen outline %.3f x %.3f um." \
    $width $height $frozen_width $frozen_height]
  set width $frozen_width
  set height $frozen_height
  set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
  if {abs($frozen_utilization - $::env(CORE_UTILIZATION_TARGET)) > 1.0} {
    utl::error FLW 905 [format "Utilization %.2f%% in the frozen outline is more than a point from %s%%." \
      $frozen_utilization $::env(CORE_UTILIZATION_TARGET)]
  }
}
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

utl::info FLW 903 [format "Cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um (%.2f:1)." \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
