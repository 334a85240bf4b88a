# ==========================================================================
# check_dont_touch.tcl
# Spare cells and their tie nets kept by dont_touch in a final database
# ==========================================================================

# CHECK_ODB names the final database and CHECK_SPARES the expected spare
# list (instance and cell, one a line, with a header). Every listed spare
# must stand in the database as that cell with dont_touch set, and so
# must every net on its inputs, which only its own tie cells drive. Any
# other cell named spare* is a fault too.
#
# CHECK_USED_SPARES may name the list of used spares (instance, cell, pin
# and net, tab-separated, with a header; further columns are not read). A
# used spare still needs dont_touch and must have each pin on its listed
# net and no other pin connected; of its nets only the tie nets, which
# still hold unused inputs low, need dont_touch.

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

# Names compare without the escapes of DEF and Verilog.
proc plain {name} {
    return [string map {\\ ""} $name]
}

set used_cell [dict create]
set used_pins [dict create]
set using [expr {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""}]
if {$using} {
    set used_file $::env(CHECK_USED_SPARES)
    if {[catch {open $used_file r} stream]} {
        puts "DONT_TOUCH FAIL: used list $used_file cannot be read"
        exit 1
    }
    set header {}
    set number 0
    foreach line [split [read $stream] "\n"] {
        incr number
        if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} {
            continue
        }
        set fields {}
        foreach field [split $line "\t"] {
            lappend fields [plain [string trim $field]]
        }
        if {[llength $header] == 0} {
            set header $fields
            if {[lrange $fields 0 3] ne {instance cell pin net}} {
                lappend faults "used list $used_file: line $number is not the header instance cell pin net"
            }
            continue
        }
        if {[llength $fields] < 4 || "" in [lrange $fields 0 3]} {
            lappend faults "used list $used_file: line $number has not the four fields instance, cell, pin, net"
            continue
        }
        lassign [lrange $fields 0 3] name cell pin net
        if {[dict exists $used_cell $name] && [dict get $used_cell $name] ne $cell} {
            lappend faults "used list $used_file: line $number lists $name as $cell, before as [dict get $used_cell $name]"
        } elseif {[dict exists $used_pins $name $pin]} {
            lappend faults "used list $used_file: line $number lists $name $pin a second time"
        } else {
            dict set used_cell $name $cell
            dict set used_pins $name $pin $net
        }
    }
    close $stream
    if {[llength $header] == 0} {
        lappend faults "used list $used_file holds no header and no spare"
    }
    dict for {name cell} $used_cell {
        if {![dict exists $expected $name]} {
            lappend faults "used spare $name is not on the spare list"
        } elseif {[dict get $expected $name] ne $cell} {
            lappend faults "used spare $name is listed as $cell, the spare list has [dict get $expected $name]"
        }
    }
}

# A tie net is driven by a spare tie cell.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare* [[$iterm getInst] getName]]
            && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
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
    if {[dict exists $used_cell [plain $name]]} {
        set listed [dict get $used_pins [plain $name]]
        set seen {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set here [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
            if {[dict exists $listed $pin]} {
                lappend seen $pin
                set wanted [dict get $listed $pin]
                if {$here eq ""} {
                    lappend faults "used spare $name: $pin is unconnected, listed on $wanted"
                } elseif {$here ne $wanted} {
                    lappend faults "used spare $name: $pin is on $here, listed on $wanted"
                }
            } elseif {$here ne ""} {
                lappend faults "used spare $name: $pin is on $here, which the used list does not give"
            }
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [tie_net $net]} {
                dict set nets [$net getName] $net
            }
        }
        foreach pin [dict keys $listed] {
            if {$pin ni $seen} {
                lappend faults "used spare $name: listed pin $pin is not a pin of [[$inst getMaster] getName]"
            }
        }
        continue
    }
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
if {$using} {
    puts "DONT_TOUCH PASS: $cells spare cells, [dict size $used_cell] of them used on their listed nets, and [dict size $nets] tie nets kept by dont_touch in $::env(CHECK_ODB)"
} else {
    puts "DONT_TOUCH PASS: $cells spare cells and [dict size $nets] tie nets kept by dont_touch in $::env(CHECK_ODB)"
}
