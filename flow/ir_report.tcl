# Static drop of each rail at 1.25 times peak power
source flow/settings.tcl
source flow/libraries.tcl
source flow/bumps.tcl
set out $::env(STAGE_DIR)
set scale $::env(IR_POWER_SCALE)
set limit $::env(IR_LIMIT_PCT)
set macro_watts [expr {$::env(IR_MACRO_MW) / 1000.0}]
set activity $::env(IR_ACTIVITY)
set supply 0.63

# Routed design with its extracted wires
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
read_spef $::env(LAYOUT_SPEF)
set block [ord::get_db_block]

# Resistances of the kit, with M8 and M9 taken as M7 since the kit gives them none
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
set_layer_rc -via V9 -resistance 6.3e-3

# Peak activity
# Every clock runs at its own period, and the data inputs and register outputs toggle at the given
# rate each clock period. The macros take the specification's figure as if accessed every cycle,
# in place of their Liberty power.
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

# Power of every cell at peak, scaled
report_power -instances [get_cells *] -format json -digits 4 > $out/ir_instances.json
set channel [open $out/ir_instances.json r]
set text [read $channel]
close $channel
set cells 0
set logic_watts 0.0
set matches [regexp -all -inline {"name"\s*:\s*"([^"]+)"[^\}]*?"total"\s*:\s*([-0-9.eE+]+)} $text]
if {![llength $matches]} {
    error "ir_report: no cell powers in $out/ir_instances.json"
}
set powered {}
foreach {- name total} $matches {
    set name [string map {\\\\ \\} $name]
    dict set powered $name $total
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $macros $name] >= 0} {
        continue
    }
    if {![dict exists $powered $name]} {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        error "ir_report: no power for cell $name"
    }
    set watts [dict get $powered $name]
    set logic_watts [expr {$logic_watts + $watts}]
    if {$watts > 0.0} {
        set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
        incr cells
    }
}
foreach name $macros {
    set_pdnsim_inst_power -inst $name -power [expr {$macro_watts * $scale}]
}
set peak_watts [expr {$logic_watts + [llength $macros] * $macro_watts}]
puts [format "ir_report: %d cells at %.2f mW and %d macros at %.2f mW each, peak %.2f mW, analysed at %.2f times, %.2f mW" \
    $cells [expr {$logic_watts * 1000}] [llength $macros] [expr {$macro_watts * 1000}] [expr {$peak_watts * 1000}] \
    $scale [expr {$peak_watts * $scale * 1000}]]

# Feed points of each rail under its bumps
set map [read_bump_map $::env(BUMP_MAP)]
set points [bump_feed_points $block $map]
set failed {}
foreach net {VDD VSS} {
    set rail_volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources $out/$net.sources.csv
    set channel [open $sources w]
    foreach point [dict get $points $net] {
        lassign $point bump x y
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y [lindex [lindex $mesh_m9] 1] $rail_volts]
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $rail_volts
    file delete $out/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $out/$net.voltage.csv

    # Worst drop from the solver's own voltages at every pin of the rail
    if {![file exists $out/$net.voltage.csv]} {
        error "ir_report: the solver wrote no voltages for $net"
    }
    set channel [open $out/$net.voltage.csv r]
    gets $channel
    set worst -1.0
    set where {}
    set pins 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            error "ir_report: unread line in $out/$net.voltage.csv: $line"
        }
        lassign $fields inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [list $inst $layer $x $y]
        }
        incr pins
    }
    close $channel
    if {$pins == 0} {
        error "ir_report: no pin voltages for $net"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        lappend failed $net
    }

    # Report with the bump map used
    set channel [open $out/$net.rpt w]
    puts $channel "Static drop of $net at $scale times peak power"
    puts $channel "Written by flow/ir_report.tcl (make ir-report)"
    puts $channel ""
    puts $channel [format "layout           %s" $::env(LAYOUT_DB)]
    puts $channel [format "parasitics       %s" $::env(LAYOUT_SPEF)]
    puts $channel [format "bump map         %s" $::env(BUMP_MAP)]
    puts $channel [format "supply           %.3f V" $supply]
    puts $channel [format "activity         %.2f transitions per clock period on inputs and registers" $activity]
    puts $channel [format "logic power      %.2f mW from %d cells" [expr {$logic_watts * 1000}] $cells]
    puts $channel [format "macro power      %.2f mW each, %d macros" [expr {$macro_watts * 1000}] [llength $macros]]
    puts $channel [format "peak power       %.2f mW" [expr {$peak_watts * 1000}]]
    puts $channel [format "analysed power   %.2f mW (%.2f times peak)" [expr {$peak_watts * $scale * 1000}] $scale]
    puts $channel [format "feed points      %d, on M9 where the bump's own M8 and M9 straps cross under its pad" [llength [dict get $points $net]]]
    puts $channel [format "pins solved      %d" $pins]
    puts $channel [format "worst drop       %.2f mV, %.3f %% of the supply, at %s (%s, %s um, %s um)" \
        [expr {$worst * 1000}] $percent {*}$where]
    puts $channel [format "limit            %.2f %%" $limit]
    puts $channel "result           $verdict"
    puts $channel ""
    puts $channel "Bumps of $net (name x y in um, feed points)"
    dict for {name site} [dict get $map bumps] {
        lassign $site supply_net x y
        if {$supply_net ne $net} {
            continue
        }
        set count [llength [lsearch -all -index 0 [dict get $points $net] $name]]
        puts $channel [format "%-4s %9.3f %9.3f %3d" $name $x $y $count]
    }
    close $channel
    puts [format "ir_report: %s worst drop %.2f mV, %.3f %% against %.2f %%, %s" $net [expr {$worst * 1000}] $percent $limit $verdict]
}

file copy -force $::env(BUMP_MAP) $out/bumps.map
if {[llength $failed]} {
    error "ir_report: drop over $limit % on [join $failed { and }]"
}
puts "ir_report: every rail within $limit %"
