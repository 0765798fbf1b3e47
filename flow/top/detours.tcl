# The engines block M1 to M6 and M7 runs north and south, so no wire can
# cross an engine from east to west. A connection whose two L-shaped routes
# both pass through an engine is led through the nearest corridor that spans
# the die (a margin or the channel between two rows of engines), by a buffer
# at each end of its run there. Placement and repair put repeaters on the
# straight line through the engines, which is no route at all.
set margin [expr {round(2.0 * $dbu)}]
set engine_boxes {}
set spans {}
foreach inst [dict values $engines] {
  set outline [$inst getBBox]
  lappend spans [list [$outline yMin] [$outline yMax]]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M1"} continue
    set box [placed_rect $inst $obstruction]
    lappend engine_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                               [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
}

# corridors, as their lower and upper edges
set core [$block getCoreArea]
set corridors {}
set low [$core yMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span bottom top
  if {$bottom > $low} { lappend corridors [list $low $bottom] }
  set low [expr {max($low, $top)}]
}
if {[$core yMax] > $low} { lappend corridors [list $low [$core yMax]] }
set corridors [lsort -unique $corridors]

proc crosses {y x1 x2} {
  if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
  foreach box $::engine_boxes {
    lassign $box left bottom right top
    if {$y > $bottom && $y < $top && $x1 < $right && $x2 > $left} { return 1 }
  }
  return 0
}

# The way round through the nearest corridor, as its extra length and the
# middle of the corridor. Within 40 um of extra wire the global router finds
# it unaided, and only longer ways are led.
proc way_round {from to} {
  set low [expr {min([lindex $from 1], [lindex $to 1])}]
  set high [expr {max([lindex $from 1], [lindex $to 1])}]
  set best ""
  foreach band $::corridors {
    lassign $band bottom top
    set extra [expr {2 * max(0, $bottom - $high, $low - $top)}]
    if {$best eq "" || $extra < [lindex $best 0]} { set best [list $extra [expr {($bottom + $top) / 2}]] }
  }
  return $best
}
proc blocked {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  if {![crosses $y1 $x1 $x2] || ![crosses $y2 $x1 $x2]} { return 0 }
  expr {[lindex [way_round $from $to] 0] > 40 * $::dbu}
}

proc place_of {object} {
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  if {![catch {$object getAvgXY} place] && [lindex $place 0]} { return [lrange $place 1 2] }
  set box [[$object getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc is_clock_net {net} {
  if {[$net getSigType] ne "SIGNAL"} { return 1 }
  foreach port {clk_core clk_ring} {
    if {$net eq [[$::block findBTerm $port] getNet]} { return 1 }
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [string match *dbITerm $driver] && [is_clock_gate [$driver getInst]]}
}
proc crossing_loads {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return {} }
  set from [place_of $driver]
  lmap load [loads_of $net] { if {![blocked $from [place_of $load]]} continue; set load }
}
proc crossing_nets {} {
  lmap net [$::block getNets] {
    if {[is_clock_net $net] || ![llength [crossing_loads $net]]} continue
    set net
  }
}

# buffers of the corridors and of the engines' descriptor pins
proc is_placed_by_hand {inst} {
  regexp {^(detour_\d+|engine_\d+_desc\w*_buffer)$} [$inst getName]
}

# the repeater chain through a net, as the net ahead of it and its cells
proc chain_through {net} {
  set chain {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} break
    set inst [$driver getInst]
    if {![is_repeater $inst] || [is_placed_by_hand $inst]} break
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [loads_of $input]] != 1} break
    set chain [linsert $chain 0 $inst]
    set net $input
  }
  set head $net
  set net [lindex [concat $head [lmap inst $chain { [$inst findITerm Y] getNet }]] end]
  while 1 {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || [string match *dbBTerm [lindex $loads 0]]} break
    set inst [[lindex $loads 0] getInst]
    if {![is_repeater $inst] || [is_placed_by_hand $inst]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  list $head $chain
}

# A buffer at a place, held against the later repairs, which would take it
# out again.
proc detour_buffer {location} {
  set name detour_$::detour_count
  incr ::detour_count
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
set detour_count 0
foreach inst [$block getInsts] {
  if {[regexp {^detour_(\d+)$} [$inst getName] -> number]} { set detour_count [expr {max($detour_count, $number + 1)}] }
}

proc lead_round {} {
  global block dbu

  # cells held against repair are edited here all the same
  set held [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
  foreach inst $held { $inst setDoNotTouch 0 }

  # Repeater chains with a crossing link are taken out whole: their nets keep
  # the first and the last, and an odd count of inverters keeps one of them.
  set collapsed 0
  set removed 0
  set done {}
  foreach net [crossing_nets] {
    if {[dict exists $done $net]} continue
    lassign [chain_through $net] head chain
    if {![llength $chain]} continue
    foreach inst $chain { dict set done [[$inst findITerm Y] getNet] 1 }
    set tail_loads [loads_of [[[lindex $chain end] findITerm Y] getNet]]
    set inverters [llength [lmap inst $chain { if {![is_inverter $inst]} continue; set inst }]]
    set keep ""
    if {$inverters % 2} {
      foreach inst $chain { if {[is_inverter $inst]} { set keep $inst; break } }
    }

    # the loads of the last link move to the head, or behind the kept inverter
    foreach load $tail_loads { $load disconnect }
    foreach inst $chain {
      if {$inst eq $keep} continue
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
    }
    set target $head
    if {$keep ne ""} {
      foreach iterm [list [$keep findITerm A] [$keep findITerm Y]] {
        set old [$iterm getNet]
        if {$old ne "NULL"} { $iterm disconnect }
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
      }
      [$keep findITerm A] connect $head
      set target [odb::dbNet_create $block [$keep getName]_out]
      [$keep findITerm Y] connect $target
      $keep setLocation {*}[place_of [driver_of $head]]
    }
    foreach load $tail_loads { $load connect $target }
    incr collapsed
  }

  # a buffer at each end of the run through the corridor, the far end one
  # for each group of loads within 40 um along it
  set planned 0
  set first $::detour_count
  set added {}
  foreach net [crossing_nets] {
    set loads [crossing_loads $net]
    set from [place_of [driver_of $net]]
    set by_corridor {}
    foreach load $loads {
      dict lappend by_corridor [lindex [way_round $from [place_of $load]] 1] $load
    }
    dict for {corridor group} $by_corridor {
      set entry [detour_buffer [list [lindex $from 0] $corridor]]
      lappend added $entry
      [$entry findITerm A] connect $net
      set trunk [odb::dbNet_create $block [$entry getName]_net]
      [$entry findITerm Y] connect $trunk
      set keyed [lsort -integer -index 0 [lmap load $group { list [lindex [place_of $load] 0] $load }]]
      set clusters {}
      set cluster {}
      set start ""
      foreach keyed_load $keyed {
        lassign $keyed_load x load
        if {$start ne "" && $x - $start > 40 * $dbu} {
          lappend clusters $cluster
          set cluster {}
          set start ""
        }
        if {$start eq ""} { set start $x }
        lappend cluster $load
      }
      lappend clusters $cluster
      # Each group of loads takes its own run from the entry, with a repeater
      # at least every 100 um, because the repairs leave these buffers alone
      # and a longer run breaks the slew limit.
      foreach cluster $clusters {
        set x 0
        foreach load $cluster { incr x [lindex [place_of $load] 0] }
        set exit_x [expr {$x / [llength $cluster]}]
        set entry_x [lindex $from 0]
        set steps [expr {int(ceil(abs($exit_x - $entry_x) / (100.0 * $dbu)))}]
        set source $trunk
        for {set step 1} {$step < $steps} {incr step} {
          set repeater [detour_buffer [list [expr {$entry_x + ($exit_x - $entry_x) * $step / $steps}] $corridor]]
          lappend added $repeater
          [$repeater findITerm A] connect $source
          set source [odb::dbNet_create $block [$repeater getName]_net]
          [$repeater findITerm Y] connect $source
        }
        set exit [detour_buffer [list $exit_x $corridor]]
        lappend added $exit
        [$exit findITerm A] connect $source
        set branch [odb::dbNet_create $block [$exit getName]_net]
        [$exit findITerm Y] connect $branch
        foreach load $cluster {
          $load disconnect
          $load connect $branch
        }
      }
    }
    incr planned
  }
  foreach inst [concat $held $added] { $inst setDoNotTouch 1 }
  puts "repeater chains taken out: $collapsed, with $removed repeaters; nets led through corridors: $planned, with [llength $added] buffers"

  set left [llength [crossing_nets]]
  if {$left} { error "$left nets still cross an engine from east to west" }
}
