# Spare cells and metal revision ties
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the row pieces that tapcell left between the macros' halos
# Each piece keeps the spans already taken, starting with its taps and end caps.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [dict create x0 [$box xMin] x1 [$box xMax] y [$box yMin] \
        site [[$row getSite] getWidth] orient [$row getOrient] taken {}]
}
set segment_rows {}
set index 0
foreach segment $segments {
    dict lappend segment_rows [dict get $segment y] $index
    incr index
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $segment_rows [$box yMin]]} {
        continue
    }
    foreach index [dict get $segment_rows [$box yMin]] {
        set segment [lindex $segments $index]
        if {[$box xMin] < [dict get $segment x1] && [$box xMax] > [dict get $segment x0]} {
            dict lappend segment taken [list [$box xMin] [$box xMax]]
            lset segments $index $segment
        }
    }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Find the free place nearest to a point for a cell of some width, within a few rows
# Returns the segment index and the left edge in database units, or an empty list.
proc free_place {x y width} {
    global segments segment_rows row_height
    set best {}
    set best_cost 0
    set candidates {}
    dict for {row_y indices} $segment_rows {
        if {abs($row_y - $y) <= 8 * $row_height} {
            lappend candidates {*}$indices
        }
    }
    foreach index $candidates {
        set segment [lindex $segments $index]
        set row_y [dict get $segment y]
        set x0 [dict get $segment x0]
        set x1 [dict get $segment x1]
        set site [dict get $segment site]
        set spans [lsort -integer -index 0 [dict get $segment taken]]
        set gap_start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span left right
            set gap_end [expr {min($left, $x1)}]
            if {$gap_end - $gap_start >= $width} {
                # Snap the cell's left edge to the site grid inside the gap, nearest the point
                set want [expr {$x - $width / 2}]
                set want [expr {max($gap_start, min($want, $gap_end - $width))}]
                set sites [expr {($want - $x0 + $site - 1) / $site}]
                set left_edge [expr {$x0 + $sites * $site}]
                if {$left_edge + $width > $gap_end} {
                    set left_edge [expr {$x0 + (($gap_end - $width - $x0) / $site) * $site}]
                }
                if {$left_edge >= $gap_start} {
                    set cost [expr {abs($left_edge + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $index $left_edge]
                        set best_cost $cost
                    }
                }
            }
            set gap_start [expr {max($gap_start, $right)}]
        }
    }
    return $best
}

