# Scan chains of a netlist

lassign $argv netlist_file plusargs_file used_file
if {$netlist_file eq "" || $plusargs_file eq ""} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST PLUSARGS_FILE ?USED_SPARES?"
    exit 2
}

# Read the spares that a metal-only change uses, from the lines "cell used NAME (MASTER)" of its list
set used_spares {}
if {$used_file ne ""} {
    set handle [open $used_file r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^cell used (spare_\S+) \((SDFH\S*)\)} $line -> name]} {
            lappend used_spares $name
        }
    }
    close $handle
    puts "scan chains: [llength $used_spares] spare flops in use by the change in $used_file: [join $used_spares {, }]"
}

# Read the netlist
# Each chain is followed from scan_in[i] through the scan inputs of its flops to scan_out[i].
set handle [open $netlist_file r]
set text [read $handle]
close $handle

# Drop the blank that ends an escaped name
proc net_name {word} {
    return [string trim $word]
}

set flops {}
set spare_flops {}
set drivers [dict create]
set loads [dict create]
set scan_in_width 0
set cells 0

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+\[(\d+):0\]\s+scan_in$} $statement -> top]} {
        set scan_in_width [expr {$top + 1}]
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(~?)\s*(\S+)$} $statement -> left inversion right]} {
        set id "assign:$left"
        dict set drivers $left [list $id Y]
        dict lappend loads $right [list $id A]
        dict set cell_master $id [expr {$inversion eq "~" ? "INV_ASSIGN" : "BUF_ASSIGN"}]
        dict set cell_out $id $left
        dict set assign_source $id $right
        continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$} $statement -> master name pins]} {
        continue
    }
    if {$master in {module input output wire}} {
        continue
    }
    incr cells
    dict set cell_master $name $master
    foreach {whole pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
        set net [net_name $net]
        if {$net eq "" || [string index $net 0] eq "\{"} {
            continue
        }
        dict set cell_pins $name $pin $net
        if {$pin in {Y QN GCLK H L}} {
            dict set drivers $net [list $name $pin]
        } else {
            dict lappend loads $net [list $name $pin]
        }
    }
    if {[string match SDFH* $master]} {
        if {[string match spare_* $name]} {
            lappend spare_flops $name
        } else {
            lappend flops $name
        }
    }
}
puts "scan chains: read $cells cells, [llength $flops] scan flops and [llength $spare_flops] spare flops, $scan_in_width chains"
if {$scan_in_width == 0 || [llength $flops] == 0} {
    puts stderr "scan chains: no scan port or no scan flop in $netlist_file"
    exit 1
}

# Tell whether a cell passes its input on unchanged or inverted
proc cell_kind {name} {
    global cell_master
    set master [dict get $cell_master $name]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return other
}

# Find where a net leads through buffers and inverters: scan inputs of flops and scan output ports
proc chain_ends {net} {
    global loads cell_pins cell_out
    set ends {}
    set frontier [list [list $net 0]]
    for {set depth 0} {[llength $frontier] && $depth < 32} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry current inverted
            if {[regexp {^scan_out\[(\d+)\]$} $current -> index]} {
                lappend ends [list port $index $inverted]
            }
            if {![dict exists $loads $current]} {
                continue
            }
            foreach load [dict get $loads $current] {
                lassign $load cell pin
                if {$pin eq "SI"} {
                    lappend ends [list flop $cell $inverted]
                    continue
                }
                set kind [cell_kind $cell]
                if {$kind eq "other" || $pin ne "A"} {
                    continue
                }
                if {[string match assign:* $cell]} {
                    set output [dict get $cell_out $cell]
                } else {
                    set output [dict get $cell_pins $cell Y]
                }
                lappend next [list $output [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        }
        set frontier $next
    }
    return $ends
}

# Name the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    global drivers cell_pins assign_source
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $drivers $net]} {
            return $net
        }
        lassign [dict get $drivers $net] cell pin
        if {[string match assign:* $cell]} {
            set net [dict get $assign_source $cell]
            continue
        }
        set pins [dict get $cell_pins $cell]
        if {[dict exists $pins CLK]} {
            set net [dict get $pins CLK]
        } elseif {[dict exists $pins A]} {
            set net [dict get $pins A]
        } else {
            return ""
        }
    }
    return ""
}

