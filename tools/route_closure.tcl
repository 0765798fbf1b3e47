# Sourced by flow/engine/14_detail_route.tcl, which sets drc_report, rules,
# setup_margin and hold_margin.
finish_route

# setup and hold on extracted wires, each repair routed as the first call was
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
  -route_args [list {*}$::env(ROUTE_OPTIONS) -output_drc $drc_report]
finish_route

# the markers left, written to the report
detailed_route -check_only -output_drc $drc_report
