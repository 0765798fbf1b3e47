source $::env(FLOW_DIR)/top/open.tcl

# engine outline from its view: the L is the M1 obstruction, so the notch
# starts where the full-height and full-width parts end
set master [[ord::get_db] findMaster rxe_engine]
set width [$master getWidth]
set height [$master getHeight]
set notch_x 0
set notch_y 0
foreach obs [$master getObstructions] {
  if {[[$obs getTechLayer] getName] ne "M1"} continue
  if {[$obs yMax] == $height} { set notch_x [expr {max($notch_x, [$obs xMax])}] }
  if {[$obs xMax] == $width} { set notch_y [expr {max($notch_y, [$obs yMax])}] }
}
set row_pair [expr {round(0.54 * $dbu)}]
if {$notch_x == 0 || $notch_y == 0 || $notch_x >= $width || $notch_y >= $height} {
  error "the engine view's M1 obstruction is no L"
}
if {$height % $row_pair || ($height - $notch_y) % $row_pair} {
  error "the engine or its notch is not a whole number of row pairs high"
}

# Engines 2r and 2r+1 form row r from the north, west and east of the spine.
# Rows 0 and 1 turn their notches to the channel between them (pocket A),
# and rows 2 and 3 likewise (pocket B). With six engines row 2 faces north
# and makes pocket B alone on the channel between rows 1 and 2; with seven,
# the east place of row 3 stays empty.
if {$engine_count < 6 || $engine_count > 8} { error "$engine_count engines, the floorplan takes 6 to 8" }
set rows [expr {($engine_count + 1) / 2}]
set faces {}
for {set row 0} {$row < $rows} {incr row} {
  dict set faces $row [expr {$row % 2 == 0 && $row + 1 < $rows ? "south" : "north"}]
}
proc orientation {column face} {
  dict get {0,north R0 1,north MY 0,south MX 1,south R180} $column,$face
}

# Channels start at 18 row pairs and 180 sites and grow until the engine
# pins meet the top's M4 and M5 tracks, which adds less than 2.2 um. The
# array keeps 10 um from the die edge for the ring, the scan hops and the
# spread of the descriptor pins.
set site [expr {round(0.054 * $dbu)}]
set core_space [expr {2 * $row_pair}]
set margin [expr {round(10.0 * $dbu)}]
set least_row_channel [expr {18 * $row_pair}]
set least_spine [expr {180 * $site}]
set margin_x [expr {$core_space + int(ceil(($margin - $core_space) / double($site))) * $site}]
set margin_y [expr {$core_space + int(ceil(($margin - $core_space) / double($row_pair))) * $row_pair}]

set m4_pin ""
set m5_pin ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M4" && $m4_pin eq ""} { set m4_pin [expr {([$box yMin] + [$box yMax]) / 2}] }
      if {$layer eq "M5" && $m5_pin eq ""} { set m5_pin [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
}

# the nearest place from x, y upward on sites and row pairs whose pins are on track
proc on_track {x y orient} {
  global width height m4_pin m5_pin site row_pair dbu
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  for {set step 0} {$step < 8} {incr step} {
    set pin_x [expr {$orient in {MY R180} ? $x + $width - $m5_pin : $x + $m5_pin}]
    if {$m5_pin eq "" || ($pin_x - $offset) % $pitch == 0} break
    incr x $site
  }
  for {set step 0} {$step < 4} {incr step} {
    set pin_y [expr {$orient in {MX R180} ? $y + $height - $m4_pin : $y + $m4_pin}]
    if {$m4_pin eq "" || ($pin_y - $offset) % $pitch == 0} break
    incr y $row_pair
  }
  list $x $y
}

# columns from the west, rows from the south upward
set plan {}
set west_x $margin_x
set y $margin_y
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set row_y $y
  foreach column {0 1} {
    set index [expr {2 * $row + $column}]
    if {![dict exists $engines $index]} continue
    set orient [orientation $column [dict get $faces $row]]
    set start_x [expr {$column ? $west_x + $width + $least_spine : $margin_x}]
    lassign [on_track $start_x $y $orient] x placed_y
    if {$column} { set east_x $x } else { set west_x $x }
    set row_y [expr {max($row_y, $placed_y)}]
    dict set plan $index [list $x $orient]
  }
  foreach column {0 1} {
    set index [expr {2 * $row + $column}]
    if {![dict exists $plan $index]} continue
    lassign [dict get $plan $index] x orient
    lassign [on_track $x $row_y $orient] x placed_y
    if {$placed_y != $row_y || $x != [lindex [dict get $plan $index] 0]} {
      error "engine $index finds no place on track in row $row"
    }
    dict set plan $index [list $x $row_y $orient]
  }
  set y [expr {$row_y + $height + $least_row_channel}]
}
set die_x [expr {$east_x + $width + $margin_x}]
set die_y [expr {$y - $least_row_channel + $margin_y}]

