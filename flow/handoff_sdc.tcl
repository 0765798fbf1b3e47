set platform $::env(PLATFORM_DIR)

# the routed level at the slow corner, with the views of what it places
foreach vt {LVT SLVT} {
  foreach name {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $vt]
  }
}
foreach library $::env(BLOCK_LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The port budgets count from a register at the mean clock arrival, which
# OpenSTA chooses here as in the sign-off's timing runs. The layout tool's
# choice in shift mode sat behind a clock gate whose test enable is held at
# 1, which OpenSTA leaves unclocked, so the ports lost their budgets there.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
