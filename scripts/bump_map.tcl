# ============================================================================
# bump_map.tcl    Supply bump feed points on the M9 straps
# ============================================================================

# Prints the [power] sources of the sign-off configuration for the assumed
# bump array: each rail on a 40 um square grid, the two rails offset by half
# a pitch in x and y, the VDD grid centred on the core (over the bank
# cluster). A bump lands on the nearest M9 strap of its own rail, which
# its pad covers.

set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/4_pdn.odb"}]
set pitch 40.0

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x_min [expr {[$core xMin] / double($dbu)}]
set x_max [expr {[$core xMax] / double($dbu)}]
set y_min [expr {[$core yMin] / double($dbu)}]
set y_max [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($x_min + $x_max) / 2}]
set centre_y [expr {($y_min + $y_max) / 2}]

# M9 strap centres of each rail
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net_name) [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps($net_name)]} {
        error "bump_map: no M9 strap on $net_name"
    }
}

proc grid {low high origin pitch} {
    set first [expr {$origin - floor(($origin - $low) / $pitch) * $pitch}]
    set points {}
    for {set value $first} {$value <= $high} {set value [expr {$value + $pitch}]} {
        lappend points $value
    }
    return $points
}

foreach {net_name offset} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
    set points {}
    foreach y [grid $y_min $y_max [expr {$centre_y + $offset}] $pitch] {
        foreach x [grid $x_min $x_max [expr {$centre_x + $offset}] $pitch] {
            set best ""
            foreach strap $straps($net_name) {
                lassign $strap strap_x low high
                if {$y < $low || $y > $high} continue
                set distance [expr {abs($strap_x - $x)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $strap_x
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                lappend points [format {["M9", %.3f, %.3f]} $best $y]
            }
        }
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
