# ============================================================================
# cones.tcl    Changed cones copied into the released database
# ============================================================================

source flow/setup.tcl
set eco_dir build/eco
read_db $::env(ECO_START)
source $eco_dir/cones_list.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Nets of the cones
# ----------------------------------------------------------------------------

set added_cells {}
set touched_nets [dict create]

# Names that synthesis wrote as escaped identifiers keep their brackets
# escaped in the database, bus bits of ports do not
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc cone_net {kind name} {
    global block touched_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set name [db_name $name]
        set net [$block findNet $name]
    }
    if {$kind eq "new" && $net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    if {$net eq "NULL"} {
        error "cones: net $name of the released database not found"
    }
    dict set touched_nets $name 1
    return $net
}

proc connect_pin {inst pin kind name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cones: [$inst getName] has no pin $pin"
    }
    $iterm connect [cone_net $kind $name]
}

# ----------------------------------------------------------------------------
# Cells of the cones
# ----------------------------------------------------------------------------

foreach entry $eco_cells {
    lassign $entry name master_name pins
    set name [db_name $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cones: cannot create $name of $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        connect_pin $inst $pin {*}$net
    }
    lappend added_cells $name
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# A new register is the scan twin of its synthesized flop, as flow/scan.tcl
# makes it, with SI on its own QN until eco/stitch.tcl puts it on a chain.
# A changed register keeps its cell and takes the new D net.
set scan_en [$block findNet scan_en]
set old_d_nets {}
set new_registers {}

foreach entry $eco_registers {
    lassign $entry name master_name present pins
    set name [db_name $name]
    if {$present} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "cones: register $name not found"
        }
        set d_iterm [$inst findITerm D]
        set old [$d_iterm getNet]
        lappend old_d_nets $old
        dict set touched_nets [$old getName] 1
        $d_iterm disconnect
        connect_pin $inst D {*}[dict get $pins D]
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        error "cones: new register $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $pins {
        connect_pin $inst $pin {*}$net
    }
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend added_cells $name
    lappend new_registers $name
}

# ----------------------------------------------------------------------------
# Logic left without loads
# ----------------------------------------------------------------------------

# The old D cone of a changed register goes, cell by cell, wherever nothing
# else reads it
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

set removed_cells {}
set pending {}
foreach net $old_d_nets {
    lappend pending [$net getName]
}
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [net_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]] || [$master isBlock]} {
            error "cones: register [$driver getName] would lose every load"
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend pending [$input getName]
                dict set touched_nets [$input getName] 1
            }
        }
        lappend removed_cells "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins that it connects to,
# new cells taken in two passes so that a cell fed only by new cells follows
# them. eco/place.tcl then legalizes it in a free site nearby.
proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[$net getName] eq "scan_en"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3} {
    foreach name $added_cells {
        set inst [$block findInst $name]
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach name $added_cells {
    if {![[$block findInst $name] isPlaced]} {
        error "cones: $name connects to no placed cell"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

global_connect
set report [open $eco_dir/reports/cones.rpt w]
puts $report "start database   $::env(ECO_START)"
puts $report "cells added      [llength $added_cells]"
puts $report "new registers    [llength $new_registers]"
puts $report "cells removed    [llength $removed_cells]"
foreach line $removed_cells {
    puts $report "    $line"
}
close $report

set out [open $eco_dir/reports/cones_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $out $name
}
close $out
set out [open $eco_dir/reports/cones_cells.txt w]
foreach name $added_cells {
    puts $out $name
}
close $out
puts "cones: [llength $added_cells] cells added, [llength $removed_cells] removed, [dict size $touched_nets] nets changed"

close_stage $eco_dir/12_cones.odb
