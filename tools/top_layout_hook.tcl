# the checks by which a stage of the top behind the tree ends, before its
# database is written. Both corners are loaded, and the checks take the first
# (slow) one with an error (STA-1556) that is let pass. Timing is left to the
# stage reports and to sign-off, because the layout tool counts the input bits
# that nothing reads (desc0_data[255], desc1_data[255]) as untimed ends once
# their delays follow the tree, where OpenSTA does not.
switch -glob [file tail $::env(STAGE_OUT)] {
  9_* - 10_* - 11_* - 12_* { check_run -allow STA-1556 {placement clocked} }
  13_* { check_run -allow STA-1556 {placement routed route_violations clocked} }
  14_* { check_run -allow STA-1556 {placement power_grid routed route_violations clocked} }
}
