# ============================================================================
# route.tcl    Detailed route
# ============================================================================

source flow/setup.tcl
read_db $flow_dir/9_grt.odb
read_slow_corner
set_flow_rules
set_layer_rules

if {![grt::have_routes]} {
    error "route: the database holds no global routes"
}

detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

close_stage $flow_dir/10_route.odb
