# Changed netlist with the gate in front of fault_irq of another function
# Turns the spare nor2 whose output net is fault_irq_gated into a nand2 with the same pins.
/^ *NOR2x1_ASAP7_75t_R spare_g[0-9]+_nor2_[0-9]+ \(/ {
    held = $0
    next
}
held != "" {
    held = held "\n" $0
    if ($0 ~ /\);/) {
        if (held ~ /\.Y\(fault_irq_gated\)/) {
            sub(/NOR2x1_/, "NAND2x1_", held)
            print "swapped gate: the spare nor2 that drives fault_irq_gated" > "/dev/stderr"
        }
        print held
        held = ""
    }
    next
}
{ print }
