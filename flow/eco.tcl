# Repair of the routed datolite_ptw on extracted wires
source flow/settings.tcl
source flow/scenes.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Read extracted wires into every scene
# The kit has one set of extraction rules, so both corners take the same file, which each scene
# reads for itself.
proc read_parasitics {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Count the pins that break a slew or load limit in one scene
# The timer's own violation counts take every scene together, so the scene's report is counted.
proc count_violators {kind scene file} {
    report_check_types -$kind -violators -scenes $scene > $file.scene
    set report [open $file.scene]
    set text [read $report]
    close $report
    set appended [open $file a]
    puts $appended "$scene $kind\n$text"
    close $appended
    file delete $file.scene
    return [regexp -all -line {\(VIOLATED\)$} $text]
}

# Print slack, slew and load violations of every scene, and return the count of each kind of miss
# Slew and load are counted with the test inputs free, since sign-off judges them on every net, the
# scan enable's buffer tree too. Reading the mode constraints again resets the port loads, so the
# wires are read again after it.
proc report_eco_scenes {stage spef} {
    global modes out
    read_parasitics $spef
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set limits {}
    set file $out/limits_$stage.rpt
    file delete $file
    foreach scene [sta::scenes] {
        set name [$scene name]
        dict set limits $name [list [count_violators max_slew $name $file] [count_violators max_capacitance $name $file]]
    }
    reread_modes
    read_parasitics $spef

    set misses {setup 0 hold 0 limits 0}
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [sta::worst_slack -max -scene $name]
        set setup_tns [sta::total_negative_slack -max -scene $name]
        set hold [sta::worst_slack -min -scene $name]
        set hold_tns [sta::total_negative_slack -min -scene $name]
        lassign [dict get $limits $name] slew capacitance
        puts [format "timing %s %s: setup wns %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps, slew %d, capacitance %d" \
                  $stage $name $setup $setup_tns $hold $hold_tns $slew $capacitance]
        dict incr misses setup [expr {$setup < 0}]
        dict incr misses hold [expr {$hold < $::eco_hold_margin}]
        dict incr misses limits [expr {$slew + $capacitance}]
    }
    return $misses
}

# Record the master and place of every cell
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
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

# Sort the cells of two records into added, removed, resized and moved ones
proc compare_cells {before after} {
    set changes {added {} removed {} resized {} moved {}}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
            dict lappend changes resized $name
        } elseif {$state ne [dict get $before $name]} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Routed design in every mode at both corners
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
read_modes 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_before.spef
set misses [report_eco_scenes eco_before $out/${top}_before.spef]
write_timing_report $out/timing_before.rpt

# Keep the routed layout as it is when nothing misses
if {[dict get $misses setup] + [dict get $misses hold] + [dict get $misses limits] == 0} {
    puts "eco: changes none, since no scene misses setup, no hold slack is under $eco_hold_margin ps and no pin breaks a slew or load limit"
    file copy -force $out/${top}_before.spef $out/$top.spef
} else {
    # Record cells and nets before the repair
    set cells_before [cell_states]
    set pins_before [net_pins]

    # Repair limits, setup and hold, each only where a scene misses it
    global_route -start_incremental
    if {[dict get $misses limits] > 0} {
        repair_design_test_inputs_free
    }
    if {[dict get $misses setup] > 0} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[dict get $misses hold] > 0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # Win back setup that hold repair spent on shared paths
    set setup_missed 0
    foreach scene [sta::scenes] {
        if {[sta::worst_slack -max -scene [$scene name]] < 0} {
            set setup_missed 1
        }
    }
    if {$setup_missed} {
        repair_timing -setup -setup_margin $setup_margin
    }

    # Legalize the new and changed cells alone
    set repaired [compare_cells $cells_before [cell_states]]
    set changed {}
    foreach kind {added resized moved} {
        foreach name [dict get $repaired $kind] {
            dict set changed $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Take the wires off every net whose pins changed or moved
    set changes [compare_cells $cells_before [cell_states]]
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # List the changes
    set list [open $out/changes.rpt w]
    foreach kind {added resized moved removed} {
        foreach name [dict get $changes $kind] {
            puts $list "$kind $name"
        }
    }
    foreach name [lsort [dict keys $touched]] {
        puts $list "rerouted $name"
    }
    close $list
    puts [format "eco: changes %d cells added, %d resized, %d moved, %d removed, %d nets rerouted, listed in %s" \
              [llength [dict get $changes added]] [llength [dict get $changes resized]] \
              [llength [dict get $changes moved]] [llength [dict get $changes removed]] [dict size $touched] \
              $out/changes.rpt]

    # Route the touched nets again
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/drc_route.rpt -bottom_routing_layer M2 -top_routing_layer $signal_top_layer -verbose 1
    puts "eco: [detailed_route_num_drvs] violations after detailed routing"

    # Fill the gaps in the rows
    # The final stage fills a layout that this stage kept as it was.
    filler_placement $filler_masters
    global_connect
    check_placement

    # Extract the new wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$top.spef
}

# Check the wiring with the router's own rules
drt::check_drc -output_file $out/drc.rpt
set violations 0
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL"} {
    set violations [$markers getMarkerCount]
}
puts "eco: $violations violations in the router's check"

# Time the result
report_eco_scenes eco $out/$top.spef
write_timing_report $out/timing.rpt

# Stop on a router violation, before the database is saved
if {$violations > 0} {
    puts "eco: FAIL: $violations router violations, see $out/drc.rpt"
    exit 1
}

# Save the stage
report_design_area
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
