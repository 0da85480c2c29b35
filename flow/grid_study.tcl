# Power grid variant on a routed layout
source flow/settings.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)
set variant $::env(GRID_VARIANT)

# Read the variant's straps over the settings
source $variant
puts "grid_study: variant [file rootname [file tail $variant]] from $variant"

# Read the widths that the deck allows on each strap layer
# The technology LEF gives them as a width table property, which the database does not keep.
set technology_lef $platform/lef/asap7_tech_1x_201209.lef
set channel [open $technology_lef r]
set lef_text [read $channel]
close $channel
set width_tables {}
foreach layer {M5 M6 M7} {
    if {![regexp "LAYER $layer\\s.*?WIDTHTABLE (\[0-9. \]+);.*?END $layer\\s" $lef_text - widths]} {
        error "grid_study: no width table for $layer in $technology_lef"
    }
    dict set width_tables $layer $widths
}

# Check every strap against the deck and count the tracks it takes
# A strap pair takes, of each pitch, twice its width and the spacing that a wide wire needs from a
# minimum one, so its share is 2 (width + spacing) / pitch. Shifted tracks make the true count
# differ by a track or so each strap.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set illegal 0
foreach {grid strap} [list core $strap_m5 core $strap_m6 core $strap_m7 macro $macro_strap_m5 macro $macro_strap_m6 macro $macro_strap_m7] {
    lassign $strap layer width pitch
    set tech_layer [$tech findLayer $layer]
    set spacing [ord::dbu_to_microns [$tech_layer getSpacing [expr {round([ord::microns_to_dbu $width])}] 0]]
    set gap [expr {$pitch / 2 - $width}]
    set share [expr {200.0 * ($width + $spacing) / $pitch}]
    set allowed [dict get $width_tables $layer]
    set verdict legal
    if {[lsearch -real $allowed $width] < 0} {
        set verdict "illegal, the deck allows widths $allowed"
        incr illegal
    } elseif {$gap < $spacing - 1e-6} {
        set verdict [format "illegal, %.3f um between straps against %.3f um" $gap $spacing]
        incr illegal
    }
    puts [format "grid_study: %-5s %s straps %.3f um at %.2f um, spacing %.3f um, %.1f%% of the %s tracks, %s" \
        $grid $layer $width $pitch $spacing $share $layer $verdict]
}
if {$illegal} {
    error "grid_study: $illegal strap settings break the deck's width or spacing rules"
}

# Remove the layout's supply wires
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes 0
    foreach wire [$net getSWires] {
        incr boxes [llength [$wire getWires]]
        odb::dbSWire_destroy $wire
    }
    puts "grid_study: removed $boxes shapes of $name"
}

# Rebuild the grid with the variant's straps
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
source flow/pdn.tcl

# Count the rebuilt shapes by layer
foreach name {VDD VSS} {
    set counts {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                dict incr counts vias
            } else {
                dict incr counts [[$box getTechLayer] getName]
            }
        }
    }
    puts "grid_study: $name shapes [lsort -stride 2 -index 0 $counts]"
}

# Save the layout with the new grid
write_db $out/$::env(DESIGN_TOP).odb
puts "grid_study: wrote $out/$::env(DESIGN_TOP).odb"
