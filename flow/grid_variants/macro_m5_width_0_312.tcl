# Macro M5 straps of 0.312 um
set macro_strap_m5 {M5 0.312 2.16}
