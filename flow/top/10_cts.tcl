source $::env(FLOW_DIR)/top/corners.tcl
read_constraints

# the clock pins of the registers behind a gate, and the median place of a
# list of instances
proc gated_register_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc median_place {insts} {
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
  list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
}

# A clock gate with few registers drives them through a branch of its own
# behind the gate, and the tree delays every other sink of its clock to match
# the latest one. Where placement has pulled one of them far from the rest,
# that branch sets the whole clock's latency: two of the eight registers of
# top_node's header gate sat beside the first engine's ring pins, 112 um from
# the other six, and so the ring clock's tree and the engines' ring pins were
# about 45 ps later than they need be (the clock check's latest ring sink was
# 592.8 ps against 588). Such registers go to the median of their gate's
# registers before the tree is built. Their data paths run on the ring clock,
# whose period is 8 ns, or through the crossings' bounds.
proc gather_gated_registers {most reach} {
  global block dbu
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers [lmap iterm [gated_register_pins $gate] { $iterm getInst }]
    if {[llength $registers] < 2 || [llength $registers] > $most} continue
    lassign [median_place $registers] x y
    foreach inst $registers {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance <= $reach * $dbu} continue
      puts [format "%s: %.1f um from the median of %s's registers, moved to it" [$inst getName] \
        [expr {$distance / double($dbu)}] [$gate getName]]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "gated registers moved to their gates' median: $moved"
  if {$moved} { detailed_placement }
}
gather_gated_registers 32 20

# A clock gate of the dispatch holds an entry's 160 to 264 registers, which
# lie bit by bit along the datapath, some 170 um by 90 um. One gate then
# drives them through four levels of the tree behind it, about 150 ps at SS,
# where a free register has one leaf, and the whole clock, the engines'
# registers included, is delayed to match that branch. Each such gate gets
# copies, one for each slice of at most 64 of its registers along the longer
# side of their spread, beside that slice: the tree then reaches a slice in a
# level or two. The copies share the gate's clock, enable and test enable,
# so the registers see the same enable as before.
proc split_gated_registers {most} {
  global block
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set registers [gated_register_pins $gate]
    set count [llength $registers]
    if {$count <= $most || [llength [$gated getITerms]] != $count + 1} continue
    set xs [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $registers { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lmap entry [lsort -integer -index 0 [lmap iterm $registers { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]] { lindex $entry 1 }]
    set slices [expr {($count + $most - 1) / $most}]
    # the gate keeps the first slice, and each other slice gets a copy
    for {set slice 0} {$slice < $slices} {incr slice} {
      set members [lrange $order [expr {$slice * $count / $slices}] [expr {($slice + 1) * $count / $slices - 1}]]
      set owner $gate
      if {$slice} {
        set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$slice"]
        foreach pin {CLK ENA SE} {
          [$owner findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$slice"]
        $net setSigType CLOCK
        [$owner findITerm GCLK] connect $net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $net
        }
        $owner setPlacementStatus PLACED
        incr copies
      }
      $owner setLocation {*}[median_place [lmap iterm $members { $iterm getInst }]]
    }
  }
  puts "clock gate copies: $copies"
  if {$copies} { detailed_placement }
}
split_gated_registers 64
estimate_parasitics -placement

# The engines' clock pins are sinks whose models carry their own insertion
# delay, so the tree reaches them early by that much and the flops behind
# them are clocked with the top's own registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# the nets behind the ring clock's gates, found while their clock pins are
# still on the port's net
proc gated_nets_of {clock_net} {
  global block
  set nets {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [[$gate findITerm CLK] getNet]
    if {$clock_pin eq "NULL" || [$clock_pin getName] ne $clock_net} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets [$gated getName] }
  }
  lsort $nets
}
set ring_gated [gated_nets_of clk_ring]
puts "gated nets of clk_ring: [llength $ring_gated]"
if {![llength $ring_gated]} { error "no clock gate found on net clk_ring" }

clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$::env(CTS_OPTIONS)

# The ring clock's tree is built again on its own. Built with the core
# clock, it takes the core clock's transition aim, which in the ring clock's
# sparse tree stacks buffers on the branch to the ring output: the engines'
# ring pins were reached at 386 to 426 ps and the latest ring register at
# 597.7 ps at SS, over the specification's insertion limit of 588 ps. Built
# alone, its gated branches first and then the port's net, with clock
# transitions of up to 75 ps, the latest ring register came at 544.1 ps and
# the core clock's tree kept its build. The constraints are read again after
# it, so the 75 ps aim ends with the tree.
set_max_transition 75 -clock_path [all_clocks]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$::env(CTS_OPTIONS) -clk_nets $ring_gated
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$::env(CTS_OPTIONS) -clk_nets clk_ring
read_constraints

# Scan chains follow the leaves of the tree. Neighbours in a chain that hang
# on one leaf see no skew, so the shift path from each QN to the next SI
# mostly holds without a delay cell: hold repair took some 3,000 buffers in
# leaf order against 12,700 in the order by place, which then no longer
# routed. Each chain keeps its flops, its ends and its synchronizer pairs.
source $::env(FLOW_DIR)/top/detours.tcl
proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# the next scan input that a net reaches through repeaters, or the
# scan_out port that ends the chain
proc next_scan_pin {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI" || [[$inst getMaster] getName] eq "rxe_engine" && [string match scan_in* $pin]} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
  }
  if {[llength $found] != 1} { error "[llength $found] scan inputs follow net [$net getName]" }
  lindex $found 0
}

