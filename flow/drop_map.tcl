# Map of the worst drop of a rail

# Take the solver's voltage file, the net, the supply in volts and the tile side in um
lassign $argv voltages net supply tile

# Read the solver's voltage at every pin and keep the worst drop of each tile and of each instance
set channel [open $voltages r]
gets $channel
set tiles {}
set instances {}
set columns 0
set rows 0
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        error "drop_map: unread line in $voltages: $line"
    }
    lassign $fields inst - - x y volts
    set drop [expr {1000.0 * ($net eq "VDD" ? $supply - $volts : $volts)}]
    set column [expr {int($x / $tile)}]
    set row [expr {int($y / $tile)}]
    set columns [expr {max($columns, $column + 1)}]
    set rows [expr {max($rows, $row + 1)}]
    if {![dict exists $tiles $column,$row] || [dict get $tiles $column,$row] < $drop} {
        dict set tiles $column,$row $drop
    }
    if {![dict exists $instances $inst] || [lindex [dict get $instances $inst] 0] < $drop} {
        dict set instances $inst [list $drop $x $y]
    }
}
close $channel
if {![dict size $tiles]} {
    error "drop_map: no pin voltages in $voltages"
}

# Print the tiles with north up
puts [format "drop_map: worst drop of %s in mV on tiles of %.0f um, north up" $net $tile]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%5.0f |" [expr {$row * $tile}]]
    for {set column 0} {$column < $columns} {incr column} {
        if {[dict exists $tiles $column,$row]} {
            append line [format " %5.1f" [dict get $tiles $column,$row]]
        } else {
            append line "     -"
        }
    }
    puts $line
}
set line "      +"
for {set column 0} {$column < $columns} {incr column} {
    append line [format " %5.0f" [expr {$column * $tile}]]
}
puts $line

# Print the instances with the worst drop
set worst [lsort -real -decreasing -index 1 [lmap {name entry} $instances {list $name {*}$entry}]]
foreach entry [lrange $worst 0 4] {
    lassign $entry name drop x y
    puts [format "drop_map: %6.2f mV at %s (%.1f, %.1f um)" $drop $name $x $y]
}
