source $::env(FLOW_DIR)/engine/corners.tcl
set db [ord::get_db]

# the start's cells and places, against which the revision is counted
set start_cells [dict create]
set listing [open $::env(STAGE_OUT).start w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] $inst
  puts $listing [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $listing

# The root of a clock net, through the tree's buffers: a clock gate or a
# port.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    set net $input
  }
}

# leaf nets of the tree by their root, and the clock port behind each root
set leaves [dict create]
set roots [dict create]
foreach inst [dict values $start_cells] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  set root [clock_root $net]
  dict set roots [$inst getName] $root
  if {![dict exists $leaves $root] || [lsearch -exact [dict get $leaves $root] $net] < 0} { dict lappend leaves $root $net }
}
set ports [dict create]
foreach root [dict keys $leaves] {
  set gate [$block findInst $root]
  dict set ports $root [expr {$gate eq "NULL" ? $root : [clock_root [[$gate findITerm CLK] getNet]]}]
}

# Leaves whose registers launch paths with under 100 ps of setup slack at
# SS, or capture with under 10 ps of hold slack at FF, on the start's
# extracted wires, cost 100 um more, since a sink added there takes slack
# from paths that have little.
read_spef $::env(START).spef
set ::clock_tree_built 1
read_constraints
set tight [dict create]
foreach inst [dict values $start_cells] {
  if {![dict exists $roots [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set launch [get_property [get_pins [$inst getName]/QN] slack_max]
  set capture [get_property [get_pins [$inst getName]/D] slack_min]
  if {[string is double -strict $launch] && $launch < 100 || [string is double -strict $capture] && $capture < 10} {
    dict set tight [$net getName] 1
  }
}
set tight_cost [expr {100 * $dbu}]

# the extracted parasitics hold no pins of the edits, so estimates stand
# in for them from here on
estimate_parasitics -placement

remove_fillers
global_route -start_incremental

# edits of the netlist patch
set added {}
set registers [dict create]
set changed [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  lappend ::added [odb::dbInst_create $::block $cell $name]
}

proc eco_register {name master source} {
  eco_cell $name $master
  dict set ::registers $name $source
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "$name has no pin $pin" }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed $net_name $net
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::changed [$net getName] $net }
  }
  dict unset ::start_cells $name
  odb::dbInst_destroy $inst
}

source $::env(EDITS)
puts "patch: [llength $added] cells added, [dict size $registers] of them registers, [dict size $changed] nets changed"

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells start at the mean place of the cells and ports that they share
# nets with, those between new cells alone once their neighbours have one.
set placed [dict create]
foreach name [dict keys $start_cells] { dict set placed $name 1 }
set waiting $added
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} { lappend points [center $neighbour] }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $waiting]} { error "[llength $left] new cells share no net with a placed cell" }
  set waiting $left
}

# Only the new cells move: the start cells are locked while the placer
# legalizes, and placed again after it.
set locked {}
dict for {name inst} $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driver"
}

# chains of the start, in order
set chains {}
set stitched [open $::env(START).chains]
foreach line [split [string trim [read $stitched]] \n] {
  lassign [split $line \t] chain name
  lappend chains [list $chain $name]
}
close $stitched

# Each added sink slows its leaf by about the same step, the larger the
# weaker the leaf's buffer, and a slower leaf takes slack from every path
# that the leaf launches. A leaf is chosen by its distance plus a cost for
# each sink that the change adds to it, 10 um for a BUFx12f and three times
# that for a BUFx4, so that new registers spread over the strong leaves.
set sink_cost [expr {10 * $dbu}]
set joined [dict create]

# Each new register takes a near leaf of its own clock gate or port, and
# goes into a chain just ahead of the nearest chained flop of the same
# gate, or else of the same clock port: that flop's scan input moves to the
# new register's output. Neighbours on one gate keep the skew, and with it
# the hold repair of the new links, small.
dict for {name source} $registers {
  set inst [find_inst $name]
  if {![dict exists $leaves $source]} { error "$name is clocked by $source, which drives no flop of the start" }
  set here [center $inst]
  set best {}
  foreach net [dict get $leaves $source] {
    set driver [driver_of $net]
    regexp {x(\d+)} [[$driver getMaster] getName] -> drive
    set extra [expr {[dict exists $joined [$net getName]] ? [dict get $joined [$net getName]] : 0}]
    set cost [expr {[distance $here [center $driver]] + $sink_cost * ($extra + 1) * 12 / $drive}]
    if {[dict exists $tight [$net getName]]} { set cost [expr {$cost + $tight_cost}] }
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
  }
  set leaf [lindex $best 1]
  dict incr joined [$leaf getName]
  [$inst findITerm CLK] connect $leaf
  dict set changed [$leaf getName] $leaf

  set port [dict get $ports $source]
  set best {}
  foreach entry $chains {
    lassign $entry chain chained
    if {![dict exists $roots $chained]} continue
    set root [dict get $roots $chained]
    if {[dict get $ports $root] ne $port} continue
    set flop [$block findInst $chained]
    set gap [list [expr {$root ne $source}] [distance $here [center $flop]]]
    if {$best eq "" || [lindex $gap 0] < [lindex $best 0 0]
        || [lindex $gap 0] == [lindex $best 0 0] && [lindex $gap 1] < [lindex $best 0 1]} {
      set best [list $gap $flop $chain $chained]
    }
  }
  if {$best eq ""} { error "no chain on $port for $name" }
  lassign $best gap next chain chained
  set scan_in [$next findITerm SI]
  set scan_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $scan_net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm QN] connect $output
  }
  $scan_in connect $output
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  foreach net [list $scan_net $output [[$next findITerm SE] getNet]] { dict set changed [$net getName] $net }
  set at [lsearch -exact -index 1 $chains $chained]
  set chains [linsert $chains $at [list $chain $name]]
  puts "patch: $name on [$leaf getName], chain $chain ahead of $chained"
}

set listing [open $::env(STAGE_OUT).chains w]
foreach entry $chains { puts $listing [join $entry \t] }
close $listing

# new routes for the nets whose pins changed, and none for nets left empty
set listing [open $::env(STAGE_OUT).nets w]
dict for {name net} $changed {
  if {[$block findNet $name] eq "NULL"} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  puts $listing $name
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $listing
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/common/save.tcl
