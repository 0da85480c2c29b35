# Core and macro M5 straps of 0.216 um
set strap_m5 {M5 0.216 2.16}
set macro_strap_m5 {M5 0.216 2.16}
