# ============================================================================
# cts.tcl    Clock trunk, leaf tree and post-tree repair
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

set stage_in  [expr {[info exists ::env(CTS_IN)]  ? $::env(CTS_IN)  : "$flow_dir/7_stitch.odb"}]
set stage_out [expr {[info exists ::env(CTS_OUT)] ? $::env(CTS_OUT) : "$flow_dir/8_cts.odb"}]
open_corner_stage $stage_in

# The platform estimates clock wires at 51 ohm/um, and the tree is routed
# on M5 and above at about 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Gated groups cloned at leaf level
# ----------------------------------------------------------------------------

# A clock gate drives at most one leaf cluster. Larger groups are split
# along their longer side, and each part gets its own gate at its centre,
# so that the gate stands in place of a leaf buffer.
set leaf_size 24
set clones 0

proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Gated nets get plain names, which the tree builder finds without escapes
set gate_index 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net rename "clk_gated_$gate_index"
    incr gate_index
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend sinks [list $iterm {*}[sink_location $iterm]]
        }
    }
    set count [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]
    if {$count <= 1} continue

    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set part_size [expr {([llength $sinks] + $count - 1) / $count}]

    for {set part 1} {$part < $count} {incr part} {
        set members [lrange $sinks [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]]
        if {![llength $members]} continue
        set name "[$gate getName]_leaf$part"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_$part"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $clone setPlacementStatus PLACED
        incr clones
    }

    # The original gate moves to the centre of the part it kept
    set kept [lrange $sinks 0 [expr {$part_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $kept {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    $gate setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
}
puts "cts: [llength $gates] clock gates, $clones leaf clones added"

# ----------------------------------------------------------------------------
# Sinks taken off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros and clock gates on a tree of their own, which
# it clocks well ahead of the flops. Both come off the net here and go onto
# the register tree below, one level ahead of the flops.
set early_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        lappend early_pins $iterm
    }
}
foreach iterm $early_pins {
    $iterm disconnect
}
puts "cts: [llength $early_pins] macro and clock gate pins taken off the tree"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Two large buffers carry the clock from the south-centre pin to the
# centre of the core, where the leaf tree starts
set trunk_buffer BUFx24_ASAP7_75t_L
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$core yMin] / double($dbu) + 3.0}]

set sinks [$clock_net getITerms]
set trunk_master [$db findMaster $trunk_buffer]
set entry  [odb::dbInst_create $block $trunk_master clk_trunk_entry]
set centre [odb::dbInst_create $block $trunk_master clk_trunk_centre]
set south_net [odb::dbNet_create $block clk_trunk_south]
set trunk_net [odb::dbNet_create $block clk_trunk]
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $south_net
[$centre findITerm A] connect $south_net
[$centre findITerm Y] connect $trunk_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_net
}
foreach {inst x y} [list $entry $pin_x $entry_y $centre $centre_x $centre_y] {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
foreach net [list $south_net $trunk_net] {
    $net setSigType CLOCK
}
detailed_placement

# ----------------------------------------------------------------------------
# Leaf tree
# ----------------------------------------------------------------------------

# Only the trunk net is named, so the trunk stays as placed. Each gate
# drives its leaf cluster directly, at the drive of a leaf buffer.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

clock_tree_synthesis \
    -clk_nets clk_trunk \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Macros and clock gates on the register tree
# ----------------------------------------------------------------------------

# Each macro and clock gate clock pin joins the input net of the nearest
# leaf buffer. A gate then stands in place of a leaf buffer, and a macro is
# clocked one buffer ahead of the flops, which covers most of its 50 ps
# input hold.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
        if {[string match {[SD]*F*} [[[$sink getInst] getMaster] getName]]} {
            lappend leaf_buffers $inst
            break
        }
    }
}
if {![llength $leaf_buffers]} {
    error "cts: no leaf buffer found for the macro and clock gate pins"
}

# A tap net takes at most six such pins, so that a dense group of gates
# spreads over the nearby leaf buffers instead of loading one net
set tap_limit 6
set tap_count [dict create]
set taps {}
foreach iterm $early_pins {
    lassign [sink_location $iterm] x y
    set ranked {}
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] bx by
        lappend ranked [list [expr {abs($bx - $x) + abs($by - $y)}] $buffer]
    }
    foreach candidate [lsort -integer -index 0 $ranked] {
        lassign $candidate distance buffer
        set tap_net [[$buffer findITerm A] getNet]
        set name [$tap_net getName]
        if {![dict exists $tap_count $name] || [dict get $tap_count $name] < $tap_limit} break
    }
    dict incr tap_count $name
    $iterm connect $tap_net
    lappend taps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name [format %.1f [expr {$distance / double($dbu)}]] um"
}

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it exists
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_nets
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair after the tree works on the worst endpoints only. A full
# pass over the thousands of failing endpoints takes hours at this size.
repair_timing -setup -setup_margin 0 -repair_tns 0
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [file dirname $stage_out]/reports/cts.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "macro and clock gate taps"
foreach line $taps {
    puts $out "  $line"
}
puts $out "gate clones      $clones"
close $out
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
puts [exec head -40 $report]

close_stage $stage_out
