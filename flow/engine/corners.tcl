set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# the slow and the fast corner, or the one that CORNER names
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [list [string tolower $::env(CORNER)] $::env(CORNER)]
}
define_corners {*}[dict keys $corners]

# The SRAMs have a typical view alone, which serves every corner. A library
# name can be read only once, so each corner after the first reads a copy
# under a name of its own.
set sram_dir $::env(ENGINE_DIR)/sram_views
file mkdir $sram_dir
set first 1
dict for {corner tag} $corners {
  foreach vt {LVT SLVT} {
    foreach name {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $tag]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64} {
    set view $platform/lib/NLDM/$sram.lib
    if {!$first} {
      set source [open $view]
      set text [read $source]
      close $source
      set view $sram_dir/${sram}_$corner.lib
      set copy [open $view w]
      puts -nonewline $copy [string map [list "library($sram)" "library(${sram}_$corner)"] $text]
      close $copy
    }
    read_liberty -corner $corner $view
  }
  set first 0
}

read_db $::env(STAGE_IN)

# the constraints are read again once the tree is built and the wires are
# estimated, since the port budgets then count from the registers' mean clock
# arrival
proc read_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
}
read_constraints

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# clock wires are routed on M4 to M6, mostly M5, whose resistance is far
# below the platform's estimate for clocks
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# worst setup and hold slack and their totals at each corner, in ps, printed
# and kept in the stage's summary. Scenes are looked up by name, because
# OpenROAD's get_scenes returns names where the layout tool's returns objects.
proc report_corners {} {
  set summary [open $::env(STAGE_OUT).summary w]
  foreach name [dict keys $::corners] {
    set scene [get_scenes $name]
    set figures [list setup_slack_ps [sta::worst_slack_scene $scene max] setup_tns_ps [sta::total_negative_slack_scene_cmd $scene max] \
                   hold_slack_ps [sta::worst_slack_scene $scene min] hold_tns_ps [sta::total_negative_slack_scene_cmd $scene min]]
    foreach {key value} $figures {
      set line [format "%s_%s %.1f" $name $key [expr {$value * 1e12}]]
      puts $line
      puts $summary $line
    }
  }
  close $summary
}
