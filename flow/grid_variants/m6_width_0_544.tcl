# Core M6 straps of 0.544 um
set strap_m6 {M6 0.544 4.32}
