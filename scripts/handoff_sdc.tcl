# ============================================================================
# handoff_sdc.tcl    Self-contained hand-off constraints of one mode
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl

set mode $::env(MODE)
if {$mode ni {func shift}} {
    error "handoff_sdc: MODE is $mode, func or shift expected"
}
set database $flow_dir/11_final.odb
if {[info exists ::env(HANDOFF_DB)]} {
    set database $::env(HANDOFF_DB)
}
set spef $flow_dir/11_final.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
}
set out_dir $flow_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
    set out_dir $::env(HANDOFF_DIR)
}
set work_dir [file dirname $out_dir]/handoff_sdc
if {[info exists ::env(HANDOFF_WORK)]} {
    set work_dir $::env(HANDOFF_WORK)
}
set source_file constraints/pimc_$mode.sdc

# ----------------------------------------------------------------------------
# Database as the sign-off times it
# ----------------------------------------------------------------------------

# All three corners share one session, so that at_mean_arrival picks the one
# register nearest the mean at every corner
set corners {SS TT FF}
read_db $database
read_corners $corners
foreach corner $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $source_file

if {![info exists outside] || [lsearch -exact $outside -reference_pin] < 0} {
    error "handoff_sdc: $source_file gave no reference pin, so the tree is not built"
}
set clock_name [lindex $outside [expr {[lsearch -exact $outside -clock] + 1}]]
set reference [get_full_name [lindex $outside [expr {[lsearch -exact $outside -reference_pin] + 1}]]]

set means {}
foreach corner $corners {
    dict set means $corner [format %.1f [mean_clock_arrival $clock_name $corner]]
}
puts "handoff_sdc: $mode reference pin $reference"
puts "handoff_sdc: mean clock arrival (ps) [join [lmap {corner mean} $means {list $corner $mean}] {, }]"

# The constraints as the timer holds them, for the read-back to compare
file mkdir $work_dir
write_sdc -no_timestamp $work_dir/pimc_$mode.sdc

# ----------------------------------------------------------------------------
# Source constraints as items
# ----------------------------------------------------------------------------

# Each item is a rule, a comment, a blank line or one whole command
set handle [open $source_file r]
set source_lines [split [string trimright [read $handle] \n] \n]
close $handle

