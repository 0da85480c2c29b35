# Macro placement by the data flow
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the one macro whose instance name matches a pattern
proc unit_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Find a unit's standard cell area by instance name
proc unit_area {prefix} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $prefix* [$inst getName]]} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Macro sizes
set tall_width 16.72
set tall_height 42.0
set short_height 21.6
set queue_width 8.36
set queue_height 33.6
set row_pitch [expr {$tall_height + $macro_gap}]
set column_height [expr {4 * $tall_height + 3 * $macro_gap}]

# Size the west strip and the two channels from the logic that they hold
# Each is the wider of the area of its logic at the local density and of the shortest row that
# takes a tap between the halos.
set channel_least [expr {$shortest_row + 2 * $macro_halo}]
set core_rows [expr {$core_top - $core_bottom}]
set west_logic [expr {$queue_width + $macro_halo + ([unit_area u_frontend.] + [unit_area u_queue.]) / ($core_rows * $local_density)}]
set west_width [expr {max($west_logic, $queue_width + $channel_least)}]
set lookup_channel [expr {max([unit_area u_lookup.] / ($column_height * $local_density), $channel_least)}]
set walk_channel [expr {max(([unit_area u_gpsc.] + [unit_area u_ntlb.]) / ($column_height * $local_density), $channel_least)}]
puts "macros: west strip [format %.2f $west_width] um, lookup channel [format %.2f $lookup_channel] um, walk-cache channel [format %.2f $walk_channel] um"

# Span queue on the west edge, between the front end and the output stage
# Both macros face east, away from the core edge that their pins would otherwise meet.
set middle [expr {($core_bottom + $core_top) / 2}]
place_macro -macro_name [unit_macro u_queue.*u_low.*] -location [list $core_left [expr {$middle - $queue_height - $macro_gap}]] -orientation MY
place_macro -macro_name [unit_macro u_queue.*u_high.*] -location [list $core_left $middle] -orientation MY

# Translation cache east of the west strip, tags west and data east of the lookup channel
# The west column is mirrored so that both columns face the channel, with way 0 at the south edge.
set tag_column [expr {$core_left + $west_width}]
set data_column [expr {$tag_column + $tall_width + $lookup_channel}]
foreach way {0 1 2 3} {
    set y [expr {$core_bottom + $way * $row_pitch}]
    place_macro -macro_name [unit_macro u_lookup.*u_tag$way.*] -location [list $tag_column $y] -orientation MY
    place_macro -macro_name [unit_macro u_lookup.*u_data$way.*] -location [list $data_column $y] -orientation R0
}

# Walk caches against the east edge, guest structure cache inside and nested TLB outside
# The inner column is mirrored so that both columns face the channel with their arbiters.
set outer_column [expr {$core_right - $tall_width}]
set inner_column [expr {$outer_column - $walk_channel - $tall_width}]
foreach macro {u_tag0 u_data0 u_tag1 u_data1} row {0 1 2 3} {
    set y [expr {$core_bottom + $row * $row_pitch}]
    place_macro -macro_name [unit_macro u_gpsc.*$macro.*] -location [list $inner_column $y] -orientation MY
    place_macro -macro_name [unit_macro u_ntlb.*$macro.*] -location [list $outer_column $y] -orientation R0
}

# Host paging-structure cache in the north-east corner
# Above the walk-cache columns, facing their channel, where the core is tall enough; else stacked
# against the north edge, flush with the west face of the guest cache column, pins to the walkers.
set hpsc_top [expr {$core_top - $short_height}]
if {$hpsc_top >= $core_bottom + $column_height + $macro_halo} {
    set hpsc_above 1
    place_macro -macro_name [unit_macro u_hpsc.*u_tag.*] -location [list $inner_column $hpsc_top] -orientation MY
    place_macro -macro_name [unit_macro u_hpsc.*u_data.*] -location [list $outer_column $hpsc_top] -orientation R0
    set hpsc_west $inner_column
} else {
    set hpsc_above 0
    set hpsc_west [expr {$inner_column - $tall_width}]
    place_macro -macro_name [unit_macro u_hpsc.*u_tag.*] -location [list $hpsc_west $hpsc_top] -orientation R0
    place_macro -macro_name [unit_macro u_hpsc.*u_data.*] -location [list $hpsc_west [expr {$hpsc_top - $short_height}]] -orientation R0
    puts "macros: core [format %.2f $core_rows] um tall, host cache stacked west of the walk caches"
}

# Fix every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
