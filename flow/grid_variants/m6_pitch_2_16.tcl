# Core M6 straps at 2.16 um
set strap_m6 {M6 0.288 2.16}
