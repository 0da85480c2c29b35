# Cells per unit of a synthesized netlist
set netlist [lindex $argv 0]
set platform $env(PLATFORM_DIR)
set slvt_limit 25.0

# Read cell sizes
set sizes {}
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef] {
    set channel [open $lef r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> master]} {
            continue
        }
        if {[info exists master] && [regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            dict set sizes $master [expr {$width * $height}]
            unset master
        }
    }
    close $channel
}

# Count instances by the first level of their flat name, walkers together
set channel [open $netlist r]
set units {}
set counts {}
set flavours {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {![dict exists $sizes $master]} {
        error "count_cells: no size for $master"
    }
    set unit [lindex [split $name .] 0]
    if {[llength [split $name .]] == 1} {
        set unit top
    }
    regsub {^gen_walker\[\d+\]$} $unit walkers unit
    set flop [regexp {^(DFF|SDF)} $master]
    set macro [regexp {^fake} $master]
    dict incr units $unit
    foreach {key value} [list flops $flop macros $macro] {
        dict set counts $unit $key [expr {[dict exists $counts $unit $key] ? [dict get $counts $unit $key] + $value : $value}]
    }
    set area [dict get $sizes $master]
    if {!$macro} {
        dict set counts $unit area [expr {[dict exists $counts $unit area] ? [dict get $counts $unit area] + $area : $area}]
        regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
        dict incr flavours $flavour
    }
}
close $channel

# Report, and hold the SLVT share to its limit
set total 0
set total_area 0.0
puts [format "%-16s %8s %8s %7s %10s" unit cells flops macros area_um2]
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set area [expr {[dict exists $counts $unit area] ? [dict get $counts $unit area] : 0.0}]
    puts [format "%-16s %8d %8d %7d %10.1f" $unit $cells [dict get $counts $unit flops] [dict get $counts $unit macros] $area]
    incr total $cells
    set total_area [expr {$total_area + $area}]
}
puts [format "%-16s %8d %8s %7s %10.1f" total $total "" "" $total_area]
if {![dict size $flavours]} {
    error "count_cells: no cells found in $netlist"
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
foreach flavour {R L SL} {
    set share [expr {100.0 * ([dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0) / $logic}]
    puts [format "flavour %-3s %6.1f%% of cells" $flavour $share]
}
set slvt [expr {100.0 * ([dict exists $flavours SL] ? [dict get $flavours SL] : 0) / $logic}]
if {$slvt > $slvt_limit} {
    puts "count_cells: SLVT share [format %.1f $slvt]% is over $slvt_limit%"
    exit 1
}
