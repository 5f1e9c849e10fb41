# ============================================================================
# stitch.tcl    Sixteen scan chains stitched by location
# ============================================================================

source flow/setup.tcl

set stitch_in  $flow_dir/6_place.odb
set stitch_out $flow_dir/7_stitch.odb
if {[info exists ::env(STITCH_IN)]} {
    set stitch_in $::env(STITCH_IN)
}
if {[info exists ::env(STITCH_OUT)]} {
    set stitch_out $::env(STITCH_OUT)
}
read_db $stitch_in

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc port_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------------------
# Scan flops and ports
# ----------------------------------------------------------------------------

set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[string match DFF* $master_name] || [string match SDF* $master_name]} {
        lappend kept "[$inst getName] $master_name"
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "stitch: $flop_count scan flops found, at least $chain_count needed"
}

set scan_in  {}
set scan_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach side {in out} {
        set port [$block findBTerm "scan_${side}\[$chain\]"]
        if {$port eq "NULL"} {
            error "stitch: port scan_${side}\[$chain\] not found"
        }
        lappend scan_$side $port
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes a vertical strip with an equal share of the flops, so the
# strips are narrower where flops are dense. A strip is split into a west
# and an east lane. The west lane is walked north and the east lane south,
# each as a serpentine over bands whose height suits the lane's density, so
# a chain starts and ends near the scan ports on the south edge.
proc lane_order {lane northward} {
    set x_values [lmap flop $lane {lindex $flop 1}]
    set y_values [lmap flop $lane {lindex $flop 2}]
    set x_low  [tcl::mathfunc::min {*}$x_values]
    set x_high [tcl::mathfunc::max {*}$x_values]
    set y_low  [tcl::mathfunc::min {*}$y_values]
    set y_high [tcl::mathfunc::max {*}$y_values]
    set area [expr {max($x_high - $x_low, 1) * max($y_high - $y_low, 1)}]
    # A band of sqrt(3 x area per flop) gives about the shortest serpentine
    # over randomly spread points, and never less than one row
    set band [expr {max(sqrt(3.0 * $area / [llength $lane]), 270.0)}]

    set keyed {}
    foreach flop $lane {
        lassign $flop inst x y
        if {$northward} {
            set row [expr {int(($y - $y_low) / $band)}]
        } else {
            set row [expr {int(($y_high - $y) / $band)}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

set by_x [lsort -real -index 1 $flops]
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {($length + 1) / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set order [lane_order $west 1]
    if {[llength $east]} {
        lappend order {*}[lane_order $east 0]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A few flops had SI on a repair buffer's copy of their QN. Those nets are
# kept to see whether the buffer is left with no load.
set released {}
set wire_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $scan_in $chain]
    set previous_net [$port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$port getName]]
        $port connect $previous_net
    }
    set previous_xy [port_xy $port]
    set length 0.0

    foreach inst [lindex $chains $chain] {
        set si [$inst findITerm SI]
        set qn [$inst findITerm QN]
        set old_net [$si getNet]
        if {$old_net ne "NULL" && $old_net ne [$qn getNet]} {
            lappend released $old_net
        }
        $si disconnect
        $si connect $previous_net
        set si_xy [pin_xy $si]
        set length [expr {$length + [manhattan $previous_xy $si_xy]}]
        set previous_net [$qn getNet]
        set previous_xy [pin_xy $qn]
    }

    # The port buffer of scan_out is kept and its input moves from the tie
    # net to the chain. A port driven straight from a tie joins the chain.
    set port [lindex $scan_out $chain]
    set port_net [$port getNet]
    set driver [net_driver $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous_net
        set length [expr {$length + [manhattan $previous_xy [pin_xy $buffer_input]]}]
    } else {
        set old_net $port_net
        $port disconnect
        $port connect $previous_net
        set length [expr {$length + [manhattan $previous_xy [port_xy $port]]}]
    }
    if {$old_net ne "NULL"} {
        lappend released $old_net
    }
    lappend wire_length [expr {$length / $dbu}]
}

# ----------------------------------------------------------------------------
# Cells left with no load
# ----------------------------------------------------------------------------

set removed {}
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {$loads} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master_name]} continue
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
            lappend released $input_net
        }
    }
    lappend removed "[$inst getName] $master_name"
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Read-back of every chain
# ----------------------------------------------------------------------------

set on_chain {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    if {![llength $order]} {
        lappend problems "chain $chain is empty"
        continue
    }
    set expected [[lindex $scan_in $chain] getNet]
    foreach inst $order {
        if {[dict exists $on_chain [$inst getName]]} {
            lappend problems "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
        }
        dict set on_chain [$inst getName] $chain
        if {[[$inst findITerm SI] getNet] ne $expected} {
            lappend problems "chain $chain: SI of [$inst getName] is not on the previous stage"
        }
        set expected [[$inst findITerm QN] getNet]
    }
    foreach end [list [lindex $order 0] [lindex $order end]] {
        if {![string match SDFH* [[$end getMaster] getName]]} {
            lappend problems "chain $chain begins or ends on [$end getName]"
        }
    }
    set port [lindex $scan_out $chain]
    set driver [net_driver [$port getNet]]
    set reached [expr {[$port getNet] eq $expected}]
    if {$driver ne ""} {
        set driver_input [[$driver getInst] findITerm A]
        if {$driver_input ne "NULL" && [$driver_input getNet] eq $expected} {
            set reached 1
        }
    }
    if {!$reached} {
        lappend problems "chain $chain does not reach [$port getName]"
    }
}
foreach flop $flops {
    if {![dict exists $on_chain [[lindex $flop 0] getName]]} {
        lappend problems "[[lindex $flop 0] getName] is on no chain"
    }
}

set lengths [lmap order $chains {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    lappend problems "chain lengths differ by [expr {$longest - $shortest}]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Every SDFH stage has QN only, so a chain inverts once a flop
set report_dir [file join [file dirname $stitch_out] reports]
file mkdir $report_dir

set report [open $report_dir/stitch.rpt w]
puts $report [format "%-14s %s" "database" $stitch_in]
puts $report [format "%-14s %d" "scan flops" $flop_count]
puts $report [format "%-14s %d" "chains" $chain_count]
puts $report [format "%-14s %d to %d" "length" $shortest $longest]
puts $report [format "%-14s %.1f um" "wire estimate" [expr [join $wire_length +]]]
puts $report [format "%-14s %d" "off chains" [llength $kept]]
foreach line $kept {
    puts $report "    $line"
}
puts $report [format "%-14s %d" "cells removed" [llength $removed]]
foreach line $removed {
    puts $report "    $line"
}
puts $report ""
puts $report [format "%-5s %6s %10s %9s  %-8s  %s" chain length inversions wire_um polarity "first / last"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set length [llength $order]
    puts $report [format "%-5d %6d %10d %9.1f  %-8s  %s" $chain $length $length \
        [lindex $wire_length $chain] [expr {$length % 2 ? "inverted" : "true"}] \
        [[lindex $order 0] getName]]
    puts $report [format "%43s  %s" "" [[lindex $order end] getName]]
}
close $report

set order_file [open $report_dir/chains.tsv w]
puts $order_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
        puts $order_file "$chain\t[incr position]\t[$inst getName]"
    }
}
close $order_file

puts [format "stitch: %d flops on %d chains of %d to %d, %.0f um of chain wire, %d cells removed" \
    $flop_count $chain_count $shortest $longest [expr [join $wire_length +]] [llength $removed]]
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "stitch: $problem"
    }
    error "stitch: [llength $problems] problems in the chains, see above"
}

close_stage $stitch_out
