# Routed layout gate
# Reads the routing log and fails on a router violation or a negative slack, unless signoff/pending
# lists the sign-off item that stands for it (routing or slack of the block).

set log [lindex $argv 0]
set pending [lindex $argv 1]
set failures 0

# Read the pending rows
set listed {}
if {[file exists $pending]} {
    set file [open $pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend listed $key
        }
    }
    close $file
}
proc is_listed {pattern} {
    foreach key $::listed {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

# Read the routing log
if {![file exists $log]} {
    puts "check_route: FAIL: no routing log $log"
    exit 1
}
set file [open $log]
set text [read $file]
close $file

# Check the router's violations
set routed [regexp {route: (\d+) violations after detailed routing} $text -> violations]
if {!$routed} {
    puts "check_route: FAIL: no count of violations after detailed routing in $log"
    exit 1
}
if {$violations > 0 && ![is_listed "datolite_ptw:routing*"]} {
    puts "check_route: FAIL: $violations router violations, not listed in $pending"
    incr failures
} else {
    puts "check_route: router violations $violations"
}

# Check slack in every mode and corner
set scenes 0
foreach {line scene setup hold} [regexp -all -inline {timing route (\S+): setup wns (-?[0-9.]+) ps, tns -?[0-9.]+ ps, hold (-?[0-9.]+) ps} $text] {
    incr scenes
    foreach {kind slack} [list setup $setup hold $hold] {
        if {$slack < 0 && ![is_listed "datolite_ptw:slack*"]} {
            puts "check_route: FAIL: $kind slack $slack ps in $scene, not listed in $pending"
            incr failures
        } else {
            puts "check_route: $scene $kind slack $slack ps"
        }
    }
}
if {$scenes == 0} {
    puts "check_route: FAIL: no timing lines after routing in $log"
    exit 1
}

if {$failures > 0} {
    exit 1
}
puts "check_route: passed"
