# Netlist with one spare flop stitched into a scan chain
# Run with the netlist named twice. The first spare flop takes the scan output of the thousandth scan flop
# on its scan input, drives that flop's old output net, and gets the flop's clock and scan enable, so the
# chain stays whole and shifts one bit longer.
function pin_net(text, pin) {
    if (!match(text, "\\." pin "\\([^)]*\\)")) {
        return ""
    }
    return substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
}

# Put a net on a pin without sub(), whose replacement text would take the backslash of an escaped name
function set_pin(text, pin, net) {
    if (!match(text, "\\." pin "\\([^)]*\\)")) {
        return text
    }
    return substr(text, 1, RSTART - 1) "." pin "(" net ")" substr(text, RSTART + RLENGTH)
}

# Find the two flops and the nets of the scan flop
FNR == NR {
    if (/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ /) {
        if ($2 ~ /^spare_/) {
            if (spare == "") {
                spare = $2
            }
        } else {
            flops++
            reading = (flops == 1000)
            if (reading) {
                flop = $2
            }
        }
    }
    if (reading) {
        statement = statement $0
        if (/;/) {
            clock = pin_net(statement, "CLK")
            output = pin_net(statement, "QN")
            enable = pin_net(statement, "SE")
            reading = 0
        }
    }
    next
}

FNR == 1 {
    if (spare == "" || flop == "" || clock == "" || output == "" || enable == "") {
        print "scan_spare_on_chain: no spare flop, or no scan flop with clock, output and scan enable" > "/dev/stderr"
        failed = 1
        exit 1
    }
    print "spare flop " spare " stitched behind " flop " on clock net " clock > "/dev/stderr"
}

# Rewire the scan flop's output to the spare's scan input
/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ / {
    inside_flop = ($2 == flop)
    inside_spare = ($2 == spare)
    if (inside_spare) {
        print " wire spare_chain_link;"
    }
}
inside_flop {
    $0 = set_pin($0, "QN", "spare_chain_link")
}
inside_spare {
    if (match($0, /\.CLK\(/)) {
        $0 = substr($0, 1, RSTART - 1) ".QN(" output "), " substr($0, RSTART)
        $0 = set_pin($0, "CLK", clock)
    }
    $0 = set_pin($0, "SE", enable)
    $0 = set_pin($0, "SI", "spare_chain_link")
}
/;/ {
    inside_flop = 0
    inside_spare = 0
}
{ print }

END {
    if (failed) {
        exit 1
    }
}
