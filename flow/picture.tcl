# ============================================================================
# picture.tcl    Layout picture of a stage database
# ============================================================================

# The picture is drawn inside the GUI's event loop, which save_image needs
# when no display is attached (QT_QPA_PLATFORM=offscreen). Standard cells,
# wires and the grid are left out, because at 640 pixels they hide the
# floorplan.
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
# Labels
# ----------------------------------------------------------------------------

# Each label is {x y anchor text}, in microns
set labels {}
set gap    1.5

# Delay lines named inside, banks on their outer side
set delay_lines {}
set banks       {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeregfile_64x64}} continue
    regexp {\d+} [$inst getName] index
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$master eq "fakeram_256x64"} {
        lappend delay_lines [$inst getName]
        lappend labels [list $x $y center "delay $index"]
    } elseif {$x < ($x_min + $x_max) / 2} {
        lappend banks [$inst getName]
        lappend labels [list [expr {[$box xMin] / double($dbu) - $gap}] $y "right center" "bank $index"]
    } else {
        lappend banks [$inst getName]
        lappend labels [list [expr {[$box xMax] / double($dbu) + $gap}] $y "left center" "bank $index"]
    }
}

# Sliced flops, named below the column
set slices   {}
set column_x {}
set column_y {}
foreach register [slice_registers] {
    foreach pair [slice_flops [lindex $register 2]] {
        set inst [lindex $pair 1]
        if {![$inst isPlaced]} continue
        lappend slices [$inst getName]
        set box [$inst getBBox]
        lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend column_y [$box yMin]
    }
}
if {[llength $slices] > 0} {
    set x [expr {([tcl::mathfunc::min {*}$column_x] + [tcl::mathfunc::max {*}$column_x]) / 2.0 / $dbu}]
    set y [expr {[tcl::mathfunc::min {*}$column_y] / double($dbu) - $gap}]
    lappend labels [list $x $y "top center" "sliced registers"]
}

# Pin groups, one a path on the data edges and one for the south pins
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(ref|rx|res)_(data|valid)\[(\d+)\]$} $name -> bus field bit]} {
        set group "$bus [expr {$field eq "data" ? $bit / 32 : $bit}]"
    } elseif {$name eq "ref_tag"} {
        set group "ref 0"
    } else {
        set group "clk, rst_n, scan, stat"
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Each group is named outside its nearest die edge, clear of the pin markers
set pin_gap 5.0
dict for {group points} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
    set edges [list [expr {$x - $x_min}] west [expr {$x_max - $x}] east [expr {$y - $y_min}] south [expr {$y_max - $y}] north]
    switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
        west  { lappend labels [list [expr {$x_min - $pin_gap}] $y "right center"  $group] }
        east  { lappend labels [list [expr {$x_max + $pin_gap}] $y "left center"   $group] }
        south { lappend labels [list $x [expr {$y_min - $pin_gap}] "top center"    $group] }
        north { lappend labels [list $x [expr {$y_max + $pin_gap}] "bottom center" $group] }
    }
}

# Die size and stage under the corners
set size  [format "%.1f x %.1f um" [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
set stage [file rootname [file tail $::env(DB)]]
lappend labels [list $x_min [expr {$y_min - $pin_gap}] "top left"  $size]
lappend labels [list $x_max [expr {$y_min - $pin_gap}] "top right" $stage]

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# The image is drawn at twice the README width, so that the labels stay
# smooth when the Makefile scales it down to 640 pixels.
set draw {
    gui::set_display_controls "Nets/Power"                    visible false
    gui::set_display_controls "Nets/Ground"                   visible false
    gui::set_display_controls "Shape Types/Routing/*"         visible false
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*"          visible false
    gui::set_display_controls "Instances/Physical/*"          visible false
    gui::set_display_controls "Blockages/*"                   visible false
    gui::set_display_controls "Misc/Instances/*"              visible false

    # Highlight groups 1 yellow, 2 cyan, 3 magenta
    foreach name $slices {
        gui::highlight_inst $name 1
    }
    foreach name $delay_lines {
        gui::highlight_inst $name 2
    }
    foreach name $banks {
        gui::highlight_inst $name 3
    }

    foreach label $labels {
        lassign $label x y anchor text
        add_label -position [list $x $y] -anchor $anchor -color white -size 20 $text
    }

    set margin_x 22.0
    set margin_y 14.0
    set area     [list [expr {$x_min - $margin_x}] [expr {$y_min - $margin_y}] [expr {$x_max + $margin_x}] [expr {$y_max + $margin_y}]]
    save_image -area $area -width 1280 $::env(PNG)
}
gui::show $draw false