# Follow each chain
set visited [dict create]
set failures 0
set lines {}
for {set chain 0} {$chain < $scan_in_width} {incr chain} {
    set net "scan_in\[$chain\]"
    set inverted 0
    set length 0
    set clocks {}
    while {1} {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            puts "scan chains: chain $chain breaks after $length flops at net $net, which leads to [llength $ends] chain ends"
            incr failures
            break
        }
        lassign [lindex $ends 0] kind target path_inverted
        set inverted [expr {$inverted ^ $path_inverted}]
        if {$kind eq "port"} {
            if {$target != $chain} {
                puts "scan chains: chain $chain ends at scan_out\[$target\]"
                incr failures
            }
            break
        }
        if {[dict exists $visited $target]} {
            puts "scan chains: chain $chain comes back to $target"
            incr failures
            break
        }
        dict set visited $target $chain
        incr length

        # Count the flop's own inversion, since SDFH flops have only QN
        set inverted [expr {!$inverted}]
        dict set clocks [clock_port [dict get $cell_pins $target CLK]] 1
        set net [dict get $cell_pins $target QN]
    }
    set clock_list [dict keys $clocks]
    if {[llength $clock_list] != 1} {
        puts "scan chains: chain $chain mixes the clocks {$clock_list}"
        incr failures
    }
    puts "scan chains: chain $chain has $length flops on [join $clock_list ,], output [expr {$inverted ? {inverted} : {as shifted in}}]"
    lappend lines "+chain_length_$chain=$length +chain_invert_$chain=$inverted +chain_clock_$chain=[lindex $clock_list 0]"
}

# Every scan flop stands in one chain
set outside 0
foreach flop $flops {
    if {![dict exists $visited $flop]} {
        incr outside
    }
}
if {$outside != 0} {
    puts "scan chains: $outside scan flops are in no chain"
    incr failures
}

# Keep every spare flop off the chains, with its clock pin on its own tie net
# The floorplan stage ties each spare flop's inputs to a net named after it with _low appended. A flop
# that a change uses has its clock on a clock tree, and keeps its scan enable on its tie net.
set spare_faults 0
foreach spare $used_spares {
    if {$spare ni $spare_flops} {
        puts "scan chains: spare flop $spare in use by the change is not in $netlist_file"
        incr spare_faults
    }
}
if {[llength $spare_flops] == 0} {
    puts "scan chains: no spare flop (spare_*) in $netlist_file"
    incr spare_faults
}
foreach spare $spare_flops {
    if {[dict exists $visited $spare]} {
        puts "scan chains: spare flop $spare stands in chain [dict get $visited $spare]"
        incr spare_faults
    }
    if {[dict exists $cell_pins $spare QN]} {
        set ends [chain_ends [dict get $cell_pins $spare QN]]
        if {[llength $ends]} {
            puts "scan chains: spare flop $spare passes a chain on to [llength $ends] scan inputs or scan outputs"
            incr spare_faults
        }
    }
    set tie_net "${spare}_low"
    if {$spare in $used_spares} {
        if {![dict exists $cell_pins $spare SE] || [dict get $cell_pins $spare SE] ne $tie_net} {
            puts "scan chains: spare flop $spare in use has its scan enable off its tie net $tie_net"
            incr spare_faults
        }
        if {![dict exists $cell_pins $spare CLK] || [clock_port [dict get $cell_pins $spare CLK]] ni {clk hclk tck}} {
            puts "scan chains: spare flop $spare in use has its clock pin on no clock tree"
            incr spare_faults
        }
        continue
    }
    if {![dict exists $cell_pins $spare CLK]} {
        puts "scan chains: spare flop $spare has no net on its clock pin"
        incr spare_faults
        continue
    }
    set clock_net [dict get $cell_pins $spare CLK]
    set driver_master ""
    if {[dict exists $drivers $clock_net]} {
        set driver_master [dict get $cell_master [lindex [dict get $drivers $clock_net] 0]]
    }
    if {$clock_net ne $tie_net || ![string match TIELO* $driver_master]} {
        set source [clock_port $clock_net]
        set driven_by {}
        if {$driver_master ne ""} {
            lappend driven_by $driver_master
        }
        if {$source ne ""} {
            lappend driven_by "from $source"
        }
        if {$driven_by eq ""} {
            lappend driven_by undriven
        }
        set driven_by [join $driven_by ", "]
        puts "scan chains: spare flop $spare has its clock pin on $clock_net ($driven_by), not on its tie net $tie_net"
        incr spare_faults
    }
}
if {$spare_faults == 0} {
    puts "scan chains: [llength $spare_flops] spare flops stand in no chain, [llength $used_spares] in use on a clock tree with the scan enable tied low, each other clock pin tied low on its own net"
}
incr failures $spare_faults
if {$failures} {
    puts "scan chains: $failures faults"
    exit 1
}

set handle [open $plusargs_file w]
puts $handle "+chains=$scan_in_width"
puts $handle [join $lines "\n"]
close $handle
puts "scan chains: all [llength $flops] scan flops stand in $scan_in_width chains"
