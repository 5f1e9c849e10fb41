# ============================================================================
# check_cells.tcl    SLVT share and utilization of the placed block
# ============================================================================
# Reads CHECK_DB, default the final database. Prints CELLS PASS or CELLS FAIL.

set database build/flow/11_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}

# The limit is overridden only to show that the check can fail
set slvt_limit 28.0
if {[info exists ::env(CHECK_SLVT_LIMIT_PCT)]} {
    set slvt_limit $::env(CHECK_SLVT_LIMIT_PCT)
}

if {[catch {read_db $database} message]} {
    puts "fail: cannot read $database: $message"
    puts "CELLS FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Count and area by class
# ----------------------------------------------------------------------------

# Taps are LEF class CORE WELLTAP. Fill and decap share CORE SPACER in the
# kit, and both stay out of the share and the utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set taps 0
set spacers 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr spacers
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if {$cells == 0 || $core_area <= 0} {
    lappend failures "$database holds no standard cells or no core"
    set share 0.0
    set utilization 0.0
} else {
    set share [expr {100.0 * $slvt / $cells}]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
}
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% exceeds %.1f%%" $share $slvt_limit]
}

set start_utilization 52.0

puts "Database          $database"
puts [format "Standard cells    %d, without taps (CORE WELLTAP), fill and decap (CORE SPACER)" $cells]
puts [format "SLVT cells        %d, %.1f%% against at most %.1f%%" $slvt $share $slvt_limit]
puts [format "Taps              %d, %.1f um2" $taps $tap_area]
puts [format "Fill and decap    %d" $spacers]
puts [format "Macros            %d, %.1f um2" $macros $macro_area]
puts [format "Cell area         %.1f um2" $cell_area]
puts [format "Core area         %.1f um2" $core_area]
puts [format "Utilization       %.1f%% of the core by cells, taps and macros, starting target %.0f%%" \
    $utilization $start_utilization]
foreach message $failures {
    puts "fail: $message"
}
if {[llength $failures]} {
    puts "CELLS FAIL"
    exit 1
}
puts "CELLS PASS"
