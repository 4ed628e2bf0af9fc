# Bad case for the strap width check: the first M7 strap of the top's
# supply wiring drawn 32 nm wide in place of 544 nm
0,/NEW M7 544 + SHAPE STRIPE/s//NEW M7 32 + SHAPE STRIPE/