# Place a new or existing cell at the free place nearest to a point, fixed and kept from repair
proc place_fixed {inst x y} {
    global segments
    set master [$inst getMaster]
    set width [$master getWidth]
    set place [free_place $x $y $width]
    if {$place eq ""} {
        error "spares: no free place for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    lassign $place index left_edge
    set segment [lindex $segments $index]
    dict lappend segment taken [list $left_edge [expr {$left_edge + $width}]]
    lset segments $index $segment
    $inst setOrient [dict get $segment orient]
    $inst setLocation $left_edge [dict get $segment y]
    $inst setPlacementStatus LOCKED
    return [list $left_edge [dict get $segment y]]
}

# Sample the rows every few rows and sites, as the points that the groups must reach
set samples {}
set sample_step [expr {round($spare_sample_step * $dbu)}]
foreach segment $segments {
    set y [dict get $segment y]
    if {($y / $row_height) % $spare_sample_rows != 0} {
        continue
    }
    for {set x [expr {[dict get $segment x0] + $sample_step / 2}]} {$x < [dict get $segment x1]} {incr x $sample_step} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
}

# Start one group at each point of a regular grid that lies on the rows
set centres {}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $grid_rows}]
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set gx [expr {[$core xMin] + ($column + 0.5) * $step_x}]
        set gy [expr {[$core yMin] + ($grid_row + 0.5) * $step_y}]
        set best {}
        set best_distance 0
        foreach sample $samples {
            lassign $sample sx sy
            if {abs($sx - $gx) > $step_x / 2 || abs($sy - $gy) > $step_y / 2} {
                continue
            }
            set distance [expr {hypot($sx - $gx, $sy - $gy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $sample
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lappend centres $best
        }
    }
}
set grid_groups [llength $centres]

# Add a group at the farthest sample until every sample lies within the group reach
# The reach is the straight distance from a point of the rows to a group's centre.
set nearest {}
foreach sample $samples {
    lassign $sample sx sy
    set least inf
    foreach centre $centres {
        lassign $centre cx cy
        set least [expr {min($least, hypot($sx - $cx, $sy - $cy))}]
    }
    lappend nearest $least
}
set reach [expr {$spare_group_reach * $dbu}]
while {1} {
    set farthest -1
    set farthest_distance 0
    set index 0
    foreach distance $nearest {
        if {$distance > $farthest_distance} {
            set farthest $index
            set farthest_distance $distance
        }
        incr index
    }
    if {$farthest_distance <= $reach} {
        break
    }
    set centre [lindex $samples $farthest]
    lappend centres $centre
    lassign $centre cx cy
    set index 0
    foreach sample $samples distance $nearest {
        lassign $sample sx sy
        lset nearest $index [expr {min($distance, hypot($sx - $cx, $sy - $cy))}]
        incr index
    }
}
puts [format "spares: %d groups, %d on the %.0f um grid and %d added where the grid left rows over %.1f um from a group" \
    [llength $centres] $grid_groups $spare_pitch [expr {[llength $centres] - $grid_groups}] $spare_group_reach]

# Create the groups, each spare with a tie cell of its own that holds its inputs low
# The outputs stay open. The flops' clock pins are tied too, so they are on no clock tree and no
# scan chain.
set hold_master [$db findMaster $spare_hold_master]
set group 0
set spare_count 0
set hold_count 0
set spare_area 0.0
foreach centre $centres {
    lassign $centre cx cy
    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set name [format "spare_g%02d_%s_%d" $group $kind $i]
            set spare [odb::dbInst_create $block $master $name]
            lassign [place_fixed $spare $cx $cy] sx sy
            incr spare_count
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            set inputs {}
            foreach pin [$spare getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {![llength $inputs]} {
                $spare setDoNotTouch 1
                continue
            }
            set hold [odb::dbInst_create $block $hold_master ${name}_hold]
            place_fixed $hold [expr {$sx + [$master getWidth] / 2}] $cy
            incr hold_count
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [$hold_master getWidth]] * [ord::dbu_to_microns [$hold_master getHeight]]}]
            set low [odb::dbNet_create $block ${name}_low]
            [$hold findITerm L] connect $low
            foreach pin $inputs {
                $pin connect $low
            }

            # Keep the spare, its tie and their net from repair; a flop stays free, because the
            # tree builder stops on a flop that is kept
            if {$kind ne "flop"} {
                $spare setDoNotTouch 1
            }
            $hold setDoNotTouch 1
            $low setDoNotTouch 1
        }
    }
    incr group
}

# Place each metal revision tie with a tie of the other value beside it
# The ties stand in the south strip over the register port's read data pins, where the read logic lies.
set pin_x 0
set pin_y 0
set pins 0
foreach term [$block getBTerms] {
    if {[string match "ahb_rdata*" [$term getName]]} {
        set box [$term getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
    }
}
if {!$pins} {
    error "spares: no ahb_rdata pins to place the revision ties by"
}
set revision_x [expr {$pin_x / $pins}]
set revision_y [expr {max($pin_y / $pins, [$core yMin] + 4 * $row_height)}]
set revision_ties 0
for {set bit 0} {$bit < 4} {incr bit} {
    set tie ""
    foreach inst [$block getInsts] {
        if {[regexp {^u_metal_revision\.g_bit\\?\[([0-9])\\?\]\..*u_tie$} [$inst getName] -> found] && $found == $bit} {
            set tie $inst
        }
    }
    if {$tie eq ""} {
        error "spares: no tie cell for metal revision bit $bit"
    }
    set other [expr {[string match TIEHI* [[$tie getMaster] getName]] ? $spare_tie_low : $spare_tie_high}]
    set x [expr {$revision_x + ($bit - 2) * 4 * [[$tie getMaster] getWidth]}]
    lassign [place_fixed $tie $x $revision_y] tx ty
    $tie setDoNotTouch 1
    set partner [odb::dbInst_create $block [$db findMaster $other] spare_revision_$bit]
    place_fixed $partner [expr {$tx + [[$tie getMaster] getWidth]}] [expr {$ty + $row_height / 2}]
    $partner setDoNotTouch 1
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$partner getMaster] getWidth]] * [ord::dbu_to_microns [[$partner getMaster] getHeight]]}]
    incr spare_count
    incr revision_ties
    puts [format "spares: metal revision bit %d on %s at %.3f %.3f, %s beside it" $bit [[$tie getMaster] getName] \
        [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] [[$partner getMaster] getName]]
}

# Join the new cells to the grid and report the totals
global_connect
set cell_area [odb::dbDoubleProperty_find $block netlist_cell_area]
set cell_area [$cell_area getValue]
puts [format "spares: %d spare cells and %d hold ties, %.1f um2, %.2f%% of the netlist's standard-cell area" \
    $spare_count $hold_count $spare_area [expr {100 * $spare_area / $cell_area}]]
