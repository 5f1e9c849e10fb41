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

# A clock gate drives at most one leaf cluster. Larger or wider groups are
# split along their longer side, and each part gets its own gate at its
# centre, so that the gate stands in place of a leaf buffer.
set leaf_size 30
set leaf_span 30
set clones 0

# Pin positions, since a macro's clock pin lies at its edge
proc sink_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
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
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {max(([llength $sinks] + $leaf_size - 1) / $leaf_size,
                         int(ceil(max($width, $height) / double($leaf_span * $dbu))))}]
    set count [expr {min($count, [llength $sinks])}]
    if {$count <= 1} continue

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
# Sinks lifted after the tree
# ----------------------------------------------------------------------------

# Macros and clock gates stay on the clock net as plain sinks, so that the
# tree builder reaches them with leaf buffers nearby. Its separate tree for
# macros and gates is turned off (-no_insertion_delay), since it clocks
# them well ahead of the flops.
set early_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        lappend early_pins $iterm
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Two buffers carry the clock from the south-centre pin to the centre of
# the core, where the leaf tree starts. Clock buffers and gates are SLVT
# to keep the tree short, and they add under 1% to the SLVT count.
set trunk_buffer BUFx16f_ASAP7_75t_SL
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
# drives its leaf cluster directly, so it takes the kit's strongest gate.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

clock_tree_synthesis \
    -clk_nets clk_trunk \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size $leaf_size \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -no_insertion_delay \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Macros and clock gates on the register tree
# ----------------------------------------------------------------------------

# The macro and clock gate pins under each buffer that feeds leaf buffers
# move to tap buffers, each tap at the centre of its pins. A macro's tap is
# on that feeder's input net, so the macro is clocked one buffer ahead of
# the flops, which covers most of its 50 ps input hold. A gate's tap is on
# the feeder's output net, so the gate stands beside the leaf buffers; a
# gate of port registers hangs on that net without a tap (below). Each
# macro gets a tap of its own, and the gates under one feeder are gathered
# nearest first into taps of up to 48 fF within 20 um, so that few taps
# load the feeder's net where gates crowd. A leaf buffer left without loads
# is removed.
set tap_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_load   48.0
set tap_reach  [expr {20 * $dbu}]
set taps {}
set tap_count 0

proc add_tap {block master source_net entries} {
    global tap_count taps
    set name clk_tap_$tap_count
    incr tap_count
    set tap [odb::dbInst_create $block $master $name]

    # A net and an instance of one name are illegal in the Verilog netlist
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$tap findITerm A] connect $source_net
    [$tap findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign $entry iterm x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
        lappend taps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name"
    }
    $tap setLocation [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]
    $tap setPlacementStatus PLACED
}

proc clock_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        error "cts: clock net [$net getName] is not driven by a tree buffer"
    }
    return [$driver getInst]
}

