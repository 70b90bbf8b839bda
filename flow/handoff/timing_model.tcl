# Liberty view of the routed block at one corner

set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The hand-off SDC without its input drivers. write_timing_model would count
# the driving cell into every arc of the model, the clock port's included,
# and the SoC times its own drivers against the model.
set sdc [open $::env(HANDOFF_SDC)]
set constraints {}
foreach line [split [read $sdc] \n] {
  if {![string match set_driving_cell* $line]} {
    append constraints $line \n
  }
}
close $sdc
eval $constraints

# Loads set after the parasitics are read are timed wrongly, so the
# parasitics come last.
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name sbd_top_$corner -cell_name sbd_top $::env(HANDOFF_LIB)
