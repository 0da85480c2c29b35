# Clock arrivals of the final datolite_ptw at one corner
source flow/settings.tcl
source flow/clocks.tcl
set corner $::env(CORNER)

# Read the cell views of this corner, the final layout, its wires and the functional constraints
source flow/corner_libraries.tcl
read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Measure every clock's sinks, macro clock pins included
dict for {clock figures} [measure_clocks $::env(CLOCK_REPORT)] {
    if {![dict get $figures sinks]} {
        error "clock_arrivals: $clock reaches no sink"
    }
    puts "views clocks $corner $clock: [describe_clock $clock $figures]"
}
