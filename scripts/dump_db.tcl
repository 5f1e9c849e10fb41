# ============================================================================
# dump_db.tcl    Text dump of a database's cells, nets and route guides
# ============================================================================
# Usage: DB=build/flow/9_grt.odb OUT=dump.txt openroad -exit -no_init scripts/dump_db.tcl
# Writes one line for each instance (name, master, location, orientation,
# placement status) and one for each net (name, signal type, pins, route
# guides, non-default rule, special flag), so that two runs' databases can be
# compared with diff when their files differ in bytes. Wires are not dumped.

foreach var {DB OUT} {
    if {![info exists ::env($var)]} {
        puts "DUMP FAIL: $var is not set"
        exit 1
    }
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block == "NULL"} {
    puts "DUMP FAIL: $::env(DB) holds no block"
    exit 1
}
set out [open $::env(OUT) w]
set insts 0
foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    puts $out "I [$inst getName] [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1]\
               [$inst getOrient] [$inst getPlacementStatus]"
    incr insts
}
set nets 0
foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides "[[$guide getLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port/[$bterm getName]"
    }
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule == "NULL" ? "-" : [$rule getName]}]
    puts $out "N [$net getName] [$net getSigType] [lsort $pins] [lsort $guides] $rule_name [$net isSpecial]"
    incr nets
}
close $out
puts "DUMP DONE: $insts instances, $nets nets written to $::env(OUT)"
