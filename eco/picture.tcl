# ============================================================================
# picture.tcl    Layout picture of the ECO with its new cells marked
# ============================================================================

# Drawn like flow/picture.tcl, inside the GUI's event loop. The new cells are
# highlighted with the registers that feed them and the alarm registers
# that they feed, over the macros and the sliced registers.
read_db $::env(DB)
source flow/slice_plan.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x_min [expr {[$die xMin] / double($dbu)}]
set y_min [expr {[$die yMin] / double($dbu)}]
set x_max [expr {[$die xMax] / double($dbu)}]
set y_max [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set new_cells {}
set handle [open build/eco/reports/cones_cells.txt r]
foreach name [split [string trim [read $handle]] \n] {
    if {[$block findInst $name] ne "NULL"} {
        lappend new_cells $name
    }
}
close $handle

# Registers next to the new cells: the difference, lane and entry registers
# that feed the saturation compare, and the alarm registers. The scan pins'
# nets reach whole branches of the chains and the scan enable, so they are
# left out.
set neighbours {}
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getName] in {SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [lsearch -exact $new_cells [$inst getName]] < 0} {
                dict set neighbours [$inst getName] 1
            }
        }
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set slices {}
foreach register [slice_registers] {
    foreach pair [slice_flops [lindex $register 2]] {
        lappend slices [[lindex $pair 1] getName]
    }
}

# Each group of new cells is named beside its centre
set group_labels {}
foreach {pattern text} {*u_residual* "saturation compare" *u_config* "alarm cones"} {
    set xs {}
    set ys {}
    foreach name $new_cells {
        if {![string match $pattern $name]} continue
        set box [[$block findInst $name] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend group_labels [list [expr {$x + 6.0}] $y "left center" $text]
    }
}

set size  [format "%.1f x %.1f um" [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
set stage [file rootname [file tail $::env(DB)]]
set caption [format "%d new cells (red), %d registers beside them (cyan)" [llength $new_cells] [dict size $neighbours]]

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

set draw {
    gui::set_display_controls "Nets/*"                        visible false
    gui::set_display_controls "Shape Types/Routing/*"         visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*"          visible false
    gui::set_display_controls "Instances/Physical/*"          visible false
    gui::set_display_controls "Blockages/*"                   visible false
    gui::set_display_controls "Misc/Instances/*"              visible false

    # Highlight groups 0 red, 1 yellow, 2 cyan, 3 magenta
    foreach name $slices {
        gui::highlight_inst $name 1
    }
    foreach name $macros {
        gui::highlight_inst $name 3
    }
    foreach name [dict keys $neighbours] {
        gui::highlight_inst $name 2
    }
    foreach name $new_cells {
        gui::highlight_inst $name 0
    }

    foreach label $group_labels {
        lassign $label x y anchor text
        add_label -position [list $x $y] -anchor $anchor -color red -size 20 $text
    }
    add_label -position [list $x_min [expr {$y_min - 5.0}]] -anchor "top left"  -color white -size 20 $size
    add_label -position [list $x_max [expr {$y_min - 5.0}]] -anchor "top right" -color white -size 20 $stage
    add_label -position [list $x_min [expr {$y_max + 5.0}]] -anchor "bottom left" -color white -size 20 $caption

    set margin_x 22.0
    set margin_y 14.0
    set area [list [expr {$x_min - $margin_x}] [expr {$y_min - $margin_y}] [expr {$x_max + $margin_x}] [expr {$y_max + $margin_y}]]
    save_image -area $area -width 1280 $::env(PNG)
}
gui::show $draw false