# D of the second flop comes straight or through repeaters from the first
proc feeds {first second} {
  set net [[$second findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {$inst eq $first} { return 1 }
    if {![is_repeater $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc is_port {pin} {
  string match *dbBTerm $pin
}

set reordered 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { if {![string match scan_in* [$bterm getName]]} continue; $bterm getName }]] {
  # past the engines to the top's own flops
  set pin [next_scan_pin [[$block findBTerm $port] getNet]]
  while {![is_port $pin] && [[[$pin getInst] getMaster] getName] eq "rxe_engine"} {
    set engine_output [string map {scan_in scan_out} [[$pin getMTerm] getName]]
    set pin [next_scan_pin [[[$pin getInst] findITerm $engine_output] getNet]]
  }
  if {[is_port $pin]} continue
  set head [$pin getNet]
  set flops {}
  while {![is_port $pin] && [is_flop [$pin getInst]]} {
    lappend flops [$pin getInst]
    set pin [next_scan_pin [[[$pin getInst] findITerm QN] getNet]]
  }
  if {![is_port $pin]} { error "$port: [[$pin getInst] getName] follows the top's flops" }

  # The port keeps the buffer that drives it, whose input takes the last QN.
  set tail_pin $pin
  set port_driver [driver_of [$pin getNet]]
  if {$port_driver ne "" && [is_repeater [$port_driver getInst]] && ![is_inverter [$port_driver getInst]]} {
    set tail_pin [[$port_driver getInst] findITerm A]
  }

  # units: a flop alone, or a flop with the next one that it feeds, such as
  # the two stages of a synchronizer
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    if {$next ne "" && [feeds $inst $next]} {
      lappend units [list $inst $next]
      incr index
    } else {
      lappend units [list $inst]
    }
  }

  # units by leaf, each leaf with the middle of its units
  set leaves {}
  foreach unit $units {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach unit $members {
      lassign [place_of [[lindex $unit 0] findITerm CLK]] unit_x unit_y
      incr x $unit_x
      incr y $unit_y
    }
    dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Leaves follow the order that the chains were stitched in, from east to
  # west in columns 10 um wide whose leaves go down and up in turn, so that
  # each chain still starts beside its last engine. Within a leaf the
  # nearest unit comes next.
  set keyed {}
  dict for {leaf centre} $centres {
    lassign $centre x y
    set column [expr {int(floor($x / (10.0 * $dbu)))}]
    lappend keyed [list [expr {-$column}] [expr {$column % 2 ? -$y : $y}] $leaf]
  }
  set at [place_of [driver_of $head]]
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set members [dict get $leaves [lindex $entry 2]]
    while {[llength $members]} {
      set best ""
      foreach unit $members {
        lassign [place_of [[lindex $unit 0] findITerm CLK]] x y
        set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $unit] }
      }
      set unit [lindex $best 1]
      set members [lsearch -all -inline -exact -not $members $unit]
      lappend order {*}$unit
      set at [place_of [[lindex $unit end] findITerm CLK]]
    }
  }

  # the chain anew, from the net that fed its first SI to the pin that took
  # its last QN
  foreach inst $flops { [$inst findITerm SI] disconnect }
  $tail_pin disconnect
  set net $head
  set length 0
  set longest 0
  set previous ""
  foreach inst $order {
    set here [place_of [$inst findITerm CLK]]
    if {$previous ne ""} {
      set hop [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      incr length $hop
      set longest [expr {max($longest, $hop)}]
    }
    set previous $here
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  $tail_pin connect $net
  puts [format "%s: %d flops on %d leaves, %.0f um of hops, the longest %.1f um" $port [llength $order] [dict size $leaves] \
    [expr {$length / double($dbu)}] [expr {$longest / double($dbu)}]]
  incr reordered [llength $order]
}

# repeaters that fed the old order and now drive nothing
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    incr dropped
  }
}
puts "scan flops in leaf order: $reordered, repeaters left without loads and taken out: $dropped"

# new hops that would cross an engine are led round
lead_round
detailed_placement

# port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

report_clock_skew -setup
report_clock_skew -hold
foreach clock {clk_core clk_ring} {
  foreach corner {slow fast} {
    puts [format "%s mean register latency at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
dict for {index engine} $engines {
  foreach pin {clk_core clk_ring} {
    report_arrival -scene slow [get_pins [$engine getName]/$pin]
  }
}
report_corners

source $::env(FLOW_DIR)/common/save.tcl
