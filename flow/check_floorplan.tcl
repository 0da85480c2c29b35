# Floorplan and scan targets on a placed design
source flow/settings.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
    source $::env(SETTINGS_OVERRIDE)
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set passed 0
set failed 0

# Report one check
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check $name: pass ($detail)"
    } else {
        incr failed
        puts "check $name: FAIL ($detail)"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Read the lower and upper bound of one goal figure from a limits file
proc goal_range {file figure} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set tables {}
    set table {}
    foreach line $lines {
        if {[regexp {^\s*\[} $line]} {
            lappend tables $table
            set table [dict create header [string trim $line]]
        } elseif {[regexp {^\s*(\w+)\s*=\s*"?([^"#]*?)"?\s*(#.*)?$} $line -> key value]} {
            dict set table $key $value
        }
    }
    lappend tables $table
    foreach table $tables {
        if {[dict exists $table header] && [dict get $table header] eq {[[goal]]} &&
            [dict exists $table figure] && [dict get $table figure] eq $figure} {
            if {![dict exists $table min] || ![dict exists $table max] ||
                ![string is double -strict [dict get $table min]] || ![string is double -strict [dict get $table max]]} {
                error "goal $figure in $file has no numeric min and max"
            }
            return [list [dict get $table min] [dict get $table max]]
        }
    }
    error "no goal $figure in $file"
}

# Gather instances
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macros {}
set cells {}
set taps {}
set core_cell_area 0.0
set flavour_counts {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Leave out fill, so that a filled final layout is judged by its placement
    if {[$master getName] in $filler_masters} {
        incr fill
        continue
    }
    set box [$inst getBBox]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE" || [string match TAPCELL* [$master getName]]} {
        lappend taps $inst
        set core_cell_area [expr {$core_cell_area + $area}]
    } else {
        lappend cells $inst
        set core_cell_area [expr {$core_cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavour_counts $flavour
        }
    }
}
set macro_area 0.0
foreach macro $macros {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]

# Outline and utilization
# At the frozen walker count the core is the fixed square of the settings and the die lies within
# the limits' goal. Another walker count sizes its core from its netlist at the starting
# utilization of the settings, and the goal does not apply to it.
set die [$block getDieArea]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set outline [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
set margins_kept [expr {abs($die_width - $core_width - 2 * $core_margin) < 1e-3 && abs($die_height - $core_height - 2 * $core_margin) < 1e-3}]
set netlist_cell_area [odb::dbDoubleProperty_find $block netlist_cell_area]
set netlist_macro_area [odb::dbDoubleProperty_find $block netlist_macro_area]
if {$netlist_cell_area eq "NULL" || $netlist_macro_area eq "NULL"} {
    set start_utilization ""
} else {
    set netlist_area [expr {[$netlist_cell_area getValue] + [$netlist_macro_area getValue]}]
    set start_utilization [expr {$netlist_area / ($core_width * $core_height)}]
}
set walkers $::env(WALKERS)
if {$walkers == $outline_walkers} {
    set fixed [expr {abs($core_width - $core_side) < 1e-3 && abs($core_height - $core_side) < 1e-3 && $margins_kept}]
    verdict outline_fixed $fixed "$outline, settings fix the core at [format %.2f $core_side] um with a [format %.2f $core_margin] um margin"
    set settings_die_area [expr {($core_side + 2 * $core_margin) ** 2}]
    set die_area [expr {$die_width * $die_height}]
    if {[catch {goal_range $::env(LIMITS_FILE) die_area_um2} goal]} {
        verdict outline_goal 0 $goal
    } else {
        lassign $goal least most
        set in_goal [expr {$die_area >= $least && $die_area <= $most && $settings_die_area >= $least && $settings_die_area <= $most}]
        verdict outline_goal $in_goal [format "die %.0f um2, settings give %.0f um2, goal %s to %s um2" $die_area $settings_die_area $least $most]
    }
} else {
    set sized [expr {$start_utilization ne "" && $start_utilization <= $core_utilization + 1e-6 && $margins_kept}]
    verdict outline_sized $sized "$outline, sized from the netlist at $walkers walkers"
    puts "check outline_goal: not checked (the goal holds for the frozen $outline_walkers walkers, this build has $walkers)"
}
if {$start_utilization eq ""} {
    verdict start_utilization 0 "the layout records no netlist area"
} else {
    verdict start_utilization [expr {$start_utilization <= 0.75}] \
        [format "%.1f%% of netlist cells %.0f um2 and macros %.0f um2" [expr {100 * $start_utilization}] \
            [$netlist_cell_area getValue] [$netlist_macro_area getValue]]
}
set utilization [expr {($core_cell_area + $macro_area) / ($core_width * $core_height)}]
set placed_least [expr {$start_utilization eq "" ? $core_utilization : $start_utilization}]
verdict placed_utilization [expr {$utilization >= $placed_least - 0.01 && $utilization <= 0.75}] \
    "[format %.1f [expr {100 * $utilization}]]% of [format %.1f $core_width] x [format %.1f $core_height] um"
set aspect [expr {$core_height / $core_width}]
verdict near_square [expr {$aspect >= 0.9 && $aspect <= 1.15}] "height over width [format %.3f $aspect]"

# Macros: count, place, orientation and the side their pins face
# Pins sit on the macro's west edge in R0 and on its east edge when mirrored (MY). The host cache
# faces the walk-cache channel above the columns, and the walkers when it is stacked beside them.
set expected_orientation {
    u_queue.* MY
    u_lookup.*u_tag* MY u_lookup.*u_data* R0
    u_gpsc.* MY u_ntlb.* R0
}
set guest_column_west [lindex $core_box 2]
foreach macro $macros {
    if {[string match u_gpsc.* [$macro getName]]} {
        set guest_column_west [expr {min($guest_column_west, [[$macro getBBox] xMin])}]
    }
}
foreach macro $macros {
    if {[string match u_hpsc.*u_tag* [$macro getName]]} {
        set above [expr {[[$macro getBBox] xMin] >= $guest_column_west}]
    }
}
if {$above} {
    lappend expected_orientation u_hpsc.*u_tag.* MY u_hpsc.*u_data.* R0
} else {
    lappend expected_orientation u_hpsc.* R0
}
verdict macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros"
set least_room [ord::microns_to_dbu [expr {$shortest_row + 2 * $macro_halo}]]
set outside {}
set wrong {}
set facing {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] ||
        [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
        lappend outside $name
    }
    set orientation [$macro getOrient]
    set want ""
    foreach {pattern orient} $expected_orientation {
        if {[string match $pattern $name]} {
            set want $orient
            break
        }
    }
    if {$orientation ne $want} {
        lappend wrong "$name $orientation"
    }

    # Measure the free room in front of the pin edge, to the core edge or the next macro
    set east [expr {$orientation eq "MY"}]
    set pin_edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set room [expr {$east ? [lindex $core_box 2] - $pin_edge : $pin_edge - [lindex $core_box 0]}]
    foreach other $macros {
        set b [$other getBBox]
        if {$other eq $macro || [$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax]} {
            continue
        }
        if {$east && [$b xMin] >= $pin_edge} {
            set room [expr {min($room, [$b xMin] - $pin_edge)}]
        } elseif {!$east && [$b xMax] <= $pin_edge} {
            set room [expr {min($room, $pin_edge - [$b xMax])}]
        }
    }
    if {$room < $least_room} {
        lappend facing "$name [format %.2f [microns $room]] um"
    }
}
verdict macros_inside_core [expr {![llength $outside]}] "outside: [join $outside]"
verdict macro_orientation [expr {![llength $wrong]}] "wrong: [join $wrong]"
verdict macro_pins_face_room [expr {![llength $facing]}] "pin edges with under [microns $least_room] um free: [join $facing {, }]"
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        }
    }
}
verdict macro_overlap [expr {![llength $overlaps]}] "overlapping: [join $overlaps]"

# Keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
set example ""
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax]} {
            incr intruders
            set example "[$cell getName] at [$macro getName]"
        }
    }
}
verdict macro_keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"

# Taps: every row piece holds a tap, so no row beside a macro is too short for one
set rows_without 0
set taps_by_row {}
foreach tap $taps {
    lassign [$tap getLocation] x y
    dict lappend taps_by_row $y $x
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr rows_without
    }
}
verdict rows_with_taps [expr {$rows_without == 0}] "[llength [$block getRows]] rows, $rows_without without a tap"

# Placement: every cell placed
set unplaced 0
foreach cell $cells {
    if {![$cell isPlaced]} {
        incr unplaced
    }
}
verdict cells_placed [expr {$unplaced == 0}] "[llength $cells] cells, $unplaced unplaced"

# Pin sides
set sides {
    left {desc_* span_* clk rst_n}
    top {axi_*}
    bottom {ahb_* hclk hresetn fault_irq tck tms tdi tdo trst_n scan_* test_mode}
}
set misplaced {}
set unknown {}
set pin_layers {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set side ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        if {[$term getSigType] ni {POWER GROUND}} {
            lappend unknown $name
        }
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    dict incr pin_layers [[$box getTechLayer] getName]
    set at [switch $side {
        left { expr {[$box xMin] == [$die xMin]} }
        top { expr {[$box yMax] == [$die yMax]} }
        bottom { expr {[$box yMin] == [$die yMin]} }
    }]
    if {!$at} {
        lappend misplaced "$name not on $side"
    }
}
verdict pin_sides [expr {![llength $misplaced] && ![llength $unknown]}] \
    "[llength [$block getBTerms]] ports; misplaced: [lrange $misplaced 0 5]; without a side: [lrange $unknown 0 5]"

