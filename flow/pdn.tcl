# Power grid from the bump sites
source flow/bumps.tcl

# Bump sites
# The committed map must be the one that this die gives; the stage writes that map beside its
# database, so that a changed outline shows as a difference here.
write_bump_map $die_width $die_height $bump_pitch $bump_pad $out/bumps.map
set bump_map $::env(BUMP_MAP)
if {[file normalize $bump_map] ne [file normalize $out/bumps.map]} {
    set committed [open $bump_map r]
    set written [open $out/bumps.map r]
    set same [expr {[read $committed] eq [read $written]}]
    close $committed
    close $written
    if {!$same} {
        error "pdn: $bump_map does not match this die ($out/bumps.map); write it anew with make bumps"
    }
}
set bumps [dict get [read_bump_map $bump_map] bumps]
set bump_xs [lsort -real -unique [lmap {name site} $bumps {lindex $site 1}]]
set bump_ys [lsort -real -unique [lmap {name site} $bumps {lindex $site 2}]]
puts "pdn: [dict size $bumps] bumps in [llength $bump_xs] columns and [llength $bump_ys] rows"

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset a strap pair so that its VDD and VSS straps straddle the given line
# pdngen counts the offset to the first strap's centre from the core's lower left corner.
proc strap_offset {line origin pitch} {
    set first [expr {$line - $pitch / 4 - $origin}]
    return [expr {$first - floor($first / $pitch) * $pitch}]
}

# Core grid
# M1 rails along the rows, straps on M5 to M7, and meshes on M8 and M9 whose VDD and VSS straps
# straddle every bump column and row, so that each pad sits on straps of both nets.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
# Double the rails on M2, so that every via up from a rail lands on a continuous M2 line. A via stack
# straight from M1 to M5 has only a small M2 pad, whose V1 breaks the corner spacing rule V1.S.3
# against the cells' own V1 pin vias.
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap [list $strap_m5 $strap_m6 $strap_m7] {
    lassign $strap layer width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}] -starts_with POWER
}
lassign $mesh_m8 layer width pitch
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset [strap_offset [lindex $bump_ys 0] $core_bottom $pitch] -starts_with POWER
lassign $mesh_m9 layer width pitch
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] \
    -offset [strap_offset [lindex $bump_xs 0] $core_left $pitch] -starts_with POWER

# Vias, with cut pitches that keep the V6 to V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# Each macro draws its 3 mW through supply pins on M4, so dense M5 straps cross every pin extent
# with at least two straps of each net, and M6 and M7 straps above them reach the core's M8 mesh.
# The grid has no halo: with one, the grids of two stacked macros cut each other's straps short of
# the outermost supply pins, and the core straps would stop short of the rails beside a macro.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo {0 0 0 0} -starts_with POWER
foreach strap [list $macro_strap_m5 $macro_strap_m6 $macro_strap_m7] {
    lassign $strap layer width pitch
    add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}] -starts_with POWER
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

# Remove via arrays that lie inside a larger array of the same cut layer and net
# Where a core strap ends beside a macro grid, the generator puts short V6 arrays on top of the
# full one at the same crossing, and their cuts stand 8 nm from its own.
proc remove_nested_vias {} {
    set nested {}
    foreach name {VDD VSS} {
        set buckets {}
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set key [list [[$via getBottomLayer] getName] [$box xMin] [$box xMax]]
                dict lappend buckets $key [list [$box yMin] [expr {[$box yMin] - [$box yMax]}] [$box yMax] $box]
            }
        }

        # Sort each column of arrays from the bottom, the taller first, and look back for a container
        dict for {key entries} $buckets {
            set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
            for {set i 1} {$i < [llength $entries]} {incr i} {
                lassign [lindex $entries $i] bottom - top box
                for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
                    lassign [lindex $entries $j] other_bottom - other_top
                    if {$other_top >= $top && ($other_top - $other_bottom) > ($top - $bottom)} {
                        lappend nested $box
                        break
                    }
                    if {$bottom - $other_bottom > 8000} {
                        break
                    }
                }
            }
        }
    }
    foreach box $nested {
        odb::dbSBox_destroy $box
    }
    puts "pdn: removed [llength $nested] via arrays nested in larger ones"
}
remove_nested_vias
