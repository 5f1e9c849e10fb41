# ============================================================================
# picture.tcl    Layout picture of a stage database
# ============================================================================

# The picture is drawn inside the GUI's event loop, which save_image needs
# when no display is attached (QT_QPA_PLATFORM=offscreen). HEATMAP=1 draws
# the placement density instead of the wires.
read_db $::env(DB)
set ::heatmap [expr {[info exists ::env(HEATMAP)] && $::env(HEATMAP)}]

set draw {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    if {$::heatmap} {
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    save_image -width 800 $::env(PNG)
}
gui::show $draw false
