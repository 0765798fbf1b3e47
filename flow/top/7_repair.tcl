source $::env(FLOW_DIR)/top/open.tcl
estimate_parasitics -placement

# Placement buffers scan_en as a chain some 50 repeaters deep, since its
# case analysis leaves it untimed there. That tree is taken down, and its
# pins are grouped by place into a tree of at most 24 loads a net, which the
# repair below then sizes.
set scan_enable [[$block findBTerm scan_en] getNet]
set repeaters {}
set leaves {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend repeaters $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# pins in columns, each column cut into groups along its height
proc pin_place {iterm} {
  if {[catch {$iterm getAvgXY} place] || ![lindex $place 0]} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lrange $place 1 2
}
proc group_pins {pins size} {
  set keyed [lmap pin $pins { list {*}[pin_place $pin] $pin }]
  set columns [expr {max(1, int(ceil(sqrt([llength $pins] / double($size)))))}]
  set per_column [expr {int(ceil([llength $pins] / double($columns)))}]
  set groups {}
  set keyed [lsort -integer -index 0 $keyed]
  for {set start 0} {$start < [llength $keyed]} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $keyed $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      lappend groups [lmap entry [lrange $column $first [expr {$first + $size - 1}]] { lindex $entry 2 }]
    }
  }
  return $groups
}

set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set pins $leaves
set level 0
while {[llength $pins] > 24} {
  set inputs {}
  foreach group [group_pins $pins 24] {
    set name scan_en_tree_${level}_[llength $inputs]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_place $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  set pins $inputs
  incr level
}
foreach iterm $pins { $iterm connect $scan_enable }
puts "scan_en: [llength $repeaters] repeaters of placement taken out, [llength $leaves] pins on a tree $level levels deep"

# scan_en is freed from its case analysis only while the design is repaired,
# because the repair leaves a net under case analysis with all its loads
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports

# slew, load and fanout
set_max_fanout 24 [current_design]
repair_design

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

report_tns
report_wns
source $::env(FLOW_DIR)/common/save.tcl
