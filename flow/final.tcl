# ============================================================================
# final.tcl    Fill, final database, netlist and extracted timing
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
open_corner_stage $flow_dir/10_eco_mend.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler only. Decap cells carry M1 shapes that can break spacing to the
# routed pin vias once the wires are in.
filler_placement {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $flow_dir/11_final.odb
write_def $flow_dir/11_final.def
write_verilog $flow_dir/11_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/11_final.spef

# extract_parasitics fills only the database, so the timer saw no wire until
# the SPEF was read back (220 ps kinder than sign-off in run R04). It is read
# for each corner, and again after the SDC, whose port budgets reset the
# port nets' models.
foreach corner {SS FF} {
    read_spef -corner $corner $flow_dir/11_final.spef
}
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $flow_dir/11_final.spef
}

set report $flow_dir/reports/final.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Settling of the scan-enable tree, from the port to its latest scan flop or
# clock gate, for the integration notes
report_checks -path_delay max -from [get_ports scan_en] -format full -digits 1 >> $report
puts [exec head -20 $report]
