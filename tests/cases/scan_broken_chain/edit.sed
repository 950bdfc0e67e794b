# Scan input of the first flop in the bank tied low
0,/\.SI([^)]*)/s//.SI(1'b0)/
