# Core M7 straps at 4.32 um
set strap_m7 {M7 0.544 4.32}
