run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_first,2026-12-25,767068a,synthesis,-71.3,-3258.0,,,,14276.7,84248,first synthesis of the full design at WALK_CONTEXTS 16; layout estimate meets 1142.8 ps by 32 ps; SLVT 2.7%; 1.76 times the planned 48000 placed instances
place_first,2026-12-25,a2c1e32,global placement,42.3,0.0,,,,17121.6,92042,layout flow on the synth_first netlist with scan swapped and stitched; placed netlist proved equal to the RTL; constraint lint clean after floorplan and placement
