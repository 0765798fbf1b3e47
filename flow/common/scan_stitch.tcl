# scan chains by location, after a first global placement. Chains keep to
# one clock domain: scan_chains maps the clock port of a domain to its chain
# numbers, whose ports are scan_in[n] and scan_out[n].

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the instance pin or port that drives a net
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock port behind a register's clock pin, through clock gates and repeaters
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set source [driver $net]
    if {$source eq ""} { return "" }
    if {[string match *dbBTerm $source]} { return [$source getName] }
    set inst [$source getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { set clock [$inst findITerm A] }
    if {$clock eq "NULL"} { return "" }
    set iterm $clock
  }
}

# the register behind a data pin, through repeaters only
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "" || [string match *dbBTerm $source]} { return "" }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![is_repeater $inst]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan flops by domain, with their places
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# a synchronizer's first stage takes its data from another domain or is the
# first stage of the synchronizer wrapper. Its second stage follows it in the
# chain, so that the first stage feeds nothing else and no chain ends on it.
set first_stages {}
set follower {}
dict for {inst port} $domain_of {
  set from [source_register [$inst findITerm D]]
  if {$from ne "" && [dict get $domain_of $from] ne $port || [string match *.first_stage* [$inst getName]]} {
    lappend first_stages $inst
  }
}
dict for {inst port} $domain_of {
  set from [source_register [$inst findITerm D]]
  if {$from in $first_stages && [dict get $domain_of $from] eq $port && ![dict exists $follower $from]} {
    dict set follower $from $inst
  }
}
set followers [dict values $follower]
puts "synchronizer first stages [llength $first_stages], paired [dict size $follower]"

# out and back: the flops of a chain lie in one band of the height; the lower
# half runs east and the upper half west, in columns 10 um wide whose flops
# go up and down in turn.
proc snake {flops place eastward} {
  set keyed {}
  foreach inst $flops {
    lassign [dict get $place $inst] x y
    set column [expr {int(floor($x / 10.0))}]
    set rise [expr {($column % 2 == 0) == $eastward}]
    lappend keyed [list [expr {$eastward ? $column : -$column}] [expr {$rise ? $y : -$y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc pin_height {name} {
  [[$::block findBTerm $name] getBBox] yCenter
}

set listing [open $::env(STAGE_OUT).chains w]
dict for {port numbers} $scan_chains {
  set numbers [lsort -command {apply {{a b} {expr {[pin_height scan_in\[$a\]] - [pin_height scan_in\[$b\]]}}}} $numbers]
  set flops {}
  dict for {inst domain} $domain_of {
    if {$domain eq $port && $inst ni $followers} { lappend flops [list [lindex [dict get $place $inst] 1] $inst] }
  }
  set flops [lmap entry [lsort -real -index 0 $flops] { lindex $entry 1 }]
  set total [llength $flops]
  foreach number $numbers band [lsearch -all $numbers *] {
    set lower [expr {$total * $band / [llength $numbers]}]
    set upper [expr {$total * ($band + 1) / [llength $numbers]}]
    set members [lrange $flops $lower [expr {$upper - 1}]]
    set middle [expr {[llength $members] / 2}]
    set order {}
    foreach inst [concat [snake [lrange $members 0 [expr {$middle - 1}]] $place 1] [snake [lrange $members $middle end] $place 0]] {
      lappend order $inst
      if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
    }
    if {[lindex $order end] in $first_stages} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set net [[$block findBTerm scan_in\[$number\]] getNet]
    set length 0.0
    set previous [dict get $place [lindex $order 0]]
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
    set port_out [$block findBTerm scan_out\[$number\]]
    set tied [$port_out getNet]
    $port_out disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
    $port_out connect $net
    puts [format "chain %d on %s: %d flops, %.0f um between flops" $number $port [llength $order] $length]
  }
}
close $listing
