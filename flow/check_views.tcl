# Hand-off views check

lassign $argv folder design technology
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
if {![file exists $technology]} {
    fail "the kit's technology file $technology is missing"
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

# Read the outline and the signal pins of the abstract, with their shapes
# Supply pins are counted apart, since the netlist has no supply ports and the GDS no supply label.
set lef_pins {}
set lef_shapes {}
set supply_pins {}
set outline {}
set inside 0
set pin ""
set layer ""
set file [open [file join $folder $design.lef]]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set inside [expr {$name eq $design}]
    } elseif {!$inside} {
        continue
    } elseif {$pin eq "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set outline [list 0 0 $width $height]
    } elseif {$pin eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set direction ""
        set use SIGNAL
        set shapes {}
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> word]} {
        set direction [string tolower $word]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        if {$use in {POWER GROUND}} {
            lappend supply_pins $pin
        } else {
            dict set lef_pins $pin $direction
            dict set lef_shapes $pin $shapes
        }
        set pin ""
    }
}
close $file
if {![llength $outline]} {
    fail "$design.lef gives no size for $design"
}
puts "check_views: $design.lef outline [lindex $outline 2] x [lindex $outline 3] um, [dict size $lef_pins] signal pins, supply pins [join [lsort $supply_pins] { and }]"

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

# Read the outline, the pin shapes and the pin labels of the GDS
# The kit's layer map names the pin and label layers. Each pin shape carries its name as property 1,
# and the label of the same name stands on the metal's label layer.
set gds_outline {}
set gds_pins {}
set gds_shapes {}
set gds_labels {}
if {[catch {exec klayout -b -r [file join [file dirname [info script]] view_pins.py] \
                -rd gds=[file join $folder $design.gds] -rd lyt=$technology 2>@1} text]} {
    puts $text
    fail "the pins of $design.gds could not be read"
    stop_on_failures
}
set finished 0
foreach line [split $text "\n"] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        outline {
            lappend gds_outline [lrange $words 1 4]
        }
        pin {
            lassign $words - name layer x0 y0 x1 y1
            dict set gds_pins $name -
            dict lappend gds_shapes $name [list $layer $x0 $y0 $x1 $y1]
        }
        label {
            lassign $words - name layer x y
            dict lappend gds_labels $name [list $layer $x $y]
        }
        done {
            set finished 1
        }
        default {
            if {[string trim $line] ne ""} {
                fail "unexpected line from the GDS pin reader: $line"
            }
        }
    }
}
if {!$finished} {
    fail "the GDS pin reader stopped before the end"
}
puts "check_views: $design.gds has [dict size $gds_pins] named pin shapes and [dict size $gds_labels] pin labels"

