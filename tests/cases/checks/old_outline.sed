# Bad input for the floorplan check: the die before the 1.25:1 outline, 282.96 x 226.80 um
# with 1.08 um margins on every side (DEF units of 1/1000 um). The core stays as built.
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 282960 226800 ) ;/
