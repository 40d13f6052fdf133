# the first scan flop in the netlist has its scan enable tied low, so it keeps taking its functional input while the chain shifts
0,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'b0)/
