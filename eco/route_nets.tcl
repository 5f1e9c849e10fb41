# ============================================================================
# route_nets.tcl    Routes listed nets with every other net held
# ============================================================================

# Run from the repository root:
#   DB=in.odb NETS=nets.txt OUT=out.odb WORK=dir openroad -exit eco/route_nets.tcl
# NETS holds one net name per line, as the database spells it.

foreach name {DB NETS OUT WORK} {
    if {![info exists ::env($name)]} {
        error "route_nets: $name is not set"
    }
}
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
source flow/setup.tcl
set work $::env(WORK)
file mkdir $work

proc stamp {step} {
    puts [format "route_nets: %-28s %6d s" $step [expr {[clock seconds] - $::start}]]
}
set start [clock seconds]

read_db $::env(DB)
set block [ord::get_db_block]

# The constraints name the clock, so that the router keeps clock nets on
# their own layers
read_slow_corner
read_flow_sdc
set_layer_rules

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set targets [dict create]
set in [open $::env(NETS)]
foreach line [split [read $in] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_nets: net $name is not in $::env(DB)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "route_nets: $name is a supply or special net"
    }
    dict set targets $name $net
}
close $in
if {![dict size $targets]} {
    error "route_nets: $::env(NETS) names no net"
}
puts "route_nets: [dict size $targets] nets listed"

# A held wire over a new cell can cover the only way into its pins, and the
# router cannot move a held wire (R23: ten shorts on M2 that no iteration
# cleared). So with NEAR_CELLS, a file of new cells, every signal net with a
# wire or a via's landing on M1 or M2 over one of them is routed too.
if {[info exists ::env(NEAR_CELLS)]} {
    set units  [$block getDbUnitsPerMicron]
    set margin 0
    set tile   [expr {5 * $units}]
    set boxes  [dict create]
    set in [open $::env(NEAR_CELLS)]
    foreach name [split [string trim [read $in]] "\n"] {
        set box [[$block findInst $name] getBBox]
        set near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set tx [expr {[lindex $near 0] / $tile}]} {$tx <= [lindex $near 2] / $tile} {incr tx} {
            for {set ty [expr {[lindex $near 1] / $tile}]} {$ty <= [lindex $near 3] / $tile} {incr ty} {
                dict lappend boxes $tx,$ty $near
            }
        }
    }
    close $in

    set low_layers {M1 M2}
    set path_itr   [odb::new_dbWirePathItr]
    set path       [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set added 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $targets [$net getName]]} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        set hit 0
        $path_itr begin [$net getWire]
        while {!$hit && [$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $low_layers} continue
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                set key [expr {(($x0 + $x1) / 2) / $tile}],[expr {(($y0 + $y1) / 2) / $tile}]
                if {![dict exists $boxes $key]} continue
                foreach near [dict get $boxes $key] {
                    lassign $near a0 b0 a1 b1
                    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                        set hit 1
                        break
                    }
                }
                if {$hit} break
            }
        }
        if {$hit} {
            dict set targets [$net getName] $net
            incr added
        }
    }
    odb::delete_dbWirePathItr $path_itr
    puts "route_nets: $added nets over or beside the new cells added"
}
puts "route_nets: [dict size $targets] nets to route"

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------

# Every other routed net becomes a special net whose special wiring has the
# exact shapes of its wire: segments at their real extents (ends truncated,
# since the router would extend a special box of shape type NONE by half a
# width), its vias and the router's patches. The router keeps special
# wiring as fixed obstacles outside its workers, where a held regular wire
# would be copied into every worker that it crosses (14 GB by 10 % of the
# first iteration on this block). A box odd in both sizes is split in two
# boxes of even width, since the router can read no such box. This happens
# in this session only. The listed nets lose their old wire and guides.
proc hold_box {swire layer x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$dy % 2 == 0 && ($dx >= $dy || $dx % 2)} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $odb::dbSBox_HORIZONTAL
    } elseif {$dx % 2 == 0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE $odb::dbSBox_VERTICAL
    } else {
        odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 STRIPE $odb::dbSBox_VERTICAL
        odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 STRIPE $odb::dbSBox_VERTICAL
    }
}

