run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record,note
engine_synth_slvt,ldpc_engine,synth,,,,,,10920,engine_synth.rst,LVT RVT SLVT: 40.3% SLVT over the limit; 50073 logic cells
engine_synth,ldpc_engine,synth,,,,,,10976,engine_synth.rst,LVT RVT: 0% SLVT; 49857 logic cells
engine_place_105x168,ldpc_engine,global place (failed),-0.329,-1036.837,,,,,engine_place.rst,scan_en timed at the func period; end caps in a channel blockage (DPL-0033)
engine_place_127x203,ldpc_engine,global place,0.057,0.000,0.017,0,,11406,engine_place.rst,45.5% placed
engine_place_122x195,ldpc_engine,global place,0.056,0.000,0.017,0,,11296,engine_place.rst,48.9% placed; early sign-off PARTIAL with 5 checks passed
engine_cts_trial,ldpc_engine,cts and hold (trial),-0.037,-1.935,0.004,,,11827,engine_place.rst,stock tree outside the flow: 51.2% after tree and hold; 258 ps skew
top_ir_grid_1,ldpc_top,grid only,,,,,,,top_ir_grid.rst,planned abstract; VDD_DEC 3.01% at 1.25 times the estimated power
top_ir_grid_2,ldpc_top,grid only,,,,,,,top_ir_grid.rst,planned abstract; VDD_DEC 1.53% VSS 1.62% at 1.25 times the estimated power
engine_place_rtl_fixes,ldpc_engine,global place,0.103,0.000,0.017,0,,,engine_place.rst,position match and interlock flags registered; 47932 standard cells; 47.2% placed
engine_cts_1,ldpc_engine,cts and repair,0.046,0.000,0.012,,,,,own tree stage: slow setup +45.8 ps; hold +27.2 slow +12.3 fast; not yet official
top_place_1,ldpc_top,global place,0.001,0.000,0.013,0,,,top_place.rst,placed engine abstract and budget timing model; 309.1 x 824.6 um die
top_place_2,ldpc_top,global place,0.001,0.000,0.013,,,,top_place.rst,make place at 339398a on views of the placed engine; 4 threads
engine_route_1,ldpc_engine,detailed route and sign-off,0.040,0.000,0.006,0,0,11593,engine_route.rst,"SS setup +39.7 ps; FF hold +6.2 ps; router violations 0; sign-off 25 passed, failed ir (VDD_DEC 0.70% VSS 1.49%) and electrical (5 slew pins)"
engine_close_1,ldpc_engine,detailed route and sign-off,0.029,0.000,0.002,0,0,11582,engine_close.rst,grid with memory straps of 0.216 um at 1.08 um and core M5 at 2.7 um; slew margin 20% at tree and global route; IR VDD_DEC 0.23% VSS 0.24%; worst slew 0.251 ns; SIGNOFF PASS with 28 checks
top_ir_grid_3,ldpc_top,grid only,,,,,,,top_route.rst,engine at its measured 155 mW on the grid sized for 47 mW: VDD_DEC 3.21% VSS 3.72% at the workload's power
top_ir_grid_4,ldpc_top,grid only,,,,,,,top_route.rst,M7 pairs every 1.4 um; M8 11 of 12 straps for the engines' rails; M9 8 um; pads 25 um: VDD 0.55% VDD_DEC 1.96% VSS 1.95% at the workload's power (estimates)
top_cts_1,ldpc_top,cts and hold,-0.040,-0.476,0.020,,,4002,top_route.rst,slow session setup and hold (hold -33.5 ps at SS); fast session hold +19.7 ps with 6033 hold buffers; top cells only
top_grt_1,ldpc_top,global route,-0.114,-16.706,0.005,0,,4223,top_route.rst,slow session; llr input paths miss setup; 7.1% usage
top_route_1,ldpc_top,detailed route and GDS,-0.161,-11.377,-0.094,0,0,4223,top_route.rst,router violations 0 after 5 passes; final report with both corners (FF hold there not sign-off's)
top_ir_grid_5,ldpc_top,grid only,,,,,,,top_route.rst,as top_ir_grid_4 with M9 straps at the deck's 2 um: VDD 0.50% VDD_DEC 1.94% VSS 1.95% at the workload's power (estimates)
top_signoff_1,ldpc_top,sign-off,-0.073,-5.416,-0.048,0,17893,4001,top_route.rst,SIGNOFF FAIL: 23 passed; failed structure (since allowed) drc (M4.W.3 M9.W.5) lvs (wells) slack clocks electrical record; IR VDD 1.80% VDD_DEC 1.97% VSS 1.95%
top_route_2,ldpc_top,detailed route and GDS,-0.128,-12.353,-0.088,0,0,4249,top_route.rst,second round from the grid: output buffers; test_mode repaired after estimates; 289 hold buffers into the configuration clock; router violations 0 after 5 passes; final report with both corners
top_signoff_2,ldpc_top,sign-off (stopped before drc and mutants ended),-0.058,-5.431,-0.028,0,,4248,top_route.rst,stages of 3d44af5; failed slack clocks electrical lvs (wells); port_buffers and SS hold now pass; IR VDD 1.73% VDD_DEC 1.95% VSS 1.96%
engine_grid_vias,ldpc_engine,detailed route and sign-off,0.035,0.000,0.007,0,0,11584,engine_grid_vias.rst,memory pin vias with one row of cuts and 0.072 um M4 landings (M4.W.3); rebuilt from the grid; insertion at SS 277 ps; SIGNOFF PASS with 29 checks; recorded
top_grt_3,ldpc_top,global route and hold after it,-0.020,-0.156,0.008,0,,,top_clock.rst,port branches with delay lines and 27 leaf buffers; port registers -26 to +3 ps from the mean at slow; fast hold stages +15.1 ps func +8.3 ps shift on their estimates
top_signoff_3,ldpc_top,sign-off,-0.099,-9.861,0.003,0,2033,3957,top_clock.rst,stages of 48914d3 with L taps; SIGNOFF FAIL 24 passed; hold port skew output timing wells M4.W.3 M9.W.5 pass; LVS short and M4.AUX.3 M4.S.1 from a via cell name shared by both levels' GDS
top_eco_1,ldpc_top,hold buffer round (13 ps a buffer at FF),-0.096,-5.610,-0.001,0,,,top_clock.rst,165 buffers out; sign-off run stopped at 448 s when the machine ran out of memory at -j 14; shift hold -0.5 ps at skid_last
top_signoff_4,ldpc_top,hold buffer round (18 ps a buffer at FF) and sign-off,-0.099,-8.772,0.003,0,0,3953,top_clock.rst,stages of 6231354; 50 buffers out; SIGNOFF OPEN 26 passed; open slack (setup SS) clocks (slew TT) electrical (slew SS); DRC and LVS pass; recorded
top_eco_trial_1,ldpc_top,ECO round on the layout of 6231354 (trial),-0.053,-1.684,-0.001,,,,top_eco.rst,hold margin 3 ps; 134 buffers out 219 swaps 2 clock and 4 slew buffers (4 clock groups skipped by a name fault); data slew passes; clock slew 77.3 ps; shift hold -1.3 ps; checks run: parasitics slack clocks electrical
top_eco_trial_2,ldpc_top,second ECO round on the first (trial),-0.051,-1.000,0.001,,,,top_eco.rst,1 buffer out 37 swaps 5 clock repeaters 1 slew and 1 hold buffer; clock and data slew and hold pass; port skew 43.6 of 44.4 ps; checks run: parasitics slack clocks electrical
release_engine,ldpc_engine,make signoff from a clean checkout,0.035,0.000,0.007,0,0,7104,release.rst,same sign-off figures as engine_grid_vias (area here is sign-off's cell area); SIGNOFF PASS with 29 checks
release_top,ldpc_top,make signoff from a clean checkout,-0.059,-1.307,0.003,0,0,3949,release.rst,two ECO rounds; SIGNOFF OPEN 29 passed; open slack (setup SS on 146 LLR input endpoints); clocks electrical hold DRC LVS IR pass; flat timing fails
engine_53,ldpc_engine,sign-off of the engine built by the stages of df108cf,0.031,0.000,0.008,0,0,7015,engine_53.rst,outline 118.8 x 189.54 um; routed utilization 52.6%; 5872 hold buffers; all checks pass but record (old outline in the record)
release_2_engine,ldpc_engine,make signoff from a clean checkout of f99e1eb,0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks and again with --release; final database byte-identical to engine_53
release_2_top,ldpc_top,make signoff from a clean checkout of f99e1eb,-0.156,-49.697,-0.002,0,0,4141,release.rst,SIGNOFF FAIL: slack (setup SS 756 endpoints in llr_pack and the LLR input; tready output -48.4 ps; hold FF one endpoint) and record; DRC on 503 of 2511 windows LVS IR clocks electrical pass; exit checks scan utilization floorplan pass; flat timing and top clock tree check fail
top_queue_1,ldpc_top,global route (judging run of the input queue),-0.067,-13.137,0.024,0,,,top_closure.rst,first form of the queue; TREADY register and north synchronizer under the pin; worst on LLR capture registers and tvalid into TREADY
top_queue_2,ldpc_top,tree stage (judging run),-0.133,-60.712,0.020,,,,top_closure.rst,kept room net and dispatch idle register; u_llr_in.valid[0] on a far leaf of the register branch into TREADY
top_end_mean,ldpc_top,tree stage (judging run),-0.132,-86.378,0.001,,,,top_closure.rst,end units on their end branches held to the mean of all registers; north 100 ps before the stations
top_end_station,ldpc_top,global route (judging run of c999a0a's tree),-0.064,-36.588,0.013,0,,,top_closure.rst,end branches held to the station registers; open: LLR capture registers; tvalid into TREADY; station 0 relay into the queue
release_3_engine,ldpc_engine,make signoff from a clean checkout of 1fba2ed,0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks; final database byte-identical to release_2_engine
release_3_top,ldpc_top,make signoff from a clean checkout of 1fba2ed,-0.106,-34.410,-0.007,0,0,4455,release.rst,SIGNOFF OPEN (28 passed; slack and record open): setup SS 818 endpoints on the LLR input and the input queue's control; tready output -30.2 ps; hold FF one endpoint -6.9 ps; port skew 20.5 ps; DRC on 503 of 2511 windows LVS IR clocks electrical pass
top_terms_root,ldpc_top,tree stage (judging run),-0.056,-21.452,0.020,,,,top_closure.rst,llr_in's TREADY terms; register root waits for the engines alone; constraints read before the wires (reference register 150 ps after the mean)
top_terms_sdc,ldpc_top,global route (judging run),-0.066,-26.464,0.024,0,,,top_closure.rst,the same with the constraints read on the estimated wires; open: queue entry enables; result buffer pointer; station clamp nets
top_size_idle,ldpc_top,global route (judging run),-0.039,-0.660,0.034,0,,,top_closure.rst,scan flops sized in the layout stages; dispatch idle registers by llr_pack; open: LLR data inputs; power-good synchronizer 48.6 ps after the mean
release_4_engine,ldpc_engine,make signoff from a clean checkout of 9df6fbf,0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks; final database byte-identical to release_3_engine
release_4_top,ldpc_top,make signoff from a clean checkout of 9df6fbf,0.000,0.000,0.002,0,0,4315,release.rst,"SIGNOFF FAIL (26 passed; slack by its empty pending row; clocks: cfg_phase register 71.1 ps after the mean; electrical: two engine scan outputs 353.5 and 332.2 ps slew; record renewed): timing met in every mode and corner; mean clock arrival 576.6 ps at SS; flat setup and hold met, flat 30 ps rule fails (96.2 ps); scan check passes"
top_own_leaves,ldpc_top,tree stage (judging run),,,,,,,top_closure.rst,end-branch registers over 20 um from their leaf on leaves of their own (53): south port registers later (latest 753.0 against 730.3 ps); stopped and not kept
top_eco3_clamps,ldpc_top,third ECO round on the release layout of 9df6fbf (judging run),0.001,0.000,0.006,,,,top_eco.rst,clamp gates of engine outputs over the slew mark moved halfway to their pins (3): electrical passes (298.7 ps); clocks still fails on the cfg_phase register; DRC and LVS not run
top_late_ports,ldpc_top,global route (judging run),-0.033,-0.631,,,,,top_closure.rst,port registers over 30 ps after the mean moved to a leaf near the mean (phase register and power-good synchronizer): latest port register 28.5 ps after the mean (was 48.6 ps)
top_station_bands,ldpc_top,placement (judging run),-0.362,-5.980,,,,,top_closure.rst,station cells moved into the spine band beside their engines' pins: relay paths to the spine's ends long; setup repair stopped on ODB-0373; stopped and not kept
top_station_roots,ldpc_top,tree stage (judging run),,,,,,,top_closure.rst,station registers on roots of their own: station means within 4.9 ps of their engines but stations spread 34.6 to 71.8 ps on estimates; register root short by 173.9 ps at 40 buffers; stopped and not kept
release_5_stopped,both,make signoff from a clean checkout of 04d806b,,,,,,,release.rst,stopped after 35 minutes in the top's floorplan: its pending list held the clocks and electrical rows that the run would leave empty (taken out in d4bcb22)
release_5_engine,ldpc_engine,make signoff from a clean checkout of d4bcb22,0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks; final database byte-identical to release_4_engine
release_5_top,ldpc_top,make signoff from a clean checkout of d4bcb22,-0.001,-0.001,0.005,0,0,4316,release.rst,SIGNOFF FAIL (27 passed; slack: s_axis_tdata[110] -0.65 ps at SS; clocks: u_pwr_seq.request 49.8 ps after the mean; record: timed endpoints of an older run): electrical and the cfg_phase register now pass; flat 30 ps rule fails (96.3 ps); scan check passes
top_eco4_ports,ldpc_top,third ECO round on the release layout of d4bcb22 (judging run),0.000,0.000,0.005,,,,top_eco.rst,rules of 1c4d51a: u_pwr_seq.request moved to a leaf near the mean and a kept hold buffer swapped to the low threshold: slack clocks and electrical pass (port registers within 31.2 ps); DRC and LVS not run
release_6_stopped,both,make signoff from a clean checkout of 1c4d51a,,,,,,,release.rst,"stopped after 25 minutes in the engine's detail route: its recorded figures still held an older run's endpoint count (renewed after it), and it could not end before these records were written"
top_eco_rules_flow,ldpc_top,both ECO rounds of 1c4d51a on the build of d4bcb22 and a full top sign-off run (judging run),0.000,0.000,0.006,,,,top_eco.rst,u_pwr_seq.request moved and the LLR hold buffer swapped in the first round: every check passes but slack and clocks which fail only on their pending rows (then taken out); not a make signoff
release_7_engine,ldpc_engine,make signoff from a clean checkout of 478ff42 (release 1.0),0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks; final database byte-identical to release_5_engine
release_7_top,ldpc_top,make signoff from a clean checkout of 478ff42 (release 1.0),0.000,0.000,0.006,0,0,4316,release.rst,SIGNOFF PASS with 30 checks; final layout byte-identical to the judging run top_eco_rules_flow; port registers within 31.2 ps; flat timing passes setup and hold but fails its 30 ps rule (96.3 ps); every other project check passes
release_7_engine_release,ldpc_engine,signoff run --release on the build of the make signoff of 478ff42,0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks in 1986 s; control mutants 17 of 20 by the design's own bench
release_7_top_release,ldpc_top,signoff run --release -j 10 on the build of the make signoff of 478ff42,0.000,0.000,0.006,0,0,4316,release.rst,SIGNOFF PASS with 30 checks in 3097 s; a first call was killed out of memory beside other runs and a second at -j 4 stopped in DRC for time
top_trunk_bands,ldpc_top,global route (bands over every engine pin; stations on the register branch),-0.086,-6.328,0.021,0,,,top_closure.rst,trial on the engine of 478ff42; tree stage setup -3.8 ps hold -0.3 ps; stations against engines spread 29.6 to 82.6 ps at SS on estimates
top_trunk_station_branches,ldpc_top,global route (bands of 54 um; a root for each station's band registers),-0.094,-5.686,0.021,0,,,top_closure.rst,trial on the engine of 478ff42; band registers of one station within 8 to 13 ps at the tree stage; LLR capture registers worst at global route
top_stations_make_signoff,ldpc_top,make signoff of 785aa67 with the release engine build copied in,-0.090,-4.525,0.024,0,,,top_closure.rst,stopped in the second ECO round (ODB-1200 on a station register moved by the round itself); global route figures given; engine SIGNOFF PASS as in the release
top_stations_line_trims,ldpc_top,ECO rounds of b120727 on the final layout of top_stations_make_signoff; full sign-off and flat timing,-0.056,-4.561,-0.012,0,0,4464,top_closure.rst,SIGNOFF FAIL on slack (LLR input -55.6 ps at SS; shift output hold -12.1 ps at FF) and record; flat 30 ps rule passes (12.6 ps at SS; 26.0 ps at FF); IR 1.48/1.98/1.99%
top_llr_window_probe,ldpc_top,LLR input paths of top_stations_line_trims read at SS and FF on its sign-off extraction,-0.056,,0.016,,,,top_closure.rst,no hold-buffer trade meets both corners; capture registers 10 ps before the mean at SS and 26 to 38 ps after it at FF
top_lines_to_repeater,ldpc_top,global route (port lines spread as far as the tree builder's repeater) on the placed database of 6c2099a,-0.061,-3.247,0.022,0,,,top_closure.rst,trial on the engine of 478ff42; latest port register at FF 25.9 ps after the mean; 824 hold-line buffers
top_llr_branch,ldpc_top,global route (LLR capture branch; port lines spread to their trees; dd11d10) on the placed database of 6c2099a,-0.011,-0.012,0.020,0,,,top_closure.rst,trial on the engine of 478ff42; latest port register at FF 5.9 ps after the mean; 768 hold-line buffers
top_eco_output_ports,ldpc_top,third ECO round of dd11d10 on the layout of top_stations_line_trims,,,,,,,top_closure.rst,20 output-port buffer inputs under the hold margin in shift at FF took 55 hold buffers; not extracted or signed off
top_llr_branch_signoff,ldpc_top,full sign-off of the build of dd11d10 (LLR capture branch) after both ECO rounds,-0.015,-0.025,0.004,0,0,4325,top_closure.rst,SIGNOFF FAIL on slack (TREADY register -14.7 ps at SS; 4 endpoints) and record (wire length 440198 um against 428131); DRC LVS IR (1.78%) mutants pass; hold met everywhere
top_llr_branch_flat,ldpc_top,flat timing of top_llr_branch_signoff with the engine of 478ff42,-0.015,-0.032,0.004,,,,top_closure.rst,FLAT FAIL: setup as sign-off; 30 ps rule 30.8 ps at FF on station 1 (-9.3 ps at SS and -20.8 ps at FF from its engines); every other station within 24.4 ps at SS and 18.7 ps at FF
top_make_signoff_c0a8354,ldpc_top,make signoff of c0a8354 with the engine build of dd11d10 copied in,-0.003,,0.011,0,,,top_closure.rst,stopped after the engine's sign-off failed on its bench (select_gate not in the engine's bench list; fixed in bfa217d); top layout complete; figures from the ECO rounds' extraction after the first round; station 2 -11.1 ps at SS and -29.2 ps at FF
top_make_signoff_bfa217d_engine,ldpc_engine,make signoff of bfa217d (engine build of c0a8354 copied in): engine sign-off,0.031,0.000,0.008,0,0,7015,top_closure.rst,SIGNOFF PASS with 29 checks; figures as in release 1.0
top_make_signoff_bfa217d,ldpc_top,make signoff of bfa217d (engine build of c0a8354 copied in): top sign-off,0.000,0.000,0.012,0,0,4210,top_closure.rst,SIGNOFF FAIL on record alone (cell area 4210 um2; synth cells 21031; wire 438049 um; renewed from this run); every other check passes; setup 0.0 ps at SS (lockup latches borrow); flop-to-flop +2.6 ps; hold +12.1 ps at FF; IR 0.90/1.78/1.74%; data slew 284.4 ps
top_make_signoff_bfa217d_flat,ldpc_top,flat timing and the other project checks of top_make_signoff_bfa217d,0.000,0.000,0.005,,,,top_closure.rst,FLAT PASS: stations within 21.9 ps of their engines at SS and 24.4 ps at FF; hold +4.7 ps in shift at FF (scan_in[1] into engine 6); clamps rails xsim xreset clock tree utilization scan floorplan pass
top_make_signoff_bfa217d_handoff,both,make handoff HANDOFF_THREADS=2 on the build of top_make_signoff_bfa217d,,,,,,,top_closure.rst,every view of both levels written; load and timing checks pass in every mode at SS TT FF; UPF checks pass; 11 min 25 s
release_11_engine,ldpc_engine,make signoff from a clean checkout of 086de78 (release 1.1),0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks; final database byte-identical to that of top_make_signoff_bfa217d_engine; figures as in release 1.0
release_11_top,ldpc_top,make signoff from a clean checkout of 086de78 (release 1.1),0.000,0.000,0.012,0,0,4210,release.rst,SIGNOFF PASS with 30 checks; final layout byte-identical to that of top_make_signoff_bfa217d; setup 0.0 ps at SS (lockup latches borrow); flop-to-flop +2.6 ps; hold +12.1 ps at FF; port registers 15.2 ps; IR 0.90/1.78/1.74%; data slew 284.4 ps; record passes
release_11_flat,ldpc_top,flat timing and the other project checks of release_11_top,0.000,0.000,0.005,,,,release.rst,FLAT PASS: stations within 21.9 ps of their engines at SS and 24.4 ps at FF; hold +4.7 ps in shift at FF (scan_in[1] into engine 6); clamps rails xsim xreset clock tree utilization scan floorplan pass; make signoff exit 0 in 8381 s
release_11_engine_release,ldpc_engine,signoff run --release -j 4 on the build of the make signoff of 086de78,0.031,0.000,0.008,0,0,7015,release.rst,SIGNOFF PASS with 29 checks in 1296 s (beside the top's build); control mutants 17 of 20 by the design's own bench
release_11_handoff,both,make HANDOFF_THREADS=2 handoff on the build of release_11_top,,,,,,,release.rst,every view of both levels written; load and timing checks pass in every mode at SS TT FF (15); UPF checks pass; 703 s
release_11_top_release,ldpc_top,signoff run --release -j 10 on the build of the make signoff of 086de78,0.000,0.000,0.012,0,0,4210,release.rst,SIGNOFF PASS with 30 checks in 2002 s (beside make handoff); every item and figure as in release_11_top
eco_bench,ldpc_top_eco,make THREADS=4 bench-eco (lock design bench coverage mutants on the patched copy),,,,,,,release_1_2.rst,bench 15 of 15; coverage 1192 of 1194 lines and 486 of 490 branches; mutants 26 of 30 and 19 of 20 in control logic; 12 min
eco_route_trial,ldpc_top_eco,ECO stages to detailed route on an earlier build of release 1.1,,,,0,0,,release_1_2.rst,660 nets that the netlist and clock stages created left open: the incremental global route made no guides for them
release_11_rebuild,both,make THREADS=8 ENGINE_THREADS=8 TOP_THREADS=6 CHECK_THREADS=3 signoff of 942a43b,0.000,0.000,0.012,0,0,4210,release_1_2.rst,engine SIGNOFF PASS (29) and top SIGNOFF PASS (30); every project check passes; 2 h 53 min
eco_1,ldpc_top_eco,ECO stages (d3afb9c) and full signoff run -j 12 on the build of release_11_rebuild,-0.255,-39.826,-0.066,0,0,4290,release_1_2.rst,SIGNOFF FAIL with 27 passed: slack (counters' increment; new scan links; cfg_phase); electrical (scan enable slew 0.634 ns); frozen before its except list; record; goals pass (660 added; 111 removed; 0 moved; 1046 rerouted)
eco_2,ldpc_top_eco,ECO clock and scan stage onwards (8c7ee9c) and full signoff run -j 14 on the build of release_11_rebuild,-0.275,-38.850,-0.041,0,0,4292,release_1_2.rst,SIGNOFF OPEN with 28 passed: slack (counters' increment; segment entry and m_axis_tready hold; cfg_phase) and electrical (slew 548.5 ps at the counters' gates) pending; scan enable slew fixed; goals pass (674 added; 111 removed; 0 moved; 1057 rerouted)
