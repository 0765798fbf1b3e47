source [file join [file dirname [info script]] sta_session.tcl]

set report $::env(STA_REPORT)
report_clock_latency -include_internal_latency -digits 1 > $report

# Each register's rising-edge arrival at its clock pin, late, with the
# constraints' derates and port drivers. Registers inside a block (a path
# with a divider) and SRAMs are kept apart from the level's own registers.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set macro [string match fakeram* [get_property [$pin instance] ref_name]]
    set inside [string match */* [get_full_name [$pin instance]]]
    set group [expr {$inside ? "block" : "own"}]
    append group [expr {$macro ? "_memories" : "_registers"}]
    dict lappend arrivals $group $arrival
    dict lappend arrivals all $arrival
  }
  if {![dict exists $arrivals all]} { error "$name reaches no register" }
  dict for {group values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "result: %s %s %s count %d min %.1f mean %.1f max %.1f skew %.1f" \
      $corner $name $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
