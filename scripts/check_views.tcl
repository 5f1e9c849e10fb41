#!/usr/bin/env tclsh
# ============================================================================
# check_views.tcl    Timing views carry no scan arcs
# ============================================================================

# Functional mode holds scan_en and scan_mode low, so no path starts at
# these ports. None may carry an arc or be the related pin of one.
set scan_ports {scan_en scan_mode scan_in}

if {![llength $argv]} {
    puts "usage: check_views.tcl FILE..."
    puts "VIEW FAIL no file given"
    exit 2
}

# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

# Each group is {kind name parent body}, with comments and line
# continuations removed first. A brace left open or closed twice is a fault.
proc liberty_groups {text} {
    regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text " " text
    regsub -all {\\\n} $text " " text
    set pattern {([A-Za-z_]\w*)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{|[{}]}
    set groups {}
    set stack {}
    foreach {match kind name} [regexp -all -indices -inline $pattern $text] {
        set token [string index $text [lindex $match 1]]
        if {$token eq "\}"} {
            if {![llength $stack]} {
                error "closing brace at character [lindex $match 0] has no group"
            }
            set index [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            set group [lindex $groups $index]
            set body [string range $text [lindex $group 3] [expr {[lindex $match 0] - 1}]]
            lset groups $index 3 $body
            continue
        }
        set parent [expr {[llength $stack] ? [lindex $stack end] : -1}]
        if {[lindex $kind 0] < 0} {
            set kind_text ""
            set name_text ""
        } else {
            set kind_text [string range $text {*}$kind]
            set name_text [string trim [string range $text {*}$name]]
        }
        lappend stack [llength $groups]
        lappend groups [list $kind_text $name_text $parent [expr {[lindex $match 1] + 1}]]
    }
    if {[llength $stack]} {
        error "[llength $stack] groups are not closed"
    }
    return $groups
}

proc base_name {name} {
    regsub {\[\d+\]$} $name "" name
    return $name
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set failed_files 0
foreach file $argv {
    set failures {}
    set arc_count 0
    set parsed 0
    set groups {}
    if {[catch {open $file r} handle]} {
        lappend failures "cannot read $file"
    } else {
        set text [read $handle]
        close $handle
        if {[catch {liberty_groups $text} groups]} {
            lappend failures "not a readable Liberty file: $groups"
            set groups {}
        } else {
            set parsed 1
        }
    }

    set libraries 0
    set cells 0
    set bits {}
    set buses {}
    set widths {}
    foreach group $groups {
        lassign $group kind name parent body
        switch -- $kind {
            library {
                incr libraries
            }
            cell {
                incr cells
            }
            type {
                if {[regexp {bit_width\s*:\s*(\d+)\s*;} $body -> width]} {
                    dict set widths $name $width
                }
            }
            bus {
                if {[base_name $name] in $scan_ports} {
                    dict set buses $name [expr {[regexp {bus_type\s*:\s*"?(\w+)"?\s*;} $body -> type] ? $type : ""}]
                }
            }
            pin {
                if {[base_name $name] in $scan_ports} {
                    dict lappend bits [base_name $name] $name
                }
            }
        }
    }
    if {$parsed && ($libraries != 1 || $cells != 1)} {
        lappend failures "$libraries library and $cells cell groups, one of each expected"
    }

    # Every scan port is present, a bus with each of its bits
    foreach port [expr {$parsed ? $scan_ports : {}}] {
        if {![dict exists $bits $port]} {
            lappend failures "port $port missing"
            continue
        }
        if {[dict exists $buses $port]} {
            set type [dict get $buses $port]
            if {![dict exists $widths $type]} {
                lappend failures "bus $port has no type with a bit width"
                continue
            }
            set count [llength [lsort -unique [dict get $bits $port]]]
            if {$count != [dict get $widths $type]} {
                lappend failures "bus $port has $count of its [dict get $widths $type] bits"
            }
        }
    }

    # An arc inside a scan port's pin or bus, or related to one
    set offenders {}
    foreach group $groups {
        lassign $group kind name parent body
        if {$kind ne "timing"} continue
        incr arc_count
        set type ""
        regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $body -> type
        set owner ""
        for {set index $parent} {$index >= 0} {set index [lindex $groups $index 2]} {
            lassign [lindex $groups $index] parent_kind parent_name
            if {$parent_kind in {pin bus} && [base_name $parent_name] in $scan_ports} {
                set owner $parent_name
                break
            }
        }
        if {$owner ne ""} {
            dict lappend offenders "on $owner" $type
        }
        if {[regexp {related_pin\s*:\s*"?([^";]*)"?\s*;} $body -> related]} {
            foreach pin $related {
                if {[base_name $pin] in $scan_ports} {
                    dict lappend offenders "related to $pin" $type
                }
            }
        }
    }
    dict for {where types} $offenders {
        lappend failures "[llength $types] timing arcs $where ([join [lsort -unique $types] {, }])"
    }
    if {$parsed && !$arc_count} {
        lappend failures "no timing arc at all"
    }

    set shown [lrange $failures 0 19]
    foreach message $shown {
        puts "fail: $file: $message"
    }
    if {[llength $failures] > [llength $shown]} {
        puts "fail: $file: [expr {[llength $failures] - [llength $shown]}] more faults"
    }
    if {[llength $failures]} {
        incr failed_files
        puts "VIEW FAIL $file: [llength $failures] faults"
    } else {
        puts "VIEW PASS $file: $arc_count timing arcs, none on [join $scan_ports {, }]"
    }
}

if {$failed_files} {
    puts "VIEW FAIL $failed_files of [llength $argv] files"
    exit 1
}
puts "VIEW PASS [llength $argv] files"