# Compare two pin lists by name, and by direction unless the first gives none (-)
# Only the first five differences of each kind are printed.
proc compare {name pins reference_name reference} {
    set missing {}
    set extra {}
    set turned {}
    dict for {pin direction} $reference {
        if {![dict exists $pins $pin]} {
            lappend missing $pin
        } elseif {[dict get $pins $pin] ne "-" && [dict get $pins $pin] ne $direction} {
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

# Hold the abstract, each timing model and the GDS to the netlist
compare $design.lef $lef_pins $design.v $netlist_ports
foreach corner $corners {
    set view ${design}_$corner.lib
    lassign [read_model [file join $folder $view] $design] model_pins arcs
    puts "check_views: $view has [dict size $model_pins] pins and $arcs timing arcs"
    if {!$arcs} {
        fail "$view has no timing arcs"
    }
    compare $view $model_pins $design.v $netlist_ports
}
compare $design.gds $gds_pins $design.v $netlist_ports

# Find the edge that a pin shape lies on, or none if it touches no edge or more than one
proc side {shape outline} {
    lassign $shape layer x0 y0 x1 y1
    lassign $outline left bottom right top
    set sides {}
    foreach {edge touches} [list west [expr {abs($x0 - $left) < 1e-4}] east [expr {abs($x1 - $right) < 1e-4}] \
                                 south [expr {abs($y0 - $bottom) < 1e-4}] north [expr {abs($y1 - $top) < 1e-4}]] {
        if {$touches} {
            lappend sides $edge
        }
    }
    return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}

# Hold the GDS outline to the abstract's
if {[llength $gds_outline] != 1} {
    fail "$design.gds has [llength $gds_outline] die areas, not one"
} elseif {[llength $outline]} {
    set different 0
    foreach value $outline gds_value [lindex $gds_outline 0] {
        if {abs($value - $gds_value) > 1e-3} {
            set different 1
        }
    }
    if {$different} {
        fail "$design.gds outline [lindex $gds_outline 0] differs from the abstract's $outline"
    } else {
        puts "check_views: $design.gds outline matches $design.lef"
    }
}

# Hold every pin's layer, side and shape in the GDS to the abstract, and its label to its shape
# Both views must give each signal pin one shape on an edge of the outline.
set summary {}
set mismatches {}
dict for {pin shapes} $lef_shapes {
    if {[llength $shapes] != 1} {
        lappend mismatches "$pin has [llength $shapes] shapes in $design.lef"
        continue
    }
    set shape [lindex $shapes 0]
    set lef_side [side $shape $outline]
    if {$lef_side eq "none"} {
        lappend mismatches "$pin lies on no single edge in $design.lef"
        continue
    }
    dict incr summary "$lef_side [lindex $shape 0]"
    if {![dict exists $gds_shapes $pin]} {
        continue
    }
    set gds_pin_shapes [dict get $gds_shapes $pin]
    if {[llength $gds_pin_shapes] != 1} {
        lappend mismatches "$pin has [llength $gds_pin_shapes] shapes in $design.gds"
        continue
    }
    set gds_shape [lindex $gds_pin_shapes 0]
    set gds_side [side $gds_shape [lindex $gds_outline 0]]
    if {[lindex $gds_shape 0] ne [lindex $shape 0]} {
        lappend mismatches "$pin is on [lindex $shape 0] in $design.lef and on [lindex $gds_shape 0] in $design.gds"
    } elseif {$gds_side ne $lef_side} {
        lappend mismatches "$pin is on the $lef_side edge in $design.lef and on the $gds_side edge in $design.gds"
    } else {
        foreach value [lrange $shape 1 end] gds_value [lrange $gds_shape 1 end] {
            if {abs($value - $gds_value) > 1e-3} {
                lappend mismatches "$pin is at [lrange $shape 1 end] in $design.lef and at [lrange $gds_shape 1 end] in $design.gds"
                break
            }
        }
    }

    # One label of the pin's name on its metal, inside its shape
    set labels [expr {[dict exists $gds_labels $pin] ? [dict get $gds_labels $pin] : {}}]
    if {[llength $labels] != 1} {
        lappend mismatches "$pin has [llength $labels] labels in $design.gds"
        continue
    }
    lassign [lindex $labels 0] label_layer x y
    lassign $gds_shape layer x0 y0 x1 y1
    if {$label_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        lappend mismatches "the label of $pin on $label_layer at $x $y misses its shape on $layer"
    }
}
dict for {pin labels} $gds_labels {
    if {![dict exists $gds_pins $pin]} {
        lappend mismatches "$design.gds has a label $pin without a pin shape"
    }
}
if {[llength $mismatches]} {
    fail "pin shapes disagree: [join [lrange $mismatches 0 4] {; }] ([llength $mismatches] in all)"
} else {
    puts "check_views: $design.gds gives every pin the layer, edge, shape and label of $design.lef"
}

# Report the pins on each edge and layer
foreach edge {west north south east} {
    set counts {}
    set total 0
    dict for {key count} $summary {
        lassign $key key_edge layer
        if {$key_edge eq $edge} {
            lappend counts "$count on $layer"
            incr total $count
        }
    }
    puts "check_views: $edge edge, $total pins[expr {$total ? " ([join [lsort $counts] {, }])" : ""}]"
}

stop_on_failures
puts "check_views: passed"
