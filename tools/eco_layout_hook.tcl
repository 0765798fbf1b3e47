# the checks by which an ECO stage ends, before its database is written
switch -glob [file tail $::env(STAGE_OUT)] {
  16_* { check_run {placement clocked} }
  17_* { check_run {placement routed route_violations clocked} }
  18_* { check_run {placement power_grid routed route_violations clocked timed} }
}
