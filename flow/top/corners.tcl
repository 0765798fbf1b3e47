set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow and fast corners, cells first since they set the units
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach name {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $tag]
    }
  }
}

# The engine's final views carry its own clock insertion at each corner,
# which the tree and the repairs need. The placed engine's abstract has a
# slow view alone, so these stages wait for the routed engine.
if {$::env(ENGINE_LIB_FAST) eq ""} { error "no fast view of the engine beside $::env(ENGINE_LIB)" }
read_liberty -corner slow $::env(ENGINE_LIB)
read_liberty -corner fast $::env(ENGINE_LIB_FAST)

read_db $::env(STAGE_IN)

source $::env(FLOW_DIR)/top/settings.tcl

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which needs the wires of the tree, so the constraints are read
# once the stage has its parasitics. Clock pins are held to 60 ps at the slow
# corner, which keeps them under the sign-off's 60 ps at the typical one.
proc read_constraints {} {
  read_sdc $::env(SDC)
  set_max_transition 60 -clock_path [all_clocks]
}

# Slew and load are repaired, and then once more with scan_en free: the
# functional constraints hold the enable at 0, which leaves its tree without
# slews.
proc repair_design_both_modes {args} {
  repair_design {*}$args
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# Parasitics of the routed wires, written to the stage's SPEF and read at
# both corners. The kit has one set of extraction rules, so the one file
# serves both.
proc read_extracted {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::env(STAGE_OUT).spef
  read_spef -corner slow $::env(STAGE_OUT).spef
  read_spef -corner fast $::env(STAGE_OUT).spef
  read_constraints
}

# The router ends a call where its count of markers falls slowly, and a
# further call goes on from there, so it is called again while markers are
# left, three more times at most. The markers left are returned.
proc route_until_clean {drc_report} {
  for {set call 0} {$call < 4} {incr call} {
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
      {*}$::env(ROUTE_OPTIONS)
    set report [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "router markers left: $markers"
    if {!$markers} break
  }
  return $markers
}

# Hold is repaired with scan_en free, so that the shift paths from each QN to
# the next SI get their hold buffers too. Most of these need one delay cell,
# and the kit's delay cells are barred with the other weak cells.
proc repair_hold {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}

# worst setup and hold by path group at each corner, and the worst slack
# and total of the misses in the stage's summary
proc report_corners {} {
  set summary [open $::env(STAGE_OUT).summary w]
  foreach corner {slow fast} {
    puts "corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -digits 1
    foreach {side name} {max setup min hold} {
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner] { get_property $path slack }]]
      set total 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts $summary [format "%s_%s_slack_ps %.1f" $corner $name $worst]
      puts $summary [format "%s_%s_tns_ps %.1f" $corner $name $total]
    }
  }
  close $summary
}
