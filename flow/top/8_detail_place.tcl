source $::env(FLOW_DIR)/top/open.tcl

detailed_placement
check_placement -verbose

# cells that stand in the engines' notches
set in_notches 0
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  incr cells
  set box [$inst getBBox]
  foreach engine [dict values $engines] {
    set engine_box [$engine getBBox]
    if {[$box xMin] >= [$engine_box xMin] && [$box xMax] <= [$engine_box xMax] &&
        [$box yMin] >= [$engine_box yMin] && [$box yMax] <= [$engine_box yMax]} {
      incr in_notches
      break
    }
  }
}
puts "standard cells $cells, in the notches $in_notches"

estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1

source $::env(FLOW_DIR)/common/save.tcl
