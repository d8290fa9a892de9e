run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit,notes
2026-12-24-branch-placement,2026-12-24,pimc_branch,detail_place,-2.099,-25.630,-0.221,-,-,640666,41780,6bfe481-dirty,K=3 before port registers; ctl_nco_step and mem_* paths miss; one tie cell a flip-flop; not routed
2026-12-24-branch-placement,2026-12-24,pimc_branch,detail_place,-0.071,-0.125,-0.220,-,-,618721,37949,6bfe481-dirty,port registers; repair_timing with buffering; shared ties; not routed
2026-12-24-top-placement,2026-12-24,pimc_top,detail_place,-2.224,-20.234,0.089,-,-,225490,16168,429417b-dirty,registered branch ports; rebuffer chains in lms_updater multiplier; not routed
2026-12-24-branch-placement,2026-12-24,pimc_branch,detail_place,-0.071,-0.125,-0.220,-,-,618709,37948,429417b-dirty,repair_timing without buffering; worst path inside fir_bank; not routed
2026-12-24-top-placement,2026-12-24,pimc_top,detail_place,-1.323,-9.710,0.089,-,-,224234,16005,429417b-dirty,repair_timing without buffering; every miss inside lms_updater 17x10 multiply; not routed
2026-12-24-top-lms-multiplier,2026-12-24,pimc_top,detail_place,-0.415,-1.304,0.088,-,-,230189,16412,a2feeeb-dirty,lms_updater multiply as two registered 17x5 rows; worst path the 32-bit phase add in lms_updater; not routed
2026-12-24-top-lms-multiplier,2026-12-24,pimc_top,detail_place,-0.016,-0.016,0.089,-,-,228979,16368,a2feeeb-dirty,lms_updater phase add in two 16-bit halves; worst path the low 17x5 row of the multiply; not routed
