# Grid variant with M7 straps wider than the deck's width table allows
set strap_m7 {M7 0.6 5.4}
