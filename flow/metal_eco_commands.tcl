# Commands of a metal-only change

# Find an instance by name
# The database keeps the brackets of generated names escaped, so a name is tried with and without
# backslashes before them.
proc eco_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\\[ \[ \\\] \]} $name] [string map {\[ \\\[ \] \\\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal_eco: no instance $name"
}

# Find a pin given as INSTANCE/PIN
proc eco_pin {pin} {
    set slash [string last / $pin]
    if {$slash < 1} {
        error "metal_eco: $pin does not name INSTANCE/PIN"
    }
    set inst [eco_instance [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal_eco: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $pin [expr {$slash + 1}] end]"
    }
    return $iterm
}

# Find a signal net by name
proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "metal_eco: no signal net $name"
    }
    return $net
}

# Run a body with the do-not-touch marks of an instance and a net lifted
# The database refuses to connect or disconnect a pin of a marked instance or net, and the
# spares, their ties and tie nets and the revision ties are marked, so each mark is set again after.
proc eco_untouched {inst net body} {
    set inst_mark [$inst isDoNotTouch]
    set net_mark [expr {$net ne "NULL" && [$net isDoNotTouch]}]
    $inst setDoNotTouch 0
    if {$net_mark} {
        $net setDoNotTouch 0
    }
    set status [catch {uplevel 1 $body} result]
    $inst setDoNotTouch $inst_mark
    if {$net_mark} {
        $net setDoNotTouch 1
    }
    if {$status} {
        error $result
    }
}

# Name the net on a pin
proc eco_net {pin} {
    set net [[eco_pin $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $pin is on no net"
    }
    return [$net getName]
}

# Make a new signal net
proc eco_create_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    odb::dbNet_create $block $name
    puts "metal_eco: create net $name"
    return $name
}

# Take a pin off its net
proc eco_disconnect {pin} {
    set iterm [eco_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "metal_eco: $pin is on no net"
    }
    if {[$net isSpecial]} {
        error "metal_eco: $pin is a supply pin"
    }
    eco_untouched [$iterm getInst] $net {
        $iterm disconnect
    }
    puts "metal_eco: disconnect $pin from [$net getName]"
}

# Put a free pin on a net
proc eco_connect {pin name} {
    set iterm [eco_pin $pin]
    set net [eco_find_net $name]
    set present [$iterm getNet]
    if {$present ne "NULL"} {
        error "metal_eco: $pin is on [$present getName]; disconnect it first"
    }
    eco_untouched [$iterm getInst] $net {
        $iterm connect $net
    }
    puts "metal_eco: connect $pin to $name"
}

# Take the free spare of a kind nearest to a cell, and return its name
# A spare is free while none of its outputs is on a net and no earlier command of the change took it.
proc eco_spare {kind cell} {
    global eco_spares_taken
    set block [ord::get_db_block]
    set target [eco_instance $cell]
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Measure every free spare of the kind along the axes, as wires run
    set spares 0
    set best {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_g\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
            continue
        }
        incr spares
        if {[info exists eco_spares_taken] && [$inst getName] in $eco_spares_taken} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set spare_box [$inst getBBox]
        set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {!$spares} {
        error "metal_eco: no spare of kind $kind in this base, so the change needs a new base"
    }
    if {$best eq ""} {
        error "metal_eco: all $spares spares of kind $kind are in use, so the change needs a new base"
    }

    # Take the nearest one
    lassign $best distance inst
    lappend eco_spares_taken [$inst getName]
    puts [format "metal_eco: spare %s (%s) for %s, %.2f um away along the axes" [$inst getName] \
              [[$inst getMaster] getName] $cell [ord::dbu_to_microns $distance]]
    return [$inst getName]
}

# Find the one register whose name, without escapes, matches a pattern
proc eco_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "metal_eco: [llength $found] registers match $pattern: [lrange $found 0 4]"
    }
    return [lindex $found 0]
}

