lassign $argv top sdc out_dir resets blackboxes
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# slow corner, LVT first since it sets the flops, SRAMs last for their units
set libs {}
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $name $vt]
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
read_liberty $libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# flops are plain DFFHQNx1 in LVT, whose scan twin SDFHx1 goes in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL* SDF* ICG*_SL DFFHQNx1_ASAP7_75t_SL}

set_thread_count $::env(THREADS)

set rtl_dir $::env(RTL_DIR)
set packages [lsort [glob $rtl_dir/*_pkg.sv]]
set modules [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] *_pkg.sv]
if {$blackboxes ne ""} {
  read_rtl -top $top -include $rtl_dir -blackbox $blackboxes {*}$packages {*}$modules
} else {
  read_rtl -top $top -include $rtl_dir {*}$packages {*}$modules
}

# registers stay as written, for the equivalence and rtl checks
set_reset_inputs $resets
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# logic cells as sign-off counts them: buffers and ties aside
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 registers 0 macros 0 blocks 0 slvt 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    dict incr counts blocks
    continue
  }
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[string match *_SL $master]} { dict incr counts slvt }
  if {[string match DFF* $master]} { dict incr counts registers }
  if {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic_cells
  }
}
set std_cells [expr {max(1, [dict get $counts cells] - [dict get $counts macros])}]
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / $std_cells}]]
set report [open $out_dir/counts.txt w]
dict for {name value} $counts { puts $report "$name $value" }
close $report
