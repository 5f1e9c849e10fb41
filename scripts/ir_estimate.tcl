# ============================================================================
# ir_estimate.tcl    Static drop estimate on a placed database
# ============================================================================
# An estimate to compare power grids before routing, not the sign-off figure:
# the power is OpenSTA's default activity at SS on estimated wires, and the
# feed is a bump array of OpenROAD's own (PITCH um, 16 um pads), not the
# sign-off source list. The drop is read on every layer under the worst
# node, so that the share of each layer shows where the drop builds up.
#   DB      database (default build/flow/6_place.odb)
#   OUT     folder for the voltage files (default build/flow/reports/ir)
#   PITCH   bump pitch in um (default 40)

source flow/setup.tcl
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$flow_dir/6_place.odb"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$flow_dir/reports/ir"}]
set pitch   [expr {[info exists ::env(PITCH)] ? $::env(PITCH) : 40}]
file mkdir $out_dir

open_stage $db_file
# The platform gives M8 and M9 no resistance; these are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
estimate_parasitics -placement

set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch -bump_size 16
set supply 0.63
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -source_type BUMPS -voltage_file $out_dir/$net.voltage.csv
}
