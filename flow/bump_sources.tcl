# Supply feed points under the bumps
source flow/settings.tcl
source flow/bumps.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set map [read_bump_map $::env(BUMP_MAP)]

# Take every crossing of each bump's own M9 and M8 straps under its pad
set points [bump_feed_points $block $map]

set channel [open $::env(SOURCES_FILE) w]
puts $channel "# Feed points of each rail under its bumps, written by flow/bump_sources.tcl from the bump map and the grid"
puts $channel "\[power\]"
foreach net {VDD VSS} {
    set entries [lmap point [dict get $points $net] {format {["M9", %.3f, %.3f]} {*}[lrange $point 1 2]}]
    puts $channel "sources.$net = \[[join $entries {, }]\]"
}
close $channel
puts "bump_sources: wrote $::env(SOURCES_FILE)"
