# Core M7 straps at 4.32 um, macro M5 straps at 1.08 um and macro M6 straps of 0.544 um
set strap_m7 {M7 0.544 4.32}
set macro_strap_m5 {M5 0.12 1.08}
set macro_strap_m6 {M6 0.544 4.32}
