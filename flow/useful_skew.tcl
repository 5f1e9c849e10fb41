# ============================================================================
# useful_skew.tcl    Useful skew at the register clock pins
# ============================================================================

# Sourced by cts.tcl once the tree is built and its slews repaired, with
# placement parasitics and propagated clocks, ahead of timing repair.
#
# A register whose setup slack at D is short while the paths that it
# launches have slack to spare is clocked later: its clock pin moves to a
# delay buffer on its leaf net. A move is made only where the register
# keeps more slack on its launching side than on the side that it helps,
# so that no path loses more than the moved one gains. The registers on
# port paths keep their clock, since sign-off holds them within 5% of the
# period of the mean arrival; so do the macros and the clock gates.
#
# Registers are not clocked earlier. Run R19 hung such registers on the net
# that feeds their leaf buffer (up to six on a net); those nets run over
# 20 um to 15 to 25 leaf buffers and gates, so 43 clock pins saw up to
# 186 ps of slew at TT against 60, and the gates of port registers on the
# same nets came late enough to put 64 port registers over the port skew
# limit at TT and FF.
#
# Each register moves once, in one pass. The later steps (timing repair,
# the hold buffers, routing) are read from the slacks after it.

set skew_margin     20.0
set skew_delay_cell BUFx2_ASAP7_75t_L
set skew_group_max  8
set skew_reach      [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]

# Slack in ps through a pin, for setup; a pin that no path reaches reads
# as plenty
proc skew_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        return 1e6
    }
    return $slack
}

# Arrival of the clock at a pin in ps, latest edge
proc skew_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        return 0.0
    }
    return $arrival
}

set skew_block [ord::get_db_block]
set skew_db    [ord::get_db]
set skew_delay_master [$skew_db findMaster $skew_delay_cell]
set skew_late   [dict create]
set skew_late_count 0

# No register is made later than the latest register on a plain leaf
# buffer is now. Run R19 capped at the latest clock pin of all (a gated
# one), and with placement estimates that let delayed registers reach
# 364.3 ps at SS once routed, against the 350 ps limit.
sta::find_timing
set skew_late_cap 0.0
foreach cell [all_registers -cells] {
    set pin [$cell find_pin CLK]
    if {$pin eq "NULL"} continue
    set net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    if {![string match clkbuf_leaf_* [[[$net getFirstOutput] getInst] getName]]} continue
    set skew_late_cap [expr {max($skew_late_cap, [skew_arrival $pin])}]
}
puts [format "useful skew: latest register on a plain leaf buffer %.1f ps" $skew_late_cap]

foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} continue
    if {[dict exists $port_regs [$inst getName]]} continue
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    if {$leaf_net eq "NULL"} continue
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set plain_leaf [expr {[string match clkbuf_leaf_* [$driver_inst getName]] && [string match BUF* $driver_master]}]
    set gated_leaf [string match ICG* $driver_master]
    if {!$plain_leaf && !$gated_leaf} continue

    set d_pin [$cell find_pin D]
    set q_pin [$cell find_pin QN]
    set c_pin [$cell find_pin CLK]
    if {$d_pin eq "NULL" || $q_pin eq "NULL" || $c_pin eq "NULL"} continue
    set d_slack [skew_slack $d_pin]
    set q_slack [skew_slack $q_pin]

    if {$d_slack < $skew_margin && $q_slack - $d_slack > 45.0 \
            && [skew_arrival $c_pin] + 45.0 < $skew_late_cap} {
        # Later by one delay buffer (21 to 42 ps at SS, placement estimates)
        dict lappend skew_late [$leaf_net getName] $inst
        incr skew_late_count
    }
}

# Registers of one leaf net gathered nearest first into groups of up to
# skew_group_max within skew_reach, so that each delay buffer drives a short
# net and its delay and slew stay near those of an unloaded cell
proc skew_groups {insts} {
    global skew_group_max skew_reach
    set entries [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
    set groups {}
    while {[llength $entries]} {
        lassign [lindex $entries 0] seed seed_x seed_y
        set ranked [lsort -integer -index 0 [lmap entry [lrange $entries 1 end] {
            list [expr {abs([lindex $entry 1] - $seed_x) + abs([lindex $entry 2] - $seed_y)}] $entry
        }]]
        set group [list $seed]
        set entries {}
        foreach candidate $ranked {
            lassign $candidate distance entry
            if {$distance <= $skew_reach && [llength $group] < $skew_group_max} {
                lappend group [lindex $entry 0]
            } else {
                lappend entries $entry
            }
        }
        set entries [lsort -integer -index 1 $entries]
        lappend groups $group
    }
    return $groups
}

# Later: one delay buffer for each group, at the group's centre
set skew_buffers 0
dict for {net_name insts} $skew_late {
    set leaf_net [$skew_block findNet $net_name]
    foreach group [skew_groups $insts] {
        set name "clk_skew_$skew_buffers"
        incr skew_buffers
        set buffer [odb::dbInst_create $skew_block $skew_delay_master $name]
        set net [odb::dbNet_create $skew_block "${name}_out"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            set iterm [$inst findITerm CLK]
            $iterm disconnect
            $iterm connect $net
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
}

puts "useful skew: $skew_late_count registers later on $skew_buffers delay buffers"
