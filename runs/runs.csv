run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_synthesis,10636b4,synth,,,,,,24668.0,157373,LVT and RVT at SS; estimate misses 709 ps by 24 ps; 1.85 times the planned cells
