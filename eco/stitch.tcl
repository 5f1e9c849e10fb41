# ============================================================================
# stitch.tcl    New flops on the chains and on the nearest leaf clock
# ============================================================================

source flow/setup.tcl
set eco_dir build/eco
read_db $::env(ECO_IN)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set new_flops {}
set handle [open $eco_dir/reports/cones_cells.txt r]
foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}
close $handle

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The new flops run on the ungated clock. A leaf net qualifies when it is
# driven by a leaf buffer of the tree, not by a useful-skew delay cell that
# holds back a chosen register, and the cells above it up to the clock port
# are buffers and inverters only.
proc ungated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set leaf_nets [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set leaf [$driver getInst]
    if {![dict exists $leaf_nets [$net getName]]} {
        dict set leaf_nets [$net getName] [list $net $leaf [ungated $net]]
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The chain table of release 1.0, in order
set chains [dict create]
set handle [open $::env(ECO_CHAINS) r]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $handle

# Each new flop goes in front of the nearest flop on an ungated leaf clock
# net of a chain that is one stage shorter than the longest, one flop to a
# chain, so that the lengths still differ by one at most, and takes that
# leaf for its clock pin. It takes that flop's SI net, with any hold buffer
# on it, and drives the flop's SI from its own QN, which the shared leaf
# keeps clear of hold misses. Its scan enable comes from the same flop's
# branch of the scan-enable tree, since the port's own net reaches the flop
# before its clock does.
set longest 0
dict for {chain order} $chains {
    set longest [expr {max($longest, [llength $order])}]
}

set inserted {}
set clocked {}
set used {}
foreach flop $new_flops {
    set here [centre $flop]
    set best ""
    dict for {chain order} $chains {
        if {[llength $order] == $longest || $chain in $used} continue
        set position 0
        foreach name $order {
            set inst [$block findInst $name]
            set clock_net [[$inst findITerm CLK] getNet]
            incr position
            if {![dict exists $leaf_nets [$clock_net getName]]} continue
            lassign [dict get $leaf_nets [$clock_net getName]] net leaf open
            if {!$open || ![string match clkbuf_leaf_* [$leaf getName]]} continue
            set gap [distance $here [centre $inst]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $chain [expr {$position - 1}] $inst $leaf $net]
            }
        }
    }
    if {$best eq ""} {
        error "stitch: no chain left for [$flop getName]"
    }
    lassign $best gap chain position next leaf clock_net
    lappend used $chain
    [$flop findITerm CLK] connect $clock_net
    lappend clocked [list [$flop getName] [$leaf getName] [$clock_net getName] \
                         [expr {double([distance $here [centre $leaf]]) / $units}]]

    set next_si [$next findITerm SI]
    set chain_net [$next_si getNet]
    set flop_si [$flop findITerm SI]
    $flop_si disconnect
    $flop_si connect $chain_net
    $next_si disconnect
    $next_si connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]

    set order [dict get $chains $chain]
    dict set chains $chain [linsert $order $position [$flop getName]]
    lappend inserted [list [$flop getName] $chain [expr {$position + 1}] [$next getName] \
                          [expr {double($gap) / $units}]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $eco_dir/reports/stitch.rpt w]
puts $report "database       $::env(ECO_IN)"
puts $report "chains         [dict size $chains]"
puts $report "new scan flops [llength $new_flops]"
foreach entry $inserted {
    lassign $entry name chain position next gap
    puts $report [format "    %-50s chain %2d position %4d before %s (%.1f um)" $name $chain $position $next $gap]
}
puts $report "new clock pins [llength $clocked]"
foreach entry $clocked {
    lassign $entry name leaf net gap
    puts $report [format "    %-50s leaf %s net %s (%.1f um)" $name $leaf $net $gap]
}
puts $report ""

# The chain table of the scan-shift test: every SDFH stage inverts, and the
# wire estimate is the one of release 1.0 (the stitch report)
set wire_estimate [dict create]
set handle [open $::env(ECO_STITCH_REPORT) r]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+)\s+\d+\s+\d+\s+([\d.]+)\s+(inverted|true)\s} $line -> chain wire]} {
        dict set wire_estimate $chain $wire
    }
}
close $handle
puts $report [format "%-5s %6s %10s %9s  %-8s  %s" chain length inversions wire_um polarity "first / last"]
dict for {chain order} $chains {
    set length [llength $order]
    puts $report [format "%-5d %6d %10d %9.1f  %-8s  %s" $chain $length $length \
        [dict get $wire_estimate $chain] [expr {$length % 2 ? "inverted" : "true"}] [lindex $order 0]]
    puts $report [format "%43s  %s" "" [lindex $order end]]
}
close $report

set order_file [open $eco_dir/reports/chains.tsv w]
puts $order_file "chain\tposition\tinstance"
dict for {chain order} $chains {
    set position 0
    foreach name $order {
        puts $order_file "$chain\t[incr position]\t$name"
    }
}
close $order_file

set out [open $eco_dir/reports/stitch_nets.txt w]
foreach flop $new_flops {
    foreach pin {SI QN CLK SE} {
        puts $out [[[$flop findITerm $pin] getNet] getName]
    }
}
close $out

puts "stitch: [llength $inserted] flops on chains, [llength $clocked] clock pins"
close_stage $eco_dir/12_stitch.odb