# Registers on port paths: reached from a data input through logic, or
# driving an output through logic. Clock, reset and the scan controls are
# not data ports. Sign-off holds these registers within 5% of the period of
# the mean clock arrival.
proc sequential_master {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc port_registers {block} {
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk rst_n scan_en scan_mode}} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                if {$forward} {
                    set hops [lmap iterm [$net getITerms] {
                        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
                    }]
                } else {
                    set driver [$net getFirstOutput]
                    set hops [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
                }
                foreach inst $hops {
                    if {[sequential_master [$inst getMaster]]} {
                        dict set registers [$inst getName] 1
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        set wanted [expr {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
                        if {$wanted && [$iterm getNet] ne "NULL"} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $registers
}

# A gate whose registers include a port register
proc gates_port_registers {gate registers} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set port_regs [port_registers $block]
set gates_by_feeder [dict create]
set port_gates_by_feeder [dict create]
set macro_pins [dict create]
set leaf_nets {}
foreach iterm $early_pins {
    set inst [$iterm getInst]
    set leaf_net [$iterm getNet]
    lappend leaf_nets $leaf_net
    set feeder [clock_driver [[[clock_driver $leaf_net] findITerm A] getNet]]
    set cap [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
    set entry [list $iterm {*}[sink_location $iterm] $cap]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_pins [$inst getName] [list [$feeder getName] $entry]
    } elseif {[gates_port_registers $inst $port_regs]} {
        dict lappend port_gates_by_feeder [$feeder getName] $entry
    } else {
        dict lappend gates_by_feeder [$feeder getName] $entry
    }
}
dict for {name pins} $macro_pins {
    set feeder [$block findInst [lindex $pins 0 0]]
    add_tap $block $tap_master [[$feeder findITerm A] getNet] [lmap pin $pins {lindex $pin 1}]
}
# Gates are gathered nearest first into taps of up to 48 fF within 20 um
proc add_gate_taps {block master source_net entries} {
    global tap_load tap_reach
    set entries [lsort -integer -index 1 $entries]
    while {[llength $entries]} {
        set group [list [lindex $entries 0]]
        lassign [lindex $entries 0] iterm seed_x seed_y load
        set entries [lrange $entries 1 end]
        set ranked [lsort -integer -index 0 [lmap entry $entries {
            list [expr {abs([lindex $entry 1] - $seed_x) + abs([lindex $entry 2] - $seed_y)}] $entry
        }]]
        set entries {}
        foreach candidate $ranked {
            lassign $candidate distance entry
            if {$distance <= $tap_reach && $load + [lindex $entry 3] <= $tap_load} {
                lappend group $entry
                set load [expr {$load + [lindex $entry 3]}]
            } else {
                lappend entries $entry
            }
        }
        set entries [lsort -integer -index 1 $entries]
        add_tap $block $master $source_net $group
    }
}

# Gate taps hang on the feeder's output, beside its leaf buffers. From its
# input they clocked the gated registers a stage early, and paths into them
# lost that skew: -76.0 ps and 6.9 ns TNS after the tree, against -47.7 ps
# and 3.5 ns from the output (run R17).
dict for {name entries} $gates_by_feeder {
    add_gate_taps $block $tap_master [[[$block findInst $name] findITerm Y] getNet] $entries
}

# Gates of port registers take no tap: each hangs on its feeder's output
# net itself, in place of a leaf buffer, so that its registers arrive with
# the plain flops. Behind a tap, the gated ingress registers came 70 ps
# after the mean at SS, against the port skew limit of 44.45 ps (run R17).
# Taps on the feeder's input net instead loaded the upper tree and made
# plain port registers late (+42.2 ps after the tree, against +28.7 ps
# without taps; trials on R17's placement).
set port_gate_count 0
dict for {name entries} $port_gates_by_feeder {
    set source_net [[[$block findInst $name] findITerm Y] getNet]
    foreach entry $entries {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $source_net
    }
    incr port_gate_count [llength $entries]
}
puts "cts: [dict size $port_regs] port registers, $port_gate_count of their clock gates on feeder nets"
set removed 0
foreach leaf_net [lsort -unique $leaf_nets] {
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy [clock_driver $leaf_net]
        odb::dbNet_destroy $leaf_net
        incr removed
    }
}
puts "cts: [llength $early_pins] macro and clock gate pins on $tap_count tap buffers, $removed leaf buffers removed"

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
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# CTS_SKIP_REPAIR=1 writes the tree before timing repair, for trials of the tree alone
if {[info exists ::env(CTS_SKIP_REPAIR)] && $::env(CTS_SKIP_REPAIR)} {
    close_stage $stage_out
    exit
}

# Useful skew on registers whose one side has slack to spare
source flow/useful_skew.tcl
detailed_placement
estimate_parasitics -placement

# Setup repair after the tree works on the worst endpoints only. A full
# pass over the thousands of failing endpoints takes hours at this size.
# The tree and the wires took 21.5 ps more at global route (run R15)
repair_timing -setup -setup_margin 15 -repair_tns 0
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
puts $out "useful skew      $skew_late_count registers later on $skew_buffers delay buffers"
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
