# Macro clock pins and tree reports

# Take every macro clock off the tree and return {pin net anchor} triples
# A macro clock pin behind a clock gate of its own stays on the gate, and the gate's clock pin
# comes off instead, so that the gate later stands where the macro's clock buffer would. The
# anchor is the macro clock pin that the gate or buffer is placed beside.
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || ![sta::is_clock $pin]} {
                continue
            }
            set gate [net_driver $net]
            if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]] && [llength [$net getITerms]] == 2} {
                set gate_clock [$gate findITerm CLK]
                lappend detached [list $gate_clock [$gate_clock getNet] $iterm]
                $gate_clock disconnect
            } else {
                lappend detached [list $iterm $net $iterm]
                $iterm disconnect
            }
        }
    }
    return $detached
}

# Collect the nets below a clock net that drive register clock pins, through the tree's buffers
proc leaf_nets {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            set sinks 0
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr sinks
                }
            }
            if {$sinks} {
                lappend leaves $current
            }
        }
        set front $next
    }
    return $leaves
}

# Name the buffer that drives a net, or an empty string for a port's net
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# Give each macro clock a driver of its own beside its clock pins
# An ungated macro gets a buffer that copies a leaf buffer near the pins and hangs on that leaf's
# input net, so no leaf takes the macro's load. A gated macro clock keeps its gate, which takes the
# strong gate cell, moves beside the pin and hangs on that net in the buffer's place. The tree's leaves are not all at one
# level, so of the leaves within reach the one whose output arrives nearest the median of all leaves
# is taken, less 0.2 ps for each um of distance, and the macro is clocked with the registers of the
# tree's main level.
proc attach_macro_clocks {detached {reach 60.0}} {
    set groups {}
    set trees {}
    foreach triple $detached {
        lassign $triple iterm net
        dict lappend groups [[$iterm getInst] getName] $triple
        if {[dict exists $trees [$net getName]]} {
            continue
        }
        set leaves {}
        set arrivals {}
        foreach leaf [leaf_nets $net] {
            set driver [net_driver $leaf]
            if {$driver eq ""} {
                continue
            }
            set arrival [get_property [sta::find_pin [$driver getName]/Y] arrival_max_rise]
            lappend leaves [list $leaf $driver $arrival]
            lappend arrivals $arrival
        }
        set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
        dict set trees [$net getName] [list $leaves $median]
    }

    dict for {name triples} $groups {
        lassign [lindex $triples 0] iterm net anchor
        set box [$anchor getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        lassign [dict get $trees [$net getName]] leaves median
        if {![llength $leaves]} {
            foreach triple $triples {
                lassign $triple iterm net
                $iterm connect $net
            }
            puts "cts: $name back on [$net getName], which has no tree"
            continue
        }

        # Score the leaves within reach, or the nearest one if none is
        set scored {}
        foreach entry $leaves {
            lassign $entry leaf driver arrival
            lassign [$driver getLocation] lx ly
            set distance [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
            lappend scored [list [expr {abs($arrival - $median) + 0.2 * $distance}] $distance $entry]
        }
        set near {}
        foreach item $scored {
            if {[lindex $item 1] <= $reach} {
                lappend near $item
            }
        }
        if {[llength $near]} {
            set chosen [lindex [lsort -real -index 0 $near] 0]
        } else {
            set chosen [lindex [lsort -real -index 1 $scored] 0]
        }
        lassign $chosen - distance entry
        lassign $entry leaf leaf_buffer arrival
        set parent [[$leaf_buffer findITerm A] getNet]

        # Stand the driver just outside the macro edge that holds the pins
        set macro_box [[$anchor getInst] getBBox]
        set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? -1 : 1}]
        set bx [expr {[ord::dbu_to_microns $x] + 2.0 * $side}]
        set by [ord::dbu_to_microns $y]
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            $inst swapMaster [[ord::get_db] findMaster $::macro_clock_gate]
            if {$side < 0} {
                set bx [expr {$bx - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
            }
            $iterm connect $parent
            $inst setLocation [ord::microns_to_dbu $bx] [ord::microns_to_dbu $by]
            $inst setPlacementStatus PLACED
            puts [format "cts: gate %s of %s on %s, beside leaf %s (%.1f um away, leaf at %.1f ps, median %.1f ps)" \
                $name [[$anchor getInst] getName] [$parent getName] [$leaf getName] $distance $arrival $median]
            continue
        }
        set pins {}
        foreach triple $triples {
            lassign $triple iterm
            $iterm connect $parent
            lappend pins $name/[[$iterm getMTerm] getName]
        }
        insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pins \
            -location [list $bx $by] -buffer_name macro_clock -net_name macro_clock
        puts [format "cts: %s clocked by a %s from %s, beside leaf %s (%.1f um away, leaf at %.1f ps, median %.1f ps)" \
            $name [[$leaf_buffer getMaster] getName] [$parent getName] [$leaf getName] $distance $arrival $median]
    }
}

# Measure the late arrival of the active edge at every sink of clk, hclk and tck
# A sink is a register or macro clock pin at the end of the tree. Clock gates drive registers of
# their own and are left out, like every cell whose output is a clock. Each sink's latency and slew go
# into the report file, and the figures of each clock are returned as a dict.
proc measure_clocks {report_file} {
    set report [open $report_file w]
    set result {}

    # Find every macro clock pin, since the timer counts a write clock without an output among no registers
    set macro_pins {}
    set macro_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                foreach clock [get_property $pin clocks] {
                    dict lappend macro_pins [get_name $clock] $pin
                }
                dict set macro_names [get_full_name $pin] 1
            }
        }
    }

    foreach clock {clk hclk tck} {
        set waveform [[lindex [get_clocks $clock] 0] waveform]
        set figures [dict create sinks 0 macros 0 insertion 0.0 skew 0.0 latest {} earliest {} macro_latest {} slew {}]
        set rising [all_registers -clock_pins -edge_triggered -rise_clock $clock]
        if {[dict exists $macro_pins $clock]} {
            set listed {}
            foreach pin $rising {
                dict set listed [get_full_name $pin] 1
            }
            foreach pin [dict get $macro_pins $clock] {
                if {![dict exists $listed [get_full_name $pin]]} {
                    lappend rising $pin
                }
            }
        }
        set falling [all_registers -clock_pins -edge_triggered -fall_clock $clock]
        foreach {pins property slew_property offset} [list $rising arrival_max_rise slew_max_rise [lindex $waveform 0] \
                                                           $falling arrival_max_fall slew_max_fall [lindex $waveform 1]] {
            foreach pin $pins {
                set gate 0
                foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        set gate 1
                    }
                }
                if {$gate} {
                    continue
                }
                set arrival [get_property $pin $property]
                if {![string is double -strict $arrival]} {
                    error "clocks: [get_full_name $pin] has no arrival of $clock"
                }
                set latency [expr {$arrival - $offset}]
                set name [get_full_name $pin]
                set slew [get_property $pin $slew_property]
                puts $report [format "%s %s %.1f %.1f" $clock $name $latency $slew]
                dict incr figures sinks
                if {[dict get $figures slew] eq "" || $slew > [lindex [dict get $figures slew] 0]} {
                    dict set figures slew [list $slew $name]
                }
                if {[dict get $figures latest] eq "" || $latency > [lindex [dict get $figures latest] 0]} {
                    dict set figures latest [list $latency $name]
                }
                if {[dict get $figures earliest] eq "" || $latency < [lindex [dict get $figures earliest] 0]} {
                    dict set figures earliest [list $latency $name]
                }
                if {[dict exists $macro_names $name]} {
                    dict incr figures macros
                    if {[dict get $figures macro_latest] eq "" || $latency > [lindex [dict get $figures macro_latest] 0]} {
                        dict set figures macro_latest [list $latency $name]
                    }
                }
            }
        }
        if {[dict get $figures sinks]} {
            dict set figures insertion [lindex [dict get $figures latest] 0]
            dict set figures skew [expr {[lindex [dict get $figures latest] 0] - [lindex [dict get $figures earliest] 0]}]
        }
        dict set result $clock $figures
    }
    close $report
    return $result
}

# Describe one clock's figures in a line
proc describe_clock {clock figures} {
    if {![dict get $figures sinks]} {
        return "$clock: no sinks"
    }
    set line [format "%d sinks, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
        [dict get $figures sinks] {*}[dict get $figures latest] {*}[dict get $figures earliest] [dict get $figures skew]]
    if {[dict get $figures macros]} {
        append line [format ", %d macro pins, latest %.1f ps at %s" [dict get $figures macros] {*}[dict get $figures macro_latest]]
    }
    append line [format ", slew at most %.1f ps at %s" {*}[dict get $figures slew]]
    return $line
}

# Print the figures of every clock for a stage
proc report_clock_tree {stage report_file} {
    dict for {clock figures} [measure_clocks $report_file] {
        puts "clocks $stage $clock: [describe_clock $clock $figures]"
    }
}

# Report the buffer tree behind an input port: its levels, sinks and largest load on one net
proc report_buffer_tree {port} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $port] getNet]]
    set levels 0
    set sinks 0
    set buffers 0
    set widest 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set front $next
        incr levels
    }
    puts "cts: $port drives $sinks pins through $buffers buffers in $levels levels, at most $widest loads on one net"
}
