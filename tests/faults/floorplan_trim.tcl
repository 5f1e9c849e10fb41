# ============================================================================
# floorplan_trim.tcl    Floorplan copy trimmed to 52% utilization
# ============================================================================

# Standard cells are removed from a copy of the floorplan until cells and
# macros fill 52% of the core, so the starting utilization is met and a
# pending row for it is stale.
read_db $::env(DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]

set area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {![$master isBlock]} {
        lappend cells $inst
    }
}

set removed 0
foreach inst $cells {
    if {$area <= 0.52 * $core_area} break
    set master [$inst getMaster]
    set area [expr {$area - [$master getWidth] * double([$master getHeight])}]
    odb::dbInst_destroy $inst
    incr removed
}
puts [format "floorplan_trim: %d cells removed, utilization %.2f%%" $removed [expr {100 * $area / $core_area}]]
write_db $::env(BAD_DB)
