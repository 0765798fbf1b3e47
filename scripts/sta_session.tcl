fconfigure stdout -buffering line
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set top $::env(STA_TOP)

# kit cells first, since the first Liberty sets the time unit
foreach library $::env(STA_LIBERTY) { read_liberty $library }
foreach netlist $::env(STA_NETLISTS) { read_verilog $netlist }
link_design $top

# parasitics of the level, and of each block instance by its path
read_spef $::env(STA_SPEF)
set blocks {}
foreach {block spef} $::env(STA_BLOCK_SPEF) {
  set instances [get_cells -quiet -filter "ref_name == $block"]
  if {![llength $instances]} { error "no instance of $block in $top" }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
  lappend blocks $block
  puts "session: [llength $instances] instances of $block with $spef"
}

# a driver without parasitics that has loads would be timed as if its wire were ideal
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "no report of the parasitics' annotation" }
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare $name }
}
if {[llength $bare]} {
  error "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}

set ::clock_tree_built 1
foreach sdc $::env(STA_SDC) { source $sdc }
set_propagated_clock [all_clocks]

# The top's constraints do not name the SRAMs inside the blocks, whose
# views are typical only. They take the doubled derate that the blocks' own
# constraints give them.
if {[llength $blocks]} {
  set memories [get_lib_cells -quiet */fakeram_*]
  if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
  }
}
