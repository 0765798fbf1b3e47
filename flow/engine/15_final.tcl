source $::env(FLOW_DIR)/engine/corners.tcl
source $::env(FLOW_DIR)/common/outline.tcl

# every gap in the rows filled, taps kept
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches
source $::env(FLOW_DIR)/common/save.tcl

# parasitics of the routed wires. The kit has one set of extraction rules,
# which serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
set ::clock_tree_built 1
read_constraints
write_sdc $::env(STAGE_OUT).sdc

report_clock_skew
report_clock_latency
report_corners
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cell area without taps and fill, and utilization over the L with them
set cells 0
set cell_area 0.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $size}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $size}]
}
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set summary [open $::env(STAGE_OUT).summary a]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / $l_area}]]
close $summary

# netlist without the cells that have supply pins alone
set supply_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend supply_only $master }
}
write_verilog -remove_cells $supply_only $::env(STAGE_OUT).v

# scan chains of the final netlist, traced from each scan_in through
# buffers and inverters to the next SI pin. Each must hold the flops of the
# stitched chain in the same order, and each step an even count of
# inverters, since the shift test expects one inversion for each flop.
proc next_in_chain {net inverters} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverters]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[next_in_chain [[$inst findITerm Y] getNet] [expr {$inverters + [string match INV* $master]}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverters] }
  }
  return $found
}
set stitched [open $::env(ENGINE_DIR)/8_scan_stitch.chains]
set expected {}
foreach line [split [string trim [read $stitched]] \n] {
  lassign [split $line \t] chain name
  dict lappend expected $chain $name
}
close $stitched
set listing [open $::env(STAGE_OUT).chains w]
dict for {chain flops} $expected {
  set traced {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [next_in_chain $net 0]
    if {[llength $next] != 1} { error "chain $chain branches or ends after [llength $traced] flops" }
    lassign [lindex $next 0] next inverters
    if {$inverters % 2} { error "chain $chain inverts once more before [$next getName]" }
    if {[string match *dbBTerm $next]} {
      if {[$next getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$next getName]" }
      break
    }
    lappend traced [$next getName]
    puts $listing "$chain\t[$next getName]"
    set net [[$next findITerm QN] getNet]
  }
  if {$traced ne $flops} { error "chain $chain differs from the stitched one" }
  puts "chain $chain: [llength $traced] flops, as stitched"
}
close $listing
