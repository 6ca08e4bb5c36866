set strap_m7 {-width 0.544 -spacing 0.5 -pitch 43.2 -offset 1.0}
set strap_m8 {-width 1.6 -spacing 1.0 -pitch 50.0 -offset 2.0}
