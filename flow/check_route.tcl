# Routed layout gate
# Reads the log of the routing or repair stage and fails on a router violation or a negative slack,
# unless signoff/pending lists the sign-off item that stands for it (routing or slack of the block).
# The stage is route unless a third argument names it.

set log [lindex $argv 0]
set pending [lindex $argv 1]
set stage [expr {[llength $argv] > 2 ? [lindex $argv 2] : "route"}]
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

# Read the stage's log
if {![file exists $log]} {
    puts "check_route: FAIL: no $stage log $log"
    exit 1
}
set file [open $log]
set text [read $file]
close $file

# Check the router's violations, of its last count in the log
set counts [regexp -all -line -inline "^$stage: (\\d+) violations (after detailed routing|in the router's check)\$" $text]
if {[llength $counts] == 0} {
    puts "check_route: FAIL: no count of router violations in $log"
    exit 1
}
set violations [lindex $counts end-1]
if {$violations > 0 && ![is_listed "datolite_ptw:routing*"]} {
    puts "check_route: FAIL: $violations router violations, not listed in $pending"
    incr failures
} else {
    puts "check_route: router violations $violations"
}

# Check slack in every mode and corner
set scenes 0
# A metal-only change also reports the paths through its changed nets, under "changed nets SCENE".
foreach {line scene setup hold} [regexp -all -line -inline "^timing $stage ((?:changed nets )?\\S+): setup wns (-?\[0-9.\]+) ps, (?:tns -?\[0-9.\]+ ps, )?hold (-?\[0-9.\]+) ps" $text] {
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
    puts "check_route: FAIL: no timing lines of $stage in $log"
    exit 1
}

if {$failures > 0} {
    exit 1
}
puts "check_route: passed"
