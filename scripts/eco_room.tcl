set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner, cells first since they set the units
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# functional mode on the extracted wires
read_db $::env(ENGINE_DB)
read_spef $::env(ENGINE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set paths $::env(REPORT).paths
file delete $paths
proc result {line} {
  puts "result: $line"
  puts $::report $line
}

# registers by their names in the final netlist, which the database keeps
# with escaped brackets
proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
  }
  if {![llength $found]} { error "no register matches $pattern" }
  return $found
}

proc sta_cells {insts} {
  get_cells [lmap inst $insts { $inst getName }]
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# combinational cells from the outputs of the given cells onwards, or back
# from their inputs, up to the next register, macro or port
proc cone {starts direction} {
  set seen [dict create]
  set pending {}
  foreach inst $starts {
    foreach iterm [$inst getITerms] {
      if {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend pending $iterm }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen [$inst getName]] || [sequential $inst]} continue
      dict set seen [$inst getName] $inst
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} { lappend pending $next }
      }
    }
  }
  return $seen
}

proc common {first second} {
  dict filter $first script {name inst} { dict exists $second $name }
}

# The decision logic lies between the compare register and the updated CCB
# and decision registers, and the RST decision is the part of it that the
# descriptor's RST flag (desc[95]) reaches. Bits that the RST decision sets
# follow the package: the CCB's low word above its 128-bit high word, and
# the decision's fields down from segment at bit 66.
set compare [registers {^segment_compare\.compare\[\d+\]}]
set update [registers {^segment_update\.(updated|decision)\[\d+\]}]
set rst_flag [registers {^desc\[95\]}]
set into_update [cone $update backward]
set decision_logic [common [cone $compare forward] $into_update]
set rst_logic [common [cone $rst_flag forward] $into_update]
result "decision_logic_cells [dict size $decision_logic] rst_decision_cells [dict size $rst_logic]"

set rst_fields {
  state {updated 182 185}
  opcode {decision 62 64}
  notify {decision 61 61}
  code {decision 57 60}
}
set rst_registers {}
dict for {field range} $rst_fields {
  lassign $range register low high
  for {set bit $low} {$bit <= $high} {incr bit} {
    dict lappend rst_registers $field {*}[registers "^segment_update\\.$register\\\[$bit\\\]"]
  }
}

# worst setup path of a group at the slow corner, its slack in ps, and the
# cells of the RST decision on it
proc worst {key args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { error "no timed path for $key" }
  set end [lindex $ends 0]
  set on_path {}
  foreach point [get_property $end points] {
    regsub {/[^/]*$} [string map {[ \\[ ] \\]} [get_full_name [get_property $point pin]]] {} inst
    if {[dict exists $::rst_logic $inst]} { lappend on_path $inst }
  }
  result [format "%s %.1f from %s to %s rst_cells_on_path %d" $key [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [llength [lsort -unique $on_path]]]
  report_checks -path_delay max -group_path_count 1 -sort_by_slack {*}$args -format full_clock_expanded -digits 1 >> $::paths
  get_property $end slack
}

set decision_slack [worst setup_compare_to_update_ps -from [sta_cells $compare] -to [sta_cells $update]]
set rst_slack [worst setup_rst_decision_to_fields_ps -through [sta_cells [dict values $rst_logic]] \
  -to [sta_cells [concat {*}[dict values $rst_registers]]]]
dict for {field bits} $rst_registers {
  worst setup_compare_to_${field}_ps -from [sta_cells $compare] -to [sta_cells $bits]
}
worst setup_any_to_update_ps -to [sta_cells $update]
worst setup_engine_ps

# the cells of segment_update: its registers, its clock gate and the logic
# that feeds its registers alone
set feeds_others [cone [lmap inst [$block getInsts] {
  if {![sequential $inst] || [string match segment_update.* [$inst getName]]} continue
  set inst
}] backward]
set own [dict filter $into_update script {name inst} { expr {![dict exists $feeds_others $name]} }]
foreach inst [concat $update [registers {^segment_update\.update_gate\.}]] { dict set own [$inst getName] $inst }

# mean width of the standard cells, taps and fill aside
set widths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend widths [$master getWidth]
}
set mean_width [expr {[tcl::mathop::+ {*}$widths] / double([llength $widths])}]
result [format "mean_cell_width_um %.3f" [expr {$mean_width / $dbu}]]

# Free sites within a reach of the cells' box, counted in runs between placed
# cells, macros and blockages, and the cells of mean width that fit in each
# run. Fill counts as free, since a change removes it first.
proc room {key insts reach_um} {
  set reach [expr {round($reach_um * $::dbu)}]
  set boxes [lmap inst $insts { $inst getBBox }]
  set x_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $reach}]
  set y_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $reach}]
  set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $reach}]
  set y_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $reach}]

  set taken [dict create]
  set tall {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    if {[[$inst getMaster] isBlock]} {
      lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set free_sites 0
  set free_cells 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    set site [[$row getSite] getWidth]
    set start [expr {max([$box xMin], $x_low)}]
    set end [expr {min([$box xMax], $x_high)}]
    if {$start >= $end} continue
    set cuts {}
    if {[dict exists $taken [$box yMin]]} { set cuts [dict get $taken [$box yMin]] }
    foreach object $tall {
      lassign $object left bottom right top
      if {$bottom < [$box yMax] && $top > [$box yMin]} { lappend cuts [list $left $right] }
    }
    lappend cuts [list $end $end]
    set at $start
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_low cut_high
      if {$cut_low > $at} {
        set sites [expr {($cut_low - $at) / $site}]
        incr free_sites $sites
        incr free_cells [expr {int($sites * $site / $::mean_width)}]
      }
      set at [expr {max($at, $cut_high)}]
    }
  }
  result [format "%s cells %d reach_um %s box_um %.2f %.2f %.2f %.2f free_sites %d free_cells %d" $key [llength $insts] $reach_um \
    [expr {$x_low / double($::dbu)}] [expr {$y_low / double($::dbu)}] [expr {$x_high / double($::dbu)}] [expr {$y_high / double($::dbu)}] \
    $free_sites $free_cells]
  return $free_cells
}

set free_cells [room room_update [dict values $own] $::env(REACH_UM)]
room room_update_inside [dict values $own] 0
room room_rst_decision [concat [dict values $rst_logic] {*}[dict values $rst_registers]] $::env(REACH_UM)
close $report

# the reserves
set missing {}
foreach {name slack} [list "compare register to segment_update" $decision_slack "RST decision to the fields it sets" $rst_slack] {
  if {$slack < $::env(MIN_SLACK_PS)} { lappend missing [format "%s has %.1f ps of setup slack, under %s" $name $slack $::env(MIN_SLACK_PS)] }
}
if {$free_cells < $::env(MIN_CELLS)} { lappend missing "room for $free_cells cells near segment_update, under $::env(MIN_CELLS)" }
if {[llength $missing]} { error "reserve missing: [join $missing {; }]" }
puts "reserves kept"
