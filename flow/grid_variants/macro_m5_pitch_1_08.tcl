# Macro M5 straps at 1.08 um
set macro_strap_m5 {M5 0.12 1.08}
