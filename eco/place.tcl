# ============================================================================
# place.tcl    New cells legalized in free sites, every other cell locked
# ============================================================================

source flow/setup.tcl
set eco_dir build/eco
read_db $::env(ECO_IN)
read_slow_corner
set_flow_rules

set block [ord::get_db_block]
set db    [ord::get_db]

set new_cells {}
set handle [open $eco_dir/reports/cones_cells.txt r]
foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "place: new cell $name not found"
    }
    lappend new_cells $inst
}
close $handle

# ----------------------------------------------------------------------------
# Fill out of the way
# ----------------------------------------------------------------------------

# The filler within 4 um of a new cell's first place goes for the
# legalizer and comes back under its own name and place wherever no new
# cell landed. The gaps that are left, where the removed cells stood, are
# filled anew under a prefix of their own.
set units  [$block getDbUnitsPerMicron]
set window [expr {4 * $units}]
set bucket [expr {10 * $units}]
set windows [dict create]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set box [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
    for {set bx [expr {([lindex $box 0]) / $bucket}]} {$bx <= [lindex $box 2] / $bucket} {incr bx} {
        for {set by [expr {([lindex $box 1]) / $bucket}]} {$by <= [lindex $box 3] / $bucket} {incr by} {
            dict lappend windows $bx,$by $box
        }
    }
}

set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    set key [expr {$x / $bucket}],[expr {$y / $bucket}]
    if {![dict exists $windows $key]} continue
    foreach box [dict get $windows $key] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend fillers [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "place: [llength $fillers] filler cells lifted"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set status_before [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
    }
}

set wanted [dict create]
foreach inst $new_cells {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        $inst setPlacementStatus [dict get $status_before $name]
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill back
# ----------------------------------------------------------------------------

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken {}
foreach inst $new_cells {
    lappend taken [box_of $inst]
}

set restored 0
set dropped {}
foreach entry $fillers {
    lassign $entry name master_name location orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lassign [box_of $inst] x0 y0 x1 y1
    set overlap 0
    foreach box $taken {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        odb::dbInst_destroy $inst
        lappend dropped "$name $master_name"
        continue
    }
    incr restored
}
# The legalizer keeps the rows that it read before the fill came back, so
# it reads them again in a pass with every cell locked
foreach inst $new_cells {
    $inst setPlacementStatus LOCKED
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set before [llength [$block getInsts]]
filler_placement -prefix ECO11_FILLER_ {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set new_fillers [expr {[llength [$block getInsts]] - $before}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        $inst setPlacementStatus [dict get $status_before $name]
    } else {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $eco_dir/reports/place.rpt w]
puts $report "cells placed       [llength $new_cells]"
puts $report "fillers restored   $restored"
puts $report "fillers removed    [llength $dropped]"
puts $report "fillers added      $new_fillers"
foreach line $dropped {
    puts $report "    $line"
}
puts $report [format "%-60s %-22s %9s %9s %8s" cell master x_um y_um moved_um]
foreach inst $new_cells {
    lassign [dict get $wanted [$inst getName]] wx wy
    lassign [$inst getLocation] x y
    puts $report [format "%-60s %-22s %9.3f %9.3f %8.2f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {double($x) / $units}] [expr {double($y) / $units}] \
                      [expr {(abs($x - $wx) + abs($y - $wy)) / double($units)}]]
}
close $report
puts "place: [llength $new_cells] cells placed, $restored fillers restored, [llength $dropped] removed"

close_stage $eco_dir/12_place.odb
