# Cell models of every threshold flavour

lassign $argv kit_folder out_folder
if {$kit_folder eq "" || $out_folder eq ""} {
    puts stderr "usage: tclsh cell_models.tcl KIT_VERILOG_FOLDER OUT_FOLDER"
    exit 2
}
file mkdir $out_folder

# Copy each model file once for each flavour
# The kit holds RVT models only, and each file repeats the same primitives, so the copies keep only
# the modules and the primitives are written once into a file of their own.
set primitives [dict create]
set written {}
set sources [lsort [glob -directory $kit_folder asap7sc7p5t_*.v]]
lappend sources [file join $kit_folder empty.v]
foreach source $sources {
    set handle [open $source r]
    set modules {}
    set primitive ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^primitive\s+([A-Za-z0-9_]+)} $line -> primitive]} {
            set body {}
        }
        if {$primitive eq ""} {
            lappend modules $line
            continue
        }
        lappend body $line
        if {[string match endprimitive* $line]} {
            if {![dict exists $primitives $primitive]} {
                dict set primitives $primitive [join $body "\n"]
            }
            set primitive ""
        }
    }
    close $handle
    set modules [join $modules "\n"]
    foreach flavour {R L SL} {
        set target [file join $out_folder "[file rootname [file tail $source]]_$flavour.v"]
        set handle [open $target w]
        puts $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $modules]
        close $handle
        lappend written $target
    }
}
set target [file join $out_folder primitives.v]
set handle [open $target w]
puts $handle [join [dict values $primitives] "\n"]
close $handle
lappend written $target

# List the files for the simulator
set handle [open [file join $out_folder cells.f] w]
puts $handle [join $written "\n"]
close $handle
puts "cell models: [llength $written] files, [dict size $primitives] primitives, in $out_folder"
