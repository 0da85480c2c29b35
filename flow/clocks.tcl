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
# strong gate cell and moves beside the pin. The gate hangs on that net behind a buffer that stands
# beside the leaf buffer. Hung on the net itself, the gate's 5.7 fF clock pin and its wire to the
# macro slowed the net above the leaves and every register below it by up to 30 ps, while the gate
# was about 12 ps faster than a leaf buffer with its registers, so the macro came early. The tree's
# leaves are not all at one level, so of the leaves within reach the one whose output arrives
# nearest the median of all leaves is taken, less 0.2 ps for each um of distance, and the macro is
# clocked with the registers of the tree's main level.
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

        # Take the median arrival at the tree's registers as the macros' aim
        set sink_arrivals {}
        foreach entry $leaves {
            foreach iterm [[lindex $entry 0] getITerms] {
                if {[$iterm isOutputSignal] || [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    lappend sink_arrivals $arrival
                }
            }
        }
        set aim [expr {[llength $sink_arrivals] ? [lindex [lsort -real $sink_arrivals] [expr {[llength $sink_arrivals] / 2}]] : $median}]
        dict set trees [$net getName] [list $leaves $median $aim]
    }
    set delays {}

    dict for {name triples} $groups {
        lassign [lindex $triples 0] iterm net anchor
        set box [$anchor getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        lassign [dict get $trees [$net getName]] leaves median aim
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

            # Put the delay buffer ahead of the gate's clock pin, beside the leaf buffer
            lassign [$leaf_buffer getLocation] lx ly
            insert_buffer -buffer_cell [lindex $::macro_clock_delay_buffers 0] -load_pins [list $name/[[$iterm getMTerm] getName]] \
                -location [list [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]] -buffer_name macro_clock_delay -net_name macro_clock_delay
            set delay_buffer [net_driver [$iterm getNet]]
            lappend delays [list $delay_buffer $iterm [[$anchor getInst] getName]/[[$anchor getMTerm] getName] $aim]
            puts [format "cts: gate %s of %s behind %s on %s, beside leaf %s (%.1f um away, leaf at %.1f ps, median %.1f ps)" \
                $name [[$anchor getInst] getName] [$delay_buffer getName] [$parent getName] [$leaf getName] $distance $arrival $median]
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
    if {[llength $delays]} {
        size_macro_clock_delays $delays
    }
}

# Size each delay buffer so that its macro clock pin arrives nearest the registers' median
# Every buffer takes each candidate cell in turn, and keeps the one whose arrival at the macro pin
# misses the aim least, of those that keep the slew at the gate and at the macro within the limit.
proc size_macro_clock_delays {delays} {
    set best {}
    foreach master $::macro_clock_delay_buffers {
        foreach entry $delays {
            [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        foreach entry $delays {
            lassign $entry buffer gate_clock macro_pin aim
            set gate_pin [sta::find_pin [[$gate_clock getInst] getName]/[[$gate_clock getMTerm] getName]]
            set arrival [get_property [sta::find_pin $macro_pin] arrival_max_rise]
            set slew [expr {max([get_property $gate_pin slew_max_rise], [get_property [sta::find_pin $macro_pin] slew_max_rise])}]
            set miss [expr {abs($arrival - $aim)}]
            set name [$buffer getName]
            if {$slew <= $::clock_slew_limit && (![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0])} {
                dict set best $name [list $miss $master $arrival $slew]
            }
        }
    }
    foreach entry $delays {
        lassign $entry buffer gate_clock macro_pin aim
        set name [$buffer getName]
        if {![dict exists $best $name]} {
            error "cts: no delay buffer for $macro_pin keeps the clock slew within $::clock_slew_limit ps"
        }
        lassign [dict get $best $name] miss master arrival slew
        $buffer swapMaster [[ord::get_db] findMaster $master]
        puts [format "cts: %s takes %s, %s at %.1f ps against the registers' median %.1f ps, slew %.1f ps" \
            $name $master $macro_pin $arrival $aim $slew]
    }
    estimate_parasitics -placement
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
