source $::env(FLOW_DIR)/engine/corners.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

# The start's cells, and its nets that the patch left alone, stay as they
# are, so that repairs add cells on the changed logic only.
set kept {}
set listing [open [file rootname $::env(STAGE_IN)].start]
foreach line [split [string trim [read $listing]] \n] {
  set inst [$block findInst [lindex [split $line \t] 0]]
  if {$inst ne "NULL"} { lappend kept $inst }
}
close $listing
set changed [dict create]
set listing [open [file rootname $::env(STAGE_IN)].nets]
foreach name [split [string trim [read $listing]] \n] { dict set changed $name 1 }
close $listing
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed [$net getName]]} { lappend kept $net }
}
set kept [lmap object $kept { if {[$object isDoNotTouch]} continue; set object }]
foreach object $kept { $object setDoNotTouch 1 }

set drc_report $::env(STAGE_OUT).drc.rpt
detailed_route {*}$::env(ROUTE_OPTIONS) -output_drc $drc_report

# The layout tool's hook closes the route's last markers and repairs setup
# and hold on extracted wires, as for the base but on the new logic alone.
# The setup margin of 50 ps keeps a changed path near the base's own worst
# path (about 59 ps at SS), and the hold margin is kept for the top.
set rules $platform/rcx_patterns.rules
set setup_margin 50
set hold_margin 6
source $::env(ROUTE_CLOSURE)

foreach object $kept { $object setDoNotTouch 0 }
report_clock_skew
report_corners

source $::env(FLOW_DIR)/common/save.tcl
