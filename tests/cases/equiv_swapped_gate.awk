# Netlist with one gate of another function
# Turns the first two-input AND gate of the TAP into an OR gate with the same pins.
!done && /^ *AND2x2_ASAP7_75t_[A-Z]+ \\u_tap\./ {
    sub(/AND2x2_/, "OR2x2_")
    done = 1
    print "swapped gate: " $2 > "/dev/stderr"
}
{ print }
