source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# utilization over the L, and the share of SLVT among the logic cells
set cells 0
set taps 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set summary [open $::env(STAGE_OUT).summary w]
puts $summary [format "outline_um %.3f %.3f" $die_width $die_height]
puts $summary [format "notch_um %.3f %.3f" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
puts $summary [format "l_area_um2 %.1f" $l_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $l_area}]]
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]

estimate_parasitics -placement
puts $summary [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1

source $::env(FLOW_DIR)/common/save.tcl
