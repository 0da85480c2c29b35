# Timing model of datolite_ptw at one corner
source flow/settings.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

# Read the cell views of this corner only
source flow/corner_libraries.tcl

# Read the final layout in the functional mode, with its trees and extracted wires
# The wires come first, as in sign-off, because the constraints pick the register nearest the mean
# clock arrival when they are read.
read_db $::env(FINAL_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Tell whether the worst path of a kind passes an SRAM macro
# The macros have typical views only, so a slack through one is an estimate.
proc macro_note {side} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    foreach point [$path_end points] {
        set cell [[$point pin] instance]
        if {$cell ne "NULL" && [get_property $cell is_macro]} {
            return " (through an SRAM macro, an estimate)"
        }
    }
    return " (no SRAM macro on the path)"
}

# Report the slack that the model stands for
puts [format "views %s: setup wns %.1f ps%s, hold %.1f ps%s" $corner [sta::worst_slack -max] [macro_note max] \
          [sta::worst_slack -min] [macro_note min]]

# Write the model
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
