# ==========================================================================
# check_dont_touch.tcl
# Spare cells and their tie nets kept by dont_touch in a final database
# ==========================================================================

# CHECK_ODB names the final database and CHECK_SPARES the expected spare
# list (instance and cell, one a line, with a header). Every listed spare
# must stand in the database as that cell with dont_touch set, and so
# must every net on its inputs, which only its own tie cells drive. Any
# other cell named spare* is a fault too.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set faults {}
set expected {}
set stream [open $::env(CHECK_SPARES) r]
foreach line [split [read $stream] "\n"] {
    set fields [split [string trim $line] "\t"]
    if {[llength $fields] < 2 || [lindex $fields 0] eq "instance" || [string match "#*" $line]} {
        continue
    }
    dict set expected [lindex $fields 0] [lindex $fields 1]
}
close $stream
if {[dict size $expected] == 0} {
    puts "DONT_TOUCH FAIL: no spare is listed in $::env(CHECK_SPARES)"
    exit 1
}

set cells 0
set nets {}
dict for {name master} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name is missing"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name is [[$inst getMaster] getName], listed as $master"
    }
    if {![$inst isDoNotTouch]} {
        lappend faults "$name has no dont_touch"
    }
    incr cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
            continue
        }
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    if {![$net isDoNotTouch]} {
        lappend faults "tie net $name has no dont_touch"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
        lappend faults "[$inst getName] is not on the spare list"
    }
}

foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
}
if {[llength $faults] > 50} {
    puts "FAULT ... [expr {[llength $faults] - 50}] more"
}
if {[llength $faults]} {
    puts "DONT_TOUCH FAIL: [llength $faults] faults in $::env(CHECK_ODB)"
    exit 1
}
puts "DONT_TOUCH PASS: $cells spare cells and [dict size $nets] tie nets kept by dont_touch in $::env(CHECK_ODB)"