set items {}
set command ""
foreach line $source_lines {
    if {$command eq ""} {
        if {[regexp {^# [-=]{20,}$} $line]} {
            lappend items [list rule $line]
            continue
        }
        if {[regexp {^\s*#} $line]} {
            lappend items [list comment $line]
            continue
        }
        if {[string trim $line] eq ""} {
            lappend items [list blank $line]
            continue
        }
    }
    append command $line \n
    if {[info complete $command]} {
        lappend items [list command [string trimright $command \n]]
        set command ""
    }
}
if {$command ne ""} {
    error "handoff_sdc: $source_file ends inside a command"
}

# The banner is the first rule, a title line and a second rule
if {[lindex $items 0 0] ne "rule" || [lindex $items 2 0] ne "rule"} {
    error "handoff_sdc: $source_file does not open with its banner"
}
set items [lrange $items 3 end]

# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

# The block flavor keeps every constraint and names the reference pin. The
# budget flavor drops the derates and moves each port budget by the mean
# clock arrival of its corner.
proc rewrite {items flavor mean} {
    global reference clock_name means
    set variables {}
    set kept {}
    foreach item $items {
        lassign $item kind text
        if {$kind ne "command"} {
            lappend kept $item
            continue
        }
        if {[regexp {^source\s} $text]} {
            lappend kept [list dropped $text]
            continue
        }
        if {[regexp {^set\s+(\w+)\s+(\[at_mean_arrival\s.*\])$} $text -> name value]} {
            dict set variables $name $value
            if {$flavor eq "block"} {
                lappend kept [list comment "# The tree is built, so the clock is propagated. Port budgets count from"]
                lappend kept [list comment "# the clock at $reference,"]
                lappend kept [list comment "# the register nearest the mean clock arrival at every corner"]
                lappend kept [list comment "# ([join [lmap {corner value} $means {format "%s %s ps" $corner $value}] {, }])."]
            } else {
                lappend kept [list comment "# Budgets count from the mean clock arrival at the registers, $mean ps,"]
                lappend kept [list comment "# which is added to every input budget and taken off every output budget."]
                lappend kept [list comment "# The view's arcs carry the insertion delay and the derates. The clock is"]
                lappend kept [list comment "# propagated, since with an ideal clock the timer takes the view's clock"]
                lappend kept [list comment "# tree path off its arcs. No network stands in front of the pin, so the"]
                lappend kept [list comment "# clock arrives there at its edge."]
            }
            lappend kept [list command "set_propagated_clock \[get_clocks $clock_name\]"]
            continue
        }
        if {[regexp {^set\s+(\w+)\s+(\[.*\])$} $text -> name value]} {
            dict set variables $name $value
            continue
        }
        if {$flavor eq "budget" && [regexp {^set_timing_derate\s} $text]} {
            lappend kept [list dropped $text]
            continue
        }

        dict for {name value} $variables {
            regsub -all "\\$$name\\M" $text [string map {\\ \\\\ & \\&} $value] text
        }
        if {[string first "\{*\}\[at_mean_arrival" $text] >= 0} {
            if {$flavor eq "block"} {
                set words "-clock $clock_name -reference_pin \[get_pins {$reference}\]"
            } else {
                set words "-clock $clock_name"
            }
            regsub {\{\*\}\[at_mean_arrival [^\]]*\]} $text $words text
            if {$flavor eq "budget"} {
                if {![regexp {^set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s} $text -> direction side value]} {
                    error "handoff_sdc: no budget found in: $text"
                }
                set sign [expr {$direction eq "input" ? 1 : -1}]
                set moved [format %.1f [expr {$value + $sign * $mean}]]
                regsub -- "-$side\\s+-?\[0-9.\]+" $text "-$side $moved" text
            }
        }
        if {[string first {$} [regsub -all {\{[^\{\}]*\}} $text {}]] >= 0} {
            error "handoff_sdc: a variable is left in: $text"
        }
        lappend kept [list command $text]
    }

    # A comment block right above a dropped command goes with it
    set result {}
    foreach item [lreverse $kept] {
        lassign $item kind text
        if {$kind eq "dropped"} {
            set dropping 1
            continue
        }
        if {$kind eq "comment" && [info exists dropping]} continue
        unset -nocomplain dropping
        lappend result $item
    }
    set kept [lreverse $result]

    # A section left without a command goes as a whole
    set sections {}
    set section {}
    for {set index 0} {$index < [llength $kept]} {incr index} {
        set item [lindex $kept $index]
        if {[lindex $item 0] eq "rule" && [lindex $kept [expr {$index + 2}] 0] eq "rule"} {
            lappend sections $section
            set section [lrange $kept $index [expr {$index + 2}]]
            incr index 2
            continue
        }
        lappend section $item
    }
    lappend sections $section
    set result {}
    foreach section $sections {
        set has_command [llength [lsearch -all -index 0 $section command]]
        set is_titled [expr {[lindex $section 0 0] eq "rule"}]
        if {$is_titled && !$has_command} continue
        lappend result {*}$section
    }

    # Runs of blank lines fold into one
    set lines {}
    set previous ""
    foreach item $result {
        lassign $item kind text
        if {$kind eq "blank" && $previous eq "blank"} continue
        lappend lines $text
        set previous $kind
    }
    while {[llength $lines] && [string trim [lindex $lines end]] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    return $lines
}

proc write_constraints {path header title lines} {
    set rule "# [string repeat = 76]"
    set handle [open $path.tmp w]
    puts $handle [join $header \n]
    puts $handle $rule
    puts $handle "# $title"
    puts $handle $rule
    puts $handle [join $lines \n]
    close $handle
    file rename -force $path.tmp $path
    puts "handoff_sdc: $path"
}

# ----------------------------------------------------------------------------
# Block constraints, routed netlist and its parasitics
# ----------------------------------------------------------------------------

set block_file $out_dir/pimc_$mode.sdc
set header [list \
    "# Constraints of pimc for the routed netlist pimc.v with its parasitics:" \
    "# generated by scripts/handoff_sdc.tcl (make handoff) from $source_file" \
    "# and the database $database. Do not edit: rebuild with make handoff."]
set banner [lindex $source_lines 1]
regsub {^# } $banner {} banner
write_constraints $block_file $header $banner [rewrite $items block {}]

# ----------------------------------------------------------------------------
# Budget constraints, timing views
# ----------------------------------------------------------------------------

# The timing views are written in functional mode only
if {$mode eq "func"} {
    foreach corner $corners {
        set name pimc_${mode}_budget_$corner.sdc
        set header [list \
            "# Port budgets of pimc for the timing view pimc_$corner.lib:" \
            "# generated by scripts/handoff_sdc.tcl (make handoff) from $source_file" \
            "# and the database $database. Do not edit: rebuild with make handoff."]
        set title "$name    Functional port budgets at $corner"
        write_constraints $out_dir/$name $header $title [rewrite $items budget [dict get $means $corner]]
    }
}
