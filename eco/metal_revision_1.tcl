# Metal revision 1: fault interrupt enable

# Drive revision bit 0 from its high partner
# The bit's net keeps its loads in the register read logic and changes only its driver, from the
# low tie of the revision wrapper to the high tie beside it.
set bit_0 [eco_net {u_metal_revision.g_bit[0].g_low.u_tie/L}]
eco_disconnect {u_metal_revision.g_bit[0].g_low.u_tie/L}
eco_connect spare_revision_0/H $bit_0

# Find the registers of the response and the interrupt
# Synthesis may add a suffix to a register's name, so each name is matched up to it.
set readyout [eco_register {^u_regs\.readyout_q(\$|$)}]
set response [eco_register {^u_regs\.resp_q(\$|$)}]
set read_bit [eco_register {^u_regs\.rdata_q\[0\](\$|$)}]
set command_wait [eco_register {^u_regs\.command_wait(\$|$)}]
set interrupt [eco_register {^u_regs\.fault_irq_q(\$|$)}]

# Combine terms into an AND with two-input spares
# A term is a net and its sense, 1 where the net carries the term and 0 where it carries its
# complement. Two complements meet in a nor2 and two terms in a nand2, shallowest first, and an
# inverter joins two of unlike sense. Returns the result as a term.
set gate_count 0
proc and_terms {near terms} {
    global gate_count
    set items {}
    foreach term $terms {
        lappend items [list {*}$term 0]
    }
    while {[llength $items] > 1} {
        set items [lsort -integer -index 2 $items]
        set first [lindex $items 0]
        set partner -1
        for {set i 1} {$i < [llength $items]} {incr i} {
            if {[lindex $items $i 1] == [lindex $first 1]} {
                set partner $i
                break
            }
        }
        if {$partner < 0} {
            set partner 1
            set second [lindex $items 1]
            if {[lindex $first 1]} {
                set first [list [invert $near [lindex $first 0]] 0 [expr {[lindex $first 2] + 1}]]
            } else {
                set second [list [invert $near [lindex $second 0]] 0 [expr {[lindex $second 2] + 1}]]
            }
        } else {
            set second [lindex $items $partner]
        }
        set items [lreplace $items $partner $partner]
        set items [lreplace $items 0 0]
        set depth [expr {max([lindex $first 2], [lindex $second 2]) + 1}]
        set kind [expr {[lindex $first 1] ? "nand2" : "nor2"}]
        set net [eco_gate $kind $near irq_and_[incr gate_count] [dict create A [lindex $first 0] B [lindex $second 0]]]
        lappend items [list $net [expr {![lindex $first 1]}] $depth]
    }
    return [lrange [lindex $items 0] 0 1]
}

# Give the net that carries a term in the sense asked for, with an inverter where needed
proc sense {near term wanted} {
    lassign $term net present
    if {$present == $wanted} {
        return $net
    }
    return [invert $near $net]
}

proc invert {near net} {
    global gate_count
    return [eco_gate inv $near irq_inv_[incr gate_count] [dict create A $net]]
}

# Take the ports' nets nearest to the register logic
foreach port {hresetn ahb_sel ahb_ready ahb_trans[1] ahb_write ahb_size[0] ahb_size[1] ahb_size[2] ahb_wdata[0]} {
    set tap($port) [eco_port_tap $port $readyout]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set tap(ahb_addr[$bit]) [eco_port_tap ahb_addr\[$bit\] $readyout]
}

# Decode a transfer to 0x008 that the idle response logic takes
# The response registers' outputs are inverted, so readyout_q enters as its complement and the
# complement of command_wait as a term.
set terms [list [list $tap(hresetn) 1] [list [eco_net $readyout/QN] 0] [list [eco_net $command_wait/QN] 1] \
               [list $tap(ahb_sel) 1] [list $tap(ahb_ready) 1] [list $tap(ahb_trans[1]) 1]]
for {set bit 0} {$bit < 12} {incr bit} {
    lappend terms [list $tap(ahb_addr[$bit]) [expr {$bit == 3}]]
}
set select [and_terms $readyout $terms]

