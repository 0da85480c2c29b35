# Netlist with the top write data bit of one queue macro tied low
/^ *fakeregfile_128x64 \\u_queue\.u_low\.u_macro / {
    inside = 1
}
inside && /\.wdata_in\(\{/ {
    sub(/\.wdata_in\(\{[^,]*,/, ".wdata_in({1'b0,")
    inside = 0
    print "write data bit 63 of u_queue.u_low.u_macro tied low" > "/dev/stderr"
}
{ print }
