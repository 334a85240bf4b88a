# ==========================================================================
# handoff_sdc.tcl
# Plain hand-off constraints of one mode
# ==========================================================================

# write_handoff_sdc reads a committed mode SDC a second time, in a Tcl
# interpreter of its own, and writes each constraint that it sets as a
# standard SDC command with every argument resolved:
#  - the sign-off's helper is not sourced; at_mean_arrival gives the words
#    '-clock CLOCK -reference_pin [get_pins {PIN}]', for the register clock
#    pin that the helper chooses in this session;
#  - the conditions take the values that the sign-off gives them
#    (SIGNOFF_MODE set, clock tree built), and only the branches taken are
#    written;
#  - variables are replaced by the queries that they hold;
#  - a comment block is written above the first constraint below it, so that
#    every exception keeps its reason.
# The session that sources this file holds the final layout, the parasitics
# of every corner and the mode's SDC as the sign-off reads it. A command
# that the interpreter does not know stops the stage.

namespace eval ::handoff {
    variable queries {
        get_ports get_pins get_cells get_nets get_clocks
        all_inputs all_outputs all_clocks all_registers current_design
    }
    variable constraints {
        create_clock create_generated_clock set_clock_groups
        set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
        set_timing_derate set_max_fanout set_max_transition set_max_capacitance
        set_case_analysis set_driving_cell set_load set_input_transition
        set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    }
}

# A word as SDC text: a query stays as written, a plain word stays bare and
# anything else is braced.
proc ::handoff::word {text} {
    if {[regexp {^\[.*\]$} $text] || [regexp {^[-A-Za-z0-9_.:+]+$} $text]} {
        return $text
    }
    if {[string first "\{" $text] >= 0 || [string first "\}" $text] >= 0} {
        error "handoff_sdc: a word with braces cannot be written plainly: $text"
    }
    return "{$text}"
}

# The text of a query, such as [get_ports {smp_data[*] smp_valid}]
proc ::handoff::query {name args} {
    return "\[[join [concat [list $name] [lmap text $args {word $text}]]]\]"
}

# The reference words of a clock: its register clock pin nearest the mean
# arrival at every corner of this session, as the helper chooses it.
proc ::handoff::reference {clock} {
    variable references
    if {![dict exists $references $clock]} {
        set words [at_mean_arrival $clock]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            error "handoff_sdc: no reference pin for $clock; the clock tree is not propagated"
        }
        dict set references $clock [get_full_name [lindex $words $index+1]]
    }
    return [list -clock $clock -reference_pin "\[get_pins {[dict get $references $clock]}\]"]
}

# Comment lines above a constraint: up over code to the nearest comment,
# then up over comments and blank lines to the next code line. A line is
# written once, and a walk stops at a line written before.
proc ::handoff::comments {number} {
    variable lines
    variable written
    set index [expr {$number - 2}]
    while {$index >= 0 && ![dict exists $written $index]} {
        set text [string trim [lindex $lines $index]]
        if {[string match "#*" $text]} break
        incr index -1
    }
    set block {}
    while {$index >= 0 && ![dict exists $written $index]} {
        set text [string trim [lindex $lines $index]]
        if {$text ne "" && ![string match "#*" $text]} break
        set block [linsert $block 0 $index]
        incr index -1
    }
    # the header of the section, three lines between rules of dashes, goes
    # first where no constraint of the section has brought it yet
    set header {}
    for {set rule [expr {$number - 2}]} {$rule >= 2} {incr rule -1} {
        if {[regexp {^# -{20,}$} [string trim [lindex $lines $rule]]]
                && [regexp {^# -{20,}$} [string trim [lindex $lines $rule-2]]]} {
            if {![dict exists $written $rule]} {
                set header [list [expr {$rule - 2}] [expr {$rule - 1}] $rule]
            }
            break
        }
    }
    set result {}
    foreach index $header {
        dict set written $index 1
        lappend result [string trim [lindex $lines $index]]
    }
    if {[llength $header] && [llength $block]} {
        lappend result ""
    }
    foreach index $block {
        if {$index in $header} {
            continue
        }
        dict set written $index 1
        lappend result [string trim [lindex $lines $index]]
    }
    # one blank line before the lines, none at their start and no two in a row
    set lines_out {}
    foreach text $result {
        if {$text eq "" && ([llength $lines_out] == 0 || [lindex $lines_out end] eq "")} {
            continue
        }
        lappend lines_out $text
    }
    set result $lines_out
    return [expr {[llength $result] ? [linsert $result 0 ""] : {}}]
}

# One constraint, from the frame of its command in the source file
proc ::handoff::constraint {frame name args} {
    variable source
    variable output
    if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $source
        || ![dict exists $frame line]} {
        error "handoff_sdc: $name is not set on a line of $source"
    }
    set line [dict get $frame line]
    foreach text [comments $line] {
        lappend output $text
    }
    lappend output [join [concat [list $name] [lmap text $args {word $text}]]]
    dict set ::handoff::written [expr {$line - 1}] 1
}

# The sign-off's helper is the only file that an SDC may source here.
proc ::handoff::source_file {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "handoff_sdc: the SDC sources $path, which a plain SDC cannot hold"
    }
    return ""
}

proc write_handoff_sdc {source target header} {
    variable ::handoff::queries
    variable ::handoff::constraints
    set ::handoff::source [file normalize $source]
    set ::handoff::output {}
    set ::handoff::written {}
    set ::handoff::references {}
    set channel [open $source]
    set ::handoff::lines [split [read $channel] "\n"]
    close $channel

    set child [interp create]
    try {
        $child eval {rename source handoff_read}
        $child alias source ::handoff::source_file
        $child alias at_mean_arrival ::handoff::reference
        foreach name $queries {
            $child alias $name ::handoff::query $name
        }
        $child alias handoff_constraint ::handoff::constraint
        foreach name $constraints {
            $child eval [list proc $name args \
                "handoff_constraint \[info frame -1\] $name {*}\$args"]
        }
        $child eval {
            set ::env(SIGNOFF_MODE) 1
            set ::clock_tree_built 1
        }
        $child eval [list handoff_read $::handoff::source]
    } finally {
        interp delete $child
    }

    set channel [open $target w]
    puts $channel [join $header "\n"]
    puts $channel "\nset_units -time ns -capacitance pF"
    puts $channel [join $::handoff::output "\n"]
    close $channel
    return $::handoff::references
}
