source $::env(FLOW_DIR)/common/open.tcl

# rows are cut 1 um around the SRAMs. Taps stand every 25 um, staggered, so
# that no cell lies over 30 um from one. The channels and the west strip are
# 14 um wide or more, so that every row piece beside a macro takes a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_DIR)/common/save.tcl
