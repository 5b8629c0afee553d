run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_first,2026-12-25,767068a,synthesis,-71.3,-3258.0,,,,14276.7,84248,first synthesis of the full design at WALK_CONTEXTS 16; layout estimate meets 1142.8 ps by 32 ps; SLVT 2.7%; 1.76 times the planned 48000 placed instances
place_first,2026-12-25,a2c1e32,global placement,42.3,0.0,,,,17121.6,92042,layout flow on the synth_first netlist with scan swapped and stitched; placed netlist proved equal to the RTL; constraint lint clean after floorplan and placement
place_trial_open,2026-12-25,767068a,global placement,-70.9,-5694.8,,,,17085.6,91494,made before place_first on the synth_first netlist with the inbound logic free; all 165 failing ends are lst_rready into the output FIFO; placement overflow 0.097
place_trial_block,2026-12-25,78ea4c7,global placement,17.2,0.0,,,,16947.1,91517,same netlist as place_trial_open with the inbound registers kept in one square beside the lst_ pins; placement overflow 0.094
place_contexts_8,2026-12-25,a2c1e32,global placement,2.6,0.0,,,,13659.4,76913,sizing run with WALK_CONTEXTS 8 set at synthesis only; about 1890 placed cells a context; placement overflow 0.094
place_second,2026-12-25,101c066,global placement,33.2,0.0,,49355,,15006.2,86916,first netlist at WALK_CONTEXTS 8; overflow from a trial global route after legalization with no tree; 14.2% of the die above 100%
place_spread_3,2026-12-25,101c066,global placement,-118.9,-847.5,,,,15021.2,87136,inbound block at three times its members' area; the read select to lst_rdata lost 152 ps; not kept
place_density_50,2026-12-25,101c066,global placement,-15.4,-75.1,,48947,,15084.0,88071,PLACE_DENSITY 0.50; trial global route overflow unchanged and 49 ps lost; not kept
place_third,2026-12-25,d16dff4,global placement,-94.1,-337.5,,,,15032.9,87475,four ends from u_inbound.p3 into lst_rdata; one stock repair_timing pass after legalization gave +124.4 ps
