# ============================================================================
# pdn.tcl    Power grid of pimc, M1 to M9
# ============================================================================

source flow/setup.tcl
open_stage $flow_dir/3_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 stands at the M8 and M9 pitch: at 21.6 um each M6 strap carried its
# current up to 10.8 um sideways to the next M7 strap, and the drop at the
# bank cluster was 3.59% (run R16) against at most 3%.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
# M8 and M9 carry no signals. At 21.6 um the bump current spread over
# them dropped 8% at the bank cluster (run R04), so they stand at half that
# pitch, one strap pair every 10.8 um.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.400 -pitch 10.8 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.400 -pitch 10.8 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of pdngen's default array stand 34 nm apart, and the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# M8 to M9 arrays at the default pitch break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Every macro takes its supply from M5 straps over its M4 pins. The banks
# draw twice the power in a quarter of the area, so their M5 straps stand at
# a fifth of the core pitch and join the core M6 straps above them.
set halo 2.0

define_pdn_grid -name delay_lines -voltage_domains CORE -macro \
    -cells fakeram_256x64 -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid delay_lines -layers {M4 M5}

define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

# Every supply pin must sit on its net, and each net must reach its pins
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "pdn: [llength $loose] supply pins on no net, first [lrange $loose 0 4]"
}

check_power_grid -net VDD
check_power_grid -net VSS

close_stage $flow_dir/4_pdn.odb
