# ============================================================================
# check_clock.tcl    Clock insertion delay and skew at SS, TT and FF
# ============================================================================
# Reads CHECK_DB (default the final database) and, where given, CHECK_SPEF
# for every corner (CORNER in the path is replaced by the corner's name),
# else placement estimates.
# Prints CLOCK PASS or CLOCK FAIL.

source flow/setup.tcl
source flow/corners.tcl

set database $flow_dir/11_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set report_file $flow_dir/reports/clock_latency.rpt
if {[info exists ::env(CHECK_REPORT)]} {
    set report_file $::env(CHECK_REPORT)
}
file delete $report_file

# The limit is overridden only to show that the check can fail
set limit_ps 350.0
if {[info exists ::env(CHECK_CLOCK_LIMIT_PS)]} {
    set limit_ps $::env(CHECK_CLOCK_LIMIT_PS)
}
set limit_corner SS
set corners {SS TT FF}

set failures {}
set lines {}

# The report is removed first and written with the verdict, so that a run
# that stops leaves no stale latencies for integration
proc finish {} {
    global lines failures report_file
    foreach message $failures {
        lappend lines "fail: $message"
    }
    lappend lines [expr {[llength $failures] ? "CLOCK FAIL" : "CLOCK PASS"}]
    set report [join $lines \n]
    puts $report
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle $report
    close $handle
    exit [expr {[llength $failures] > 0}]
}

proc fail {message} {
    lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Database, corners and parasitics
# ----------------------------------------------------------------------------

lappend lines "Database    $database"
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
    finish
}
read_corners $corners
source $platform/setRC.tcl

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner $corners {
        set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
        if {[catch {read_spef -corner $corner $spef} message]} {
            fail "cannot read $spef for $corner: $message"
            finish
        }
    }
    set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
    # Clock wires take the RC of M5, as the tree is built with, because the
    # platform's clock figure of 51 ohm/um is nearly three times that of M5
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates, clock wires with M5 RC"
}
lappend lines "Parasitics  $parasitics"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {[catch {read_sdc constraints/pimc_func.sdc} message]} {
    fail "cannot read constraints/pimc_func.sdc: $message"
    finish
}
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    fail "the constraints define no clock clk"
    finish
}
set_propagated_clock $clock

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# The network is traced from the clock's source port through buffers,
# inverters and clock gates. A load is a sink where its Liberty pin is a
# clock, and a gate's output net is traced further. Stages counts the
# buffers and inverters between the port and each sink.
set sinks {}
set strays {}
set visited {}
set port_nets {}
foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
        lappend port_nets [[$source term] net]
    } else {
        lappend port_nets [get_nets -of_objects $source]
    }
}
set frontier [lmap net $port_nets {list $net 0}]

proc output_nets {instance stages} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction==output"] {
        set net [$pin net]
        if {$net ne "NULL"} {
            lappend found [list $net $stages]
        }
    }
    return $found
}

while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net stages
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set port [$pin liberty_port]
            set instance [$pin instance]
            set cell [$instance liberty_cell]
            if {$port ne "NULL" && [get_property $port is_clock]} {
                if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
                    lappend sinks [list $pin macro $stages]
                } elseif {[get_property $pin is_register_clock]} {
                    lappend sinks [list $pin flop $stages]
                } else {
                    lappend sinks [list $pin gate $stages]
                    lappend next {*}[output_nets $instance $stages]
                }
            } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                lappend next {*}[output_nets $instance [expr {$stages + 1}]]
            } else {
                lappend strays [get_full_name $pin]
            }
        }
    }
    set frontier $next
}

if {[llength $strays]} {
    fail "the clock reaches [llength $strays] data pins, first [lindex $strays 0]"
}

