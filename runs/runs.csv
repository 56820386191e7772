run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
01,69d8142,6..10,synthesis,,,,,,,15916..24357,lane count; LANES set to 10
02,69d8142,10,signoff (full),+0.032,0.000,+0.010,0,0,4289.8,28321,first full sign-off; crossings gatesim record failed
F1,,8,final,+0.025,,,0,,,,first full flow; early sign-off failed on shift port delays
F2,,8,signoff (timing; layout),+0.034,0.000,+0.011,0,51,,,clocks and DRC failed
F3,,8,signoff (clocks),+0.034,0.000,+0.011,0,,,,SRAM clock buffers; clocks pass
F4,,10,signoff (layout; ir),,,,0,0,,,via rows limited; DRC pass; IR 2.99%
F5,,10,signoff (timing; layout; ir),+0.040,0.000,+0.010,0,0,4261.3,28003,mesh pitch halved; IR 1.08%
03,5b48916,10,signoff (crossings only),,,,,,,,reset bypass from kit cells; crossings 7 of 7
04,96eb140,10,signoff (full; clean clone),+0.040,0.000,+0.010,0,0,4261.3,28003,SIGNOFF PASS with lock not applicable; IR 1.08%
05,8f26460,10,signoff (make signoff; clean checkout),+0.040,0.000,+0.010,0,0,4261.3,28003,SIGNOFF PASS 29 passed; 15.6 min
06,0222073,10,signoff (make signoff; clean checkout; fault planted),+0.040,0.000,+0.010,0,0,4261.3,28003,SIGNOFF PASS 30 passed; 19.5 min
07,688a858,10,signoff (make signoff; clean checkout),+0.025,0.000,+0.010,0,0,4326.6,28282,review fixes R11-R13; design (13 bench runs) and record failed; chain 7 ended on a reset flop
08,30fbec6,10,signoff (make signoff; clean checkout),+0.025,0.000,+0.010,0,0,4320.4,28332,SIGNOFF PASS 30 passed; 19.0 min
09,3b082ad,10,signoff (make signoff; clean checkout),+0.036,0.000,+0.010,0,0,4275.9,27690,one flop fewer (derived swap state); record failed on excepted endpoints 594 for 595; own checks passed
10,73a5d80,10,signoff (make signoff; clean checkout),+0.036,0.000,+0.010,0,0,4275.9,27690,SIGNOFF PASS 30 passed; 17.1 min
11,ab8b24d,10,signoff (slack and clocks; RTL of 73a5d80),+0.029,0.000,+0.010,,,,,SRAM clock taps; port register skew 25.1 -> 11.5 ps on run 10's netlist
12,ab8b24d,10,signoff (slack and clocks; RTL of 30fbec6),+0.027,0.000,+0.010,,,,,SRAM clock taps; port register skew 9.5 -> 10.4 ps on run 08's netlist
13,e10a47d,10,signoff (make signoff --record; clean checkout),+0.029,0.000,+0.010,0,0,4274.3,27728,SIGNOFF PASS 30 passed under the corrected limits; views rebuilt; 19.4 min
14,a98a6a3,10,signoff (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4274.3,27728,release 1.0: SIGNOFF PASS 31 passed with the release bars; record equal to run 13; 16.8 min
15,a98a6a3,10,timing only (release 1.0 layout at 833 ps; 1.2 GHz grade budget),-0.139,,,,,,,485 failing endpoints in 21 classes; kernel -138.6 ps resampler -125.5 ps ports -51.5 ps carry -43.6 ps
16,162f551,10,signoff 1.2 GHz grade (make GRADE=1200 signoff --record; clean checkout),+0.004,0.000,+0.008,0,0,4441.9,29495,SIGNOFF PASS 30 passed; SLVT 10.9%; 1.0 GHz block on the same commit SIGNOFF PASS 31 passed with record equal to run 13; 18.6 min
17,7cf1fe4,10,signoff 1.0 GHz (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4274.3,27728,release 1.1 candidate: SIGNOFF PASS 31 passed with the release bars; record equal to run 13; 21.4 min
17,7cf1fe4,10,signoff 1.2 GHz grade (make GRADE=1200 release; clean checkout; empty build),+0.004,0.000,+0.008,0,0,4441.9,29495,release 1.1 candidate: SIGNOFF PASS 31 passed with the release bars; record equal to run 16; 21.1 min
18,a438336,10,signoff 1.0 GHz (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4274.3,27728,release 1.1: SIGNOFF PASS 31 passed with the release bars; SDC views committed; record equal to run 13; 18.1 min
18,a438336,10,signoff 1.2 GHz grade (make GRADE=1200 release; clean checkout; empty build),+0.004,0.000,+0.008,0,0,4441.9,29495,release 1.1: SIGNOFF PASS 31 passed with the release bars; record equal to run 16; 18.1 min
19,cbd04e4,10,eco with spares 1.0 GHz (make flow-gds; slack clocks electrical with --only),+0.029,0.000,+0.010,0,,4345.6,28374,592 spares and 54 ties put in by the routed ECO stage; every cell of release 1.1 in place; spare flop clocks found open by the spare report and tied
19,cbd04e4,10,eco with spares 1.2 GHz grade (make GRADE=1200 flow-gds; slack clocks electrical with --only),+0.004,0.000,+0.008,0,,4513.2,30141,east spares SLVT and the rest RVT; setup +3.7 ps hold +8.2 ps on the build with LVT grid spares
20,8eb5127,10,ECO rehearsal 1.0 GHz (make eco; make eco-signoff),+0.029,0.000,+0.010,0,0,4345.6,28374,two spare inverters ahead of a register port register; frozen 0 cells changed 4 nets rerouted; SIGNOFF FAIL only on record (no row yet)
21,139f646,10,signoff 1.0 GHz (make signoff --record; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,release 1.2 candidate with spares: SIGNOFF PASS 30 passed; ECO rehearsal SIGNOFF PASS 30 passed; 18.7 min
21,139f646,10,signoff 1.2 GHz grade (make GRADE=1200 signoff --record; clean checkout; empty build),+0.004,0.000,+0.008,0,0,4513.2,30141,release 1.2 candidate with spares: SIGNOFF PASS 30 passed; dose_ready setup +3.7 ps; ECO rehearsal SIGNOFF PASS 30 passed; 18.3 min
22,a0304a3,10,signoff 1.0 GHz (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,release 1.2: SIGNOFF PASS 31 passed with the release bars; record equal to run 21; ECO rehearsal SIGNOFF PASS 31 passed; 17.4 min
22,a0304a3,10,signoff 1.2 GHz grade (make GRADE=1200 release; clean checkout; empty build),+0.004,0.000,+0.008,0,0,4513.2,30141,release 1.2: SIGNOFF PASS 31 passed with the release bars; record equal to run 21; ECO rehearsal SIGNOFF PASS 31 passed; 18.5 min
22,a0304a3,10,ECO flop rehearsal 1.0 GHz (make eco-signoff ECO_PATCH=eco/rehearsal_flop.patch; release checkout),+0.029,0.000,+0.010,0,0,4345.6,28374,two spare inverters and a spare flop joined to chain 7; frozen 0 cells changed 9 nets rerouted; SIGNOFF PASS 31 passed; scan shift passed
22,a0304a3,10,ECO flop rehearsal 1.2 GHz grade (make GRADE=1200 eco-signoff ECO_PATCH=eco/rehearsal_flop.patch; release checkout),+0.004,0.000,+0.008,0,0,4513.2,30141,two spare inverters and a spare flop joined to chain 7; frozen 0 cells changed 9 nets rerouted; SIGNOFF PASS 31 passed; scan shift passed
23,505ff8c,10,ECO blanking 1.2 GHz grade (make GRADE=1200 eco; signoff --only slack clocks),+0.003,0.000,+0.009,0,0,4513.2,30141,three attempts at the dose port margins; kept attempt 2: dose_ready setup +3.67 to +3.46 ps; 99 spares; 0 cells moved; proved equal to the patched RTL
23,505ff8c,10,ECO blanking 1.0 GHz (make eco; signoff --only slack clocks),+0.029,0.000,+0.010,0,0,4345.6,28374,99 spares; 0 cells moved; blank_q on chain 4 with 0.54 um of scan wire; proved equal to the patched RTL
24,505ff8c,10,signoff 1.0 GHz revision 1 (make signoff --record; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,SIGNOFF OPEN 29 passed; open: design bench/runs 13 of 12 (tool row); faults 4 of 4; frozen 0 changes; 24.0 min
24,505ff8c,10,signoff 1.2 GHz grade revision 1 (make GRADE=1200 signoff --record; clean checkout; empty build),+0.003,0.000,+0.009,0,0,4513.2,30141,SIGNOFF OPEN 29 passed; open: design bench/runs 13 of 12 (tool row); faults 4 of 4; frozen 0 changes; dose_ready +3.46 ps
25,4dd844b,10,signoff 1.0 GHz revision 1 (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,release 1.3: SIGNOFF FAIL 31 passed; failed: design bench/runs 13 of 12 (tool row not accepted under the release bars); record equal to run 24; 24.4 min
25,4dd844b,10,signoff 1.2 GHz grade revision 1 (make GRADE=1200 release; clean checkout; empty build),+0.003,0.000,+0.009,0,0,4513.2,30141,release 1.3: SIGNOFF FAIL 31 passed; failed: design bench/runs 13 of 12 (tool row not accepted under the release bars); record equal to run 24; 25.7 min
26,6eea187,10,ECO rehearsals 1.0 GHz (make eco and make eco-signoff with eco/rehearsal.patch and eco/rehearsal_flop.patch; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,current ECO stage: both SIGNOFF PASS 30 passed (lock not applicable outside the workplace); 4 and 9 nets rerouted; flop on chain 7; scan shift passed
26,6eea187,10,ECO rehearsals 1.2 GHz grade (the same with GRADE=1200),+0.004,0.000,+0.008,0,0,4513.2,30141,current ECO stage: both SIGNOFF PASS 30 passed (lock not applicable outside the workplace); 4 and 9 nets rerouted; flop on chain 7; scan shift passed
27,be25621,10,signoff 1.0 GHz revision 1 (make signoff --record; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,release 1.3.1 candidate: SIGNOFF PASS 30 passed; design 12 runs; faults 4 of 4; blanked beats 2340 (record renewed); 33.3 min beside run 26
27,be25621,10,signoff 1.2 GHz grade revision 1 (make GRADE=1200 signoff --record; clean checkout; empty build),+0.003,0.000,+0.009,0,0,4513.2,30141,release 1.3.1 candidate: SIGNOFF PASS 30 passed; design 12 runs; faults 4 of 4; blanked beats 2355 (record renewed); dose_ready +3.46 ps; 30.7 min
28,d18986d,10,signoff 1.0 GHz revision 1 (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4345.6,28374,release 1.3.1: SIGNOFF PASS 32 passed; lock and record (17 of 17) passed; design 12 runs; layout equal to release 1.3; 25.5 min
28,d18986d,10,signoff 1.2 GHz grade revision 1 (make GRADE=1200 release; clean checkout; empty build),+0.003,0.000,+0.009,0,0,4513.2,30141,release 1.3.1: SIGNOFF PASS 32 passed; lock and record (18 of 18) passed; design 12 runs; layout equal to release 1.3; dose_ready +3.46 ps; 26.0 min
29,d18986d,10,power baseline 1.0 GHz (make layout; signoff run --only power whole/load/stream windows; clean checkout),,,,,,,,release 1.3.1 layout rebuilt equal to its hashes; power_mw 43.371 whole 41.902 load 53.786 stream (31361.5-33410.5 ns)
29,d18986d,10,power baseline 1.2 GHz grade (the same with GRADE=1200),,,,,,,,power_mw 48.034 whole 46.424 load 61.693 stream (31314.615-33023.481 ns)
30,f642103,10,signoff 1.0 GHz revision 2 (signoff run; working checkout),+0.032,0.000,+0.010,0,0,4236.5,28000,revision 2 layout: 30 passed; record failed on revision 1's figures; power 43.934 mW in the throughput window (goal 45.786); macro hold buffers 56 (revision 1: 119)
30,f642103,10,signoff 1.2 GHz grade revision 2 (signoff run; working checkout),+0.016,0.000,+0.009,0,0,4412.0,29743,revision 2 layout: 30 passed; record failed on revision 1's figures; power 49.422 mW in the throughput window (goal 52.193); macro hold buffers 794 (revision 1: 950)
31,f642103,10,signoff 1.0 GHz revision 2 (--record; rehearsals; power --only),+0.032,0.000,+0.010,0,0,4236.5,28000,SIGNOFF PASS 30 passed with --record; rehearsals SIGNOFF PASS 30 and 31 passed; power 25.591 mW whole run and 23.132 mW in the load; power items save 0.789 mW (estimate 0.464)
31,f642103,10,signoff 1.2 GHz grade revision 2 (--record; rehearsals; power --only),+0.016,0.000,+0.009,0,0,4412.0,29743,SIGNOFF PASS 30 passed with --record; rehearsals SIGNOFF PASS 30 and 31 passed; power 26.318 mW whole run and 23.729 mW in the load
32,37bcd37,10,signoff 1.0 GHz revision 2 (make release; clean checkout; empty build),+0.032,0.000,+0.010,0,0,4236.5,28000,release 2.0: SIGNOFF PASS 31 passed; lock and record (17 of 17) passed; power 43.934 mW in the throughput window; checks-failing 20 of 20; 35.3 min
32,37bcd37,10,signoff 1.2 GHz grade revision 2 (make GRADE=1200 release; clean checkout; empty build),+0.016,0.000,+0.009,0,0,4412.0,29743,release 2.0: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; power 49.422 mW in the throughput window; checks-failing 20 of 20; 36.9 min
33,37bcd37,10,worst paths 1.0 GHz (make report-paths on release 2.0's final layout; layout tool's timer with the flow's parasitics),+0.027,,+0.010,,,,,setup +27.1 ps on the kernel products (g_lane[3] scaled_q[10]); hold +10.3 ps on a resampler scan step; shift +782.8 / +10.3 ps
33,37bcd37,10,worst paths 1.2 GHz grade (the same with GRADE=1200),+0.011,,+0.011,,,,,setup +11.3 ps on dose_data[3]; dose_ready to ready_q +14.8 ps setup and +10.8 ps hold; kernel products +14.7 ps; shift +621.5 / +11.8 ps
34,80b98d7,10,compact floorplan 12 um channels (global route trial; signoff --only slack electrical),+0.023,0.000,+0.008,0,0,,,global route +15.5 ps; first routes 435 tracks over; tightest 88%
34,80b98d7,10,compact floorplan 14 um channels (global route trial; signoff --only slack electrical),+0.026,0.000,+0.009,0,0,,,chosen; global route +20.2 ps; first routes 496 tracks over; tightest 89%
34,80b98d7,10,compact floorplan 16 um channels (global route trial; signoff --only slack electrical),+0.024,0.000,+0.008,0,0,,,global route +23.3 ps; first routes 757 tracks over; tightest 88%
35,0c9c2ed,10,signoff compact derivative (full; working checkout),+0.029,0.000,+0.008,0,0,4293.1,28314,SIGNOFF FAIL: power_mw 44.505 over 44.4 (tree skew bounded at 20 ps; 476 tree buffers); record had no row
35,667ff1d,10,signoff compact derivative (full --record; working checkout),+0.023,0.000,+0.009,0,0,4262.4,28117,SIGNOFF PASS 30 passed; power 43.943 mW in the throughput window; tree bounded at 30 ps; 556 spares; own checks passed; checks-failing 40 of 40
35,3ce16f6,10,signoff compact derivative spare-flop rehearsal (make GRADE=compact eco-signoff --record),+0.023,0.000,+0.009,0,0,4262.4,,SIGNOFF PASS 30 passed; frozen passed; 9 nets rerouted; the first attempt before 6e7860e missed hold by 6.8 ps at FF (scan_in[7] to the spare flop)
36,6e76984,10,signoff 1.0 GHz revision 2 (make release; clean checkout; empty build),+0.032,0.000,+0.010,0,0,4236.5,28000,release 2.1: SIGNOFF PASS 31 passed; lock and record (17 of 17) passed; base equal to release 2.0's hash; checks-failing 39 of 39; 33.1 min
36,6e76984,10,signoff 1.2 GHz grade revision 2 (make GRADE=1200 release; clean checkout; empty build),+0.016,0.000,+0.009,0,0,4412.0,29743,release 2.1: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; base equal to release 2.0's hash; checks-failing 39 of 39; 31.4 min
36,6e76984,10,signoff compact derivative (make GRADE=compact release; clean checkout; empty build),+0.023,0.000,+0.009,0,0,4262.4,28117,release 2.1: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; power 43.943 mW in the throughput window; checks-failing 40 of 40; 32.9 min
37,8dce3c8,10,SLVT census of release 2.0's grade layout (make GRADE=1200 report-slvt) and synthesis at six commits,+0.011,,,,,4412.0,29743,SLVT 5789 cells 350.17 uW at SS; 31 within 20 ps of failing; synthesis 11.4% (revision 1) and 12.7% (revision 2); the route stage's setup repair after a hold trade on ready_q swapped 3408 cells to SLVT
38,6e76984,10,hold chains ahead of the SRAM inputs (make report-hold-chains on release 2.1's derivative and release 2.0's two levels; flow's parasitics at FF),,,+0.019,,,,,every timed macro input carries a chain; 937 distinct hold buffers on the paths against 876 (1.0 GHz) and 1195 (1.2 GHz); 201 against 56 next to the pins from the calibration pair's write-data chains standing after the rebuffer; bare slack -4.9 against +0.3 ps
39,c338d0f,10,ECO stage on tests/faults/eco_far_buffer.patch 1.0 GHz (make eco; make check-eco-stop-failing),-0.253,-0.253,+0.010,,0,,,stopped: setup WNS -252.5 ps at slow on g_lane[3].u_deconv.scaled_q[10]/D through a spare buffer 150 um away; database DEF and netlist deleted; make exit 2 after 8 s; check failed as it should on all three bases; checks-failing 40 of 40 and checks passed (1.0 GHz)
39,4a1f3e5,10,ECO rehearsal 1.0 GHz (make eco-signoff ECO_PATCH=eco/rehearsal.patch SIGNOFF_CORES=3 SIGNOFF_FLAGS=--record),+0.032,0.000,+0.010,0,0,4236.5,,current ECO stage (stops on a miss): SIGNOFF PASS 30 passed; frozen and equiv passed; stage +27.1 / +10.3 ps; 4 nets rerouted; eco-checks passed; eco-checks-failing 3 of 3; 36.2 min beside the flop rehearsal
39,4a1f3e5,10,ECO flop rehearsal 1.0 GHz (make eco-signoff ECO_PATCH=eco/rehearsal_flop.patch SIGNOFF_CORES=3 SIGNOFF_FLAGS=--record),+0.032,0.000,+0.010,0,0,4236.5,,current ECO stage (stops on a miss): SIGNOFF PASS 30 passed; frozen and equiv passed; stage +27.1 / +9.9 ps; 9 nets rerouted; flop on chain 7 ahead of u_regs.front_wdata_q[20]; eco-checks passed; eco-checks-failing 3 of 3; its figures stand in the record; 35.8 min
40,e3800df,10,signoff-quick 1.2 GHz grade attempt 1 (recovery; setup margin 3.5 ps; hold margin 5 ps),+0.005,0.000,+0.006,0,,4369.7,29027,electrical failed (21 scan enable pins over 320 ps); dose registers recovered by a name mismatch; SLVT 3.4%; logic leakage 132.3 uW at SS
40,6caaafd,10,signoff-quick 1.2 GHz grade attempt 2 (dose interface SLVT and repaired to 18 ps),+0.003,0.000,+0.007,0,,4420.0,29175,setup +3.2 ps on cov_valid under the +3.5 ps target; SLVT 2.9%; logic leakage 158.8 uW
40,6caaafd,10,signoff 1.2 GHz grade attempt 3 (setup margin 5 ps; make GRADE=1200 signoff --record),+0.006,0.000,+0.008,0,0,4328.2,29088,SIGNOFF PASS 30 passed; 48.618 mW; SLVT 4.9%; logic leakage 188.8 uW at SS; base hash and views written (1cfa0e0)
40,1cfa0e0,10,ECO rehearsals 1.2 GHz grade on the new base (make GRADE=1200 eco-signoff; both patches),+0.006,0.000,+0.008,0,0,4328.2,29088,both SIGNOFF PASS 30 passed with the ECO configuration; 4 and 9 nets rerouted
41,8ef5c9b,10,signoff 1.0 GHz revision 2 (make release; clean checkout; empty build),+0.032,0.000,+0.010,0,0,4236.5,28000,release 2.2: SIGNOFF PASS 31 passed; lock and record (17 of 17) passed; base equal to release 2.0's hash; 35.0 min
41,8ef5c9b,10,signoff 1.2 GHz grade release 2.2 (make GRADE=1200 release; clean checkout; empty build),+0.006,0.000,+0.008,0,0,4328.2,29088,release 2.2: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; base equal to the new hash; 48.618 mW; 41.5 min
41,8ef5c9b,10,signoff compact derivative (make GRADE=compact release; clean checkout; empty build),+0.023,0.000,+0.009,0,0,4262.4,28117,release 2.2: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; base equal to release 2.1's hash; 34.9 min
41,8ef5c9b,10,CI (.ci/run; bare environment; clean clone),,,,,,,,passed in 957 s; equivalence EQUIVALENT in all three levels
41,a006337,10,CI after the release (.ci/run; bare environment; clean clone),,,,,,,,passed in 887 s; make GRADE=1200 checks-failing 46 of 46 with check-recover-failing
41,828fc25,10,CI after the cleanup (.ci/run; bare environment; clean clone),,,,,,,,passed in 837 s; three bases equal to their hashes; checks-failing 43/46/44
42,2c06e59,10,SRAM clock lead plan from release 2.2's three layouts (make check-sram-lead at FF and make report-sram-setup at SS on the released DEFs; no rebuild),,,,,,,,needs -6.0 to +18.2 ps against leads of -37.0 to -22.2 ps; the check fails on all 21 SRAMs 19.6 to 47.7 ps short; moves 19.6 to 47.7 ps at FF and 37 to 91 ps at SS (insertion 1.88 to 1.98 times); least setup left 165.3 ps (grade u_bank1 write data)
42,7cd62ee,10,hold buffers by class (make check-hold-buffers on release 2.2's three final layouts and the main build's copies; flow's parasitics at FF),,,,,,,,1.0 GHz / grade / derivative: SRAM inputs 876/1173/937; scan stitches 699/790/778; ports 185/211/191; other register paths 94/135/154; all 1854/2309/2060; the check fails on SRAM inputs and all in every level until release 2.3; report-macro-hold-failing and check-hold-buffers-failing 3 of 3 in each level
44,7a0b426,10,own power split with the hold buffer row on release 2.2's three final layouts (release dumps; no rebuild),,,,,,,,stream window 1.0 GHz / grade / derivative: clock network 3.068/3.814/3.048 mW (13.30/13.73/13.21%); hold buffers 0.226/0.384/0.251 mW (0.98/1.38/1.09%) of 23.060/27.771/23.070 mW Liberty; grade load window clock 1.014 mW (40.83%) and hold 0.012 mW (0.49%) of 2.482 mW; grade whole run clock 1.307 mW (25.97%) and hold 0.049 mW (0.97%) of 5.031 mW; the power split's and windows' bad inputs 5 of 5 in each level
42,7c468e9,10,hold buffers by class on release 2.3's three final layouts (make check-hold-buffers on copies of the main build's final folders; flow of 8f77fed; flow's parasitics at FF),,,,,,,,1.0 GHz / grade / derivative: SRAM inputs 24/3/23 (876/1173/937); scan stitches 710/812/794; ports 206/229/193; other register paths 108/123/147; other classes 1024/1164/1134 against 1027/1193/1179; all 1048/1167/1157 against 1127/1293/1279; the check passes in every level; report-macro-hold-failing and check-hold-buffers-failing 3 of 3 in each level
42,7c468e9,10,SRAM clock lead at FF and setup at SS on release 2.3's three final layouts (make check-sram-lead and report-hold-chains with the fast SPEF; make report-sram-setup with the slow SPEF; copies of the main build's final folders),,,,,,,,all 21 SRAMs lead by their need: margins 6.2 to 37.1 / 2.9 to 22.0 / 9.9 to 32.1 ps; chained SRAM inputs 33/3/23 with 24/3/23 buffers (482/485/485 with 876/1173/937); worst bare slack +7.5/+21.7/+11.9 ps; least setup at SS 325.5 ps into the inputs and 225.9 ps into a gate enable (grade u_bank3); check-sram-lead-failing 3 of 3 in each level
44,7c468e9,10,own power split on release 2.3's three final layouts (workload simulated again; copies of the main build's final folders),,,,,,,,stream window 1.0 GHz / grade / derivative: clock network 3.138/3.894/3.108 mW (13.62/14.04/13.51%); hold buffers 0.107/0.146/0.129 mW (0.46/0.53/0.56%) of 23.031/27.733/23.001 mW Liberty; 44.031/48.733/44.001 mW with the allowance against 44.060/48.771/44.070 on release 2.2; grade load window clock 1.099 mW (42.60%) and hold 0.030 mW (1.16%) of 2.579 mW; grade whole run clock 1.391 mW (27.20%) and hold 0.041 mW (0.81%) of 5.115 mW; sign-off not run
44,7c468e9,10,grade SLVT share and leakage on release 2.3's final layout (make GRADE=1200 check-utilization check-leakage report-slvt; flow's slow parasitics),,,,,,,,SLVT 1040 cells 3.7% (1434 and 4.9% in release 2.2); logic leakage 162.84 uW at SS (188.75); census 872 SLVT cells 86.53 uW; clock gates 52 SLVT 20.26 uW as in release 2.2; both checks pass
43,ff3aac8,10,hold stops on bad inputs (make checks-failing on release 2.2's layouts),,,,,,,,ECO stage hold stop -12.5/-13.3/-28.4 ps on u_bank0 wd_in[11]; recovery -22.2 ps; checks-failing 44/48/45
43,59d4c5c,10,hold stops on bad inputs (make -k checks-failing on release 2.3's layouts),,,,,,,,the SRAM input bypass missed nothing on the new base; dose_ready into ready_q: ECO stage -32.0/-37.0/-38.0 ps; recovery -37.0 ps; checks-failing passed in all three levels
45,6554f35,10,tree stage trials (nine; scratch builds at four threads; flow's timer after the final stage),,,,,,,,SRAM/other hold buffers of the released trial 24/1024 (1.0 GHz) 3/1164 (grade) 23/1134 (derivative); every lead at or above its need; U3 tried twice and not adopted
46,7c468e9,10,signoff (full; 1.0 GHz; release 2.3 layout),+0.029,0.000,+0.010,0,0,4178.5,27310,SIGNOFF PASS 30 passed; 43.907 mW; port skew 8.3 ps; IR 1.00%
46,7c468e9,10,signoff (full; 1.2 GHz grade; release 2.3 layout),+0.005,0.000,+0.006,0,0,4271.9,27939,SIGNOFF PASS 30 passed; 48.585 mW; dose outputs +24.4 ps; port skew 12.3 ps; IR 1.14%
46,7c468e9,10,signoff (full; compact derivative; release 2.3 layout),+0.025,0.000,+0.009,0,0,4188.1,27199,SIGNOFF PASS 30 passed; 43.876 mW; port skew 16.7 ps; IR 1.43%
46,7c468e9,10,ECO rehearsals (buffer pair and spare flop; 1.0 GHz; new base),,,,,,,,SIGNOFF PASS 30 passed each
46,7c468e9,10,ECO rehearsals (buffer pair and spare flop; grade and compact derivative; new bases),,,,,,,,SIGNOFF PASS 30 passed each; grade flop rehearsal setup +4.5 ps
47,59d4c5c,10,signoff 1.0 GHz release 2.3 (make release; clean checkout; empty build),+0.029,0.000,+0.010,0,0,4178.5,27310,release 2.3: SIGNOFF PASS 31 passed; lock and record (17 of 17) passed; base equal to the new hash; 43.907 mW; hold buffers 24 SRAM / 1048 in all; 28.1 min
47,59d4c5c,10,signoff 1.2 GHz grade release 2.3 (make GRADE=1200 release; clean checkout; empty build),+0.005,0.000,+0.006,0,0,4271.9,27939,release 2.3: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; base equal to the new hash; 48.585 mW; hold buffers 3 SRAM / 1167 in all; 31.2 min
47,59d4c5c,10,signoff compact derivative release 2.3 (make GRADE=compact release; clean checkout; empty build),+0.025,0.000,+0.009,0,0,4188.1,27199,release 2.3: SIGNOFF PASS 31 passed; lock and record (18 of 18) passed; base equal to the new hash; 43.876 mW; hold buffers 23 SRAM / 1157 in all; 28.2 min
47,59d4c5c,10,CI (.ci/run; bare environment; clean clone),,,,,,,,passed in 590 s; equivalence EQUIVALENT in all three levels; checks-failing 50/54/51 in the release checkouts
47,de29b45,10,CI after the release (.ci/run; bare environment; clean clone),,,,,,,,passed in 591 s; records and README only since 59d4c5c
48,5f83237,10,synthesis 1.0 GHz revision 3 first RTL (XOR compare),,,,,,,26482,2565 cells over release 2.3's 23917; over the 2500 test cell bar
48,1e0fa40,10,synthesis 1.0 GHz revision 3 (even and odd compare trees),,,,,,,25536,test parts 1495 cells (controller 371; wrappers 7 x 159; registers 7; flow control 4)
48,d318c11,10,route 1.0 GHz controller placement trials,+0.0185..+0.0239,0.000,,0,0,,,FIRM block at the free place +19.5 ps; placed then free +23.9 ps (drifted to 103.6 16.6 um); unguided +18.5 ps
48,c14cd70,10,routed ECO 1.2 GHz grade first layout,+0.0162,0.000,-0.0019,0,0,,,dose_ready into ready_q misses hold at FF; recovery stops; mended by resizing hold2585 to BUFx24 LVT (+4.8 ps)
48,4bd348c,10,routed ECO 1.0 GHz setup margin 0 / 10 / 20 ps,+0.0167 / +0.0304 / +0.0396,0.000,,0,0,,,margin 10 adopted (cell area 9384 against 9352 um2)
48,c044374,10,hold chain reports of the three first final layouts,,,,,,,,lead plan written again: needs -9.8 to +11.4 ps (release 2.3: -6.0 to +18.2)
49,1e0fa40,10,final 1.0 GHz / grade / derivative with hold padding and gate guide,,,,,,,,hold buffers other classes 1335 / 1347 / 1065 against 1106 / 1257 / 1225
49,1e0fa40,10,final 1.0 GHz / grade / derivative with missed-only hold repair (sign-off power and slack),+0.0384 / +0.0073 / +0.0385,0.000,+0.0049 / +0.0029 / +0.0046,0,0,,,43.731 / 48.499 / 44.200 mW; hold buffers other classes 496 / 390 / 269
49,adf3fad,10,four-state reset run of the final netlist,,,,,,,,CAL_LO word 255 read unknown: wrapper select unknown behind its own gate; gate now opened by the region reset
49,adf3fad,10,compare activity 1.0 GHz throughput window,,,,,,,,46696 changes on the compares' nets; gated read data now kept as a net
49,cb768fd,10,signoff grade power and slack (20 ps bound),+0.0011,0.000,+0.0047,0,0,,,48.996 mW; dose_ready read +4.1 ps by the flow
49,983b0fb,10,signoff grade power and slack (free tree; inputs 4 ps further in),+0.0065,0.000,+0.0052,0,0,,,48.479 mW; 341 tree buffers
50,cb768fd,10,signoff 1.0 GHz block (main build; --record),+0.040,0.000,+0.005,0,0,4380.8,26084,SIGNOFF PASS 30 passed; 43.624 mW; hold buffers 12 SRAM / 424 in all
50,983b0fb,10,signoff 1.2 GHz grade (main build; --record),+0.007,0.000,+0.005,0,0,4486.8,26916,SIGNOFF PASS 30 passed; 48.479 mW; hold buffers 11 SRAM / 432 in all; SLVT 2.8%; logic leakage 149.0 uW
50,cb768fd,10,signoff compact derivative (main build; --record),+0.033,0.000,+0.004,0,0,4379.8,25990,SIGNOFF PASS 30 passed; 44.042 mW; hold buffers 3 SRAM / 394 in all
51,7e58af4,10,signoff 1.0 GHz release 3.0 (make release; clean checkout; empty build),+0.040,0.000,+0.005,0,0,4380.8,26084,release 3.0: SIGNOFF PASS 31 passed; lock goals faults and record passed; base equal to the new hash; 43.624 mW; hold buffers 12 SRAM / 424 in all; 42.4 min
51,7e58af4,10,signoff 1.2 GHz grade release 3.0 (make GRADE=1200 release; clean checkout; empty build),+0.007,0.000,+0.005,0,0,4486.8,26916,release 3.0: SIGNOFF PASS 31 passed; lock goals faults and record passed; base equal to the new hash; 48.479 mW; hold buffers 11 SRAM / 432 in all; 46.5 min
51,7e58af4,10,signoff compact derivative release 3.0 (make GRADE=compact release; clean checkout; empty build),+0.033,0.000,+0.004,0,0,4379.8,25990,release 3.0: SIGNOFF PASS 31 passed; lock goals faults and record passed; base equal to the new hash; 44.042 mW; hold buffers 3 SRAM / 394 in all; 43.2 min
51,7e58af4,10,CI (.ci/run; bare environment; clean clone),,,,,,,,passed in 681 s; equivalence EQUIVALENT in all three levels; checks-failing 54/58/55 in the release checkouts
51,983b0fb,10,ECO rehearsals on the new bases (buffer pair and spare flop; three levels),,,,,,,,six SIGNOFF PASS 30 passed; figures equal to the bases' but the grade's spare flop (+7.0 ps setup)
51,488a623,10,CI after the release (.ci/run; bare environment; clean clone),,,,,,,,passed in 542 s; records and documents only since 7e58af4
52,eef7c0d,10,mutant draws (default and seed 4) with the design bench and coverage checks; grade and derivative benches,,,,,,,,default 30/30 and 20/20; seed 4 27/30 and 14/20 with five stream survivors that change no defined output (reasons in run 52); edges case with raw offsets 34 36 48 planted
53,74e1b8a,10,mutant draws (default and seeds 2 3 4; derivative seed 2) with design bench coverage and faults after the fault sets,,,,,,,,default 29/30 20/20; seed 2 30/20; seed 3 29/19; seed 4 28/17; derivative seed 2 30/20; memory test survivors caught but three with a reason (run 53)
54,154c70d,10,release 3.0.1 (three levels; clean checkouts; make release; CI),,,,,,,,SIGNOFF PASS 31 passed each with the release bars; bases equal to release 3.0's hashes; power 43.626 / 48.481 / 44.044 mW; CI passed in 925 s
54,afc8696,10,CI after the release (.ci/run; bare environment; clean clone),,,,,,,,passed in 833 s; records and documents only since 154c70d
55,095503a,10,signoff (full; three levels; main checkout builds; --record) after the register block's calibration hold mend,+0.0397 / +0.0080 / +0.0325,,+0.0048 / +0.0014 / +0.0044,,,,26045 / 26410 / 25818,SIGNOFF PASS 30 passed each; power 43.776 / 48.127 / 44.047 mW; grade input margin 8 ps after 4 (+2.7 ps setup) and 6 (+3.9 ps); CI passed in 369 s; release runs not run
56,5106527,10,signoff (full; three levels; clean clones; make signoff) after the core reset run's all-ones start and the swap-read fault,+0.0397 / +0.0080 / +0.0325,,+0.0048 / +0.0014 / +0.0044,,,,26045 / 26410 / 25818,SIGNOFF PASS 31 passed each (record compared); power 43.776 / 48.127 / 44.047 mW; bases equal to the committed hashes; no RTL change; release runs not run
