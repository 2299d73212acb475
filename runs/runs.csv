run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_npeak16,edfc053,synthesis,-1.16,-492.2,,,,665193,NPEAK 16; 40743 logic cells; slack by fan-out wires before repair
synth_npeak12,edfc053,synthesis,-1.05,-263.9,,,,576924,NPEAK 12; 34165 logic cells; slack by fan-out wires before repair
place_trial,edfc053,detailed placement,0.48,0.00,-0.28,,,701406,NPEAK 12; ideal clocks; worst path u_matcher candidate merge
