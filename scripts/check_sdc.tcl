#!/usr/bin/env tclsh
# ============================================================================
# check_sdc.tcl    Hand-off constraints are plain, self-contained SDC
# ============================================================================

# Each command is run in an interpreter that holds only the commands below,
# each a stub, and no variables. Anything else (source, read_sdc, include,
# a variable, a procedure of a tool or of the flow) stops that command.
set sdc_commands {
    create_clock create_generated_clock current_design set_case_analysis
    set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty
    set_disable_timing set_driving_cell set_false_path set_input_delay
    set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay
    set_propagated_clock set_timing_derate set_units
}
set query_commands {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks
    get_lib_cells get_lib_pins get_nets get_pins get_ports
}

if {![llength $argv]} {
    puts "usage: check_sdc.tcl FILE..."
    puts "SDC FAIL no file given"
    exit 2
}

proc count_command {name args} {
    dict incr ::counts $name
    return ""
}

proc query_stub {name args} {
    return "\[$name $args\]"
}

proc sandbox {} {
    set child [interp create]
    interp eval $child {
        foreach name [info globals] {
            unset -nocomplain ::$name
        }
    }
    foreach command [interp eval $child {info commands}] {
        interp hide $child $command
    }
    foreach name $::sdc_commands {
        interp alias $child $name {} count_command $name
    }
    foreach name $::query_commands {
        interp alias $child $name {} query_stub $name
    }
    return $child
}

# A path in any word, such as a Tcl file or the sign-off's install folder
set path_pattern {(^|[\s\{\[\"])(/|~/|\./|\.\./)[^\s\}\]\"]*|/opt/|\.(tcl|sdc|lib|v)\M}

set failed_files 0
foreach file $argv {
    set failures {}
    set ::counts {}
    if {[catch {open $file r} handle]} {
        lappend failures "cannot read $file"
    } else {
        set lines [split [read $handle] \n]
        close $handle
        set child [sandbox]
        set command ""
        set start 0
        set number 0
        foreach line $lines {
            incr number
            if {$command eq ""} {
                if {[regexp {^\s*(#.*)?$} $line]} continue
                set start $number
            }
            append command $line \n
            if {![info complete $command]} continue
            set text [string trim $command]
            set command ""
            if {[regexp $path_pattern $text match]} {
                lappend failures "$file:$start: names a path ([string trim $match { "[{}}])"
            }
            if {[catch {interp eval $child $text} message]} {
                if {[regexp {^invalid command name "(.*)"$} $message -> name]} {
                    set message "$name is not a command of plain SDC"
                }
                lappend failures "$file:$start: $message"
            }
        }
        if {$command ne ""} {
            lappend failures "$file:$start: command not complete at the end of the file"
        }
        interp delete $child
        if {![dict exists $::counts create_clock]} {
            lappend failures "$file: no create_clock"
        }
    }
    foreach message $failures {
        puts "fail: $message"
    }
    set total [tcl::mathop::+ 0 {*}[dict values $::counts]]
    if {[llength $failures]} {
        incr failed_files
        puts "SDC FAIL $file: [llength $failures] faults"
    } else {
        puts "SDC PASS $file: $total commands"
    }
}

if {$failed_files} {
    puts "SDC FAIL $failed_files of [llength $argv] files"
    exit 1
}
puts "SDC PASS [llength $argv] files"
