# Parasitics of the routed block, extracted as sign-off extracts them

read_db $::env(HANDOFF_ODB)

# The technology LEF gives the cut layers no resistance, so they take the
# platform's figures (ohms) before extraction, as in sign-off.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one rule set, so the slow and fast files are the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