# Routing layers: signal pins below M8, and M8 and M9 for supply alone
set high_pins [expr {([dict exists $pin_layers M8] ? [dict get $pin_layers M8] : 0) + ([dict exists $pin_layers M9] ? [dict get $pin_layers M9] : 0)}]
verdict signal_layers [expr {$signal_layers eq "M2-M7" && $high_pins == 0}] "settings $signal_layers, pins by layer: $pin_layers"
set supply_on {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                dict set supply_on [$net getName] 1
            }
        }
    }
}
verdict supply_layers [expr {[lsort [dict keys $supply_on]] eq {VDD VSS} && $supply_layers eq {M8 M9}}] \
    "nets on [join $supply_layers]: [dict keys $supply_on]"

# Supply grid: every shape of each net connected, and each macro's supply pins crossed by at
# least two M5 straps of each net, with M6 straps above them
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -dont_require_terminals} result] && $result == 1}]
    verdict grid_$net $connected "check_power_grid: $result"
}
set straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M6}} {
                dict lappend straps $net,[[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set thin {}
set fewest_m5 1000
set fewest_m6 1000
foreach macro $macros {
    set box [$macro getBBox]
    foreach net {VDD VSS} {
        set across 0
        foreach strap [dict get $straps $net,M5] {
            lassign $strap x0 y0 x1 y1
            set overlap [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && 2 * $overlap >= [$box yMax] - [$box yMin]} {
                incr across
            }
        }
        set above 0
        foreach strap [dict get $straps $net,M6] {
            lassign $strap x0 y0 x1 y1
            set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            if {$y0 >= [$box yMin] && $y1 <= [$box yMax] && 2 * $overlap >= [$box xMax] - [$box xMin]} {
                incr above
            }
        }
        set fewest_m5 [expr {min($fewest_m5, $across)}]
        set fewest_m6 [expr {min($fewest_m6, $above)}]
        if {$across < 2 || $above < 2} {
            lappend thin "[$macro getName] $net: $across on M5, $above on M6"
        }
    }
}
verdict macro_straps [expr {![llength $thin]}] \
    "fewest straps of a net over a macro: $fewest_m5 on M5, $fewest_m6 on M6; short: [join $thin {, }]"

# Threshold flavours: SLVT at most a quarter of the cells
set logic 0
foreach count [dict values $flavour_counts] {
    incr logic $count
}
set slvt [expr {[dict exists $flavour_counts SL] ? 100.0 * [dict get $flavour_counts SL] / $logic : 0.0}]
verdict slvt_share [expr {$slvt <= 25.0}] "[format %.1f $slvt]% of $logic cells"

# Scan chains: trace each from its input to its output, through buffers that repair added
# Count a cell's signal pins; buffers and inverters have two
proc signal_pins {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

# Collect the scan inputs and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 32} {incr depth} {
        set next {}
        foreach net $nets {
            foreach port [$net getBTerms] {
                lappend found [list port [$port getName]]
            }
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[signal_pins [$inst getMaster]] == 2} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set chains {}
set chained {}
set chain_next {}
source flow/scan.tcl
for {set chain 0} {$chain < 8} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set clocks {}
    set ends 0
    set previous ""
    while {$net ne "NULL" && $length < 100000} {
        set next "NULL"
        foreach load [scan_loads $net] {
            lassign $load kind what
            if {$kind eq "flop" && $next eq "NULL"} {
                dict set chained [$what getName] $chain
                dict set clocks [clock_source [$what findITerm CLK]] 1
                if {$previous ne ""} {
                    dict set chain_next $previous $what
                }
                set previous $what
                set next [[$what findITerm QN] getNet]
                incr length
            } elseif {$kind eq "port" && $what eq "scan_out\[$chain\]"} {
                set ends 1
            }
        }
        set net $next
    }
    dict set chains $chain [list $length [dict keys $clocks] $ends]
}
set bad_chains {}
set clk_lengths {}
dict for {chain info} $chains {
    lassign $info length clocks ends
    set want [expr {$chain == $scan_chain_hclk ? "hclk" : "clk"}]
    if {!$ends || $clocks ne $want || $length == 0} {
        lappend bad_chains "$chain: $length flops on {$clocks}, reaches scan_out: $ends"
    }
    if {$chain != $scan_chain_hclk} {
        lappend clk_lengths $length
    }
}
verdict scan_chains [expr {![llength $bad_chains]}] "lengths [lmap {c i} $chains {lindex $i 0}]; [join $bad_chains {; }]"
# Balance within a hundredth of a chain, since units of flops that follow each other stay whole
set lengths [join $clk_lengths ,]
set spread [expr "max($lengths) - min($lengths)"]
set tolerance [expr "max(1, (max($lengths) + min($lengths)) / 200)"]
verdict scan_balance [expr {$spread <= $tolerance}] "clk chains differ by $spread flops, at most $tolerance"

# A flop whose output alone feeds another scan flop of its clock, such as a synchronizer's first
# stage, leads straight to it on its chain
set strays {}
dict for {name chain} $chained {
    set flop [$block findInst $name]
    set follower [single_follower $flop]
    if {$follower eq "" || ![dict exists $chained [$follower getName]] ||
        [clock_source [$follower findITerm CLK]] ne [clock_source [$flop findITerm CLK]]} {
        continue
    }
    if {![dict exists $chain_next $flop] || [dict get $chain_next $flop] ne $follower} {
        lappend strays $name
    }
}
verdict scan_followers [expr {![llength $strays]}] "[llength $strays] flops not followed by the flop they feed: [lrange $strays 0 4]"

# Every flop of clk and hclk is a scan flop in a chain, but the reset synchronizers and the TAP,
# and no spare flop is in one
set plain {}
set loose {}
set spare_flops 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    set name [$cell getName]
    if {[string match spare_* $name]} {
        if {[string match SDFH* $master]} {
            incr spare_flops
            if {[dict exists $chained $name]} {
                lappend plain "$name spare in a chain"
            }
        }
        continue
    }
    if {[string match SDFH* $master]} {
        if {![dict exists $chained $name]} {
            lappend loose $name
        }
        if {[scan_excluded $name]} {
            lappend plain "$name scanned"
        }
    } elseif {[string match DFF* $master] && ![scan_excluded $name] &&
              [clock_source [$cell findITerm CLK]] in {clk hclk} && ![string match DFFASR* $master]} {
        lappend plain $name
    }
}
verdict scan_coverage [expr {![llength $plain] && ![llength $loose]}] \
    "[dict size $chained] flops in chains, $spare_flops spare flops out of them; plain: [lrange $plain 0 4]; outside chains: [lrange $loose 0 4]"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
