# The router's own design-rule check around B1's patch, every net regular

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(B1_CHECK_DEF)
drt::check_drc -box $::env(B1_CHECK_BOX) -output_file $::env(B1_CHECK_REPORT)
