# Clock insertion delay and skew at one corner
source flow/settings.tcl
source flow/corners.tcl
source flow/clocks.tcl
set out $::env(STAGE_DIR)
set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# Cell views of the one corner
# Each corner is timed in a session of its own, so that no arrival can take another corner's delays.
foreach file [corner_library_files [dict get {slow SS fast FF} $corner]] {
    read_liberty $file
}

# Built tree in the functional mode, wires extracted once routed
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/clock_check_$corner.spef
    read_spef $out/clock_check_$corner.spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
puts "clock_check $corner: [file tail $::env(LAYOUT_DB)], wires $wires, limits $insertion_limit ps insertion and $skew_limit ps skew"

# Measure every clock and hold it to the limits
set failed 0
dict for {clock figures} [measure_clocks $out/clock_check_$corner.rpt] {
    set line [describe_clock $clock $figures]
    if {![dict get $figures sinks]} {
        puts "clock_check $corner $clock: FAIL (no sink found)"
        incr failed
    } elseif {[dict get $figures insertion] <= $insertion_limit && [dict get $figures skew] <= $skew_limit} {
        puts "clock_check $corner $clock: pass ($line)"
    } else {
        puts "clock_check $corner $clock: FAIL ($line)"
        incr failed
    }
}
if {$failed} {
    puts "clock_check $corner: $failed failed"
    exit 1
}
puts "clock_check $corner: passed"
