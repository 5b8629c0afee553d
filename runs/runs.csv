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
cts_gated_nets,2026-12-25,e87b1fc,CTS,13.2,0.0,-45.6,,,,,tree below a hand-placed trunk with each clock-gate output built as its own net; gated registers clocked up to 150 ps late; hold repair stopped at 16894 buffers; not kept
route_block_ctx8,2026-12-25,e87b1fc,global route,67.0,0.0,5.0,46056,,,76839,place_contexts_8 copy with the tree from the pins; global route failed with 16726 edges short of tracks and 491% above the lane 0 macro; 4000 cells in the strip east of the row
grt_block_2_0,2026-12-25,c0153b5,global route,63.5,0.0,5.0,70773,,15007.6,86690,frozen netlist with the strip east of the row kept out; 19025 edges short; 46.4% of tracks used
grt_block_2_5,2026-12-25,c0153b5,global route,80.6,0.0,5.0,67160,,14890.1,86820,inbound block at 2.5 times; 17510 edges short
grt_block_3_0,2026-12-25,c0153b5,global route,30.9,0.0,5.0,61015,,14893.5,87103,inbound block at 3.0 times; 11765 edges short
grt_block_3_0_d55,2026-12-25,c0153b5,detailed route,42.0,0.0,5.0,55957,297211,15041.6,86898,block 3.0 and PLACE_DENSITY 0.55; 9517 edges short; detailed route with overflow allowed stopped after two passes
grt_block_4_0_d55,2026-12-25,c0153b5,global route,74.9,0.0,5.0,56328,,15044.6,87117,block 4.0 and density 0.55; 22949 edges short along the west edge of the block
route_first,2026-12-25,e3c6c96,route,85.5,0.0,-5.6,1095,0,16103,100497,inbound block released and strip kept out at density 0.55; no edge short of tracks; 26.5% of tracks; figures from the flow's own extraction
signoff_first,2026-12-25,e3c6c96,sign-off,92.6,0.0,-0.5,,0,16103,100497,whole sign-off run of route_first; hold and clock slew missed at the macro leaves; ir drop on VSS 3.32%
route_second,2026-12-25,2fb9545,route,95.9,0.0,3.2,628,0,15983.4,99149,netlist of da3c06e; each macro clock pin on its own buffer at the nearest leaf's depth; figures from the flow's own extraction
signoff_second,2026-12-25,2fb9545,sign-off,102.1,0.0,1.8,,0,15983.4,99149,27 checks pass; ir drop on VSS 3.34% at the walk-cache corner and no recorded figures remain
cts_stripe_order,2026-12-26,69970d7,CTS,85.9,0.0,5.0,,,15802.4,96760,chains in the placement stripes; 9356 hold buffers at the tree and 7259 of them in front of SI pins; 14576 of 23962 shift hops cross leaves
cts_leaf_order,2026-12-26,326ec24,CTS,88.0,0.0,5.0,,,15393.0,89885,chains stitched again by clock leaf after the tree; 2572 hold buffers and 495 of them in front of SI pins; 1557 shift hops cross leaves
grt_stripe_order,2026-12-26,326ec24,global route,90.9,0.0,6.8,628,,15983.4,99149,restitch call taken out for the comparison; 2361 hold buffers added at global route; no edge short of tracks
grt_leaf_order,2026-12-26,326ec24,global route,86.2,0.0,7.7,889,,15509.8,91355,1446 hold buffers added at global route; no edge short of tracks; 3.2% more wire than grt_stripe_order
cts_planned,2026-12-26,69970d7,CTS,85.9,0.0,5.0,,,15802.4,96760,netlist of da3c06e through the tree and its repair for the planned size per unit; 9356 hold buffers of which 7258 on scan-in paths; placed_cells passes at 96760 planned
synth_ports,2026-12-26,7c23a31,synthesis,-76.6,-2979.4,,,,12567.4,79075,ring inputs and lst_arvalid registered; port register check passes on 745 inputs; layout estimate +20 ps against +15 ps at 694660d; ideal-clock paths unchanged in RTL left to layout buffering
ir_base,2026-12-26,69970d7,sign-off,,,,,,,,signoff run --only power and ir on a rebuild of route_second; VSS 3.34% and VDD 2.40% as in signoff_second
ir_kp5,2026-12-26,694660d,route,43.7,0.0,3.1,,0,,,grid trial with M5 0.504 um M6 0.416 um M7 0.672 um and the offset from each walk-cache macro; estimated drop VSS 13.6 mV and VDD 10.5 mV
signoff_third,2026-12-26,080b53f,sign-off,90.5,0.0,6.6,,103,15558.4,91663,26 checks pass; M7 straps over the deck's 0.640 um width; 20 slew misses after the ECO; two scan_out ports unbuffered; drop VSS 1.85% and VDD 1.60%
signoff_fourth,2026-12-26,3cab317,sign-off,52.0,0.0,7.1,,0,15639.7,92869,28 checks pass; one pin 6% over the slew limit at SS; drop VSS 1.83% and VDD 1.65%; own checks 11 of 11 pass
signoff_fifth,2026-12-26,0d6e08d,sign-off,,,,,0,,,stopped before the timing audits; one scan-enable pin still over the slew limit at SS (339 ps); DRC and drop pass
signoff_sixth,2026-12-26,9c4dc57,sign-off,52.8,0.0,1.0,,0,15654.3,93156,SIGNOFF PASS with --record; 29 checks pass; own checks 11 of 11; drop VSS 1.83% and VDD 1.64%
release_1_0,2026-12-26,91c0f73,sign-off,52.8,0.0,1.0,,0,15654.3,93156,release 1.0 from clean checkouts; make test 14 of 14; make signoff SIGNOFF PASS 30 checks and own checks 11 of 11; make views pass; --release SIGNOFF PASS
eco_slew_margin,2026-12-26,ab324d9,route,52.0,0.0,7.1,,0,15639.9,92871,ECO on route_sixth's routed layout with scan_en free for slew repair at a 15% margin; 239 cells changed instead of 1299; sign-off slack and electrical only: both pass and worst slew 276.6 ps at SS
synth_gated,2026-12-26,4a0459b,synthesis,35.0,0.0,,,,23190.5,68710,clock-gated RTL; 20245 of 24030 registers behind a gate; 10488 inverters on flip-flop outputs; layout estimate meets the clock with 35 ps
grt_gated_stock,2026-12-26,096fd7c,global route,70.5,0.0,5.6,,,,,clock-gated RTL in the layout flow of release 1.0; 75209 placed and 80214 after the tree with 4053 hold buffers there and 2235 after global routing
grt_gated_ports,2026-12-26,4a0459b,global route,45.2,0.0,,,,,82549,trial flow with input ports buffered only and scan-enable leaves of 44 pins on BUFx8; 80361 after the tree
grt_gated_xp,2026-12-26,15acd1c,global route,95.0,0.0,5.0,,,,82069,trial synthesis with the fractional-drive cells but xp33 xp25 and xp2; 5782 inverters on flip-flop outputs; 79112 after the tree
route_wire_price,2026-12-26,15acd1c,route,49.7,0.0,7.4,,0,,83544,trial synthesis with a wire price of 0.5; 7486 inverters on flip-flop outputs; 78819 after the tree; ECO changed 1931 cells
route_seventh,2026-12-26,15acd1c,route,36.2,0.0,7.3,,0,,81690,clock-gated netlist with the placer's buffering not kept; 78072 after the tree and 81001 after global routing; figures of the ECO's own timing
signoff_seventh,2026-12-26,217815c,sign-off,49.2,0.0,5.7,,0,14547.9,81690,28 checks pass; clock slew 94.5 ps at one register at TT (limit 60) whose leaf buffer stood 76 um away; power 84.1 mW; drop 1.87%; own checks 11 of 11
route_eighth,2026-12-26,dc86788,route,36.2,0.0,7.3,,0,,81720,route_seventh with the ECO buffering long clock leaves; two leaf nets buffered; figures of the ECO's own timing
signoff_eighth,2026-12-26,8b9b54e,sign-off,49.1,0.0,5.7,,0,14549.7,81720,SIGNOFF PASS with --record but in a die of 257.418 x 183.870 um that the outline script had sized from the smaller netlist; not taken; own checks stopped
route_ninth,2026-12-26,7e08d16,route,53.3,0.0,8.4,,0,,81764,the netlist and flow of route_eighth in the outline fixed at RTL freeze; one leaf net buffered for clock slew; figures of the ECO's own timing
signoff_ninth,2026-12-26,2f7fc58,sign-off,67.7,0.0,4.7,,0,14581.9,81764,SIGNOFF PASS with --record; 29 checks pass; own checks 11 of 11; power 84.0 mW; drop VSS 1.76% and VDD 1.50%
release_1_1,2026-12-26,800179e,sign-off,67.7,0.0,4.7,,0,14581.9,81764,release 1.1 from clean checkouts; make test 14 of 14; make signoff SIGNOFF PASS 30 checks and own checks 11 of 11; make views pass; --release SIGNOFF PASS; DEF equal to route_ninth
skew_trial_1,2026-12-26,9e9afa4,route,73.3,0.0,5.9,,0,,,uncommitted flow with spare flip-flops clocked on clk_core; tree from 7 to 9 levels and latency 252.2-280.5 ps at SS; figures of the ECO's own timing; not kept
skew_trial_2,2026-12-26,9e9afa4,CTS,74.5,0.0,5.5,,,,,skew_trial_1 with the tree builder allowed to copy clock gates; no gate copied and the same tree; not kept
skew_trial_3,2026-12-26,9e9afa4,route,32.7,0.0,9.0,,0,,82431,spare clocks tied on a first plan; SRAM clock pins balanced to the registers' mean; skew 43.2 ps at SS; 7465 hold buffers; over 82000 functional cells
skew_trial_5,2026-12-26,9e9afa4,route,71.5,0.0,7.4,,0,,82477,committed plan with the tree trimmed by size after the tree and in the ECO; skew 63.8 ps; SRAM pins up to 304 ps; 7561 hold buffers
skew_trial_6,2026-12-26,9e9afa4,route,75.7,0.0,-12.8,,0,,82703,clock gates and free leaves moved to other tree nets by their registers' mean; 7748 hold buffers; hold missed after the ECO; dropped
skew_trial_8,2026-12-26,9e9afa4,route,77.8,0.0,-4.7,,0,,81919,no balance or trim after the tree and no repair at global routing; skew 51.1 ps; two SRAM write-data pins left short by the ECO
skew_trial_10,2026-12-26,9e9afa4,route,44.6,0.0,7.4,,0,,82291,hold repaired to 0 ps at global routing and after the tree; skew 49.0 ps; 7337 hold buffers
skew_trial_11,2026-12-26,ecf39ab,route,72.0,0.0,1.8,,0,,81972,SRAM clock pins 12 ps ahead of the registers' mean and the size trim; hold to 0 ps at global routing; skew 50.7 ps; 7048 hold buffers
skew_trial_13,2026-12-26,ecf39ab,route,62.8,0.0,7.4,,0,,82157,skew_trial_11 with leaf buffers moved to the middle of their registers; skew 58.5 ps; 7236 hold buffers; dropped
route_tenth,2026-12-26,f5ff70a,route,72.0,0.0,7.4,,0,,81973,layout of release 1.2 with 67 spare modules; one SRAM write-data pin mended by a delay cell in the ECO; figures of the ECO's own timing
signoff_tenth,2026-12-26,5dc3524,sign-off,91.6,0.0,7.3,,0,14726.5,81973,SIGNOFF PASS with --record; 29 checks pass; own checks 12 of 12; power 83.9 mW; skew 50.7 ps at SS; 7049 hold buffers; 1072 spare cells
release_1_2,2026-12-26,c7a4d0b,sign-off,91.6,0.0,7.3,,0,14726.5,81973,release 1.2 from a clean checkout; make test 14 of 14; make signoff SIGNOFF PASS 30 checks and own checks 12 of 12; make views and views-compare pass; --release SIGNOFF PASS; DEF equal to route_tenth
fix_first,2026-12-26,62ec8a1,route,72.0,0.0,7.4,,0,14726.5,81973,metal fix of the large-page fault on release 1.2: spare_54_nand_0 connected; 5 nets rerouted; +24.28 um of wire and 13 vias; 0 router markers; no cell added; removed; resized or moved; figures of the router's own timing
signoff_eleventh,2026-12-26,75a7ca6,sign-off,91.6,0.0,7.3,,0,14726.5,81973,whole run on the fixed layout in a build folder that began empty; size; equiv and gatesim failed for want of the new RTL's netlist (make signoff now synthesizes first) and passed in an --only run after make synth (synth_cells 68811); the other 27 checks passed; frozen 7 of 7; power 83.9 mW; skew 50.7 ps at SS
release_1_3,2026-12-27,5946d9e,sign-off,91.6,0.0,7.3,,0,14726.5,81973,release 1.3 (metal fix of release 1.2) from a clean checkout; make test 14 of 14; make signoff --record SIGNOFF PASS 30 checks and own checks 18 of 18; make views and views-compare pass; --release SIGNOFF PASS 31 checks; fixed DEF equal to signoff_eleventh; frozen 7 of 7 with 5 nets rerouted; setup through the fix +423.6 ps SS and hold +103.1 ps FF
grade_trial,2026-12-27,041e35b,global route,41.9,0.0,4.9,396,,,81776,release 1.3 RTL and settings at a 1000 ps clk_core period through global routing; every path class keeps 39 ps or more; channel registers clocked from leaf buffers outside the list-row channel fences; 6034 hold buffers
grade_first,2026-12-27,7f4e648,sign-off,54.2,0.0,8.0,57,0,,80238,channel clock-buffer rows and tree root at the sink median; whole sign-off run passed every check but rebuilt and record (views of release 1.3); power 88.4 mW; routed skew 90.0 ps at SS from one early SRAM clock; pins moved by the pin placer
grade_second,2026-12-27,04dfd5b,route,37.6,0.0,6.9,86,,,,pins at release 1.3's positions; figures of the ECO's own timing; routed skew 140.0 ps at SS because the macro balance put an SRAM buffer on the root's net
grade_third,2026-12-27,0c09359,route,35.3,0.0,7.3,300,,,82025,SRAM clock buffers keep their net unless a candidate is nearer the aim; figures of the ECO's own timing; routed skew 48.3 ps at SS; 6605 hold buffers
grade_fourth,2026-12-27,5b0632e,route,38.8,0.0,5.9,164,,,81157,tree skew bound 20 ps and trim window 24 ps; figures of the ECO's own timing; routed skew 38.4 ps at SS; 5407 hold buffers; built again in a first release attempt on b69a0db (make test 14 of 14; SIGNOFF PASS with 28 checks) where the channel check failed with 11 lane 1 registers on a leaf 75.4 um away
grade_fifth,2026-12-27,4255fc7,route,33.2,0.0,7.9,58,,,81402,eight clock-buffer rows a channel; figures of the ECO's own timing; every channel register on a leaf inside its channel; routed registers within 26.3 ps and skew 52.3 ps at SS set by one SRAM clock pin; 5915 hold buffers; the layout of release 2.0
release_2_0,2026-12-27,2a6a10e,sign-off,39.9,0.0,7.0,,0,14708.7,81402,release 2.0 (1.0 GHz grade) from a clean checkout; make test 14 of 14; make signoff --record SIGNOFF PASS 28 checks and own checks 14 of 14; make views and views-compare pass; --release SIGNOFF PASS 30 checks (lock 3 of 3; record 19 of 19); DEF equal to grade_fifth; skew 52.3 ps at SS against the 40 ps aim
skew_first,2026-12-27,eb1afd9,route,43.1,0.0,6.0,75,,,81295,release 2.0 netlist with a delay buffer on an SRAM clock branch that no tree net clocks late enough; setup and hold from sign-off's slack check; skew 35.2 ps at SS and 28.5 ps at FF; insertion 281.2 ps; 5775 hold buffers; channel check farthest leaf 31.1 um
scan_order,2026-12-27,c9c2745,shift simulation,,,,,,,,order check of the 17 scan chains on release 2.0's layout netlist: 24030 flip-flops and 96120 checks with none off their position in 11.3 s; a chain file with two cells of chain 3 swapped fails on exactly those two
bench_phases,2026-12-27,8a591d1,bench,,,,,,,,ring phase walked in the reset and ring runs and bit-7 directory entries in the errors run; all 20 phase bins filled in the four sweep runs; bench 6.9 s; the reset_core run fails on the RTL of release 2.0 with a BLOCK_ID read answered OK with zero data across a core reset
mutant_tests,2026-12-27,b3208d3,bench,,,,,,,,errors run sweeps walks that end close together; passes on the design and fails on mutant 23 by hand; sign-off mutants 29 of 30 and 18 of 20 on the RTL of release 2.0; mutant 17 leaves all port traces of the twelve runs unchanged
proof_third,2026-12-27,6c2094f,formal,,,,,,,,offset-invariant induction of use-count mutants 98 and 109 on the scoreboard and inbound pair; 109 not equivalent (difference after 128 opens of slot 13 with a burst waiting); 98 undecided after 1500 s; controls and a wrong invariant fail
func21,2026-12-27,03e2905,function checks,,,,,,,,sign-off design bench coverage and mutants on the RTL of release 2.1 (response word reset to CORE_RESET); bench 16 of 16; coverage 100% and 100%; mutants 29 of 30 and 18 of 20
flow21,2026-12-27,03e2905,sign-off slack,52.5,0.0,7.3,38,,,,layout of the RTL of release 2.1 with the SRAM branch delay (five list macros delayed); sign-off slack electrical and clocks only: 36 of 36 and 13 of 13 and 16 of 16; clock skew 30.9 ps and port skew 13.2 ps (sign-off); project clock-tree check skew 29.9 ps at SS and 29.0 ps at FF; insertion 285.5 ps; channel farthest leaf 19.4 um
release_2_1,2026-12-27,954a524,sign-off,52.5,0.0,7.3,,0,14724.0,81513,release 2.1 (1.0 GHz grade) from a clean checkout; make test 14 of 14; make signoff --record SIGNOFF PASS 29 checks and own checks 15 of 15; make views and views-compare pass; --release SIGNOFF PASS 30 checks (lock 2 of 2; record 19 of 19); DEF equal to flow21; skew 29.9 ps at SS with SRAM pins; mutants 29 of 30 and 19 of 20
held_reads,2026-12-27,24d2b75,bench,,,,,,,,reuse run with +held_read_opens: ten one-beat reads held behind a stopped inbound port across 255 256 257 and 512 opens of their slots; on the RTL of release 2.1 the six held across 256 and 512 opens return OKAY with the newest list's line (first at core cycle 13331); on the patched copy of e1dc314 all ten return SLVERR
eco_patch,2026-12-27,e1dc314,logic patch,,,,,,,,synthesis of the patched copy against the routed netlist of release 2.1 by simulation of both: 27 new registers and 340 cells; 13 cells removed; chk_result's two D pins moved; the patched routed netlist proved equal to the patched RTL; a copy with the two pins swapped found different
func22,2026-12-27,e1dc314,function checks,,,,,,,,sign-off design bench coverage and mutants of the release 2.2 configuration on the patched copy; bench 16 of 16; coverage 100% and 100%; mutants 29 of 30 and 18 of 20; mutant 109 now survives because the wrap flag covers its repeat after 128 opens
eco_func_first,2026-12-27,c9f260c,ECO,23.5,0.0,7.5,,0,,82007,functional ECO stage on release 2.1's routed database with the patch of eco_patch: 507 cells added (319 patch gates; 27 scan flip-flops; 161 repair cells); 21 spare gates used; 33 start cells to another Vt; 1025 nets routed again; +11315 um of wire; shift simulation passes with the renewed chain file and fails with the old one; stage's own extraction
signoff22_first,2026-12-27,5bd4334,sign-off,33.2,0.0,7.3,,0,14779.8,82007,first whole sign-off of the release 2.2 configuration on the layout of eco_func_first: 30 checks pass (frozen 6 of 6 with 13 replaced gates excepted; faults 4 of 4; equiv; rtl; mutants 29 of 30 and 18 of 20); rebuilt fails on the Liberty abstracts of release 2.1 (renewed in 292a134) and record on a missing row; own checks 15 of 15; skew 31.8 ps at SS; clock slew 43.9 ps
release_2_2_first,2026-12-27,292a134,sign-off,,,,,,,,release steps of 2.2 from a clean checkout: make test 16 of 16 (716 s); make signoff stopped at once because the ECO stage named its patch by an absolute path with no rule from an empty build folder; fixed in 666e33b
proof109,2026-12-27,1ec239d,formal,,,,,,,,fourth proof of the use-count mutants: with wrap flags mutant 109 changes no output of the scoreboard and inbound pair (functional mode; from a power-up in reset); induction step proved by ABC in 632 s after yices gave no answer in 900 s; fails on release 2.1's RTL and with a wrong invariant; prove_98 prove_unreset and prove_reset_odd reach 1800 s
release_2_2,2026-12-27,7fa1ac8,sign-off,33.2,0.0,7.3,,0,14779.8,82007,release 2.2 (1.0 GHz grade; functional ECO of release 2.1) from a clean checkout; make test 16 of 16; make signoff --record SIGNOFF PASS 31 checks and own checks 15 of 15; make views and views-compare pass; --release SIGNOFF PASS 32 checks (record 19 of 19; frozen 6 of 6; faults 4 of 4); ECO DEF equal to eco_func_first and start DEF equal to release 2.1's; skew 31.8 ps at SS; mutants 29 of 30 and 18 of 20
newrun_first,2026-12-28,312f035,ECO,35.2,0.0,7.6,,,,,flow from synthesis through the timing ECO stage on rtl/ holding release 2.2's RTL (the eco/ patch applied) as a new run with release 2.1's scripts; flow's final report; 4.6 minutes at 4 threads
signoff_newrun_first,2026-12-28,312f035,sign-off,43.1,0.0,6.8,,0,14827,82957,whole sign-off of the newrun_first layout under signoff/oxbow_plb.toml: 29 checks pass; rebuilt fails on release 2.2's Liberty abstracts (LEF equal); faults 3 of 4 because the fixed-phase patch still named eco/design.json (fixed in 8be5fd3); own checks 15 of 15
mend_first,2026-12-28,9f9949e,ECO,40.4,0.0,8.5,,,,,flow on the mended RTL (LEAF_BEATS; HOLD_TIMEOUTS; starts behind a last beat at the check); synthesis 70214 cells with +37 ps estimate; flow's final report; its DEF is the one released
proof23,2026-12-28,0a9d5a7,formal,,,,,,,,use-count proofs on release 2.3's RTL: prove_109_eco UNDECIDED at depth 2 (0.30 s; 0.96 s with two added claims) where release 2.2's step was proved; depths 3 and 4 gave no answer in 900 s; controls as expected; prove_98 prove_unreset prove_reset_odd at 1800 s
release_2_3,2026-12-28,0a9d5a7,sign-off,50.3,0.0,8.0,,0,14812.7,82527,release 2.3 (1.0 GHz grade; new run) from a clean checkout: make test 15 of 15 (second checkout; the first lacked pytest); make signoff --record SIGNOFF PASS 30 checks and own checks 15 of 15; make views and views-compare pass; short bursts 1000 per 1000 cycles; skew 31.6 ps at SS; mutants 29 of 30 and 18 of 20
early_draft,2026-12-28,2cde8fe,ECO,41.6,0.0,7.8,,,,,flow from synthesis through the timing ECO stage on the first form of the read-path mend (direct hold entry at every burst length; uncommitted changes on 2cde8fe); synthesis 70992 cells with +33 ps estimate; 4.8 minutes at 4 threads
early_mend_first,2026-12-28,772ebeb,ECO,32.5,0.0,9.3,,,,,flow on the mended read path (wake events; direct hold entry for bursts of at most eight beats); synthesis 70891 cells with +24 ps estimate; its layout gave the committed Liberty abstracts of dde663d
proof24,2026-12-28,b4b3374,formal,,,,,,,,use-count proofs on release 2.4's RTL: prove_109_eco UNKNOWN (base 27.8 s; induction step undecided at depth 2 after 1.1 s) as on release 2.3; wrong_109_eco fails at step 2 as it must; the other jobs not run
release_2_4,2026-12-28,dde663d,sign-off,46.6,0.0,4.4,,0,14949.7,84803,release 2.4 (1.0 GHz grade; new run; read-path mend of V14) from clean checkouts: make test 15 of 15; make signoff --record SIGNOFF PASS 30 checks and own checks 15 of 15; make views and views-compare pass; --release SIGNOFF PASS 31 checks; early reads 958 leaf and 999 read beats per 1000 cycles; skew 36.7 ps at SS; mutants 29 of 30 and 18 of 20
