run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_npeak16,edfc053,synthesis,-1.16,-492.2,,,,665193,NPEAK 16; 40743 logic cells; slack by fan-out wires before repair
synth_npeak12,edfc053,synthesis,-1.05,-263.9,,,,576924,NPEAK 12; 34165 logic cells; slack by fan-out wires before repair
place_trial,edfc053,detailed placement,0.48,0.00,-0.28,,,701406,NPEAK 12; ideal clocks; worst path u_matcher candidate merge
matcher_base,edfc053,detailed placement,0.48,0.00,-0.28,,,,matcher as committed; merge +0.48 distance +0.65 greedy to record +0.69 greedy loop +0.74
matcher_v1,edfc053,detailed placement,0.56,0.00,-0.29,,,,registered replay select with lane sort and record stages; distance stage +0.62 and greedy loop +0.72 unchanged
matcher_x1,edfc053,detailed placement,1.11,0.00,-0.33,,,,beat register and lane sort stages with a vertex matrix and no record stage; matcher worst +1.17
matcher_e2,edfc053,detailed placement,0.67,,,,,,x1 with the candidates held in place and a head flag per peak; distance stage +0.72
matcher_x1_repeat,edfc053,detailed placement,1.11,0.00,-0.33,,,,x1 again; the same netlist and placement
matcher_v1_saturate,edfc053,detailed placement,0.88,,,,,,v1 with saturation moved into the lane sort; distance stage +0.89
matcher_x1_saturate,edfc053,detailed placement,1.12,,,,,,x1 with saturation moved into the lane sort; distance stage +1.18 and 16781 matcher cells
matcher_x1_split,edfc053,detailed placement,0.73,0.00,-0.29,,,,x1 without the load branch on the candidate data; greedy loop +0.73 and distance stage +0.76
matcher_x1_split_4threads,edfc053,detailed placement,0.73,,,,,,x1_split at 4 threads; the same placement
matcher_e2_split,edfc053,detailed placement,0.65,,,,,,e2 on x1_split; distance stage +0.65
matcher_e2_flag,edfc053,detailed placement,0.77,,,,,,e2_split with a lost-second flag per peak; distance stage +0.77
matcher_x1_names,edfc053,detailed placement,1.11,,,,,,x1 with signals renamed; matcher worst +1.25
matcher_base,2957f0c,final,1.03,0.00,0.08,0,0,726301,matcher as committed; placed WNS +0.55 (merge)
matcher_x1_names,2957f0c,global route,1.15,,,1,,,placed WNS +1.12; global route stopped on one overflowing gcell edge
matcher_x1_split,2957f0c,global route,1.04,,,12,,,placed WNS +0.59; global route stopped on 12 overflowing gcell edges
matcher_e2_flag,2957f0c,global route,1.17,,,3,,,placed WNS +1.11; global route stopped on 3 overflowing gcell edges
matcher_x1_names_scratch,2957f0c,final,1.17,0.00,0.06,1,0,748220,overflow check switched off in a scratch copy to time the routed design; worst at the vertex input registers
matcher_base,226d825,final,0.78,0.00,0.07,2,0,722336,placed WNS +0.49 (merge); routed worst u_peaklist.list_peaks
matcher_x1_names,226d825,final,1.14,0.00,0.06,1,0,743900,placed WNS +0.68 (greedy to rec_data)
matcher_b1,226d825,final,1.17,0.00,0.06,1,0,748255,select flop with lane sort and record stages and the vertex matrix; placed WNS +1.12
matcher_b1_split,226d825,final,1.13,0.00,0.06,1,0,746858,b1 without the load branch on the candidate data; placed WNS +1.14
matcher_b1_final,226d825,final,1.17,0.00,0.05,10,0,746047,committed matcher text; placed WNS +1.06 (u_peaklist); matcher worst placed +1.10
matcher_base,764b84a,final,0.79,0.00,0.10,1,0,725167,placed clk_core worst +0.25 (merge); placed async recovery -0.13 in u_ingress_b
matcher_pipelined,a5a6b23,final,1.14,0.00,0.09,1,0,753332,placed WNS +1.13 (bank read); routed worst at the vertex input registers
cts_regions_kept,2c5f505,clock tree,0.59,0.00,0.005,,,,trial on the placement of 63bfc2c; regions kept; hold repair out of room at 68 buffers
cts_regions_ended,2c5f505,clock tree,0.98,0.00,0.10,,,,trial; regions ended before the tree; 254 hold buffers; 2023 tie cells split
cts_macros_on_tree,2c5f505,clock tree,0.90,0.00,0.10,,,,trial; macro clocks 0.45 ns ahead of the bank registers; 297 hold buffers; macro read +1.37
cts_macros_hung,2c5f505,clock tree,0.83,0.00,0.10,,,,trial; macro clocks hung on the register tree; 711 hold buffers; macro read +0.83
route_rails,f072969,detailed route,,,,,146,,Metal1 rails ended on the east stacks' obstruction; 0 once the rows stop short
grt_start,000c372,global route,,,,35,,,gcell edges over the adjusted capacity; via stacks as wide as the TopMetal1 stripes
grt_vias4,000c372,global route,,,,10,,,via stacks 4 cuts wide
grt_placer,000c372,global route,,,,6,,,placement sees the layer adjustments
grt_vias2,000c372,global route,,,,4,,,via stacks 2 cuts wide
grt_join,000c372,global route,,,,2,,,matcher join held to 30% cell density
grt_alike,2957f0c,global route,0.95,0.00,0.10,0,,726301,every net routed alike; by timing WNS +0.67 and 38 edges over
signoff_timing1,226d825,sign-off,1.09,,-0.88,1,0,749210,timing and layout only; shift hold across the clock crossings; 91 ports without a buffer
signoff_timing2,092103c,sign-off,0.77,,0.08,1,0,754220,timing and layout only; all pass; worst setup in the peak list merge
signoff_full1,a506660,sign-off,0.94,,0.064,1,2,747890,whole run; NW.b1 under the south stacks; rtl on RTL edited during the run; no record row
flow_cts,0692575,clock tree,1.08,0.00,0.100,,,742690,237 hold buffers (2789 um2); port registers within 0.10 ns of the mean
flow_global_route,0692575,global route,0.87,0.00,0.150,1,,749714,1 edge over the adjusted capacity with free tracks; 673 hold buffers (6875 um2)
flow_route,0692575,detailed route,,,,,0,,0 antenna violations; 44 nets bridged by the router
flow_final,0692575,final,1.15,0.00,0.088,,0,749714,nominal extraction; both modes and corners
signoff_full2,0692575,sign-off,0.95,,0.077,1,0,749714,SIGNOFF PASS; 29 checks; worst setup u_peaklist merge; drop 0.14%
flow_cts_freeze,64b5483,clock tree,0.54,0.00,0.100,,,742387,outline 2100 x 1400 um; 297 hold buffers (3487 um2)
flow_global_route_freeze,64b5483,global route,1.03,0.00,0.150,2,,749249,2 edges over the adjusted capacity with free tracks; 696 hold buffers (7492 um2)
flow_route_freeze,64b5483,detailed route,,,,,0,,0 antenna violations; 55 nets bridged by the router; 1 net open to extraction (net5862) rerouted from Metal3 and none left
flow_final_freeze,64b5483,final,1.05,0.00,0.073,,0,749249,nominal extraction; both modes and corners; 0 nets open to extraction in the final DEF
signoff_freeze1,f4efe6c,sign-off,0.92,,0.058,2,0,749249,SIGNOFF FAIL; parasitics: net5862 partial at every corner; record: die and core area of the trial outline
signoff_freeze2,64b5483,sign-off,0.92,,0.058,2,0,749249,SIGNOFF PASS; 29 checks; recorded; worst setup u_peaklist list_peaks; drop 0.15%
signoff_rebuild,cabf38c,sign-off,0.92,,0.058,2,0,749249,SIGNOFF PASS; 30 checks; make signoff from an empty build folder on another machine; same figures as signoff_freeze2
eco_trial,b89fb79,eco route,0.905,,0.150,,0,,first ECO run: cells left to the placer where the east site was taken; 5506 moved and 837 over their old sites; 89.6% kept; global-route slack
eco,b89fb79,eco route,0.912,,0.150,,0,,grown cells step west where the site is free; 5784 moved and 2408 over their old sites; 91.9% kept; 11443 banned replaced; global-route slack
signoff_eco1,b89fb79,sign-off,1.12,,0.068,,,772320,SIGNOFF FAIL; size/equiv/gatesim: reference netlist holds banned cells; frozen: start unreadable with the updated LEF; drc/lvs: GDS merged without cell layouts
signoff_eco2,31744fe,sign-off,1.12,,0.068,,0,772320,every check passes but record (no ECO row yet)
signoff_eco3,31744fe,sign-off,1.12,,0.068,,0,772320,SIGNOFF PASS; 30 checks; recorded; worst setup u_matcher replay to distance; 91.9% kept; drop 0.148%
flow_padded,04f66ab,final,1.08,0.00,0.089,0,0,748681,drive-1 buffers and inverters padded with one site east; 0 of 10973 without a free site east; nominal extraction
signoff_padded,04f66ab,sign-off,0.98,,0.092,,0,748681,SIGNOFF PASS; 30 checks; make signoff; worst setup u_peaklist list to list_peaks; drop 0.13%
eco_padded,04f66ab,eco route,0.979,,0.150,,0,,11222 banned replaced; 23 moved; 16954 nets to route again; global-route slack
signoff_eco_padded,04f66ab,sign-off,1.22,,0.088,,0,771940,SIGNOFF PASS; 31 checks; 23 cells moved; 99.95% at old origin; drop 0.13%
signoff_eco_rc,24c3821,sign-off,0.97,,0.077,,,771940,ECO timing groups only; slow and fast corners with max and min RC of the updated rules
xdrc_base,5146f66,drc,,,,,0,,extra rules and density on the 04f66ab GDS; 0 markers; only minimum-density rules broken
xdrc_eco,eaea56e,drc,,,,,0,,extra rules and density on the ECO GDS of 04f66ab; 0 markers; only minimum-density rules broken
signoff_closure,19df250,sign-off,0.98,,0.092,,0,748681,SIGNOFF PASS both configurations under the updated limits; ECO setup 0.972 hold 0.077; every project check passed
release_base,3c98b3d,sign-off,0.98,,0.092,,0,748681,release 1.0 from a fresh clone; SIGNOFF PASS --release; 30 checks
release_eco,3c98b3d,sign-off,0.97,,0.077,,0,771940,release 1.0 from a fresh clone; SIGNOFF PASS --release; 31 checks
spares_decap_first,41e2e25,sign-off,0.86,,0.074,,0,769454,working copy: 83 spare groups and 46165 decap with only the east site of drive-1 cells kept; SIGNOFF PASS but for the record check; ECO moved 112 cells
spares_decap,da01a2d,sign-off,0.86,,0.074,1,0,769454,83 spare groups and 49279 decap (1541.9 pF) with east and west sites kept; SIGNOFF PASS with --record; every project check passed; ECO moved 36 cells
spares_decap_eco,da01a2d,sign-off,0.77,,0.069,,0,791842,ECO of the 1.1 baseline; SIGNOFF PASS with --record; spare and decap cells all kept
decap_after_route,8c64c33,drc,,,,,0,,decap_8/decap_4 placed after routing on the 1.0 route; Metal1 table and main deck 0 markers (plain fill 0); seeded 0.1 um shift gives 1 M1.b; nearest decap Metal1 0.235 um to and2_1
decap_every_gap,1bb2318,drc,,,,,0,,90777 decap placed after routing on the 1.0 route; sign-off drc check 0 markers
xdrc_base_1_1,da01a2d,drc,,,,,0,,extra rules and density on the 1.1 baseline GDS; 0 markers; 11 minimum-density rules broken (Activ now 35.40%)
xdrc_eco_1_1,da01a2d,drc,,,,,0,,extra rules and density on the 1.1 ECO GDS; 0 markers; 11 minimum-density rules broken
release_base_1_1,da01a2d,sign-off,0.86,,0.074,1,0,769454,release 1.1 from a fresh clone; SIGNOFF PASS --release; 30 checks; every project check passed
release_eco_1_1,da01a2d,sign-off,0.77,,0.069,,0,791842,release 1.1 from a fresh clone; SIGNOFF PASS --release; 31 checks; 36 cells moved
setup_loss_trace,da01a2d,sign-off,0.86,,,,,,re-timed the 3c98b3d and da01a2d sign-off layouts at slow func and matched 0.979/0.972 and 0.860/0.770; worst path list[63] to list_peaks[204] had +1.097 ns at 3c98b3d; the loss enters at the clock tree stage repair (merge select left unrebuilt); routing and decap add 0.018 ns; ECO path sorted_height[24] lost 0.50 ns in data; no layout change
rev1_change,b7e4acc,route,,,,,0,,metal revision 1 change script; 25 spares in 8 groups; 63 nets routed (38 whose pins changed and 25 new); no other net touched; 0 cells changed; new paths setup +1.717 ns and hold +0.101 ns
rev1_signoff,824cc3b,sign-off,0.769,,0.069,,0,791842,metal revision 1; SIGNOFF PASS with --record; 0 cells added removed moved or resized; 63 nets rerouted; drop 0.174%
xdrc_rev1,824cc3b,drc,,,,,0,,extra rules and density on the revision's GDS; 0 markers; the same 11 minimum-density rules broken as in 1.1
release_base_1_2,5b5d92d,sign-off,0.86,,0.074,,0,769454,release 1.2 from a fresh clone; SIGNOFF PASS --release; 30 checks; DEF byte-equal to release 1.1
release_eco_1_2,5b5d92d,sign-off,0.77,,0.069,,0,791842,release 1.2 from a fresh clone; SIGNOFF PASS --release; 31 checks; DEF byte-equal to release 1.1
release_rev1_1_2,5b5d92d,sign-off,0.769,,0.069,,0,791842,release 1.2 from a fresh clone; metal revision 1; SIGNOFF PASS --release; 31 checks; 0 cells changed; 63 nets routed again; every project check of the revision passed
g150_signoff_1,7557bc6,sign-off,0.522,,0.083,,0,803315,speed grade 150 first layout; every check but record passed; the floorplan check then failed it on spare reach (a register 165.9 um from a group)
g150_place_2,eaf7468,placement,0.53,0.00,,,,765564,speed grade 150; 3 spare groups added after the repairs; regions at most 59.4%; merge +1.140 and matcher +0.680 ns placed with the sign-off SDC
g150_route_2,eaf7468,route,0.393,0.000,0.073,2,0,802077,speed grade 150; the flow's own final timing with its peak-list margin; 839 hold buffers
g150_signoff_2,eaf7468,sign-off,0.430,,0.072,,0,802077,speed grade 150; SIGNOFF PASS with --record; 30 checks; vertex input worst; 56.55 mW; drop 0.177%
release_base_1_3,fc1f91a,sign-off,0.86,,0.074,,0,769454,release 1.3 from a fresh clone; SIGNOFF PASS --release; 30 checks; DEF byte-equal to a rebuild of release 1.2's commit
release_eco_1_3,fc1f91a,sign-off,0.77,,0.069,,0,791842,release 1.3 from a fresh clone; SIGNOFF PASS --release; 31 checks; DEF byte-equal to a rebuild of release 1.2's commit
release_rev1_1_3,fc1f91a,sign-off,0.769,,0.069,,0,791842,release 1.3 from a fresh clone; metal revision 1; SIGNOFF PASS --release; 31 checks; DEF byte-equal to a rebuild of release 1.2's commit
release_150_1_3,fc1f91a,sign-off,0.430,,0.072,,0,802077,release 1.3 from a fresh clone; speed grade 150; SIGNOFF PASS --release; 31 checks; figures equal to the development run at eaf7468
lp150_attempt1_place,73c240c,placement,0.21,0,,,,853332,low-power part; per-group clears and two 64-way occupancy selectors; bank regions 60.8% to 62.3% before the tree (over the 60% limit); power check 35.21 mW
lp150_attempt2_signoff,73c240c,sign-off,0.556,0,0.076,,0,842058,low-power part; one selector per copy and a whole-copy clear; bank regions 57.4% to 59.0%; every check but record passed; 35.93 mW
lp150_record,73c240c,sign-off,0.556,0,0.076,,0,842058,low-power part; --record; SIGNOFF PASS; 30 checks; runs/signoff.csv row written
lp150_patch1_only,73c240c,sign-off,,,,,,,scratch clone without lp150/2_bank_clock_gates.patch; power only; 39.58 mW; macros 10.11 mW by access count
g150_full_dev,de72f1b,sign-off,0.430,0,0.072,,0,802077,speed grade 150 rebuilt byte-equal to release 1.3; SIGNOFF PASS; 31 checks; 56.55 mW
lp150_full_dev,13d872b,sign-off,0.556,0,0.076,,0,842058,low-power part; SIGNOFF PASS; 31 checks with the record; 35.93 mW; macros 10.11 mW by access count against the grade's 35.26 mW
release_1_4_first,13d872b,sign-off,,,,,0,,first release 1.4 run from a fresh clone; SIGNOFF PASS --release for all five parts; make signoff exit 2 (grade150lp-handoff-sdc 0.1 ps apart); no release
release_base_1_4,70fe438,sign-off,0.86,,0.074,,0,769454,release 1.4 from a fresh clone; SIGNOFF PASS --release; 30 checks; DEF and netlist byte-equal to a rebuild of release 1.3's commit
release_eco_1_4,70fe438,sign-off,0.77,,0.069,,0,791842,release 1.4 from a fresh clone; SIGNOFF PASS --release; 31 checks; DEF and netlist byte-equal to a rebuild of release 1.3's commit
release_rev1_1_4,70fe438,sign-off,0.769,,0.069,,0,791842,release 1.4 from a fresh clone; metal revision 1; SIGNOFF PASS --release; 31 checks; DEF and netlist byte-equal to a rebuild of release 1.3's commit
release_150_1_4,70fe438,sign-off,0.430,,0.072,,0,802077,release 1.4 from a fresh clone; speed grade 150; SIGNOFF PASS --release; 31 checks; second run (the first was stopped at 624 s to free memory); DEF and netlist byte-equal to a rebuild of release 1.3's commit
release_150lp_1_4,70fe438,sign-off,0.556,,0.076,,0,842058,release 1.4 from a fresh clone; low-power part; SIGNOFF PASS --release; 31 checks; 35.93 mW; DEF and netlist byte-equal to the development build of 73c240c
c150_place,7baab41,placement,0.33,0.00,,,,,compact part 1962 x 1308 um; region fills 32.3 to 60.0% (bank1 59.98%); ideal clocks
c150_cts,7baab41,clock tree,0.483,0.000,0.100,,,834103,compact part
c150_global_route,7baab41,global route,0.418,0.000,0.150,9,,836660,compact part; 9 gcell edges over the adjusted capacity in the final congestion report; 0 short of tracks; 913 hold buffers
c150_route,7baab41,detailed route,,,,,0,,compact part; 0 violations after four passes; 0 antennas; 674.7 pF decap
c150_signoff,7baab41,sign-off,0.446,,0.078,,0,836660,compact part; every check passed but the record (no row yet); 34.68 mW; 0.160% drop
c150_signoff_record,d24e991,sign-off,0.446,,0.078,,0,836660,compact part; SIGNOFF PASS with --record; layout byte-equal to the development build
c150_xdrc,d24e991,sign-off,,,,,0,,compact part; extra rules and density once with --only drc; 1563 s; no marker of the main or extra rules; 11 minimum-density rules (the chip fill)
release_base_1_5,2a9e047,sign-off,0.86,,0.074,,0,769454,release 1.5 from a fresh clone; SIGNOFF PASS --release; 30 checks; 1466 s; DEF and netlist byte-equal to release 1.4's
release_eco_1_5,2a9e047,sign-off,0.77,,0.069,,0,791842,release 1.5 from a fresh clone; SIGNOFF PASS --release; 31 checks; second run 1380 s (the first was stopped at 995 s for memory); DEF and netlist byte-equal to release 1.4's
release_rev1_1_5,2a9e047,sign-off,0.769,,0.069,,0,791842,release 1.5 from a fresh clone; metal revision 1; SIGNOFF PASS --release; 31 checks; 1413 s; DEF and netlist byte-equal to release 1.4's
release_150_1_5,2a9e047,sign-off,0.430,,0.072,,0,802077,release 1.5 from a fresh clone; speed grade 150; SIGNOFF PASS --release; 31 checks; 1558 s; DEF and netlist byte-equal to release 1.4's
release_150lp_1_5,2a9e047,sign-off,0.556,,0.076,,0,842058,release 1.5 from a fresh clone; low-power part; SIGNOFF PASS --release; 31 checks; 1387 s; 35.93 mW; DEF and netlist byte-equal to release 1.4's
release_150c_1_5,2a9e047,sign-off,0.446,,0.078,,0,836660,release 1.5 from a fresh clone; compact part; SIGNOFF PASS --release; 31 checks; 1211 s; 34.68 mW; DEF and netlist byte-equal to the development build of d24e991
regport_held_bench,0c327c9,simulation,,,,,,,held bench with no reg_ack in a core reset on the RTL of release 1.5; resets run FAIL with 20 errors (reads acknowledged 1 or 2 clk_reg edges into a core reset)
regport_reset_test_before,0c327c9,simulation,,,,,,,register-reset test on the RTL of release 1.5; FAIL 112 errors in 210 trials (48 acknowledges in a core reset; 64 lost writes)
regport_reset_test,cd03c48,simulation,,,,,,,register-reset test on the mended RTL; PASS 210 trials at 137.5 and 150 MHz; held bench PASS; a first version failed 420 late falls of reg_ack
regport_pins_trial,cd03c48,floorplan,,,,,,,trial floorplan of the mended netlist; 239 of 263 pins moved from release 1.5's; flow/block_pins.def then keeps them
mend_base,d195b86,sign-off,1.002,,0.081,,0,769101,mended register port; baseline laid out anew; SIGNOFF PASS with --record; 29 checks; 49.15 mW; drop 0.161%; current density 27.7%
mend_eco,d195b86,sign-off,0.905,,0.074,,0,792548,kit-update ECO on the new baseline; SIGNOFF PASS with --record; 30 checks; 45844 of 45960 cells kept; 11182 banned replaced; 49.54 mW
mend_rev1,d195b86,sign-off,1.173,,0.046,,0,802114,metal revision 1 laid out anew on the updated kit with the kit-update part's pins; SIGNOFF PASS with --record; 30 checks; 51.02 mW
mend_150,d195b86,sign-off,0.492,,0.069,,0,802798,speed grade 150 laid out anew; SIGNOFF PASS with --record; 30 checks; 55.05 mW
mend_150lp,d195b86,sign-off,0.614,,0.062,,0,839978,low-power part laid out anew; SIGNOFF PASS with --record; 30 checks; 35.54 mW
mend_150c,d195b86,sign-off,0.548,,0.075,4,0,841110,compact part laid out anew; SIGNOFF PASS with --record; 30 checks; 35.28 mW; 62.13% at freeze; 4 gcell edges over the adjusted capacity in global route
mend_150c_pins,8892ed8,sign-off,0.629,,0.071,2,0,838969,compact part laid out again with its release 1.5 pins (flow/compact_pins.def); SIGNOFF PASS with --record; 30 checks; 35.32 mW; drop 0.140%; 62.13% at freeze; 2 gcell edges over the adjusted capacity in global route
ack_base,88e0faa,sign-off,0.817,,0.070,3,0,768875,request level falls with reg_ack (laid out at 48c2dcb); SIGNOFF PASS with --record; 29 checks; 49.97 mW
ack_eco,88e0faa,sign-off,0.908,,0.083,,0,791967,ECO derived again from the new baseline; 99.77% of cells kept; SIGNOFF PASS with --record; 30 checks; 50.39 mW
ack_rev1,88e0faa,sign-off,0.915,,0.004,0,0,795750,metal revision 1 laid out anew; SIGNOFF PASS with --record; 30 checks; 50.00 mW; hold at the fast corner into a macro data pin
ack_150,88e0faa,sign-off,0.735,,0.063,1,0,797150,speed grade 150 laid out anew; first run killed for memory and run again alone; SIGNOFF PASS with --record; 30 checks; 54.63 mW
ack_150lp,88e0faa,sign-off,0.434,,0.059,4,0,837350,low-power part laid out anew; SIGNOFF PASS with --record; 30 checks; 34.48 mW
ack_150c,88e0faa,sign-off,0.524,,0.100,1,0,839420,compact part laid out anew with its release 1.5 pins; first run killed for memory and run again alone; SIGNOFF PASS with --record; 30 checks; 35.38 mW; bank0 channel 60.1% before the tree fails the 60% floorplan rule
held_wake,01db8f2,function,,,,,,,held bench bound at the tenth clk_reg edge; lock and bench checks and gate-level simulation of all six parts PASS; RTL and layouts of 88e0faa unchanged
channels_150c,41863bb,placement,,,,,,,compact part rebuilt on an empty build folder; bank regions 57.1% to 60.1% before the tree; bank0 over the 60% floorplan rule as at 88e0faa
mouths_150c,a0071ff,sign-off,0.708,,0.055,4,0,837142,compact part with bank regions past the channel mouths (bank_fill 52%); banks 55.9% to 56.8% before the tree; floorplan check pass; make signoff exit 0 in 1 h 58 min with every part SIGNOFF PASS; 34.77 mW