# Every register and macro clock pin must hang on the tree
set on_tree {}
foreach sink $sinks {
    dict set on_tree [get_full_name [lindex $sink 0]] 1
}
set missed {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $on_tree [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}
if {[llength $missed]} {
    fail "[llength $missed] register clock pins are not reached from the clock port, first [lindex $missed 0]"
}

set macro_names {}
set unbuffered 0
foreach sink $sinks {
    lassign $sink pin class stages
    if {$class eq "macro"} {
        dict set macro_names [get_full_name [$pin instance]] 1
    }
    if {$stages == 0} {
        incr unbuffered
    }
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[dict size $macro_names] != $macro_count} {
    fail "the clock reaches [dict size $macro_names] of $macro_count macros"
}

# A sink with no buffer between it and the port means no tree was built
if {$unbuffered} {
    fail "$unbuffered sinks have no clock buffer between them and the port, so the tree is not built"
}

set counts {flop 0 gate 0 macro 0}
foreach sink $sinks {
    dict incr counts [lindex $sink 1]
}
lappend lines [format "Sinks       %d flip-flops, %d clock gates, %d macro clock pins on %d macros" \
    [dict get $counts flop] [dict get $counts gate] [dict get $counts macro] [dict size $macro_names]]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Latest arrival of a rising edge at each sink, from the rising edge at the
# port, in ps for each corner
set edge_time [$clock time rise]
set clock_name [get_full_name $clock]

proc rising_arrivals {pin} {
    global edge_time clock_name
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock (\S+)\)} [$path tag] -> corner name kind]} continue
        if {$name ne $clock_name} continue
        if {$kind ne "prop"} {
            set ::ideal_pin [get_full_name $pin]
            continue
        }
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

sta::find_timing
set ideal_pin ""
set arrivals {}
set unclocked {}
foreach sink $sinks {
    lassign $sink pin class stages
    set times [rising_arrivals $pin]
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            lappend unclocked "[get_full_name $pin] at $corner"
        }
    }
    lappend arrivals [list [get_full_name $pin] $class $times]
}
if {$ideal_pin ne ""} {
    fail "$clock_name arrives as an ideal clock, for example at $ideal_pin"
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sink corners have no propagated arrival, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Figures by corner
# ----------------------------------------------------------------------------

proc summary {corner classes} {
    set values {}
    foreach entry $::arrivals {
        lassign $entry name class times
        if {$class in $classes && [dict exists $times $corner]} {
            lappend values [dict get $times $corner]
        }
    }
    if {![llength $values]} {
        return {}
    }
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

# Every figure includes the delay of the SDC's driving cell at the port. The
# latest arrival on the port's net shows that part.
set port_times {}
foreach net $port_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        dict for {corner time} [rising_arrivals $pin] {
            if {![dict exists $port_times $corner] || $time > [dict get $port_times $corner]} {
                dict set port_times $corner $time
            }
        }
    }
}

lappend lines ""
lappend lines "Insertion delay of $clock_name (ps) to flip-flops and macros, latest rising arrival"
lappend lines [format "%-8s %8s %8s %8s %8s %12s %12s" corner "port net" min mean max "flop skew" "with macros"]
foreach corner $corners {
    set all [summary $corner {flop macro}]
    set flops [summary $corner {flop}]
    if {![llength $all] || ![llength $flops] || ![dict exists $port_times $corner]} {
        lappend lines [format "%-8s %8s" $corner "no arrivals"]
        continue
    }
    lassign $all count minimum mean maximum skew_all
    lappend lines [format "%-8s %8.1f %8.1f %8.1f %8.1f %12.1f %12.1f" $corner \
        [dict get $port_times $corner] $minimum $mean $maximum [lindex $flops 4] $skew_all]
}
lappend lines ""
lappend lines "Insertion delay (ps) by class of sink"
lappend lines [format "%-8s %-8s %6s %8s %8s %8s %8s" corner class count min mean max skew]
foreach corner $corners {
    foreach class {flop gate macro} {
        set figures [summary $corner [list $class]]
        if {![llength $figures]} continue
        lappend lines [format "%-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $corner $class {*}$figures]
    }
}

# ----------------------------------------------------------------------------
# Limit at the slow corner
# ----------------------------------------------------------------------------

set over {}
foreach entry $arrivals {
    lassign $entry name class times
    if {[dict exists $times $limit_corner] && [dict get $times $limit_corner] > $limit_ps} {
        lappend over [list $name [dict get $times $limit_corner]]
    }
}
set over [lsort -real -decreasing -index 1 $over]
if {[llength $over]} {
    fail [format "%d sinks exceed %.0f ps at %s, worst %s at %.1f ps" \
        [llength $over] $limit_ps $limit_corner {*}[lindex $over 0]]
    lappend lines ""
    lappend lines [format "Worst sinks over %.0f ps at %s" $limit_ps $limit_corner]
    foreach entry [lrange $over 0 9] {
        lappend lines [format "%8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
}

finish
