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
# A spare is free while none of its outputs is on a net. The spare must come from the group nearest
# to the cell among those that hold the kind, because a spare farther away belongs to a new base.
proc eco_spare {kind cell} {
    global eco_spares_taken
    set block [ord::get_db_block]
    set target [eco_instance $cell]
    set box [$target getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Rank every spare of the kind by distance, and note whether each is free
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_g(\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName] -> group]} {
            continue
        }
        set free [expr {![info exists eco_spares_taken] || [lsearch -exact $eco_spares_taken [$inst getName]] < 0}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        set spare_box [$inst getBBox]
        set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
        lappend spares [list $distance [$inst getName] $group $free]
    }
    if {![llength $spares]} {
        error "metal_eco: no spare of kind $kind in this base, so the change needs a new base"
    }
    set spares [lsort -integer -index 0 $spares]
    set nearest_group [lindex $spares 0 2]

    # Take the nearest free one of that group
    foreach spare $spares {
        lassign $spare distance name group free
        if {$group eq $nearest_group && $free} {
            lappend eco_spares_taken $name
            puts [format "metal_eco: spare %s (%s) for %s, %.2f um away" $name [[[$block findInst $name] getMaster] getName] $cell [ord::dbu_to_microns $distance]]
            return $name
        }
    }
    error "metal_eco: every $kind spare of group $nearest_group, the nearest to $cell, is in use, so the change needs a new base"
}
