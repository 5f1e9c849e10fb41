# ============================================================================
# count_rerouted.tcl    Nets whose routing differs between two databases
# ============================================================================

# Every net's wire is compared entry by entry in its raw encoding (opcode
# and operand), with the ids of vias, pins and layers replaced by their
# names, so that two databases written by different sessions compare even
# where a session created its block vias in another order. A net whose
# encoding differs counts as rerouted, even if its shapes happen to cover
# the same area. Special nets are compared box by box.

foreach name {DB_A DB_B} {
    if {![info exists ::env($name)]} {
        puts "count_rerouted: $name is not set"
        exit 1
    }
}

proc open_block {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no block"
    }
    return [$chip getBlock]
}

# Operands that are object ids, by opcode (path, via, tech via, pin, port)
proc id_names {block} {
    set tech [[$block getDataBase] getTech]
    set names [dict create]
    foreach layer [$tech getLayers] {
        dict set names 0,[$layer getId] [$layer getName]
    }
    foreach via [$block getVias] {
        dict set names 7,[$via getId] [$via getName]
    }
    foreach via [$tech getVias] {
        dict set names 8,[$via getId] [$via getName]
    }
    return $names
}

proc wire_text {block names net} {
    set text {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [odb::dbWire_length $wire]
        for {set i 0} {$i < $length} {incr i} {
            set op   [odb::dbWire_getOpcode $wire $i]
            set data [odb::dbWire_getData $wire $i]
            switch -- [expr {$op & 31}] {
                0 - 7 - 8 {
                    set data [dict get $names [expr {$op & 31}],$data]
                }
                9 {
                    set data [[odb::dbITerm_getITerm $block $data] getName]
                }
                10 {
                    set data [[odb::dbBTerm_getBTerm $block $data] getName]
                }
            }
            lappend text $op $data
        }
    }

    # Special wiring
    foreach swire [$net getSWires] {
        lappend text SW [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend text SV [$via getName] {*}[$box getViaXY]
            } else {
                lappend text SB [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] [$box getWireShapeType]
            }
        }
    }
    return $text
}

# ----------------------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------------------

if {[catch {
    set block_a [open_block $::env(DB_A)]
    set names [id_names $block_a]
    set wires [dict create]
    foreach net [$block_a getNets] {
        dict set wires [$net getName] [wire_text $block_a $names $net]
    }

    set block_b [open_block $::env(DB_B)]
    set names [id_names $block_b]
    set rerouted {}
    set nets_b 0
    foreach net [$block_b getNets] {
        incr nets_b
        set name [$net getName]
        if {![dict exists $wires $name]} {
            lappend rerouted $name
            continue
        }
        if {[dict get $wires $name] ne [wire_text $block_b $names $net]} {
            lappend rerouted $name
        }
        dict unset wires $name
    }
    lappend rerouted {*}[dict keys $wires]
} message]} {
    puts "count_rerouted: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach name [lsort $rerouted] {
    puts "rerouted $name"
}
puts "nets_compared [expr {$nets_b + [dict size $wires]}]"
puts "nets_rerouted [llength $rerouted]"
exit 0
