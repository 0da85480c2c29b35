# Timing views by corner

# List the cell and macro views of one corner, SS or FF
# A cell library in ps and fF comes first, since the first library sets the units. The macros have a
# typical view only, which serves both corners under its own 10% derate.
proc corner_library_files {tag} {
    global platform macro_masters
    set files {}
    foreach flavour {RVT LVT SLVT} {
        foreach group [list INVBUF_${flavour}_${tag}_nldm_220122.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                           AO_${flavour}_${tag}_nldm_211120.lib.gz OA_${flavour}_${tag}_nldm_211120.lib.gz \
                           SEQ_${flavour}_${tag}_nldm_220123.lib] {
            lappend files $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach master $macro_masters {
        lappend files $platform/lib/NLDM/$master.lib
    }
    return $files
}
