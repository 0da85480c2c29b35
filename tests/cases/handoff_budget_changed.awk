# Hand-off constraints whose first setup budget of a clk input is 5 ps longer
!changed && /^set_input_delay -clock clk -max / {
    $5 = sprintf("%.2f", $5 + 5)
    changed = 1
}
{
    print
}
