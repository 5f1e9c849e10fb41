# ============================================================================
# final.tcl    Final database, netlist and extracted timing of the ECO
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
set eco_dir build/eco
open_corner_stage $eco_dir/12_eco.odb
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $eco_dir/13_final.odb
write_def $eco_dir/13_final.def
write_verilog $eco_dir/13_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# As in flow/final.tcl, the SPEF is read back for each corner, and again
# after the SDC, whose port budgets reset the port nets' models
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/13_final.spef
foreach pass {1 2} {
    foreach corner {SS FF} {
        read_spef -corner $corner $eco_dir/13_final.spef
    }
    if {$pass == 1} {
        read_flow_sdc
        set_propagated_clock [all_clocks]
    }
}

set report $eco_dir/reports/final.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

puts [exec head -20 $report]
