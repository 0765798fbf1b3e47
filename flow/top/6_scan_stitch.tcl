source $::env(FLOW_DIR)/top/open.tcl
source $::env(FLOW_DIR)/common/scan_trace.tcl

# The engines are already chained in ring order from scan_in[n] to
# scan_out[n]. The top's own flops of each clock domain go at the tail of
# that domain's chains, between the last engine and scan_out[n], so that
# every engine's scan inputs keep the nets that synthesis wrote.
set scan_chains {clk_core {0 1 2 3} clk_ring {4}}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates and repeaters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set source [driver $net]
    if {$source eq ""} { return "" }
    if {[string match *dbBTerm $source]} { return [$source getName] }
    set inst [$source getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# the scan flop behind a data pin, through repeaters only
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "" || [string match *dbBTerm $source]} { return "" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan flops by domain, with their places in microns
set domain_of {}
set place {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} { error "[$inst getName] is clocked from '$port', which has no scan chain" }
  dict set domain_of $inst $port
  lassign [$inst getLocation] x y
  dict set place $inst [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A synchronizer's first stage (in the synchronizer wrapper, or taking its
# data from the other domain) is followed in the chain by its own second
# stage, so that it never ends a chain and feeds no other flop.
set first_stages {}
dict for {inst port} $domain_of {
  set from [source_flop [$inst findITerm D]]
  if {[string match *first_stage* [$inst getName]] || ($from ne "" && [dict get $domain_of $from] ne $port)} {
    lappend first_stages $inst
  }
}
set follower {}
dict for {inst port} $domain_of {
  set from [source_flop [$inst findITerm D]]
  if {$from in $first_stages && [dict get $domain_of $from] eq $port && ![dict exists $follower $from]} {
    dict set follower $from $inst
  }
}
foreach inst $first_stages {
  if {[string match *first_stage* [$inst getName]] && ![dict exists $follower $inst]} {
    error "synchronizer stage [$inst getName] has no second stage in its domain"
  }
}
set followers [dict values $follower]
puts "synchronizer first stages [llength $first_stages]"

# Chains run from the last engine's scan_out pins on the east edge to the
# scan_out pins at the north edge. Each chain takes a band of the height,
# from the north down, and crosses it from east to west in columns 10 um
# wide whose flops go down and up in turn.
proc westward {flops} {
  global place
  set keyed {}
  foreach inst $flops {
    lassign [dict get $place $inst] x y
    set column [expr {int(floor($x / 10.0))}]
    lappend keyed [list [expr {-$column}] [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

set listing [open $::env(STAGE_OUT).chains w]
dict for {port numbers} $scan_chains {
  set flops {}
  dict for {inst domain} $domain_of {
    if {$domain eq $port && $inst ni $followers} { lappend flops [list [lindex [dict get $place $inst] 1] $inst] }
  }
  set flops [lmap entry [lsort -real -decreasing -index 0 $flops] { lindex $entry 1 }]
  set total [llength $flops]
  foreach number $numbers band [lsearch -all $numbers *] {
    set members [lrange $flops [expr {$total * $band / [llength $numbers]}] [expr {$total * ($band + 1) / [llength $numbers] - 1}]]
    set order {}
    foreach inst [westward $members] {
      lappend order $inst
      if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
    }
    if {[lindex $order end] in $first_stages} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # the engines in ring order, up to scan_out[n] as synthesis left it
    set engines_passed [trace_chain $number]
    set last [lindex $engines_passed end]
    set engine_pin [$last findITerm "scan_out\[$number\]"]
    set output [$block findBTerm "scan_out\[$number\]"]

    # The way from the last engine to scan_out[n] holds only the repeaters
    # that placement may have put in. These go, since the top's flops now
    # stand between the two, and the engine's pin keeps a net of its own.
    set net [$engine_pin getNet]
    set repeaters {}
    while {[llength [$net getBTerms]] == 0} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} { error "scan_out\[$number\] branches at net [$net getName]" }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { error "[$inst getName] stands between [$last getName] and scan_out\[$number\]" }
      lappend repeaters $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {[llength [$net getITerms]] != 1} { error "scan_out\[$number\] shares net [$net getName]" }
    set inner [lmap inst $repeaters { [$inst findITerm Y] getNet }]
    foreach inst $repeaters { odb::dbInst_destroy $inst }
    foreach inner_net [lrange $inner 0 end-1] { odb::dbNet_destroy $inner_net }
    if {[$engine_pin getNet] eq [$output getNet]} {
      $engine_pin disconnect
      $engine_pin connect [odb::dbNet_create $block "scan_tail_$number"]
    }

    # the engine's pin to the first SI, each QN to the next SI, the last QN
    # to scan_out[n], whose buffer the repair stage puts in
    set net [$engine_pin getNet]
    set length 0.0
    set previous [centre $engine_pin]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
      lassign $previous x0 y0
      lassign [dict get $place $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      set previous [list $x1 $y1]
    }
    set port_net [$output getNet]
    $output disconnect
    odb::dbNet_destroy $port_net
    $output connect $net
    lassign $previous x0 y0
    lassign [centre $output] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]

    # the listing in chain order, traced anew from scan_in[n]
    set stitched [trace_chain $number]
    if {[lrange $stitched 0 [llength $engines_passed]-1] ne $engines_passed || [lrange $stitched [llength $engines_passed] end] ne $order} {
      error "chain $number does not trace as it was stitched"
    }
    foreach inst $stitched { puts $listing "$number\t[$inst getName]" }
    puts [format "chain %d on %s: %d engines, then %d top flops from %s to scan_out\[%d\], %.0f um of hops, %d repeaters taken out" \
      $number $port [llength $engines_passed] [llength $order] [$last getName] $number $length [llength $repeaters]]
  }
}
close $listing

source $::env(FLOW_DIR)/common/save.tcl
