# Overlap window of the gate in front of fault_irq at one corner
# fault_irq is the AND of the interrupt register and the enable (rtl/ptw_regs.sv), or the NOR of their
# inverted outputs on the metal revision 1 layout. When a write of the enable lands at the hclk edge where
# the pending level changes the other way, one input can reach the gate's active level before the other
# leaves it, and the output can pulse high in between. This report bounds that window from the arrivals
# at the gate's inputs, the later input at its late arrival and the earlier at its early arrival, with
# the sign-off constraints' derates. A negative window means the inputs cannot overlap. The report does
# not judge the pulse: the interface requires fault_irq to be sampled on hclk.
source flow/settings.tcl
source flow/corners.tcl
set out $::env(STAGE_DIR)
set corner $::env(PULSE_CORNER)

# Cell views of the one corner, in a session of its own
foreach file [corner_library_files [dict get {slow SS fast FF} $corner]] {
    read_liberty $file
}

# The changed layout in the functional mode, wires extracted
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/pulse_report_$corner.spef
read_spef $out/pulse_report_$corner.spef

# Find the gate: the port's buffer and the cell that drives the buffer
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "pulse_report: net [$net getName] has no driving cell"
}
set port [$block findBTerm fault_irq]
if {$port eq "NULL"} {
    error "pulse_report: no port fault_irq"
}
set buffer [driver_of [$port getNet]]
if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "pulse_report: fault_irq is driven by [[$buffer getMaster] getName], not a buffer"
}
set gate [driver_of [[$buffer findITerm A] getNet]]
set master [[$gate getMaster] getName]
if {[regexp {^NOR2} $master]} {
    set opens fall
    set closes rise
} elseif {[regexp {^AND2} $master]} {
    set opens rise
    set closes fall
} else {
    error "pulse_report: the cell in front of fault_irq's buffer is $master, not a NOR2 or an AND2"
}

# The two inputs, named by the registers that drive them, and the windows of each order
# A NOR2 is high while both inputs are low, so its window opens when one input falls and closes when
# the other rises. An AND2 opens on a rise and closes on a fall. Each order is one of the two cases
# where both registers change at one edge.
proc report_windows {label} {
    global corner gate opens closes
    set inputs {}
    foreach pin {A B} {
        set net [[$gate findITerm $pin] getNet]
        set source [driver_of $net]
        set pin_name [$gate getName]/$pin
        set arrivals {}
        foreach kind {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set value [get_property [get_pins $pin_name] $kind]
            if {$value eq "" || ![string is double $value]} {
                error "pulse_report: no $kind at $pin_name"
            }
            dict set arrivals $kind $value
        }
        puts [format "pulse_report %s %s: %s (net %s from %s): rise %.1f to %.1f ps, fall %.1f to %.1f ps" $corner \
                  $label $pin_name [$net getName] [$source getName] [dict get $arrivals arrival_min_rise] \
                  [dict get $arrivals arrival_max_rise] [dict get $arrivals arrival_min_fall] \
                  [dict get $arrivals arrival_max_fall]]
        dict set inputs $pin $arrivals
    }
    set widest -1e9
    foreach {first last} {A B B A} {
        set window [expr {[dict get $inputs $last arrival_max_$closes] - [dict get $inputs $first arrival_min_$opens]}]
        puts [format "pulse_report %s %s: %s %ss, %s %ss: window %.1f ps" $corner $label $first $opens $last $closes $window]
        set widest [expr {max($widest, $window)}]
    }
    return $widest
}

# First with the sign-off constraints' derates, then with none, which shows how much of the window
# the derates make
set widest [report_windows derated]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [report_windows nominal]
puts [format "pulse_report %s: %s (%s) in front of fault_irq, widest window %.1f ps derated, %.1f ps without derates" \
          $corner [$gate getName] $master $widest $nominal]
