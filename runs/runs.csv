run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit,notes
2026-12-24-branch-placement,2026-12-24,pimc_branch,detail_place,-2.099,-25.630,-0.221,-,-,640666,41780,6bfe481-dirty,K=3 before port registers; ctl_nco_step and mem_* paths miss; one tie cell a flip-flop; not routed
2026-12-24-branch-placement,2026-12-24,pimc_branch,detail_place,-0.071,-0.125,-0.220,-,-,618721,37949,6bfe481-dirty,port registers; repair_timing with buffering; shared ties; not routed
2026-12-24-top-placement,2026-12-24,pimc_top,detail_place,-2.224,-20.234,0.089,-,-,225490,16168,429417b-dirty,registered branch ports; rebuffer chains in lms_updater multiplier; not routed
2026-12-24-branch-placement,2026-12-24,pimc_branch,detail_place,-0.071,-0.125,-0.220,-,-,618709,37948,429417b-dirty,repair_timing without buffering; worst path inside fir_bank; not routed
2026-12-24-top-placement,2026-12-24,pimc_top,detail_place,-1.323,-9.710,0.089,-,-,224234,16005,429417b-dirty,repair_timing without buffering; every miss inside lms_updater 17x10 multiply; not routed
2026-12-24-top-lms-multiplier,2026-12-24,pimc_top,detail_place,-0.415,-1.304,0.088,-,-,230189,16412,a2feeeb-dirty,lms_updater multiply as two registered 17x5 rows; worst path the 32-bit phase add in lms_updater; not routed
2026-12-24-top-lms-multiplier,2026-12-24,pimc_top,detail_place,-0.016,-0.016,0.089,-,-,228979,16368,a2feeeb-dirty,lms_updater phase add in two 16-bit halves; worst path the low 17x5 row of the multiply; not routed
2026-12-24-branch-route,2026-12-24,pimc_branch,cts,-1.451,-1.451,0.050,-,-,-,-,7bc80c7-dirty,first tree: buffers every 100 um with average clock wires; core insertion 3.22 ns slow; WNS is the ctl_scramble_enable crossing; core_clk +0.01
2026-12-24-branch-route,2026-12-24,pimc_branch,global_route,-1.206,-58.121,-0.036,0,-,-,-,7bc80c7-dirty,first tree; core_clk -0.82 in nco and fir_bank datapaths; core insertion 3.01 ns slow
2026-12-24-branch-route,2026-12-24,pimc_branch,global_route,-1.110,-26.461,-0.023,0,-,-,-,7bc80c7-dirty,buffers every 200 um; core_clk -0.56; core insertion 2.74 ns slow
2026-12-24-branch-route,2026-12-24,pimc_branch,global_route,-0.655,-27.020,-0.051,0,-,-,-,7bc80c7-dirty,clock on Metal4 and Metal5; core_clk -0.58; core insertion 2.28 ns slow; no repair at global route
2026-12-24-branch-route,2026-12-24,pimc_branch,cts,-0.890,-0.890,0.051,-,-,673462,39789,7bc80c7-dirty,clock on Metal4 and Metal5 every 200 um; core_clk +0.24; core insertion 2.52 ns skew 0.58 ns slow; 49 s
2026-12-24-branch-route,2026-12-24,pimc_branch,global_route,-0.655,-0.682,0.051,0,-,674545,39828,7bc80c7-dirty,sizing and hold repair at global route; core_clk -0.02; core insertion 2.28 ns skew 0.55 ns slow; 68 s
2026-12-24-branch-route,2026-12-24,pimc_branch,detail_route,-0.723,-0.723,0.015,-,0,674567,39832,7bc80c7-dirty,flow extraction; core_clk +0.30; core insertion 2.38 ns skew 0.58 ns slow (budget 2.3); 0 antennas after one diode round; 14.6 min; WNS is the ctl_scramble_enable crossing
2026-12-25-landing-check,2026-12-25,pimc_branch,detail_place,0.024,0.000,-0.217,-,-,619168,38093,853d005,clean clone; make ci then make top; scramble setting registered at the pin; ideal clocks; not routed
2026-12-25-landing-check,2026-12-25,pimc_top,detail_place,0.060,0.000,0.089,-,-,228836,16340,853d005,clean clone; placed against views of the branch placed in the same run; ideal clocks; not routed
2026-12-25-first-full-pass,2026-12-25,pimc_branch,signoff,0.092,0.000,0.029,0,0,673197,39457,576f82e,whole sign-off OPEN (rtl); DRC and LVS clean; IR 0.047%
2026-12-25-first-full-pass,2026-12-25,pimc_top,signoff,-0.023,-0.027,0.049,0,0,250124,17391,576f82e,whole sign-off FAIL on one setup item; levels open; flat setup -2.810 ns
2026-12-25-second-pass,2026-12-25,pimc_branch,signoff,0.192,0.000,0.024,0,0,681169,40632,39eb557-dirty,10 threads; whole sign-off PASS; views read their SPEF; port buffers at pins; edge diodes
2026-12-25-second-pass,2026-12-25,pimc_top,eco,-0.524,-9.996,0.043,-,-,-,-,ee8a745-dirty,10 threads; no Booth multipliers; placement buffers removed; mem_ack to LMS residual misses
2026-12-25-second-pass,2026-12-25,pimc_top,eco,-0.561,-,0.050,-,-,-,-,ee8a745-dirty,6 threads; three ECO rounds (-0.524 -0.465 -0.561); not kept
2026-12-25-second-pass,2026-12-25,pimc_branch,signoff,0.192,0.000,0.024,0,0,681169,40632,ee8a745,clean clone; make signoff RECORD=1 at 8 threads; whole sign-off PASS
2026-12-25-second-pass,2026-12-25,pimc_top,signoff,-0.524,-9.996,-0.198,0,0,261609,17799,ee8a745,clean clone; whole sign-off FAIL on slack and electrical (listed after); levels pass; flat setup -0.425 ns
2026-12-25-third-pass,2026-12-25,pimc_branch,signoff,0.201,0.000,0.046,0,0,679845,40629,e3dd702-dirty,8 threads; mem_ack budget 5.0 ns; sg13g2_buf_8 input port buffers; whole sign-off PASS (main build)
2026-12-25-third-pass,2026-12-25,pimc_top,global_route,-0.472,-,0.056,-,-,-,-,e3dd702-dirty,8 threads; setup margins 0.6 after the tree and 0.15 at global route; worst on the CORDIC rows
2026-12-25-third-pass,2026-12-25,pimc_top,eco,-0.514,-,0.041,-,-,-,-,e3dd702-dirty,8 threads; ECO slew margin 70 put sg13g2_buf_1 on mem_ack; not kept
2026-12-25-third-pass,2026-12-25,pimc_top,signoff,-0.116,-0.426,0.042,0,0,-,-,e3dd702-dirty,8 threads; passes functional then shift; setup on LMS state to tx_delay; hold8941 at 306.4 fF; not kept
2026-12-25-third-pass,2026-12-25,pimc_top,eco,0.096,0.000,0.044,-,-,-,-,e3dd702-dirty,8 threads; last functional pass with the ECO's placement estimate and buffering
2026-12-25-third-pass,2026-12-25,pimc_branch,signoff,0.201,0.000,0.046,0,0,679845,40629,80336db,clean clone of 3c2ca73 pulled to 80336db; make signoff RECORD=1 at 8 threads; whole sign-off PASS
2026-12-25-third-pass,2026-12-25,pimc_top,signoff,0.083,0.000,0.043,0,0,261304,17661,80336db,clean clone; whole sign-off FAIL on electrical alone (hold8971 at 300.8 fF)
2026-12-25-third-pass,2026-12-25,pimc_top,signoff,0.091,0.000,0.043,0,0,261348,17664,e40063c,same clone; last ECO pass with the load band; whole sign-off PASS; flat setup +0.022 ns
2026-12-25-release-1.0,2026-12-25,pimc_branch,eco,-0.127,-0.747,0.032,-,-,-,-,8bbb02c,clean run; cumulative antenna margin; ECO at 0.05 ns read +0.088 on the estimate; stopped
2026-12-25-release-1.0,2026-12-25,pimc_top,eco,-0.331,-6.480,0.036,-,-,-,-,8bbb02c,same run; first pass -1.232 on the estimate after fanout repair of diode-laden nets; stopped
2026-12-25-release-1.0,2026-12-25,pimc_branch,eco,0.281,0.000,0.032,-,-,-,-,2f83b31,clean run; ECO setup margin 0.3 ns; kept only in this trial
2026-12-25-release-1.0,2026-12-25,pimc_top,eco,-0.549,-,0.044,-,-,-,-,f7f7df6,same run; ECO rounds: +0.027 after round 1 then -0.549; round 3 stopped in the detailed router
2026-12-25-release-1.0,2026-12-25,pimc_branch,signoff,0.201,0.000,0.046,0,0,679845,40629,082ff0f,release run in a clean clone; SIGNOFF PASS; layout as in the third pass
2026-12-25-release-1.0,2026-12-25,pimc_top,signoff,0.104,0.000,0.045,0,0,261393,17663,082ff0f,release run; SIGNOFF PASS; antenna values in the branch LEF; strict antenna 24 markers
2026-12-26-release-1.1,2026-12-26,pimc_branch,signoff,0.196,0.000,0.046,0,0,679910,40641,1919198,trial s7c; margin diodes in the ECO; views at the top's clock edge; SIGNOFF PASS; strict antenna on the branch GDS no marker
2026-12-26-release-1.1,2026-12-26,pimc_top,signoff,0.008,0.000,0.045,0,0,-,-,1919198,trial s7c; SIGNOFF PASS; flat timing pass; strict antenna 72 markers at three branch port buffers
2026-12-26-release-1.1,2026-12-26,pimc_top,signoff,-0.024,-0.028,-,0,-,-,-,09a94a8,clean run release4; FAIL on setup (mem_ack) and one load (hold8935 303.3 fF); stopped in DRC
2026-12-26-release-1.1,2026-12-26,pimc_top,eco,-0.017,-0.017,0.060,-,-,-,-,5c9ebc5,trial s7e; ECO's own extraction; mem_ack class +0.03
2026-12-26-release-1.1,2026-12-26,pimc_top,eco,0.126,0.000,0.061,-,-,-,-,720ea3c,trial s7f; ECO's own extraction
2026-12-26-release-1.1,2026-12-26,pimc_branch,signoff,0.196,0.000,0.046,0,0,679910,40641,720ea3c,release run in a clean clone; make signoff in one piece; SIGNOFF PASS
2026-12-26-release-1.1,2026-12-26,pimc_top,signoff,0.126,0.000,0.055,0,0,266945,18598,720ea3c,release run; SIGNOFF PASS; every own check passed; strict antenna no marker
2026-12-26-release-1.2,2026-12-26,pimc_branch,signoff,0.118,0.000,0.026,0,0,671270,-,89877dc,round 1 trial (ECO and view scripts being reworked); power 44.676 mW; FAIL on one clock edge of 167 ps
2026-12-26-release-1.2,2026-12-26,pimc_top,signoff,-,-,-0.135,-,-,-,-,89877dc,round 1 trial top on round 1's branch views; stopped before DRC; shift hold -0.135 ns at two lane pins; own power 14.50 mW
2026-12-26-release-1.2,2026-12-26,pimc_branch,signoff,0.153,0.000,0.025,-,-,-,-,6ae5fba,round 2 trial (gates copied by equal counts); power 41.717 mW; one clock edge of 183.7 ps; only power slack clocks electrical run
2026-12-26-release-1.2,2026-12-26,pimc_branch,cts,-0.627,-,-,-,-,-,-,6ae5fba,trial 3; placement buffers removed before repair_design (3615 put back); stopped at detailed routing
2026-12-26-release-1.2,2026-12-26,pimc_branch,signoff,0.167,0.000,0.030,0,0,660725,39515,405de77,release run in a clean clone; SIGNOFF OPEN on the power goal (41.891 mW)
2026-12-26-release-1.2,2026-12-26,pimc_top,signoff,-1.796,-16.620,0.089,0,0,310299,20949,405de77,release run; SIGNOFF FAIL on setup and port skew; power 178.707 mW; flat timing and strict antenna missed
2026-12-26-clock-balance-trials,2026-12-26,pimc_top,signoff,-0.008,-0.008,-,-,-,-,-,3e80a32-dirty,T1: release 1.2's routed branch; gate balance and branch pin alignment; one functional ECO pass after the shift pass at 0.1 ns; port skew passes; flat core skew 0.818 ns slow
2026-12-26-clock-balance-trials,2026-12-26,pimc_branch,eco,0.155,0.000,0.036,-,-,-,-,3e80a32-dirty,T2: gate balance with a tap within 0.08 ns of need and 250 um; flow extraction; register arrivals 1.997 to 2.697 ns slow; power 41.911 mW (power check only)
2026-12-26-clock-balance-trials,2026-12-26,pimc_top,signoff,-0.009,-0.009,0.033,-,-,-,-,3e80a32-dirty,T3: on T2's branch; slack clocks power electrical antenna run; port skew passes; flat core skew 0.757 ns slow 0.408 fast; top's own power 11.043 mW
2026-12-26-clock-balance-trials,2026-12-26,pimc_branch,eco,0.146,0.000,0.032,-,-,-,-,6736a00,T4: tap choice that brings a late gate nearer within 400 um; flow extraction; register arrivals 2.002 to 2.669 ns slow
2026-12-26-clock-balance-trials,2026-12-26,pimc_branch,signoff,0.146,0.000,0.023,0,0,664141,39799,6736a00,T5 branch (T4's layout): make signoff without record; SIGNOFF OPEN on the power goal (42.181 mW)
2026-12-26-clock-balance-trials,2026-12-26,pimc_top,signoff,0.111,0.000,0.040,0,0,273684,18275,6736a00,T5: on T4's branch; setup and port skew met; power 179.778 mW; flat setup +0.111 and core skew 0.901 ns slow (missed); strict antenna no marker
2026-12-26-clock-balance-trials,2026-12-26,pimc_branch,signoff,0.144,0.000,0.029,-,-,-,-,6736a00-dirty,T6: leaf buffers sized to their load (30 and 60 fF) before the balance; power slack clocks electrical run; power 41.385 mW; not committed
2026-12-27-port-faults,2026-12-27,pimc_branch,signoff,-0.251,-,-,-,-,-,-,1b52270,A: mends with the first mem_ack form; branch sign-off FAIL on slack (mem_ack output -0.251 ns; TX SRAM read to reference -0.170 ns); stopped
2026-12-27-port-faults,2026-12-27,pimc_branch,signoff,0.213,0.000,0.021,0,0,661118,39535,eeb9617,C1: mem_ack from its registers and the balance off the delay chains; SIGNOFF OPEN on the power goal (42.516 mW); the top stopped in 13_shift_hold's detailed route
2026-12-27-port-faults,2026-12-27,pimc_branch,signoff,0.073,0.000,0.028,0,0,661024,39509,6978420,C2: make signoff RECORD=1; SIGNOFF OPEN on the power goal (42.657 mW)
2026-12-27-port-faults,2026-12-27,pimc_top,signoff,0.017,0.000,0.053,0,0,275613,18529,6978420,C2: SIGNOFF OPEN on the power goal (181.772 mW) and the branch's verdict; all 12 steps passed; flat setup +0.017 ns and core skew 0.592 ns at slow; strict antenna no marker
2026-12-27-read-cut-by-cfg-reset,2026-12-27,pimc_branch,signoff,0.073,0.000,0.028,0,0,661024,39509,c178f0d,R1: clean clone; make signoff RECORD=1; bench with the read sweep; SIGNOFF OPEN on the power goal (42.657 mW); figures as 6978420's run C2
2026-12-27-read-cut-by-cfg-reset,2026-12-27,pimc_top,signoff,0.017,0.000,0.053,0,0,275613,18529,c178f0d,R1: SIGNOFF OPEN on the power goal (181.772 mW) and the branch's verdict; all 12 steps passed in 99 min; runs/signoff.csv written unchanged
2026-12-27-bridge-clear-at-reset-end,2026-12-27,pimc_branch,signoff,0.073,0.000,0.028,0,0,661024,39509,34f4625,M1: clean clone; make signoff RECORD=1; branch unchanged (final netlist as R1's); SIGNOFF OPEN on the power goal (42.657 mW)
2026-12-27-bridge-clear-at-reset-end,2026-12-27,pimc_top,signoff,0.044,0.000,0.030,0,0,274580,18440,34f4625,M1: both bridge halves clear on the same cfg registers; SIGNOFF OPEN on the power goal (181.344 mW) and the branch's verdict; all 12 steps passed in 146 min; flat setup +0.044 ns and hold +0.013 ns; core skew 0.680 ns at slow
