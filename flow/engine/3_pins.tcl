source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/outline.tcl

# ports by name, each pattern (* only) in bit order
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $found} { lappend found $name }
    }
  }
  return $found
}

# pins on tracks two or more apart, centred on the span from first to last
# (which may run downward), reaching into the L on the inward side (1 or -1)
# of their edge. Pins stand off inset um from an inner edge of the outline,
# because the router marks pins that touch one.
set pin_length 0.192
proc place_row {names layer across first last inward inset} {
  set offset 0.012
  set pitch 0.048
  set count [llength $names]
  set step [expr {max(2, int(abs($last - $first) / $count / $pitch)) * $pitch}]
  set sign [expr {$last >= $first ? 1 : -1}]
  set start [expr {($first + $last) / 2.0 - $sign * $step * ($count - 1) / 2.0}]
  set start [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  set centre [expr {$across + $inward * ($inset + $::pin_length / 2.0)}]
  for {set index 0} {$index < $count} {incr index} {
    set name [lindex $names $index]
    set along [expr {$start + $sign * $step * $index}]
    if {$layer eq "M4"} {
      place_pin -pin_name $name -layer $layer -location [list $centre $along] -pin_size [list $::pin_length 0.024]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $centre] -pin_size [list 0.024 $::pin_length]
    }
  }
}

# descriptors and their credits on the notch's vertical edge, from north
set margin 2.0
place_row [ports {desc0_valid desc0_data* desc0_credit desc1_valid desc1_data* desc1_credit}] M4 \
  $notch_x [expr {$die_height - $margin}] [expr {$notch_y + $margin}] -1 0.096

# clock and reset at the inner corner, then commands and events along the
# notch's horizontal edge
place_row [ports {clk_core core_reset engine_id* cmd_valid cmd_data* cmd_credit evt_valid evt_data* evt_credit}] M5 \
  $notch_y [expr {$notch_x + $margin}] [expr {$die_width - $margin}] -1 0.096

# west edge: scan chains 0 to 3 (clk_core) enter and leave at the middle of
# their quarter of the height, and the ring with its clock, reset and scan
# chain 4 at the middle of the notch's height.
for {set chain 0} {$chain < 4} {incr chain} {
  set y [expr {($chain + 0.5) * $die_height / 4.0}]
  place_row [ports [list "scan_in[$chain]" "scan_out[$chain]"]] M4 0.0 $y $y 1 0.0
}
set y [expr {($notch_y + $die_height) / 2.0}]
place_row [ports {clk_ring ring_reset ring_in_* ring_out_* scan_en scan_in[4] scan_out[4]}] M4 0.0 $y $y 1 0.0

source $::env(FLOW_DIR)/common/save.tcl
