# Pins by side

# Find ports by name patterns
proc port_names {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                lappend found [$term getName]
                break
            }
        }
    }
    if {![llength $found]} {
        error "pins: no port matches $patterns"
    }
    return $found
}

# Edges in die coordinates
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set queue_bottom [expr {$middle - $queue_height - $macro_gap - $macro_halo}]
set queue_top [expr {$middle + $queue_height + $macro_halo}]

# Core clock and reset at the centre of the west edge
# They cross above the queue macros on M6, which the macros leave free.
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M6 -location [list 0 [expr {$middle + 1.08}]] -force_to_die_boundary

# Descriptor port south and span port north of the queue macros
set_io_pin_constraint -pin_names [port_names {desc_*}] -region left:$core_bottom-$queue_bottom
set_io_pin_constraint -pin_names [port_names {span_*}] -region left:$queue_top-$core_top

# AXI read master along the north edge, from the translation cache to the host cache
# Where the host cache stands west of the walk caches, the pins also take the edge above those
# columns. The read data bits are ordered by entry bit, so that the eight bits from which the
# north band selects one entry bit stand side by side.
set axi_east [expr {$hpsc_above ? $hpsc_west : $core_right}]
set_io_pin_constraint -pin_names [port_names {axi_*}] -region top:$tag_column-$axi_east
set read_data {}
for {set bit 0} {$bit < 64} {incr bit} {
    for {set entry 0} {$entry < 8} {incr entry} {
        lappend read_data "axi_rdata\[[expr {64 * $entry + $bit}]\]"
    }
}
set_io_pin_constraint -pin_names $read_data -group -order

# Register port, interrupt, test access and scan along the south edge between the macro columns
set south_ports [port_names {hclk hresetn ahb_* fault_irq tck tms tdi tdo trst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$data_column + $tall_width}]-$inner_column

set excluded {}
if {!$hpsc_above} {
    set excluded [list -exclude top:$hpsc_west-$inner_column]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks {*}$excluded
