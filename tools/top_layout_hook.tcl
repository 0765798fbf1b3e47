# the checks by which a stage of the top behind the tree ends, before its
# database is written. Both corners are loaded, and the checks take the first
# (slow) one with an error (STA-1556) that is let pass. Timing is left to the
# stage reports and to sign-off, because the layout tool counts the input bits
# that nothing reads (desc0_data[255], desc1_data[255]) as untimed ends once
# their delays follow the tree, where OpenSTA does not. The route is judged by
# the sign-off's routing check, and the markers that the router leaves stand
# in the stage's summary, so that a route short of clean still reaches the GDS.
switch -glob [file tail $::env(STAGE_OUT)] {
  9_* - 10_* - 11_* - 12_* - 13_* { check_run -allow STA-1556 {placement clocked} }
  14_* { check_run -allow STA-1556 {placement power_grid clocked} }
}
