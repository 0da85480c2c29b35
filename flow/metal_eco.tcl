# Metal-only change of the released datolite_ptw
source flow/settings.tcl
source flow/scenes.tcl
source flow/metal_eco_commands.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set change $::env(METAL_ECO_CHANGE)

# Stop the stage with a message
proc eco_fail {message} {
    puts "metal_eco: FAIL: $message"
    exit 1
}

# Record the master and place of every cell
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Name every cell that was added, removed, resized, moved or turned between two records
proc changed_cells {before after} {
    set changes {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend changes "added $name"
        } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
            lappend changes "resized $name"
        } elseif {$state ne [dict get $before $name]} {
            lappend changes "moved $name"
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changes "removed $name"
        }
    }
    return $changes
}

# Record the pins of every signal net
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Read extracted wires into every scene
proc read_parasitics {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Read the released database
# Only the final database of a release holds fill, so a database without it is an earlier stage.
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        incr fill
    }
}
if {!$fill} {
    eco_fail "$::env(RELEASE_DB) holds no fill, so it is not the final database of a release"
}
puts "metal_eco: release database $::env(RELEASE_DB), [llength [$block getInsts]] cells of which $fill fill"
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record cells and nets before the change
set cells_before [cell_states]
set pins_before [net_pins]

# Apply the change script
global_route -start_incremental
puts "metal_eco: change $change"
if {[catch {source $change} message]} {
    eco_fail [regsub {^metal_eco: } $message {}]
}

# Refuse any change of a cell
set changes [changed_cells $cells_before [cell_states]]
if {[llength $changes]} {
    foreach line $changes {
        puts "metal_eco: cell $line"
    }
    eco_fail "the change adds, removes, moves or resizes [llength $changes] cells, which a metal-only change cannot"
}

# Find the nets whose pins changed and the cells whose pins moved
set pins_after [net_pins]
set touched {}
set used {}
dict for {name pins} $pins_after {
    set old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    if {$old ne $pins} {
        dict set touched $name 1
        foreach pin [concat $old $pins] {
            if {($pin in $old) != ($pin in $pins) && [string first / $pin] > 0} {
                dict set used [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
            }
        }
    }
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
        eco_fail "the change removed net $name"
    }
}
if {![dict size $touched]} {
    eco_fail "the change leaves every net as it was"
}

# Check that every changed net with a load has exactly one driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$loads && $drivers != 1} {
        eco_fail "net $name has $drivers drivers for $loads loads"
    }
}

# List the cells used and the nets to route again
set list [open $out/changes.rpt w]
foreach name [lsort [dict keys $used]] {
    set line "cell used $name ([[[$block findInst $name] getMaster] getName])"
    puts "metal_eco: $line"
    puts $list $line
}
foreach name [lsort [dict keys $touched]] {
    set pins [dict get $pins_after $name]
    set line "net rerouted $name ([llength $pins] pins: [join $pins {, }])"
    puts "metal_eco: $line"
    puts $list $line
}
close $list
puts "metal_eco: changes [dict size $used] cells used, [dict size $touched] nets rerouted, listed in $out/changes.rpt"

# Take the wires off the changed nets and route them again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc_route.rpt -bottom_routing_layer M2 -top_routing_layer $signal_top_layer -verbose 1
set route_violations [detailed_route_num_drvs]
puts "metal_eco: $route_violations violations after detailed routing"

# Check the wiring with the router's own rules
drt::check_drc -output_file $out/drc.rpt
set violations 0
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
    set violations [$markers getMarkerCount]
}
puts "metal_eco: $violations violations in the router's check"
if {$route_violations + $violations > 0} {
    eco_fail "router violations, see $out/drc_route.rpt and $out/drc.rpt"
}

# Fill the rows and hold the cells to the release
# The release is filled already, so the fill must add nothing, and routing moves no cell.
filler_placement $filler_masters
global_connect
check_placement
set changes [changed_cells $cells_before [cell_states]]
if {[llength $changes]} {
    foreach line $changes {
        puts "metal_eco: cell $line"
    }
    eco_fail "[llength $changes] cells differ from the release after routing and fill"
}
puts "metal_eco: every cell as in the release, [llength [$block getInsts]] cells"

# Time every mode at SS and FF on extracted wires
# The port budgets count from the clock arrivals when the constraints are read, so they are read
# again once the wires are, and reading them resets the port loads, so the wires are read once more.
read_modes 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
read_parasitics $out/$top.spef
reread_modes
read_parasitics $out/$top.spef
foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "timing metal_eco %s: setup wns %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $name \
              [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
              [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
write_timing_report $out/timing.rpt

# Time the paths through the changed nets, apart from the spares' tie nets
set changed_nets {}
foreach name [dict keys $touched] {
    if {![string match spare_*_low $name]} {
        lappend changed_nets [string map {\[ \\\[ \] \\\]} $name]
    }
}
set changed [get_nets $changed_nets]
foreach scene [sta::scenes] {
    set name [$scene name]
    set slacks {}
    foreach delay {max min} {
        set worst {}
        foreach path_end [find_timing_paths -through $changed -path_delay $delay -scenes $name] {
            set slack [expr {[$path_end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            eco_fail "no $delay path through the changed nets in $name"
        }
        lappend slacks $worst
    }
    puts [format "timing metal_eco changed nets %s: setup wns %.1f ps, hold %.1f ps" $name {*}$slacks]
}
report_checks -scenes func_slow -path_delay max -through $changed -group_path_count 5 -digits 1 > $out/timing_changes.rpt
report_checks -scenes func_fast -path_delay min -through $changed -group_path_count 5 -digits 1 >> $out/timing_changes.rpt

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
