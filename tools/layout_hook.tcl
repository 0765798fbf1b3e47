# the checks by which a layout stage ends, before its database is written
switch -glob [file tail $::env(STAGE_OUT)] {
  7_* { check_run clocked }
  8_* - 9_* { check_run {clocked timed} }
  10_* { check_run {placement power_grid clocked timed} }
  11_* { check_run {placement clocked} }
  12_* - 13_* { check_run {placement clocked timed} }
  14_* { check_run {placement routed route_violations clocked} }
  15_* { check_run {placement power_grid routed route_violations clocked timed} }
}
