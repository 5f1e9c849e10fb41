# ============================================================================
# flatten.tcl    Flat netlist from the unit-by-unit synthesis
# ============================================================================

# Yosys script. The units are mapped one at a time, and the flat netlist keeps
# the dotted instance names that the flow's scripts and the sign-off use.
yosys -import

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob $nldm/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]
lappend libraries $nldm/fakeram_256x64.lib $nldm/fakeregfile_64x64.lib
foreach library $libraries {
    read_liberty -lib $library
}

read_verilog $::env(NETLIST_IN)
hierarchy -check -top pimc

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets
opt_clean -purge

check -assert -mapped
tee -o $::env(STAT_OUT) stat {*}[concat {*}[lmap library $libraries {list -liberty $library}]]
write_verilog -noattr -nohex -nodec $::env(NETLIST_OUT)
