# Hand-off constraints of one mode at one corner
source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set project_sdc $::env(MODE_SDC)
set handoff_sdc $::env(HANDOFF_SDC)

# Read the cell views of this corner only
source flow/corner_libraries.tcl

# Read the final layout and its wires, then the project's constraints
# The wires come first, as in sign-off, because the constraints pick the register nearest the mean
# clock arrival when they are read.
read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $project_sdc

# Find the clock arrivals that the port budgets count from
set file [open $project_sdc]
set text [read $file]
close $file
set references {}
foreach {- variable clock} [regexp -all -inline {\nset (\w+) \[at_mean_arrival (\w+)\]} $text] {
    set words [set ::$variable]
    if {[lindex $words 0] ne "-clock" || [lindex $words 1] ne $clock || [lindex $words 2] ne "-reference_pin"} {
        error "handoff_sdc: $variable is '$words', not a clock with a reference register"
    }
    set pin [lindex $words 3]
    dict set references $variable [dict create clock $clock pin [get_full_name $pin] \
        early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
}
if {![dict size $references]} {
    error "handoff_sdc: $project_sdc takes no port budget against the mean clock arrival"
}

# Find the mean arrival of each clock's registers
# These are the registers that the reference is chosen among: rising-edge flops, without macros or
# clock gates, each taken midway between its early and late arrival.
set means {}
dict for {variable reference} $references {
    set clock [dict get $reference clock]
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    dict set references $variable registers $count
    dict set references $variable mean [expr {$count ? $sum / $count : 0.0}]
}

# Find the common-path credit of each output's worst path
# An output delay against a reference register gives the path back the pessimism of the clock path
# that the output's register shares with the reference. Plain output delays carry that credit.
# Each edge at a port keeps its own credit. Where the paths to one edge start at registers that share
# different lengths of clock path with the reference, one plain delay cannot give every path its own
# credit, so the edge takes the credit of its ten worst paths that gives the least slack: the smallest
# for setup and the largest for hold, since the hold delay is the budget less the credit. Its hand-off
# slack can then be lower than the project's by up to the spread of those credits, which is written
# beside the constraints for the check of the views.
set credits {max {} min {}}
set edge_credits {}
set spreads {}
foreach side {max min} {
    foreach edge {rise fall} {
        set smallest {}
        set largest {}
        foreach path_end [find_timing_paths -${edge}_to [all_outputs] -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 10 -unique_paths_to_endpoint] {
            set port [get_full_name [$path_end pin]]
            set credit [sta::time_sta_ui [$path_end check_crpr]]
            if {![dict exists $smallest $port] || $credit < [dict get $smallest $port]} {
                dict set smallest $port $credit
            }
            if {![dict exists $largest $port] || $credit > [dict get $largest $port]} {
                dict set largest $port $credit
            }
        }
        dict for {port low} $smallest {
            set high [dict get $largest $port]
            set credit [expr {$side eq "max" ? $low : $high}]
            dict set edge_credits $side $port $edge $credit
            if {![dict exists $credits $side $port] || $credit < [dict get $credits $side $port]} {
                dict set credits $side $port $credit
            }
            set spread [expr {$high - $low}]
            if {$spread > 0.0} {
                lappend spreads [format "%s slack_%s_%s %.3f" $port $side $edge $spread]
            }
        }
    }
}

# Credits of one output as a group key: one value, or the rising and falling edge's values
proc credit_key {side name} {
    set edges [dict get $::edge_credits $side $name]
    set rise [number [expr {[dict exists $edges rise] ? [dict get $edges rise] : [dict get $edges fall]}]]
    set fall [number [expr {[dict exists $edges fall] ? [dict get $edges fall] : [dict get $edges rise]}]]
    return [expr {$rise == $fall ? $rise : [list $rise $fall]}]
}

# Output delays of one group of outputs, with a line for each edge where their credits differ
proc output_delays {clock side value key ports} {
    if {[llength $key] == 1} {
        return [list "set_output_delay -clock $clock -$side [number [expr {$value - $key}]] $ports"]
    }
    lassign $key rise fall
    return [list "set_output_delay -clock $clock -$side -rise [number [expr {$value - $rise}]] $ports" \
                 "set_output_delay -clock $clock -$side -fall [number [expr {$value - $fall}]] $ports"]
}

# Write the constraints with plain numbers
proc number {value} {
    return [format %.2f $value]
}

# Name ports in lines of about 100 characters, continued by a backslash
proc port_list {names} {
    set lines {}
    set line ""
    foreach name [lsort -dictionary $names] {
        if {[string length $line] + [string length $name] > 100} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[get_ports {[join $lines " \\\n    "]}\]"
}

set lines {}
set stated 0
set changed 0
foreach line [split $text "\n"] {
    # Title
    if {![llength $lines]} {
        lappend lines "$line for hand-off at the $corner corner"
        lappend lines "# Written by flow/handoff_sdc.tcl from $project_sdc and the final layout (make views)"
        continue
    }

    # Propagated clocks
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
        lappend lines "set_propagated_clock \[all_clocks\]"
        set skip_block 1
        continue
    }
    if {[info exists skip_block]} {
        if {$line eq "\}"} {
            unset skip_block
        } elseif {![regexp {^\s*set_propagated_clock \[all_clocks\]$} $line]} {
            error "handoff_sdc: unexpected line in the propagation block: $line"
        }
        continue
    }
    if {[regexp {^# Propagate the clocks once the tree is built$} $line]} {
        lappend lines "# Propagate the clocks of the built tree, which the port budgets count from"
        continue
    }

    # Reference arrivals, stated once in place of the helper
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        lappend lines "# Each budget counts from the mean clock arrival at the registers, as the timer reads it at the"
        lappend lines "# register nearest that mean. At the $corner corner ($corner_tag) with the final layout's extracted wires"
        lappend lines "# these arrivals are, in ps:"
        dict for {variable reference} $references {
            dict with reference {
                lappend lines [format "#   %-5s mean %7.2f over %5d registers, reference %s early %7.2f late %7.2f" \
                                   $clock $mean $registers $pin $early $late]
            }
        }
        lappend lines "# An input delay is its budget plus the reference's late arrival (-max) or early arrival (-min)."
        lappend lines "# An output delay is its budget less the reference's early arrival (-max) or late arrival (-min),"
        lappend lines "# and less the credit for the clock path that the output's register shares with the reference,"
        lappend lines "# which the project's timer gives back. Outputs with another credit stand on lines of their own."
        set stated 1
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival \w+\]$} $line -> variable] && [dict exists $references $variable]} {
        continue
    }

    # Port budgets
    if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line -> direction variable side budget ports]} {
        if {![dict exists $references $variable]} {
            error "handoff_sdc: $variable is no budget reference: $line"
        }
        set reference [dict get $references $variable]
        set clock [dict get $reference clock]
        set early [dict get $reference early]
        set late [dict get $reference late]
        incr changed
        if {$direction eq "input"} {
            set arrival [expr {$side eq "max" ? $late : $early}]
            lappend lines "set_input_delay -clock $clock -$side [number [expr {$budget + $arrival}]] $ports"
            continue
        }

        # Split the outputs by credit, and give a port without a path the credit of most others
        set arrival [expr {$side eq "max" ? $early : $late}]
        set groups {}
        set pathless {}
        foreach port [uplevel #0 [list subst $ports]] {
            set name [get_full_name $port]
            if {[dict exists $edge_credits $side $name]} {
                dict lappend groups [credit_key $side $name] $name
            } else {
                lappend pathless $name
            }
        }
        if {![dict size $groups]} {
            dict set groups [number 0] {}
        }
        set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
                                 [dict map {key names} $groups { llength $names }]] 0]
        dict lappend groups $largest {*}$pathless
        set value [expr {$budget - $arrival}]
        if {[dict size $groups] == 1} {
            lappend lines {*}[output_delays $clock $side $value $largest $ports]
            continue
        }
        foreach key [lsort -real -index 0 [dict keys $groups]] {
            lappend lines {*}[output_delays $clock $side $value $key [port_list [dict get $groups $key]]]
        }
        continue
    }

    # Anything else that needs the helper
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|_outside|^\s*source\s} $line]} {
        error "handoff_sdc: no plain form for: $line"
    }
    lappend lines $line
}
if {!$stated || !$changed} {
    error "handoff_sdc: found no port budgets in $project_sdc"
}

set file [open $handoff_sdc w]
puts $file [join $lines "\n"]
close $file
set file [open [file rootname $handoff_sdc].spread w]
puts $file "# port property credit_spread_ps"
foreach line $spreads {
    puts $file $line
}
close $file

# Report what the budgets count from
dict for {variable reference} $references {
    dict with reference {
        puts [format "handoff_sdc %s %s: %s mean %.2f ps over %d registers, reference %s at %.2f early and %.2f late" \
                  $mode $corner $clock $mean $registers $pin $early $late]
    }
}
foreach side {max min} {
    set values [lsort -real -unique [lmap value [dict values [dict get $credits $side]] { number [expr {abs($value)}] }]]
    puts [format "handoff_sdc %s %s: %d outputs timed for %s, common-path credit %s ps" $mode $corner \
              [dict size [dict get $credits $side]] [dict get {max setup min hold} $side] [join $values {, }]]
}
puts "handoff_sdc $mode $corner: wrote $handoff_sdc with $changed port budgets, [llength $spreads] port edges with a credit spread"