proc hold_net {net tech} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes 0

    # Segments and vias
    set path_itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$path_shape cget -point]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
            } else {
                hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]
            }
            incr boxes
        }
    }
    odb::delete_dbWirePathItr $path_itr

    # Patches, which the path iterator leaves out. A patch is stored as four
    # offsets from the last point of its path (opcodes: 0 path, 4 x, 5 y,
    # 14 patch, 1, 2 and 13 junctions).
    set layer ""
    set length [odb::dbWire_length $wire]
    for {set i 0} {$i < $length} {incr i} {
        set data [odb::dbWire_getData $wire $i]
        switch -- [expr {[odb::dbWire_getOpcode $wire $i] & 31}] {
            0 { set layer [odb::dbTechLayer_getTechLayer $tech $data] }
            1 - 2 - 13 { set layer "" }
            4 { set x $data }
            5 { set y $data }
            14 {
                if {$layer eq ""} {
                    error "route_nets: net [$net getName] has a patch after a junction"
                }
                set offsets [list $data]
                for {set j 1} {$j <= 3} {incr j} {
                    lappend offsets [odb::dbWire_getData $wire [expr {$i + $j}]]
                }
                lassign $offsets dx0 dy0 dx1 dy1
                hold_box $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}]
                incr boxes
                incr i 3
            }
        }
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    return $boxes
}

set tech [[ord::get_db] getTech]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    $net clearGuides
    if {[$net isSpecial] || [dict exists $targets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    incr held_shapes [hold_net $net $tech]
    incr held
}
puts "route_nets: $held nets held as special nets, $held_shapes shapes"
dict for {name net} $targets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
}
stamp "hold"

# ----------------------------------------------------------------------------
# Global route of the listed nets
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $work/congestion.rpt -verbose

set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
        if {![dict exists $targets [$net getName]]} {
            error "route_nets: held net [$net getName] got guides"
        }
    }
}
puts "route_nets: $guided nets with guides"
stamp "global route"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Pin access of the whole block takes 23 minutes on four threads. The access
# points that the release's router stored are taken instead when every
# standard-cell pin of the listed nets has one. A new cell's pins have none,
# so an ECO with new cells runs the full pin access.
set stored_access 1
dict for {name net} $targets {
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] && ![llength [$iterm getPrefAccessPoints]]} {
            set stored_access 0
        }
    }
}
# With the other nets held as special nets, the router's own pin access
# writes no access point for their pins and stops with a segmentation fault
# when it stores the points (R23). eco/access.tcl therefore computes them
# beforehand on the whole block, and a missing one stops the session here.
if {!$stored_access} {
    error "route_nets: a pin of a listed net has no stored access point; run eco/access.tcl first"
}
set access_flag -no_pin_access
puts "route_nets: pin access stored"
set out [open $work/targets.txt w]
puts $out [join [lsort [dict keys $targets]] \n]
close $out

# The violations of R23's route fell to 1 by the fifth iteration and stayed
# there to the twelfth, so twenty iterations are kept
detailed_route {*}$access_flag \
    -droute_end_iter 20 \
    -output_drc $work/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "route_nets: detailed route ends with $violations violations"
# Kept for inspection only: its held nets are special nets
write_db $work/route_session.odb
stamp "detailed route"
# A violation between two held nets lies in wiring that the splice does not
# change, so it is listed and left to the sign-off's routing and DRC checks.
# So is one whose routed nets came back with exactly their input wire: the
# held shapes stand for the input's wiring, with their own line ends, and
# the router reported a line-end keep-out there on input wiring that the
# release's own route had left clean (R23). Any other violation of a routed
# net stops the session once the input database is read.
set own {}
set between_held {}
if {$violations} {
    set in [open $work/route_drc.rpt]
    set text [read $in]
    close $in
    foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        set mine 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $targets [string range $source 4 end]]} {
                set mine 1
            }
        }
        if {$mine} {
            lappend own [string trim $sources]
        } else {
            lappend between_held [string trim $sources]
        }
    }
    if {![llength $own] && ![llength $between_held]} {
        error "route_nets: $violations violations, none parsed from $work/route_drc.rpt"
    }
}
foreach line [lsort -unique $between_held] {
    puts "route_nets: violation between held nets only: $line"
}

# ----------------------------------------------------------------------------
# Connectivity of the routed nets
# ----------------------------------------------------------------------------

