# Timing scenes of every mode at the slow and fast corners

# Cell views at both corners
source flow/corners.tcl
set corner_libraries [dict create slow [corner_library_files SS] fast [corner_library_files FF]]
set libraries_read {}
foreach file [concat [dict get $corner_libraries slow] [dict get $corner_libraries fast]] {
    if {![dict exists $libraries_read $file]} {
        read_liberty $file
        dict set libraries_read $file 1
    }
}

# Constraints file of a mode, from the grade's list that make passes in MODE_SDCS
proc mode_constraints {mode} {
    foreach sdc $::env(MODE_SDCS) {
        if {[file rootname [file tail $sdc]] eq $mode} {
            return $sdc
        }
    }
    error "scenes: MODE_SDCS names no constraints of mode $mode"
}

# Read the mode constraints and pair each mode with both corners
# Commands that name no scene take the first, functional at the slow corner. Behind the tree, the
# constraints propagate the clocks and count port budgets from the tree.
proc read_modes {{tree_built 0}} {
    global modes corner_libraries
    set ::clock_tree_built $tree_built
    foreach mode $modes {
        read_sdc -mode $mode [mode_constraints $mode]
    }
    foreach mode $modes {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
    }
    set_mode [lindex $modes 0]
}

# Read the mode constraints again once the tree stands
# Port budgets then count from the mean clock arrival of the built tree.
proc reread_modes {} {
    global modes
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode [mode_constraints $mode]
    }
    set_mode [lindex $modes 0]
}

# Repair slew and load with the test inputs free
# Every mode holds scan_en and test_mode by case analysis, so the timer gives the scan enable's
# buffer tree no slew, and repair left an INVx1 driving 28 fF of it at 450 ps against the 320 ps
# limit, which sign-off judges on every net.
proc repair_design_test_inputs_free {} {
    global modes slew_margin cap_margin
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode [lindex $modes 0]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    report_check_types -max_slew -max_capacitance -violators
    reread_modes
}

# Print worst setup and hold slack, and setup TNS, of every scene
proc report_scenes {stage} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [sta::worst_slack -max -scene $name]
        set tns [sta::total_negative_slack -max -scene $name]
        set hold [sta::worst_slack -min -scene $name]
        puts [format "timing %s %s: setup wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage $name $setup $tns $hold]
    }
}

# Write the worst setup paths at the slow corner, the worst hold paths at the fast one, and limits
proc write_timing_report {file} {
    report_checks -scenes func_slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -scenes func_fast -path_delay min -group_path_count 10 -digits 1 >> $file
    report_checks -scenes shift_fast -path_delay min -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
}
