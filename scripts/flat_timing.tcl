source [file join [file dirname [info script]] sta_session.tcl]

set report $::env(STA_REPORT)
set out [open $report w]
puts $out "flat timing of $top, mode $mode, corner $corner"
close $out

# Worst and total negative slack, the count of failing endpoints and the
# worst path. With one thread the timer crashed when find_timing_paths was
# the first command to update timing, so the slacks are asked for first.
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} { error "no $name path" }
  puts [format "result: %s %s %s wns %.1f tns %.1f failing %d from %s to %s" $mode $corner $name $worst $total $failing \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst paths across the blocks' pins, which neither level times alone,
# found in one search for both checks
if {[llength $blocks]} {
  set boundary {}
  foreach block $blocks {
    foreach instance [get_cells -filter "ref_name == $block"] {
      lappend boundary {*}[get_pins -of_objects $instance -filter "direction != inout"]
    }
  }
  set ends [find_timing_paths -path_delay min_max -through $boundary -group_path_count 1]
  foreach {side name} {max setup min hold} {
    set worst ""
    foreach end $ends {
      if {[$end min_max] ne $side} continue
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "no $name path across the blocks' pins" }
    puts [format "result: %s %s %s_across wns %.1f tns - failing - from %s to %s" $mode $corner $name \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    set out [open $report a]
    puts $out "worst $name path across the blocks' pins"
    close $out
    sta::redirect_file_append_begin $report
    sta::report_path_end $worst
    sta::redirect_file_end
  }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