# Distance along the axes between the centres of two boxes
proc eco_distance {box other} {
    expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$other xMin] + [$other xMax]) / 2)
          + abs(([$box yMin] + [$box yMax]) / 2 - ([$other yMin] + [$other yMax]) / 2)}
}

# Name the net of a port
proc eco_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "metal_eco: no port $port"
    }
    return [[$bterm getNet] getName]
}

# Collect the nets of the buffer tree that a port drives, with the instance that drives each
# Only buffers are followed, so every net carries the port's value. A port net has no driving instance.
proc eco_buffer_tree {port} {
    set block [ord::get_db_block]
    set nets [list [list [eco_port_net $port] {}]]
    set index 0
    while {$index < [llength $nets]} {
        set net [$block findNet [lindex $nets $index 0]]
        incr index
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [[$output getNet] getName] [$inst getName]]
                }
            }
        }
    }
    return $nets
}

# Name the net of a port's buffer tree whose driver is nearest to a cell
# A tap late in the tree carries the delay that hold repair gave the released paths from the port.
proc eco_port_tap {port cell} {
    set block [ord::get_db_block]
    set target [[eco_instance $cell] getBBox]
    set best {}
    foreach entry [eco_buffer_tree $port] {
        lassign $entry net driver
        if {$driver eq ""} {
            set bterm [$block findBTerm $port]
            set box [[lindex [$bterm getBPins] 0] getBBox]
        } else {
            set box [[$block findInst $driver] getBBox]
        }
        set distance [eco_distance $box $target]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $driver]
        }
    }
    lassign $best distance net driver
    puts [format "metal_eco: tap %s on %s, driven by %s, %.2f um from %s" $port $net \
              [expr {$driver eq "" ? "the port" : $driver}] [ord::dbu_to_microns $distance] $cell]
    return $net
}

# Name the leaf net of a clock's tree whose driver is nearest to a cell
# A leaf net drives the clock pin of at least one register.
proc eco_clock_leaf {clock cell} {
    set block [ord::get_db_block]
    set target [[eco_instance $cell] getBBox]
    set best {}
    foreach entry [eco_buffer_tree $clock] {
        lassign $entry name driver
        if {$driver eq ""} {
            continue
        }
        set leaf 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    set leaf 1
                }
            }
        }
        if {!$leaf} {
            continue
        }
        set distance [eco_distance [[$block findInst $driver] getBBox] $target]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name $driver]
        }
    }
    if {$best eq ""} {
        error "metal_eco: no leaf net in the tree of $clock"
    }
    lassign $best distance name driver
    puts [format "metal_eco: clock leaf %s of %s, driven by %s, %.2f um from %s" $name $clock $driver \
              [ord::dbu_to_microns $distance] $cell]
    return $name
}

# Take the nearest free spare of a kind, put its inputs on nets and its output on a new net
# Inputs not named stay on the spare's tie. Returns the new net.
proc eco_gate {kind near output inputs} {
    set gate [eco_spare $kind $near]
    dict for {pin net} $inputs {
        eco_disconnect $gate/$pin
        eco_connect $gate/$pin $net
    }
    set net [eco_create_net $output]
    foreach iterm [[eco_instance $gate] getITerms] {
        if {[$iterm isOutputSignal]} {
            eco_connect $gate/[[$iterm getMTerm] getName] $net
        }
    }
    return $net
}

# Give the first pin of the buffer chain that ends at an input pin
# Hold repair puts its buffers in front of a register's input. A change made at the head of the
# chain keeps those buffers on every path into the register, the new ones too.
proc eco_chain_head {pin} {
    set iterm [eco_pin $pin]
    while {1} {
        set net [$iterm getNet]
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
            || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set iterm [[$driver getInst] findITerm A]
    }
    set head [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$head ne $pin} {
        puts "metal_eco: $pin is at the end of a buffer chain that starts at $head"
    }
    return $head
}
