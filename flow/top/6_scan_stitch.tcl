source $::env(FLOW_DIR)/top/open.tcl

# The engines are already chained in ring order from scan_in[n] to
# scan_out[n]. The top's own flops of each clock domain go at the head of
# that domain's chains, between scan_in[n] and the first engine, so that
# scan_out[n] stays on the last engine's own output.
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

# Chains run from the scan_in pins at the north edge to the first engine at
# the north-west corner. Each chain takes a band of the height, from the
# north down, and crosses it from east to west in columns 10 um wide whose
# flops go down and up in turn.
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

    # The scan_in net reaches the first engine's scan_in pin alone, through
    # the repeaters that placement may have put in; these go, since the
    # top's flops now stand between the two.
    set net [[$block findBTerm scan_in\[$number\]] getNet]
    set repeaters {}
    while {1} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} { error "scan_in\[$number\] branches at net [$net getName]" }
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[[$inst getMaster] getName] eq "rxe_engine"} break
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { error "scan_in\[$number\] meets [$inst getName] before an engine" }
      lappend repeaters $inst
      set net [[$inst findITerm Y] getNet]
    }
    set engine_pin $load
    $engine_pin disconnect
    foreach inst $repeaters {
      set inner [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} { odb::dbNet_destroy $inner }
    }
    set net [[$block findBTerm scan_in\[$number\]] getNet]

    # scan_in to the first SI, each QN to the next SI, the last QN to the engine
    set length 0.0
    set pin_box [[$block findBTerm scan_in\[$number\]] getBBox]
    set previous [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      lassign $previous x0 y0
      lassign [dict get $place $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      set previous [list $x1 $y1]
      puts $listing "$number\t[$inst getName]"
    }
    $engine_pin connect $net
    lassign $previous x0 y0
    set pin_box [$engine_pin getBBox]
    set length [expr {$length + abs([$pin_box xCenter] / double($dbu) - $x0) + abs([$pin_box yCenter] / double($dbu) - $y0)}]
    puts $listing "$number\t[[$engine_pin getInst] getName]"
    puts [format "chain %d on %s: %d top flops ahead of %s, %.0f um of hops, %d repeaters taken out" \
      $number $port [llength $order] [[$engine_pin getInst] getName] $length [llength $repeaters]]
  }
}
close $listing

source $::env(FLOW_DIR)/common/save.tcl
