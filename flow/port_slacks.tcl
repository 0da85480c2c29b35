# Port slacks of one set of constraints at one corner
source flow/settings.tcl
set corner $::env(CORNER)
set constraints $::env(PORT_SDC)
set table $::env(PORT_SLACKS)

# Read the cell views of this corner, the final layout, its wires and the constraints
source flow/corner_libraries.tcl
read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

# Find whether a port's paths reach an SRAM macro with no register between
# The macros have typical views only, so the slack of such a path is an estimate.
proc reaches_macro {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        set cell [$pin instance]
        if {$cell ne "NULL" && [get_property $cell is_macro]} {
            return 1
        }
    }
    return 0
}

# Write the worst setup and hold slack through every port, rising and falling, in ps
# A port that no constrained path passes is written as none, and a clock port as a clock.
set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set file [open $table w]
puts $file "# port direction macro [join $properties { }]"
set timed 0
set macro_ports 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set figures {}
    foreach property $properties {
        set slack [get_property [get_ports $port] $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend figures [format %.3f $slack]
            incr timed
        } else {
            lappend figures none
        }
    }
    set direction [expr {[dict exists $clock_ports $port] ? "clock" : [get_property [get_ports $port] direction]}]
    set macro [expr {[reaches_macro [get_ports $port]] ? "macro" : "-"}]
    if {$macro eq "macro"} {
        incr macro_ports
    }
    puts $file "$port $direction $macro [join $figures { }]"
}
close $file
puts "port_slacks $corner: [llength [get_ports *]] ports, [dict size $clock_ports] clocks, $macro_ports reaching a macro, $timed slacks from [file tail $constraints] in [file tail $table]"
