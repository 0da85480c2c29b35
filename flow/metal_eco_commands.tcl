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
