run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_synthesis,10636b4,synth,,,,,,24668.0,157373,LVT and RVT at SS; estimate misses 709 ps by 24 ps; 1.85 times the planned cells
first_placement,bb129f9,place,-111.4,-123543.2,-8.7,0.099,,28175.8,172470,ideal clocks at SS; scan stitched; 10136 sliced registers; checks pass
