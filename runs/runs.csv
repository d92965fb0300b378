date,commit,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
2026-12-22,08909ad,synth-p9,synthesis,-70,,,,,25126,estimate of the synthesis tool; DIST_POSITIONS 9; 154828 cells
2026-12-22,6550c96,place-p9,detailed placement,48.0,0.0,-29.3,22,,24646,ideal clocks; hold before the tree is the shift mode's; overflow is a trial global route (gcells over by one track)
2026-12-22,96f2877,synth-p3,synthesis,-71,,,,,21167,estimate of the synthesis tool; DIST_POSITIONS 3; 119982 logic cells
2026-12-22,96f2877,place-p3,detailed placement,60.9,0.0,,80,,23795,ideal clocks; 59% after scan swap and repair; overflow counts placement's congestion markers
2026-12-22,8c894ce,cts-p3,clock tree,81.9,0.0,9.1,,,24615,propagated clocks; estimated wires; hold is FF's; clk skew 40.6 ps at SS and insertion 321 ps mean
2026-12-22,8c894ce,route-p3,detailed routing,83.9,0.0,7.2,0,0,24720,extracted; hold is FF's; 65 gcell edges over the 25% routing reserve and none over the full capacity
