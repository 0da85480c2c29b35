# Netlist with one scan flop whose scan enable is tied
# Run with -v tie=0 for a flop that never shifts, which only a shift shows, or -v tie=1 for a flop
# that always shifts, which changes the function.
BEGIN {
    if (tie == "") {
        tie = 0
    }
}
/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ / {
    flops++
    inside = (flops == 1000)
    if (inside) {
        print "scan enable tied to " tie ": " $2 > "/dev/stderr"
    }
}
inside && /\.SE\(/ {
    sub(/\.SE\([^)]*\)/, ".SE(1'b" tie ")")
    inside = 0
}
{ print }
