lassign $argv work_dir top reference netlist stages clocks

# eqcheck refuses symbolic links and inputs beside its job file, so the
# inputs are copied one folder below a real working folder
set work_dir [file normalize $work_dir]
file delete -force $work_dir
file mkdir $work_dir/in
file copy $reference $work_dir/in/reference.v
file copy $reference.boxes $work_dir/in/reference.v.boxes
file copy $stages $work_dir/in/stages

# netlist without the scan outputs, which the reference lacks
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+\w+\s*\(([^;]*)\);} $text -> ports]} {
  error "no module header in $netlist"
}
lassign $ports first last
set port_list [split [string range $text $first $last] ,]
set kept [lmap port $port_list {
  if {[string trim $port] eq "scan_out"} continue
  string trim $port
}]
if {[llength $kept] != [llength $port_list] - 1} {
  error "$netlist has no port scan_out"
}
set text [string replace $text $first $last [join $kept ",\n    "]]
regsub -line {^\s*wire\s+\[\d+:0\]\s+scan_out\s*;} $text {} text
if {[regsub -line {^\s*output\s+(\[\d+:0\])\s+scan_out\s*;} $text {  wire \1 scan_out;} text] != 1} {
  error "no output scan_out in $netlist"
}
set channel [open $work_dir/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# slow corner libraries, as in synthesis
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries '$lib_dir/asap7sc7p5t_[format $name $vt]'
  }
}
lappend libraries '$lib_dir/fakeram_256x128.lib' '$lib_dir/fakeram_256x64.lib'

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "hints: \['in/stages'\]"
puts $job "clock: \[[join $clocks {, }]\]"

# functional mode only, since shift is covered by the scan simulation
puts $job "constants: {scan_en: 0}"

# The two clocks are asynchronous, so the guard against pulses on clocks,
# resets and crossings is turned off. Glitches and clock-domain crossings then
# go unchecked here, and the crossings are left to the sign-off crossings check.
puts $job "control_rule: off"

puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(WALL_SECONDS)"
puts $job "report_json: report.json"
puts $job "log_file: check.log"
close $job
