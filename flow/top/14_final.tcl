set ::clock_tree_built 1
source $::env(FLOW_DIR)/top/corners.tcl

# markers that the router left, for the record
set report [open [file rootname $::env(STAGE_IN)].drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report

# every gap in the rows filled, taps kept
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches
source $::env(FLOW_DIR)/common/save.tcl

# parasitics of the routed wires
read_extracted
write_sdc $::env(STAGE_OUT).sdc

report_clock_skew
report_corners
report_checks -path_delay min_max -scenes {slow fast} -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# cells without taps and fill, their SLVT share, and the wire
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP RING} || [$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr length [$wire getLength] }
}
set summary [open $::env(STAGE_OUT).summary a]
puts $summary "router_markers $markers"
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "wire_length_um %.0f" [expr {$length / double($dbu)}]]
close $summary

# scan chains of the final netlist, through the engines
source $::env(FLOW_DIR)/common/scan_trace.tcl
set listing [open $::env(STAGE_OUT).chains w]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { if {![string match scan_in* [$bterm getName]]} continue; $bterm getName }]] {
  regexp {\[(\d+)\]} $bterm -> chain
  set flops 0
  set engines_passed 0
  foreach inst [trace_chain $chain] {
    puts $listing "$chain\t[$inst getName]"
    if {[[$inst getMaster] getName] eq "rxe_engine"} {
      incr engines_passed
    } else {
      incr flops
    }
  }
  puts "chain $chain: $flops top flops and $engines_passed engines"
}
close $listing
