# The first scan data pin of the netlist tied low, which cuts one chain: the shift simulation must fail.
0,/\.SCD([^)]*)/s//.SCD(1'b0)/
