# Bump map writer and reader

# Write the package's bumps for a die
# The bumps sit on M9 at a fixed pitch, VDD and VSS alternating in a checkerboard. The array is
# centred on the die, and every pad lies inside it.
proc write_bump_map {die_width die_height pitch pad file} {
    set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
    set channel [open $file w]
    puts $channel "# Bump map of datolite_ptw, written by flow/bumps.tcl from the die outline; do not edit"
    puts $channel "# die [format %.3f $die_width] [format %.3f $die_height] pitch $pitch pad $pad"
    puts $channel "# name net x y"
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            set x [format %.3f [expr {$x0 + $column * $pitch}]]
            set y [format %.3f [expr {$y0 + $row * $pitch}]]
            puts $channel [format "B%d%d %s %s %s" $row $column $net $x $y]
        }
    }
    close $channel
}

# Read a map as a dict: die {w h}, pad, and bumps {name {net x y}}
proc read_bump_map {file} {
    set map [dict create bumps {}]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^# die (\S+) (\S+) pitch (\S+) pad (\S+)} $line -> width height pitch pad]} {
            dict set map die [list $width $height]
            dict set map pitch $pitch
            dict set map pad $pad
        } elseif {[regexp {^(B\d+)\s+(VDD|VSS)\s+(\S+)\s+(\S+)$} $line -> name net x y]} {
            dict set map bumps $name [list $net $x $y]
        } elseif {![string match #* $line] && [string trim $line] ne ""} {
            error "bumps: unread line in $file: $line"
        }
    }
    close $channel
    if {![dict exists $map die] || ![dict size [dict get $map bumps]]} {
        error "bumps: $file holds no die or no bumps"
    }
    return $map
}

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

# Find the feed points of each rail: every crossing of a bump's own M9 and M8 straps under its pad
# Returns a dict of net to a list of {bump x y} in um. A bump that sits on no strap of its net is
# an error.
proc bump_feed_points {block map} {
    set half [expr {[dict get $map pad] / 2.0}]
    set points {VDD {} VSS {}}
    dict for {name site} [dict get $map bumps] {
        lassign $site net x y
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            error "bumps: the layout has no net $net for bump $name"
        }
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
                dict lappend points $net [list $name $cx $cy]
                incr count
            }
        }
        if {$count == 0} {
            error "bumps: bump $name ($net at $x $y) sits on no strap of its net"
        }
        puts "bumps: $name $net at $x $y, $count feed points"
    }
    return $points
}

# Write a map from the command line: tclsh flow/bumps.tcl DIE_WIDTH DIE_HEIGHT PITCH PAD FILE
if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
    lassign $argv die_width die_height pitch pad file
    write_bump_map $die_width $die_height $pitch $pad $file
    puts "bumps: wrote $file"
}
