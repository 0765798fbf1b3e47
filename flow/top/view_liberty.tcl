set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# one corner in the session, since a second one would lend the model its
# clock-to-output times
set corner [string toupper $::env(CORNER)]
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt $corner]
  }
}
read_liberty $::env(ENGINE_LIB)
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)

# the model keeps the scan paths, as the engine's does, so scan_en is left
# free in it
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name rxe_top_[string tolower $corner] -cell_name rxe_top $::env(VIEW_OUT)