set microns {apply {{value} {expr {$value / double($::dbu)}}}}
initialize_floorplan -die_area [list 0 0 [{*}$microns $die_x] [{*}$microns $die_y]] \
  -core_area [list [{*}$microns $core_space] [{*}$microns $core_space] \
                   [{*}$microns [expr {$die_x - $core_space}]] [{*}$microns [expr {$die_y - $core_space}]]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
routing_layers

# supplies of every cell, the engines' straps included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# the L of each engine in die coordinates, as two boxes
set l_boxes {}
dict for {index place} $plan {
  lassign $place x y orient
  set boxes [list [list 0 0 $width $notch_y] [list 0 0 $notch_x $height]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    lappend l_boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}

# Rows stop 1 um short of each L and go on through its notch, which is the
# top's. Row pieces under 2 um are dropped.
set halo [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach l_box $l_boxes {
    lassign $l_box x1 y1 x2 y2
    if {$y2 + $halo <= [$box yMin] || $y1 - $halo >= [$box yMax]} continue
    set pieces {}
    foreach piece $free {
      lassign $piece start end
      if {$start < $x1 - $halo} { lappend pieces [list $start [expr {min($end, $x1 - $halo)}]] }
      if {$end > $x2 + $halo} { lappend pieces [list [expr {max($start, $x2 + $halo)}] $end] }
    }
    set free $pieces
  }
  if {$free eq [list [list [$box xMin] [$box xMax]]]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set origin [$box xMin]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $free {
    lassign $piece start end
    set start [expr {$origin + int(ceil(($start - $origin) / double($site))) * $site}]
    set count [expr {($end - $start) / $site}]
    if {$count * $site < 2 * $dbu} continue
    odb::dbRow_create $block ${name}_$part $row_site $start [$box yMin] $orient HORIZONTAL $count $site
    incr part
  }
}

# taps before the engines stand, so that the notches get them too
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

dict for {index place} $plan {
  lassign $place x y orient
  place_inst -name [[dict get $engines $index] getName] -location [list [{*}$microns $x] [{*}$microns $y]] \
    -orientation $orient -status FIRM
}

# the placers see the L through hard blockages, 1 um wider than it
foreach l_box $l_boxes {
  lassign $l_box x1 y1 x2 y2
  create_blockage -region [list [{*}$microns [expr {$x1 - $halo}]] [{*}$microns [expr {$y1 - $halo}]] \
                                [{*}$microns [expr {$x2 + $halo}]] [{*}$microns [expr {$y2 + $halo}]]]
}

# channels between neighbours, each no wider than 12 um
set widest 0
dict for {index place} $plan {
  lassign $place x y
  if {$index % 2 == 0 && [dict exists $plan [expr {$index + 1}]]} {
    set gap [expr {[lindex [dict get $plan [expr {$index + 1}]] 0] - $x - $width}]
    puts [format "spine beside engine %d: %.3f um" $index [{*}$microns $gap]]
    set widest [expr {max($widest, $gap)}]
  }
  if {[dict exists $plan [expr {$index + 2}]]} {
    set gap [expr {$y - [lindex [dict get $plan [expr {$index + 2}]] 1] - $height}]
    puts [format "channel under engine %d: %.3f um" $index [{*}$microns $gap]]
    set widest [expr {max($widest, $gap)}]
  }
}
puts [format "die %.3f x %.3f um, %d engines of %.3f x %.3f um" \
  [{*}$microns $die_x] [{*}$microns $die_y] $engine_count [{*}$microns $width] [{*}$microns $height]]
if {$widest > 12 * $dbu} { error "a channel is [{*}$microns $widest] um wide" }

source $::env(FLOW_DIR)/common/save.tcl
