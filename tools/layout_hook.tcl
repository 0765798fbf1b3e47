# the checks by which a layout stage ends, before its database is written
switch -glob [file tail $::env(STAGE_OUT)] {
  7_* { check_run clocked }
  8_* - 9_* { check_run {clocked timed} }
  10_* { check_run {placement power_grid clocked timed} }
}
