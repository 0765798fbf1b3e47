# The cells of chain n in the final netlist, traced from scan_in[n] through
# repeaters to each next SI pin, or to an engine's scan input and on from
# its scan output, up to scan_out[n]. Each step must hold an even count of
# inverters, since the shift test expects one inversion for each flop.
proc next_in_chain {net inverters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || $master eq "rxe_engine" && [string match scan_in* $pin]} {
      lappend found [list $iterm $inverters]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set inverted [regexp {^(INV|CKINV)} $master]
      lappend found {*}[next_in_chain [[$inst findITerm Y] getNet] [expr {$inverters + $inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverters] }
  }
  return $found
}

proc trace_chain {chain} {
  set cells {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [next_in_chain $net 0]
    if {[llength $next] != 1} { error "chain $chain branches or ends after [llength $cells] cells" }
    lassign [lindex $next 0] pin inverters
    if {$inverters % 2} { error "chain $chain inverts once more before [$pin getName]" }
    if {[string match *dbBTerm $pin]} {
      if {[$pin getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$pin getName]" }
      return $cells
    }
    set inst [$pin getInst]
    lappend cells $inst
    set input [[$pin getMTerm] getName]
    set output [expr {$input eq "SI" ? "QN" : [string map {scan_in scan_out} $input]}]
    set net [[$inst findITerm $output] getNet]
  }
}
