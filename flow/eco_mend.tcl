# ============================================================================
# eco_mend.tcl    Listed layout mends on the routed block
# ============================================================================

# The sign-off of run R29's final database failed on two layout findings
# that the router's own checks do not see (R29's record, section 8):
#
# - Clock slew. Three registers to the right of the bank 1 macro hung on
#   the leaf clknet_leaf_333_clk_trunk, whose driver and other sinks lie to
#   its left. The macro blocks M1 to M4, and the leaf, routed on M2 and M3,
#   ran round the macro's lower end: 103 um of wire, and 78.4 ps of slew at
#   TT at those three clock pins against the limit of 60 ps. The global
#   router chose the same detour again when the net alone was rerouted. The
#   three registers move to the leaf clknet_leaf_332_clk_trunk, whose driver
#   stands beside them and whose sinks arrive 5 to 7 ps earlier at SS.
#
# - V1 corner spacing (rule V1.S.2). The router dropped a V1 on the M1 of
#   the clock pin of an ICGx8DC cell, 20.6 nm corner to corner from the V1
#   that the cell itself draws in that pin, against 23 nm. The router's
#   technology view has no such rule. A V1 blockage over that M1, clear of
#   the cell's own V1, holds the rerouted net off it; the pin is then
#   reached through its own M2. The blockage is removed before the database
#   is written.
#
# Each entry is checked against the database before anything changes, and
# the stage stops on an entry that does not match: a rerouted block needs
# its own list. The changed nets are routed again incrementally; the
# Makefile then extracts the result and repairs and checks hold and setup
# (flow/eco_hold.tcl).

source flow/setup.tcl
source flow/corners.tcl
set stage_in  $flow_dir/10_eco_hold.odb
set stage_out $flow_dir/10_eco_mend.odb
set report    $flow_dir/reports/eco_mend.rpt
file mkdir [file dirname $report]

# Registers that change leaf: register (as the database names it), the
# leaf net that they leave, the leaf net that they join
set sink_moves {
    {{u_loop.u_scatter.carried_q\[0\]\[109\]$_DFF_P_}  clknet_leaf_333_clk_trunk clknet_leaf_332_clk_trunk}
    {{u_loop.u_scatter.write_bank1_q\[5\]$_DFF_P_}     clknet_leaf_333_clk_trunk clknet_leaf_332_clk_trunk}
    {{u_loop.u_scatter.write_bank1_q\[8\]$_DFF_P_}     clknet_leaf_333_clk_trunk clknet_leaf_332_clk_trunk}
}

# Blockages while a net is routed again: net, instance and pin that the box
# lies in, layer, box in um
set keepouts {
    {clk_tap_23_out {u_prepare.g_queue\[1\].u_queue.g_entry\[1\].u_x_gate.u_icg} CLK V1
        102.150 147.046 102.229 147.110}
}

read_db $stage_in
read_corners
set_flow_rules
set_layer_rules
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
    error "eco_mend: $message"
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc clock_pin {register} {
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
        fail "no register $register"
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        fail "$register has no CLK pin"
    }
    return $iterm
}

# ----------------------------------------------------------------------------
# The list against the database
# ----------------------------------------------------------------------------

set touched [dict create]
foreach move $sink_moves {
    lassign $move register from to
    set iterm [clock_pin $register]
    set from_net [net_named $from]
    set to_net   [net_named $to]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        fail "the clock pin of $register is not on $from"
    }
    if {[$from_net getSigType] ne "CLOCK" || [$to_net getSigType] ne "CLOCK"} {
        fail "$from or $to is not a clock net"
    }
    dict set touched $from $from_net
    dict set touched $to $to_net
}

set blockages {}
foreach keepout $keepouts {
    lassign $keepout name inst_name pin layer_name x0 y0 x1 y1
    set net  [net_named $name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
        fail "$inst_name/$pin is not on $name"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "no layer $layer_name"
    }
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    set pin_box [$iterm getBBox]
    if {[lindex $box 0] < [$pin_box xMin] || [lindex $box 2] > [$pin_box xMax] + 100 ||
        [lindex $box 1] < [$pin_box yMin] - 100 || [lindex $box 3] > [$pin_box yMax] + 100} {
        # The box must stand on the pin that it guards, within 0.1 um
        fail "the box of $name lies off $inst_name/$pin"
    }
    lappend blockages [list $layer $box]
    dict set touched $name $net
}

# ----------------------------------------------------------------------------
# Mend and route
# ----------------------------------------------------------------------------

global_route -start_incremental

foreach move $sink_moves {
    lassign $move register from to
    set iterm [clock_pin $register]
    $iterm disconnect
    $iterm connect [net_named $to]
}

set made {}
foreach blockage $blockages {
    lassign $blockage layer box
    lappend made [odb::dbObstruction_create $block $layer {*}$box]
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
detailed_route -output_drc [file dirname $report]/eco_mend_drc.rpt -verbose 1

foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
}
if {[llength [$block getObstructions]] != 0} {
    fail "[llength [$block getObstructions]] blockages are left in the database"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $report w]
puts $out "# Layout mends on the routed block, by flow/eco_mend.tcl"
puts $out [format "registers moved to another leaf   %d" [llength $sink_moves]]
puts $out [format "nets routed under a blockage      %d" [llength $keepouts]]
puts $out [format "nets routed again                 %d" [dict size $touched]]
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        close $out
        fail "$name has no wire after the route"
    }
    puts $out [format "net %-32s %3d pins" $name [llength [$net getITerms]]]
}
close $out
puts [exec cat $report]

close_stage $stage_out