# Shapes of a net (wire segments, via layers and pin shapes) are joined where
# they overlap or touch on one layer. A via joins its own layers. The net is
# connected when every pin lies in the component of the first pin.
proc rect_items {layer rect} {
    return [list [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
}

proc net_components {net} {
    set nodes {}
    set pins {}
    foreach iterm [$net getITerms] {
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes {*}[rect_items $layer $rect]
        }
        lappend pins [llength $nodes]
        lappend nodes $shapes
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                                    [$box xMax] [$box yMax]]
            }
        }
        lappend pins [llength $nodes]
        lappend nodes $shapes
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set path_itr [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    lappend nodes [list [list [[$shape getTechLayer] getName] [$shape xMin] \
                                             [$shape yMin] [$shape xMax] [$shape yMax]]]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$path_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                set shapes {}
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                                        [expr {$y + [$box yMax]}]]
                }
                lappend nodes $shapes
            }
        }
        odb::delete_dbWirePathItr $path_itr
    }

    # Union of touching nodes
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        foreach a [lindex $nodes $i] {
            lassign $a layer ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                foreach b [lindex $nodes $j] {
                    lassign $b layer_b bx0 by0 bx1 by1
                    if {$layer ne $layer_b || $ax1 < $bx0 || $bx1 < $ax0 || $ay1 < $by0 || $by1 < $ay0} {
                        continue
                    }
                    set root_i $i
                    while {$parent($root_i) != $root_i} { set root_i $parent($root_i) }
                    set root_j $j
                    while {$parent($root_j) != $root_j} { set root_j $parent($root_j) }
                    set parent($root_j) $root_i
                    break
                }
            }
        }
    }
    set roots {}
    foreach pin $pins {
        set root $pin
        while {$parent($root) != $root} { set root $parent($root) }
        lappend roots $root
    }
    return [llength [lsort -unique $roots]]
}

set open_nets 0
dict for {name net} $targets {
    set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set components [net_components $net]
    if {$components != 1} {
        incr open_nets
        puts "route_nets: open net $name, $pin_count pins in $components groups"
    }
}
puts "route_nets: $open_nets open nets of [dict size $targets]"
stamp "connectivity"
if {$open_nets} {
    error "route_nets: $open_nets routed nets are open"
}

# ----------------------------------------------------------------------------
# Splice into the input database
# ----------------------------------------------------------------------------

# Raw encoding of a wire, with via, layer and pin ids given by name
proc wire_text {block wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set tech [[$block getDataBase] getTech]
    set text {}
    set length [odb::dbWire_length $wire]
    for {set i 0} {$i < $length} {incr i} {
        set op   [odb::dbWire_getOpcode $wire $i]
        set data [odb::dbWire_getData $wire $i]
        switch -- [expr {$op & 31}] {
            0 { set data [[odb::dbTechLayer_getTechLayer $tech $data] getName] }
            7 { set data [[odb::dbVia_getVia $block $data] getName] }
            8 { set data [[odb::dbTechVia_getTechVia $tech $data] getName] }
            9 { set data [[odb::dbITerm_getITerm $block $data] getName] }
            10 { set data [[odb::dbBTerm_getBTerm $block $data] getName] }
        }
        lappend text $op $data
    }
    return $text
}

set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(DB)
set input_block [[$input_db getChip] getBlock]

set changed_violations 0
foreach sources [lsort -unique $own] {
    set unchanged 1
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {![dict exists $targets $name]} continue
        set before [wire_text $input_block [[$input_block findNet $name] getWire]]
        if {$before eq "" || $before ne [wire_text $block [[dict get $targets $name] getWire]]} {
            set unchanged 0
        }
    }
    if {$unchanged} {
        puts "route_nets: violation on a routed net whose wire came back unchanged: $sources"
    } else {
        puts "route_nets: violation of a routed net: $sources"
        incr changed_violations
    }
}
if {$changed_violations} {
    error "route_nets: $changed_violations violations of routed nets, see $work/route_drc.rpt"
}

# The output is the input database with only the listed nets' wires and
# guides replaced. Their old guides belong to the old wiring.
dict for {name net} $targets {
    set input_net [$input_block findNet $name]
    if {[$input_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$input_net getWire]
    }
    $input_net clearGuides
    set wire [odb::dbWire_create $input_net]
    odb::dbWire_append $wire [$net getWire]
    if {[wire_text $input_block $wire] ne [wire_text $block [$net getWire]]} {
        error "route_nets: the wire of $name differs after the copy"
    }
}
odb::write_db $input_db $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
stamp "splice"
