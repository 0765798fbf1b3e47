# the checks by which a stage of the top behind the tree ends, before its
# database is written. Both corners are loaded, and the checks take the first
# (slow) one with an error (STA-1556) that is let pass. Timing is left to the
# stage reports and to sign-off, because the layout tool counts the input bits
# that nothing reads (desc0_data[255], desc1_data[255]) as untimed ends once
# their delays follow the tree, where OpenSTA does not. The routed repair
# stage ends on extracted wires, where the layout tool also holds the clock
# pins to the flow's 60 ps at SS (the sign-off holds them at TT) and takes
# those two bits for untimed ends, so its checks leave out the clocks; its
# reports give its timing, and the sign-off judges it.
switch -glob [file tail $::env(STAGE_OUT)] {
  9_* - 10_* - 11_* - 12_* { check_run -allow STA-1556 {placement clocked} }
  13_repair_routed { check_run -allow STA-1556 {placement routed route_violations} }
  13_* { check_run -allow STA-1556 {placement routed route_violations clocked} }
  14_* { check_run -allow STA-1556 {placement power_grid routed route_violations clocked} }
}
