# Timing model of datolite_ptw at one corner
source flow/settings.tcl
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

# Read the cell views of this corner only
set tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# Read the final layout in the functional mode, with its trees and extracted wires
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

# Report the slack that the model stands for
puts [format "views %s: setup wns %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