# Accept it when it is 32 bits wide
set accept [and_terms $readyout [list $select [list $tap(ahb_size[1]) 1] [list $tap(ahb_size[0]) 0] \
                                      [list $tap(ahb_size[2]) 0]]]
set accept_net [sense $readyout $accept 1]
set reject_net [sense $readyout $accept 0]

# Answer OKAY with no wait state where the released logic answers ERROR
# For such a transfer the released inputs of readyout_q and resp_q are 0 and 1, so the acceptance
# is ORed into the first and masks the second. Each gate goes in at the head of the buffers in
# front of its register.
set ready_head [eco_chain_head $readyout/D]
set ready_input [eco_net $ready_head]
set ready_next [eco_gate ao22 $readyout irq_ready_next [dict create A1 $ready_input A2 $ready_input \
                                                            B1 $accept_net B2 $accept_net]]
eco_disconnect $ready_head
eco_connect $ready_head $ready_next

set response_head [eco_chain_head $response/D]
set response_input [eco_net $response_head]
set response_next [eco_gate ao22 $response irq_response_next [dict create A1 $response_input A2 $reject_net]]
eco_disconnect $response_head
eco_connect $response_head $response_next

# Take the two flops and hang their clocks on the nearest hclk leaf
# Their scan enable and scan input stay on their tie, so they stay off the scan chains.
set write_flop [eco_spare flop $interrupt]
set enable_flop [eco_spare flop $interrupt]
foreach flop [list $write_flop $enable_flop] {
    set leaf [eco_clock_leaf hclk $flop]
    eco_disconnect $flop/CLK
    eco_connect $flop/CLK $leaf
}
set write_inverted [eco_create_net irq_enable_write_n]
eco_connect $write_flop/QN $write_inverted
set enable_inverted [eco_create_net fault_enable_n]
eco_connect $enable_flop/QN $enable_inverted

# Mark the data phase of an accepted write to IRQ_ENABLE
set write_next [eco_gate ao22 $write_flop irq_enable_write_next [dict create A1 $accept_net A2 $tap(ahb_write)]]
eco_disconnect $write_flop/D
eco_connect $write_flop/D $write_next

# Form the enable's next state, 1 while hresetn is low
# The complement of the next value is ahb_wdata[0] or the enable inverted, selected by the write.
set write_net [invert $enable_flop $write_inverted]
set data_inverted [invert $enable_flop $tap(ahb_wdata[0])]
set value_inverted [eco_gate ao22 $enable_flop irq_value_n [dict create A1 $write_net A2 $data_inverted \
                                                               B1 $write_inverted B2 $enable_inverted]]
set enable_next [eco_gate nand2 $enable_flop fault_enable_next [dict create A $tap(hresetn) B $value_inverted]]
eco_disconnect $enable_flop/D
eco_connect $enable_flop/D $enable_next

# Read the enable, or the value being written, on a read of 0x008
# The released input of rdata_q[0] is 0 for such a read, so the term is ORed into it.
set value [invert $read_bit $value_inverted]
set read_select [and_terms $read_bit [list $select [list $tap(ahb_write) 0]]]
set read_select_net [sense $read_bit $read_select 1]
set read_head [eco_chain_head $read_bit/D]
set read_input [eco_net $read_head]
set read_next [eco_gate ao22 $read_bit irq_read_next [dict create A1 $read_input A2 $read_input \
                                                          B1 $read_select_net B2 $value]]
eco_disconnect $read_head
eco_connect $read_head $read_next

# Gate the interrupt at the port with the enable
# The interrupt register keeps its loads, among them the acknowledge synchronizer to the core.
set port_buffer {}
foreach iterm [[[ord::get_db_block] findNet [eco_port_net fault_irq]] getITerms] {
    if {[$iterm isOutputSignal]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq "" || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    error "metal_eco: no buffer drives fault_irq"
}
set port_input [$port_buffer getName]/[[[$port_buffer findITerm A] getMTerm] getName]
set gated [eco_gate nor2 [$port_buffer getName] fault_irq_gated \
               [dict create A [eco_net $interrupt/QN] B $enable_inverted]]
eco_disconnect $port_input
eco_connect $port_input $gated
