# Port slacks of the hand-off constraints against the project's

lassign $argv label tolerance project_table handoff_table spread_table
set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}

# Read the credit spreads of the hand-off constraints
# A port edge listed there may have a hand-off slack below the project's by up to its spread, never above.
if {![file exists $spread_table]} {
    puts "port_slacks $label: FAIL: $spread_table is missing"
    exit 1
}
set spreads {}
set file [open $spread_table]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {$number == 1} {
        if {$line ne "# port property credit_spread_ps"} {
            puts "port_slacks $label: FAIL: $spread_table has an unknown header: $line"
            exit 1
        }
        continue
    }
    set words [split [string trim $line]]
    if {[llength $words] != 3 || [lindex $words 1] ni $properties || ![string is double -strict [lindex $words 2]]} {
        puts "port_slacks $label: FAIL: $spread_table line $number is not understood: $line"
        exit 1
    }
    dict set spreads [lindex $words 0] [lindex $words 1] [lindex $words 2]
}
close $file
if {!$number} {
    puts "port_slacks $label: FAIL: $spread_table is empty"
    exit 1
}
set pessimistic {}

# Read a table of port slacks
proc read_table {path} {
    global label properties
    if {![file exists $path]} {
        puts "port_slacks $label: FAIL: $path is missing"
        exit 1
    }
    set file [open $path]
    set header [gets $file]
    if {$header ne "# port direction macro [join $properties { }]"} {
        puts "port_slacks $label: FAIL: $path has an unknown header: $header"
        exit 1
    }
    set rows {}
    set number 1
    while {[gets $file line] >= 0} {
        incr number
        set words [split [string trim $line]]
        set valid [expr {[llength $words] == 7 && [lindex $words 1] in {input output inout clock} && [lindex $words 2] in {macro -}}]
        foreach figure [lrange $words 3 end] {
            if {$figure ne "none" && ![string is double -strict $figure]} {
                set valid 0
            }
        }
        if {!$valid} {
            puts "port_slacks $label: FAIL: $path line $number is not understood: $line"
            exit 1
        }
        dict set rows [lindex $words 0] [lrange $words 1 end]
    }
    close $file
    if {![dict size $rows]} {
        puts "port_slacks $label: FAIL: $path has no ports"
        exit 1
    }
    return $rows
}

set project [read_table $project_table]
set handoff [read_table $handoff_table]

# Compare every port's direction and slacks
set failures {}
set compared 0
set largest 0.0
set largest_at "none"
set worst {}
set macro_ports {}
dict for {port row} $project {
    if {![dict exists $handoff $port]} {
        lappend failures "$port is missing from the hand-off table"
        continue
    }
    set other [dict get $handoff $port]
    if {[lrange $row 0 1] ne [lrange $other 0 1]} {
        lappend failures "$port is '[lrange $row 0 1]' in one table and '[lrange $other 0 1]' in the other"
        continue
    }
    lassign $row direction macro
    if {$macro eq "macro" && $direction ne "clock"} {
        lappend macro_ports $port
    }
    foreach property $properties figure [lrange $row 2 end] handoff_figure [lrange $other 2 end] {
        if {$figure eq "none" || $handoff_figure eq "none"} {
            if {$figure ne $handoff_figure} {
                lappend failures "$port $property is $figure with the project's constraints and $handoff_figure with the hand-off's"
            }
            continue
        }
        incr compared
        set difference [expr {abs($figure - $handoff_figure)}]
        set spread [expr {[dict exists $spreads $port $property] ? [dict get $spreads $port $property] : 0.0}]
        if {$spread > 0.0 && $handoff_figure <= $figure + $tolerance && $figure - $handoff_figure <= $spread + $tolerance} {
            if {$difference > $tolerance} {
                lappend pessimistic [format "%s %s %.3f ps below the project's (credit spread %.3f ps)" \
                                         $port $property $difference $spread]
            }
            continue
        }
        if {$difference > $largest} {
            set largest $difference
            set largest_at "$port $property"
        }
        if {$difference > $tolerance} {
            lappend failures [format "%s %s is %.3f ps with the project's constraints and %.3f ps with the hand-off's" \
                                  $port $property $figure $handoff_figure]
        }

        # Keep the worst setup and hold slack of the inputs and outputs
        if {$direction eq "clock"} {
            continue
        }
        set key $direction/[expr {[string match slack_max* $property] ? "setup" : "hold"}]
        if {![dict exists $worst $key] || $figure < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $figure $port]
        }
    }
}
dict for {port row} $handoff {
    if {![dict exists $project $port]} {
        lappend failures "$port is missing from the project's table"
    }
}

# Report
foreach key {input/setup input/hold output/setup output/hold} {
    if {[dict exists $worst $key]} {
        lassign [dict get $worst $key] figure port
        set estimate [expr {$port in $macro_ports ? ", through an SRAM macro and so an estimate" : ""}]
        puts [format "port_slacks %s: worst %s slack %.1f ps at %s%s" $label [string map {/ " "} $key] $figure $port $estimate]
    }
}
if {[llength $macro_ports]} {
    puts "port_slacks $label: [llength $macro_ports] ports reach an SRAM macro with no register between, so their slacks rest on its typical-only timing and are estimates"
} else {
    puts "port_slacks $label: no port reaches an SRAM macro with no register between, so no port slack rests on the macros' typical-only timing"
}
foreach line $pessimistic {
    puts "port_slacks $label: hand-off slack of $line"
}
puts [format "port_slacks %s: %d ports, %d slacks compared, largest difference %.3f ps at %s, tolerance %s ps, %d lower within a credit spread" \
          $label [dict size $project] $compared $largest $largest_at $tolerance [llength $pessimistic]]
if {!$compared} {
    lappend failures "no slack was compared"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 9] {
        puts "port_slacks $label: FAIL: $failure"
    }
    puts "port_slacks $label: FAIL, [llength $failures] differences"
    exit 1
}
puts "port_slacks $label: passed"
