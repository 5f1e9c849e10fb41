# ============================================================================
# scan.tcl    Swap flops for scan flops
# ============================================================================

source flow/setup.tcl

read_physical
read_slow_corner
read_verilog $flow_dir/1_synth.v
link_design pimc

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# The two flops of the reset synchronizer stay plain and off the chains
set synchronizer {}
foreach cell [get_cells -quiet u_reset_sync.*] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend synchronizer [$inst getName]
    }
}
if {[llength $synchronizer] != 2} {
    error "scan: [llength $synchronizer] reset synchronizer flops found under u_reset_sync, 2 expected"
}

# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt. Both have QN only, so the
# chains will invert.
set scan_en [$block findNet scan_en]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $synchronizer [$inst getName]] >= 0
        || ![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en

    # SI is held on the flop's own QN until the chains are stitched after
    # placement. That loads QN as the stitched chain will, and adds no tie net
    # with thousands of loads for the placer to pull together.
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $flow_dir/reports/scan.rpt w]
puts $report "scan flops      $swapped"
puts $report "non-scan flops  [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept"

# Only the reset synchronizer may stay off the chains
if {[llength $kept] > 2} {
    error "scan: [llength $kept] sequential cells have no scan twin, see scan.rpt"
}

close_stage $flow_dir/2_scan.odb
