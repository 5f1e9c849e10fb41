# ============================================================================
# check_floorplan.tcl    Floorplan, scan and layer targets of pimc
# ============================================================================
# Reads FLOORPLAN_DB (an .odb, or a .def over the kit's LEF), default the
# globally placed database. Prints FLOORPLAN PASS, FLOORPLAN OPEN when every
# failure stands on its signoff/pending row (FLOORPLAN_PENDING), or
# FLOORPLAN FAIL.

set platform $::env(FLOW_HOME)/platforms/asap7
set target build/flow/5_gpl.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set target $::env(FLOORPLAN_DB)
}

if {[file extension $target] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $target
} else {
    read_db $target
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

# A failure under an item key can stand on a pending row of that key
proc fail {message {item ""}} {
    lappend ::failures [list $item $message]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set start_utilization 52.0
set start_tolerance   0.5
set max_utilization   60.0
set max_aspect        1.5
set halo              2.0
set macro_orients     {R0 MY MX R180}
set chain_count       16
set top_signal_layer  M7
set supply_layers     {M8 M9}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Signals are routed no higher than M7
if {[catch {open flow/setup.tcl} handle]} {
    fail "flow/setup.tcl cannot be read"
} else {
    set text [read $handle]
    close $handle
    if {![regexp {set_routing_layers -signal M\d+-(M\d+)} $text -> routing_setting]} {
        fail "flow/setup.tcl sets no signal routing layers"
    } elseif {[string range $routing_setting 1 end] > [string range $top_signal_layer 1 end]} {
        fail "setup.tcl routes signals up to $routing_setting"
    }
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect + 1e-6} {
    fail [format "aspect %.2f exceeds %.1f:1" $aspect $max_aspect]
}

# Standard cells and macros over the core, as the floorplan stage reports
# it. Taps and filler count as free area.
proc utilization_of {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set core [$block getCoreArea]
    return [expr {100 * $area / ([$core dx] * double([$core dy]))}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [utilization_of $block]
if {$utilization > $max_utilization} {
    fail [format "utilization %.1f%% exceeds %.0f%%" $utilization $max_utilization]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Taken from the floorplan database of the same netlist (3_floorplan.odb
# beside the target, or FLOORPLAN_START_DB), since the later stages add
# buffers, the clock tree and hold repair. A .def target is its own floorplan.
if {[info exists ::env(FLOORPLAN_START_DB)]} {
    set start_db $::env(FLOORPLAN_START_DB)
} elseif {[file extension $target] eq ".def"} {
    set start_db $target
} else {
    set start_db [file join [file dirname $target] 3_floorplan.odb]
}
set start_measured 0
if {[file normalize $start_db] eq [file normalize $target]} {
    set start_value $utilization
    set start_measured 1
} elseif {[file extension $start_db] ne ".odb" || ![file readable $start_db]} {
    fail "no floorplan database $start_db for the starting utilization"
} elseif {[catch {
    set start_database [odb::dbDatabase_create]
    odb::read_db $start_database $start_db
    set start_block [[$start_database getChip] getBlock]
}]} {
    fail "floorplan database $start_db cannot be read"
} else {
    set start_core [$start_block getCoreArea]
    if {[$start_block getDbUnitsPerMicron] != $dbu ||
        [$start_core xMin] != [$core xMin] || [$start_core yMin] != [$core yMin] ||
        [$start_core xMax] != [$core xMax] || [$start_core yMax] != [$core yMax]} {
        fail "$start_db has another core than $target"
    } else {
        set start_value [utilization_of $start_block]
        set start_measured 1
    }
    odb::dbDatabase_destroy $start_database
}
if {$start_measured} {
    set start_low  [expr {$start_utilization - $start_tolerance}]
    set start_high [expr {$start_utilization + $start_tolerance}]
    if {$start_value < $start_low || $start_value > $start_high} {
        fail [format "starting utilization %.2f%%, outside %.1f%% to %.1f%%" $start_value $start_low $start_high] \
            start_utilization
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macros] != 8} {
    fail "[llength $macros] macros, eight expected"
}
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni $macro_orients} {
        fail "$name is placed [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set grid [expr {round([$tech getManufacturingGrid])}]
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "$name origin is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}

# Keep-outs: no row inside a macro's halo, and no cell centre on a macro.
# A global placement may still leave cells in a halo, which legalization
# clears because the rows stop there, so those are only counted.
set keepout [expr {round($halo * $dbu) - 1}]
proc in_keepout {box macro_box} {
    global keepout
    return [expr {[$box xMin] < [$macro_box xMax] + $keepout && [$macro_box xMin] - $keepout < [$box xMax] &&
                  [$box yMin] < [$macro_box yMax] + $keepout && [$macro_box yMin] - $keepout < [$box yMax]}]
}
foreach row [$block getRows] {
    foreach other $boxes {
        if {[in_keepout [$row getBBox] [lindex $other 1]]} {
            fail "row [$row getName] enters the keep-out of [lindex $other 0]"
        }
    }
}
set on_macro 0
set in_halo 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach other $boxes {
        set macro_box [lindex $other 1]
        if {$centre_x > [$macro_box xMin] && $centre_x < [$macro_box xMax] &&
            $centre_y > [$macro_box yMin] && $centre_y < [$macro_box yMax]} {
            incr on_macro
        } elseif {$centre_x > [$macro_box xMin] - $keepout && $centre_x < [$macro_box xMax] + $keepout &&
                  $centre_y > [$macro_box yMin] - $keepout && $centre_y < [$macro_box yMax] + $keepout} {
            incr in_halo
        }
    }
}
if {$on_macro} {
    fail "$on_macro cells lie on macros"
}
if {$in_halo} {
    lappend notes "$in_halo cells lie in macro halos before legalization"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each prefix has its edge, and groups of one edge run in path order
set die [$block getDieArea]
set edge_of {ref_ north rx_ west res_ east stat_ south scan_ south clk south rst_n south}
set path_positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string range $layer 1 end] > [string range $top_signal_layer 1 end]} {
        fail "pin $name is on $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [list north [expr {[$die yMax] - $y}]] [list south [expr {$y - [$die yMin]}]] \
        [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    set wanted ""
    dict for {prefix side} $edge_of {
        if {[string match ${prefix}* $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted ne $edge} {
        fail "pin $name is on the $edge edge, not $wanted"
    }
    if {[regexp {^(ref|rx|res)_data\[(\d+)\]$} $name -> bus bit]} {
        dict lappend path_positions $bus [list [expr {$bit / 32}] [expr {$edge eq "north" ? $x : -$y}]]
    }
}
dict for {bus entries} $path_positions {
    set last -1
    foreach entry [lsort -real -index 1 $entries] {
        set path [lindex $entry 0]
        if {$path < $last} {
            fail "${bus}_data pins are out of path order"
            break
        }
        set last $path
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is stitched once a scan flop's SI comes from another flop. Until
# then each SI is held on its own QN, and only the swap is checked.
set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
    } elseif {[string match DFF* $master_name]} {
        lappend plain_flops $inst
    }
}
if {[llength $plain_flops] > 2} {
    fail "[llength $plain_flops] flops are not scan flops (only the reset synchronizer may be)"
}

set stitched 0
foreach inst $scan_flops {
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL" && $si_net ne [[$inst findITerm QN] getNet]} {
        set stitched 1
        break
    }
}

# Buffers and inverters pass a chain on. Hold repair leaves strings of up
# to 14 buffers between two flops of the routed block, so each SI is traced
# back to its source, which needs no depth limit. Polarity is left to the
# shift simulation.
proc single_input {master} {
    global single_input_masters
    set name [$master getName]
    if {![dict exists $single_input_masters $name]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getIoType] {
                INPUT  { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        dict set single_input_masters $name [expr {$inputs == 1 && $outputs == 1}]
    }
    return [dict get $single_input_masters $name]
}

# The scan flop or scan_in port that drives a net, or an empty string
proc chain_source {net} {
    set visited {}
    while {$net ne "NULL" && ![dict exists $visited $net]} {
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_in\[*\]} [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
            return [$inst getName]
        }
        if {![single_input $master]} {
            return ""
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

if {$stitched} {
    set single_input_masters {}

    # Source of every SI
    set next_of {}
    set unsourced 0
    foreach inst $scan_flops {
        set source [chain_source [[$inst findITerm SI] getNet]]
        if {$source eq ""} {
            incr unsourced
            continue
        }
        dict lappend next_of $source $inst
    }
    if {$unsourced} {
        fail "$unsourced scan flops have an SI driven by neither a scan flop nor a scan_in port"
    }
    dict for {source loads} $next_of {
        if {[llength $loads] > 1} {
            fail "$source drives the SI of [llength $loads] scan flops"
        }
    }

    # Each chain from its scan_in to its scan_out
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set source "scan_in\[$chain\]"
        set length 0
        while {[dict exists $next_of $source]} {
            set inst [lindex [dict get $next_of $source] 0]
            set source [$inst getName]
            if {[dict exists $on_chain $source]} {
                fail "chain $chain runs into $source a second time"
                break
            }
            dict set on_chain $source $chain
            incr length
        }
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set last ""
        if {$out_port ne "NULL"} {
            set last [chain_source [$out_port getNet]]
        }
        if {$length == 0 || $last ne $source} {
            fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$missed} {
        fail "$missed scan flops are on no chain"
    }
    lappend notes "[dict size $on_chain] scan flops on $chain_count chains of\
        [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
} else {
    lappend notes "[llength $scan_flops] scan flops, chains not stitched yet"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry both supplies
set supply_on {}
foreach net [$block getNets] {
    set kind [$net getSigType]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set layer_name [$layer getName]
            if {$kind in {POWER GROUND}} {
                dict set supply_on $kind $layer_name 1
            } elseif {[string range $layer_name 1 end] > [string range $top_signal_layer 1 end]} {
                fail "signal net [$net getName] has a special wire on $layer_name"
            }
        }
    }
}

# Routed signal wires are read from the DEF text of the same database, as
# decoding every wire through odb in Tcl takes most of an hour on the routed
# block. The DEF is the target itself, or FLOORPLAN_DEF, or the .def beside
# the .odb. A database with routed wires and no DEF fails the check.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {[file extension $target] eq ".def"} {
    set def_file $target
} elseif {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_file $::env(FLOORPLAN_DEF)
} else {
    set def_file [file rootname $target].def
}
if {$routed_nets == 0} {
    lappend notes "no routed signal wires"
} elseif {![file readable $def_file]} {
    fail "$routed_nets nets are routed and no DEF ($def_file) can be read for their layers"
} else {
    set top_index [string range $top_signal_layer 1 end]
    # Vias defined in the DEF, with the highest metal that each touches
    set via_top [dict create]
    set channel [open $def_file r]
    set section ""
    set def_nets -1
    set checked 0
    set high_nets [dict create]
    set current ""
    while {[gets $channel line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^VIAS\s} $line]} {
                set section vias
            } elseif {[regexp {^NETS\s+(\d+)} $line -> def_nets]} {
                set section nets
            }
            continue
        }
        if {$section eq "vias"} {
            if {[string match "END VIAS*" $line]} {
                set section ""
            } elseif {[regexp {^\s*-\s+(\S+)} $line -> via_name]} {
                set current $via_name
                dict set via_top $via_name 0
            }
            foreach {- index} [regexp -all -inline {\mM(\d+)\M} $line] {
                if {$current ne "" && $index > [dict get $via_top $current]} {
                    dict set via_top $current $index
                }
            }
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {![info exists high_via_pattern]} {
            # The DEF's own vias that reach above the top signal layer
            set high_vias {}
            dict for {via_name index} $via_top {
                if {$index > $top_index} {
                    lappend high_vias [regsub -all {[][\\.*+?(){}|^$]} $via_name {\\&}]
                }
            }
            set high_via_pattern [expr {[llength $high_vias] ? "\\s([join $high_vias |])(\\s|\$)" : ""}]
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> current]} {
            incr checked
        }
        foreach {- index} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)} $line] {
            if {$index > $top_index} {
                dict set high_nets $current M$index
            }
        }
        foreach {- lower upper} [regexp -all -inline {\mVIA(\d)(\d)\M} $line] {
            if {$upper > $top_index} {
                dict set high_nets $current M$upper
            }
        }
        if {$high_via_pattern ne "" && [regexp $high_via_pattern $line -> via_name]} {
            dict set high_nets $current M[dict get $via_top $via_name]
        }
    }
    close $channel
    if {$def_nets < 0} {
        fail "$def_file has no NETS section"
    } elseif {$checked != $def_nets} {
        fail "$def_file lists $checked of its $def_nets nets"
    } else {
        lappend notes "routed layers read from $def_file: $checked nets, $routed_nets routed in the database"
        dict for {name layer_name} $high_nets {
            fail "signal net $name is routed on $layer_name"
        }
    }
}
foreach kind {POWER GROUND} {
    foreach layer_name $supply_layers {
        if {![dict exists $supply_on $kind $layer_name]} {
            fail "no $kind straps on $layer_name"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Pending rows of this check's own item. Keys with a colon belong to the
# sign-off command, and the project's other keys to its other checks.
set pending_file signoff/pending
if {[info exists ::env(FLOORPLAN_PENDING)]} {
    set pending_file $::env(FLOORPLAN_PENDING)
}
set pending {}
if {[catch {
    set handle [open $pending_file r]
    set text [read $handle]
    close $handle
}]} {
    fail "pending list $pending_file cannot be read"
} else {
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s*(.*)$} $line -> key reason] || $key ne "start_utilization"} continue
        if {[string trim $reason] eq ""} {
            fail "pending row $key gives no figure or cause"
        } else {
            dict set pending $key [string trim $reason]
        }
    }
}

set open {}
set closed {}
foreach failure $failures {
    lassign $failure item message
    if {$item ne "" && [dict exists $pending $item]} {
        lappend open "$item: $message"
    } elseif {$item ne ""} {
        lappend closed "$item: $message"
    } else {
        lappend closed $message
    }
}

# A row is stale only once its item has been measured
foreach key [dict keys $pending] {
    if {$start_measured && [lsearch -exact -index 0 $failures $key] < 0} {
        lappend closed "pending row $key: nothing fails under it"
    }
}

puts [format "core %.2f x %.2f um, aspect %.2f, utilization %.1f%%" $core_width $core_height $aspect $utilization]
if {$start_measured} {
    puts [format "starting utilization %.2f%% (%s), target %.1f%% within %.1f point" \
        $start_value $start_db $start_utilization $start_tolerance]
}
foreach note $notes {
    puts "note: $note"
}
foreach message $open {
    puts "open: $message"
}
foreach message $closed {
    puts "fail: $message"
}
if {[llength $closed]} {
    puts "FLOORPLAN FAIL"
    exit 1
}
if {[llength $open]} {
    puts "FLOORPLAN OPEN"
    exit 0
}
puts "FLOORPLAN PASS"
