# Scan flops and chains

# Name the clock port that reaches a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
                set next $pin
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Say whether a flop belongs to a unit that stays out of the chains
# The reset synchronizers and the TAP are left out; so are every tck flop and every flop with an
# asynchronous reset, which have no scan twin.
proc scan_excluded {name} {
    foreach pattern {u_tap.* *reset_sync.*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Swap plain flops for scan flops, keeping name, drive and threshold flavour
# Synthesis maps every register to a flop with an inverted output, whose SDFH twin has the same
# polarity, so the swap changes no logic.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {[scan_excluded [$inst getName]] || $clock ni {clk hclk}} {
            incr kept
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        $inst rename ${name}__plain
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        incr swapped
    }

    # Join the new flops' supply pins to the grid
    global_connect
    puts "scan: $swapped flops swapped to scan flops, $kept left out"
}

# Order units of flops along a path that climbs the west half of a slab and returns down its east
# half, so that each chain starts and ends at the south edge beside its ports
proc scan_order {units} {
    set up {}
    set down {}
    set xs [lmap unit $units {lindex [[lindex $unit 0] getLocation] 0}]
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {$y / 10000}]
        if {$x < $middle} {
            lappend up [list $band [expr {$band % 2 ? -$x : $x}] $unit]
        } else {
            lappend down [list $band [expr {$band % 2 ? $x : -$x}] $unit]
        }
    }
    set up [lsort -integer -increasing -index 0 [lsort -integer -index 1 $up]]
    set down [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]]
    set ordered {}
    foreach entry [concat $up $down] {
        lappend ordered {*}[lindex $entry 2]
    }
    return $ordered
}

# Name the one flop whose data pin a flop's output alone feeds, through inverters and buffers
# Scan inputs among the loads do not count, so the answer is the same before and after stitching.
proc single_follower {flop} {
    set ends {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {[llength $nets] && $depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} {
                return ""
            }
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} {
                    continue
                }
                set inst [$pin getInst]
                if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend ends $pin
                }
            }
        }
        set nets $next
    }
    if {[llength $ends] != 1 || [llength $nets]} {
        return ""
    }
    set pin [lindex $ends 0]
    set inst [$pin getInst]
    if {[[$pin getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
        return $inst
    }
    return ""
}

# Group flops into units that a chain keeps together: a flop whose output alone feeds another
# scan flop is followed by it, so that no chain leaves a synchronizer's first stage for a third flop
proc scan_units {flops} {
    set member {}
    foreach flop $flops {
        dict set member $flop 1
    }
    set next {}
    set followers {}
    foreach flop $flops {
        set follower [single_follower $flop]
        if {$follower ne "" && $follower ne $flop && [dict exists $member $follower] && ![dict exists $followers $follower]} {
            dict set next $flop $follower
            dict set followers $follower 1
        }
    }
    set units {}
    set taken {}
    foreach flop $flops {
        if {[dict exists $followers $flop] || [dict exists $taken $flop]} {
            continue
        }
        set unit {}
        while {$flop ne "" && ![dict exists $taken $flop]} {
            lappend unit $flop
            dict set taken $flop 1
            set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
        }
        lappend units $unit
    }

    # Flops that only follow others in a loop start a unit of their own
    foreach flop $flops {
        if {![dict exists $taken $flop]} {
            lappend units [list $flop]
            dict set taken $flop 1
        }
    }
    return $units
}

# Stitch one chain from its scan input through its flops to its scan output
# The output keeps the port buffer that synthesis put behind the constant, now fed by the chain.
proc scan_stitch_chain {index flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set driver ""
    foreach pin [[$output getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
        [$driver findITerm A] connect $previous
    } else {
        $output connect $previous
    }
}

# Stitch every chain by location
# The clk flops are cut into slabs from west to east, one chain to a slab, each with its share of
# the flops; a unit is never split between two chains. Spare flops stay out of every chain.
proc scan_stitch {} {
    global scan_chains_clk scan_chain_hclk
    set block [ord::get_db_block]
    set clk_flops {}
    set hclk_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        switch [clock_source [$inst findITerm CLK]] {
            clk { lappend clk_flops $inst }
            hclk { lappend hclk_flops $inst }
            default { error "scan: [$inst getName] is a scan flop outside clk and hclk" }
        }
    }
    set units [lmap unit [scan_units $clk_flops] {list [lindex [[lindex $unit 0] getLocation] 0] $unit}]
    set units [lmap entry [lsort -integer -index 0 $units] {lindex $entry 1}]
    set total [llength $clk_flops]
    set chain 0
    set count 0
    set slab {}
    foreach unit $units {
        lappend slab $unit
        incr count [llength $unit]
        if {$count >= ($chain + 1) * $total / $scan_chains_clk && $chain < $scan_chains_clk - 1} {
            set flops [scan_order $slab]
            scan_stitch_chain $chain $flops
            puts "scan: chain $chain on clk with [llength $flops] flops"
            incr chain
            set slab {}
        }
    }
    set flops [scan_order $slab]
    scan_stitch_chain $chain $flops
    puts "scan: chain $chain on clk with [llength $flops] flops"
    set flops [scan_order [scan_units $hclk_flops]]
    scan_stitch_chain $scan_chain_hclk $flops
    puts "scan: chain $scan_chain_hclk on hclk with [llength $flops] flops"
}
