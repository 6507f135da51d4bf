# Mutant of the 1 GHz MAC lane for make g1000-unit-sim-bad: row 7's negate bit left out of the constant row
s/^\(    product_row\[8\]\[14\] = \)partial_negate\[7\];/\11'b0;/
