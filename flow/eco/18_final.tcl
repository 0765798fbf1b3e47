source $::env(FLOW_DIR)/engine/corners.tcl
source $::env(FLOW_DIR)/common/outline.tcl

# every gap in the rows filled, taps kept
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches
source $::env(FLOW_DIR)/common/save.tcl

# parasitics of the routed wires, with the kit's one set of rules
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

# cells added, removed, resized and moved against the start, fill aside
set stage_dir [file dirname $::env(STAGE_OUT)]
set start [dict create]
set listing [open $stage_dir/16_patch.start]
foreach line [split [string trim [read $listing]] \n] {
  lassign [split $line \t] name master x y orient
  dict set start $name [list $master $x $y $orient]
}
close $listing
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
set seen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start $name]} {
    dict incr counts cells_added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { dict incr counts cells_resized }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { dict incr counts cells_moved }
}
dict for {name entry} $start {
  if {![dict exists $seen $name]} { dict incr counts cells_removed }
}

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
dict for {key value} $counts {
  puts "$key $value"
  puts $summary "$key $value"
}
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

# scan chains of the final netlist, in the order that the patch gave them
source $::env(FLOW_DIR)/common/scan_trace.tcl
set stitched [open $stage_dir/16_patch.chains]
set expected {}
foreach line [split [string trim [read $stitched]] \n] {
  lassign [split $line \t] chain name
  dict lappend expected $chain $name
}
close $stitched
set listing [open $::env(STAGE_OUT).chains w]
dict for {chain flops} $expected {
  set traced [lmap inst [trace_chain $chain] { $inst getName }]
  foreach name $traced { puts $listing "$chain\t$name" }
  if {$traced ne $flops} { error "chain $chain differs from the patched one" }
  puts "chain $chain: [llength $traced] flops, as patched"
}
close $listing
