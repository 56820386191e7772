run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
01,69d8142,6..10,synthesis,,,,,,,15916..24357,lane count; LANES set to 10
02,69d8142,10,signoff (full),+0.032,0.000,+0.010,0,0,4289.8,28321,first full sign-off; crossings gatesim record failed
03,5b48916,10,signoff (crossings only),,,,,,,,reset bypass from kit cells; crossings 7 of 7
04,96eb140,10,signoff (full; clean clone),+0.040,0.000,+0.010,0,0,4261.3,28003,SIGNOFF PASS with lock not applicable; IR 1.08%
05,8f26460,10,signoff (make signoff; clean checkout),+0.040,0.000,+0.010,0,0,4261.3,28003,SIGNOFF PASS 29 passed; 15.6 min
