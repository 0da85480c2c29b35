# Supply feed points under the bumps
source flow/settings.tcl
source flow/bumps.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set map [read_bump_map $::env(BUMP_MAP)]
set half [expr {[dict get $map pad] / 2.0}]

# Collect the centre lines of a net's straps on one layer
proc strap_centres {net layer} {
    set centres {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set x0 [ord::dbu_to_microns [$box xMin]]
            set y0 [ord::dbu_to_microns [$box yMin]]
            set x1 [ord::dbu_to_microns [$box xMax]]
            set y1 [ord::dbu_to_microns [$box yMax]]
            lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
        }
    }
    return $centres
}

# Take every crossing of the bump's own M9 and M8 straps under its pad
set points {VDD {} VSS {}}
dict for {name site} [dict get $map bumps] {
    lassign $site net x y
    set supply [$block findNet $net]
    set count 0
    foreach column [strap_centres $supply M9] {
        lassign $column cx - - y0 - y1
        if {abs($cx - $x) > $half} {
            continue
        }
        foreach row [strap_centres $supply M8] {
            lassign $row - cy x0 - x1 -
            if {abs($cy - $y) > $half || $cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
                continue
            }
            dict lappend points $net [format {["M9", %.3f, %.3f]} $cx $cy]
            incr count
        }
    }
    if {$count == 0} {
        error "bump_sources: bump $name ($net at $x $y) sits on no strap of its net"
    }
    puts "bump_sources: $name $net at $x $y, $count points"
}

set channel [open $::env(SOURCES_FILE) w]
puts $channel "# Feed points of each rail under its bumps, written by flow/bump_sources.tcl from the bump map and the grid"
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $channel
puts "bump_sources: wrote $::env(SOURCES_FILE)"
