source $::env(FLOW_DIR)/common/open.tcl

# cell area as placed: flops as their scan twins, macros as drawn
set db [ord::get_db]
set scan_twin [$db findMaster SDFHx1_ASAP7_75t_L]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "DFFHQNx1_ASAP7_75t_L"} { set master $scan_twin }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# tap cells every 25 um in each row: 0.108 um in 50 um, staggered
set tap_share [expr {0.108 / 25.0}]

# L outline at the target utilization, the notch 35% of the width by 40% of
# the height, heights in row pairs and widths in sites
set utilization 0.47
set notch_width_share 0.35
set notch_height_share 0.40
set row_pair 0.54
set site_width 0.054
set l_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set side [expr {sqrt($l_area / (1.0 - $notch_width_share * $notch_height_share))}]

# the macro row along the south edge must fit too: a pair of columns for each
# two banks of 256x128 macros and one for the 256x64 macros, each pair with a
# channel of at least 16 um plus three macro pitches that snapping may take,
# a strip of 15 um west of the row, and a band of 12 um between the row and
# the notch
set large_macros 0
set column_width 0.0
set column_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    incr large_macros
    set column_width [expr {max($column_width, [$master getWidth] / 1e3)}]
    set column_height [expr {max($column_height, [$master getHeight] / 1e3)}]
  }
}
set column_pairs [expr {$large_macros / 2 + 1}]
set least_width [expr {15.0 + $column_pairs * (2 * $column_width + 16.0 + 3 * 0.432)}]
set least_height [expr {($column_height + 12.0) / (1.0 - $notch_height_share)}]
set side [expr {max($side, $least_width, $least_height)}]

set height [expr {ceil($side / $row_pair) * $row_pair}]
set width [expr {ceil($side / $site_width) * $site_width}]
set notch_height [expr {round($notch_height_share * $height / $row_pair) * $row_pair}]
set notch_width [expr {round($notch_width_share * $width / $site_width) * $site_width}]
set inner_x [expr {$width - $notch_width}]
set inner_y [expr {$height - $notch_height}]
puts [format "cells %.0f um2, macros %.0f um2, L %.0f um2" $cell_area $macro_area $l_area]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_width $notch_height]

set outline [list 0 0 $width 0 $width $inner_y $inner_x $inner_y $inner_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# the top row under the notch loses its part there: the grid draws no rail
# along an inner edge of the outline, so cells there would float.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == round($inner_y * $dbu) && [$box xMax] > round($inner_x * $dbu)} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {round($inner_x * $dbu - [$box xMin]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
  }
}

# supplies, for every cell that a stage adds too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# signal routing stays on M2 to M6, since M1 carries the cells' pins and
# rails; clock wires from M4 up
set_routing_layers -signal M2-M6 -clock M4-M6

source $::env(FLOW_DIR)/common/save.tcl
