# Hand-off views check

set folder [lindex $argv 0]
set design [lindex $argv 1]
set modes {func mbist shift}
set corners {slow fast}
set failures 0

proc fail {message} {
    puts "check_views: FAIL: $message"
    incr ::failures
}

proc stop_on_failures {} {
    if {$::failures} {
        puts "check_views: $::failures failed"
        exit 1
    }
}

# Check that every view is there
set views [list $design.lef $design.v ${design}_slow.lib ${design}_fast.lib $design.spef $design.gds]
foreach mode $modes {
    foreach corner $corners {
        lappend views ${design}_${mode}_$corner.sdc
    }
}
foreach view $views {
    set path [file join $folder $view]
    if {![file exists $path]} {
        fail "$view is missing"
    } elseif {[file size $path] == 0} {
        fail "$view is empty"
    } else {
        puts "check_views: $view, [file size $path] bytes"
    }
}
stop_on_failures

# Check that each hand-off constraint file stands alone with plain port delays
foreach mode $modes {
    foreach corner $corners {
        set view ${design}_${mode}_$corner.sdc
        set file [open [file join $folder $view]]
        set delays 0
        set number 0
        while {[gets $file line] >= 0} {
            incr number
            if {[regexp {^\s*#} $line]} {
                continue
            }
            if {[regexp {\msource\M|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/} $line]} {
                fail "$view line $number needs another file or the project's session: $line"
            } elseif {[regexp {^set_(input|output)_delay } $line]} {
                if {[regexp {^set_(input|output)_delay -clock \w+ -(max|min) -?[0-9]+(\.[0-9]+)? \S} $line]} {
                    incr delays
                } else {
                    fail "$view line $number is no plain port delay: $line"
                }
            }
        }
        close $file
        if {!$delays} {
            fail "$view sets no port delay"
        } else {
            puts "check_views: $view stands alone with $delays plain port delays"
        }
    }
}

# Read the signal pins of the abstract
# Supply pins are left out, since the netlist has no supply ports.
set lef_pins {}
set inside 0
set pin ""
set file [open [file join $folder $design.lef]]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set inside [expr {$name eq $design}]
    } elseif {!$inside} {
        continue
    } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set direction ""
        set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> word]} {
        set direction [string tolower $word]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        if {$use ni {POWER GROUND}} {
            dict set lef_pins $pin $direction
        }
        set pin ""
    }
}
close $file
puts "check_views: $design.lef has [dict size $lef_pins] signal pins"

# Read the ports of the netlist's top module, one entry for each bit
set netlist_ports {}
set inside 0
set file [open [file join $folder $design.v]]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
        set inside [expr {$name eq $design}]
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
        break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set netlist_ports $name $direction
            continue
        }
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            dict set netlist_ports "$name\[$bit\]" $direction
        }
    }
}
close $file
puts "check_views: $design.v has [dict size $netlist_ports] port bits"
if {![dict size $netlist_ports]} {
    fail "$design.v has no module $design with ports"
}

# Read the pins of the design's cell in a timing model, and count its timing arcs
proc read_model {path design} {
    set pins {}
    set arcs 0
    set inside 0
    set pin ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set inside [expr {$name eq $design}]
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin $direction
            set pin ""
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            incr arcs
        }
    }
    close $file
    return [list $pins $arcs]
}

# Compare two pin lists by name and direction
# Only the first five differences of each kind are printed.
proc compare {name pins reference_name reference} {
    set missing {}
    set extra {}
    set turned {}
    dict for {pin direction} $reference {
        if {![dict exists $pins $pin]} {
            lappend missing $pin
        } elseif {[dict get $pins $pin] ne $direction} {
            lappend turned "$pin [dict get $pins $pin] against $direction"
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $reference $pin]} {
            lappend extra $pin
        }
    }
    foreach {list text} [list $missing "lacks pins of $reference_name" \
                             $extra "has pins that $reference_name lacks" \
                             $turned "gives another direction than $reference_name"] {
        if {[llength $list]} {
            fail "$name $text: [join [lrange $list 0 4] {, }] ([llength $list] in all)"
        }
    }
    if {![llength $missing] && ![llength $extra] && ![llength $turned]} {
        puts "check_views: $name matches $reference_name"
    }
}

# Hold the abstract and each timing model to the netlist
compare $design.lef $lef_pins $design.v $netlist_ports
foreach corner {slow fast} {
    set view ${design}_$corner.lib
    lassign [read_model [file join $folder $view] $design] model_pins arcs
    puts "check_views: $view has [dict size $model_pins] pins and $arcs timing arcs"
    if {!$arcs} {
        fail "$view has no timing arcs"
    }
    compare $view $model_pins $design.v $netlist_ports
}

if {$failures} {
    puts "check_views: $failures failed"
    exit 1
}
puts "check_views: passed"
