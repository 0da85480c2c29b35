# Abstract and parasitics of the final datolite_ptw
source flow/settings.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Read the final layout
read_db $::env(FINAL_DB)

# Write the abstract
# Every layer that the block uses is blocked over the whole die, because the chip may route no
# wire across the block.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# Count the pins of the abstract
# The supply pins are the shapes of the supply nets, which have no block terminals.
set block [ord::get_db_block]
set signal_pins [llength [$block getBTerms]]
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}
puts "views abstract: $signal_pins signal pins, supply pins [join [lsort $supply_nets] { and }]"

# Extract the final wires for the timing models and the chip's flat timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$top.spef
