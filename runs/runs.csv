run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
R001,94550f5,pgd_slice,synthesis PATHS=2,,,,,,,12010,first synthesis count; 2630 registers
R001,94550f5,pgd_slice,synthesis PATHS=4,,,,,,,15653,first synthesis count; 3379 registers; chosen
R001,94550f5,pgd_slice,synthesis PATHS=8,,,,,,,23020,first synthesis count; 4908 registers
R002,94550f5,pgd_slice,placement repair,0.611,0.000,-0.674,0.099 (placement),,359130,18687,1248 um outline; slice utilization 55.0% failed the floorplan check
R003,c8807a4,pgd_slice,placement repair,0.550,0.000,-0.680,0.099 (placement),,359327,18687,1284.48 um outline; slice utilization 52.0%
R003,c8807a4,pgd_top,synthesis,,,,,,,12944,6502 registers; slices as black boxes
R003,c8807a4,pgd_top,placement repair,1.915,0.000,-0.527,0.099 (placement),,430559 (centre),17885,centre utilization 54.6%
R005,0d0fd25,pgd_top,bench,,,,,,,,10 of 11 runs; commit run failed on the read-out rule; specification and check corrected to 11 of 11
R006,632ef99,pgd_slice,detailed route,0.428,0.000,0.084,3,0,372860,,first route; timing and layout checks 15 of 15
R006,632ef99,pgd_top,detailed route,1.707,0.000,0.088,55,4,567550,,first route; electrical failed on scan_en slew
R007,8a32c50,pgd_slice,detailed route,0.297,0.000,0.057,1,0,,,scan_en tree by location; Metal2 and Metal3 adjustments
R007,8a32c50,pgd_top,detailed route,1.573,0.000,0.077,10,0,,,channel rows removed; east pins beside the north channel; timing and layout 15 of 15
R008,3a6bf22,pgd_top,mutants,,,,,,,,stage 5 rewritten with constant part-selects; 23 of 30 then 28 of 30 all; 17 of 20 control
R009,128cd27,pgd_slice,signoff,0.297,0.000,0.057,,0,375466,15674,SIGNOFF PASS (whole run; extra DRC rules off as at release)
R009,128cd27,pgd_top,signoff,,,,,,,,FAIL: lvs (GDS placement of mirrored slices) and electrical (5 port buffers)
R010,59f7caf,pgd_slice,signoff,0.297,0.000,0.057,1,0,375466,15674,SIGNOFF PASS
R010,59f7caf,pgd_top,signoff,1.141,0.000,0.102,12,0,575054,12905,SIGNOFF PASS; flat timing fails shift slow by 0.213 ns on the reset bound
R011,b2f8313,pgd_slice,signoff,0.297,0.000,0.057,1,0,375466,15674,SIGNOFF PASS; slice unchanged
R011,b2f8313,pgd_top,signoff,0.819,0.000,0.087,,0,579020,12905,SIGNOFF PASS; top reset share bounded at 4.0 ns; flat timing passes in both modes
R012,a3b5325,pgd_slice,synthesis,,,,,,,15678,before the second review's fixes; 3379 registers
R012,375a340,pgd_slice,synthesis,,,,,,,17261,holding lines; 3901 registers
R012,72f2029,pgd_slice,repair,0.692,0.000,,,,407777,,outline 1284.48 x 1126.44 um; utilization 51.8%
R012,7fcd9bd,pgd_top,droute,-3.598,,,18,,,,counter adders split across the lower counter SRAM; 40.32 um pin channel
R012,f2cc485,pgd_top,droute,0.852,,0.082,145,1,,,60.48 um pin channel; 1 router spacing fault at slice 3's line_valid pin
R013,1c07820,pgd_slice,signoff,0.261,0.000,0.073,,0,425880,17363,SIGNOFF FAIL: electrical (3 nets 301 to 308 fF over 300 fF); utilization 52.1%
R013,1c07820,pgd_top,signoff,1.066,0.000,0.108,145,0,572130,13025,SIGNOFF FAIL: electrical (1 net 301 fF) and levels (slice failed); drc passes
R014,ab0395b,pgd_slice,signoff,0.274,0.000,0.064,881,0,424390,17363,SIGNOFF PASS; repair margin 25%; global route over the adjusted capacity only (all edges have free tracks); utilization 52.1%
R014,ab0395b,pgd_top,signoff,0.750,0.000,0.098,49,0,584730,13080,"SIGNOFF PASS; flat timing passes (func slow setup +0.420 ns, hold +0.059 ns)"
R015,a5f50d2,pgd_slice,signoff,0.274,0.000,0.064,881,0,424390,17363,SIGNOFF PASS; mutants 30 of 30 and 18 of 20; bench 12 runs with the second review's parts
R015,a5f50d2,pgd_top,signoff,0.750,0.000,0.098,49,0,584730,13080,"SIGNOFF PASS; mutants 28 of 30 and 17 of 20; flat timing passes; 1 router spacing fault against slice 3's abstract, none in the merged GDS"
R017,c390de8,pgd_slice,droute,0.263,0.000,0.040,881,0,424390,17363,baseline of the layout items; overflow all vertical and 870 tracks of it in the strip west of the SRAM column; 4 scan-out buffers without a load
R017,c390de8,pgd_top,droute,0.891,0.000,0.071,4,1,584730,13080,baseline; 1 router spacing fault at slice 3's line_valid pin though the sign-off's routing check passes; 6 scan-out buffers without a load
R017,9462b52,pgd_slice,signoff routing and timing,0.267,0.000,0.077,1,0,423150,17363,pins 1.44 um; Metal2 and Metal4 cuts stop at the SRAM column; no cell without a load; droute setup +0.221 ns on the register port's inputs
R017,9462b52,pgd_top,signoff routing and timing,0.603,0.000,0.100,0,0,578860,13097,router and sign-off clean at slice 3's line_valid; no cell without a load; droute setup +0.717 ns in the counter engine
R016,c74905e,pgd_top,mutants,,,,,,,,mutants 28 of 30 and 18 of 20; survivor 96 caught by long_pairs; 90 and 107 proved equivalent by make mutant-proofs
R016,c74905e,pgd_slice,mutants,,,,,,,,mutants 30 of 30 and 18 of 20; survivors 99 and 103 open
R016,c74905e,pgd_top,bench,,,,,,,,bench check 18.5 to 28.2 s against 30.1 to 37.6 s for c390de8 in the same hour; gate-level check 24 of 24 at both levels
R019,99b8517,pgd_slice,eco,0.218,0.000,0.063,,0,,17363,"flow's extraction after the ECO's repair; frozen on the requalified kit 0.205, after the swap 0.076; 2,013 banned cells replaced by 4,026; 99.63% of frozen cells unchanged"
R019,99b8517,pgd_top,eco,0.312,0.000,0.093,,0,,13097,"flow's extraction after the ECO's repair; frozen on the requalified kit 0.476, after the swap 0.230; 363 banned cells replaced by 726; 98.53% unchanged"
R020,a5f50d2,pgd_slice,extra drc,,,,,0,,,extra rules clean on the GDS of R015 in 34 minutes
R020,a5f50d2,pgd_top,extra drc,,,,,0,,,"extra rules: 6 minimum-area markers, all inside the slices, where the merged shapes meet the rule; 82 minutes"
R021,0452d9b,pgd_slice,signoff,0.267,0.000,0.077,1,0,423151,17363,SIGNOFF PASS with --record; frozen design on the installed kit
R021,0452d9b,pgd_top,signoff,0.603,0.000,0.100,0,0,578863,13097,SIGNOFF PASS with --record; flat timing and port latency pass
R021,0452d9b,pgd_slice_eco,signoff,0.157,0.000,0.078,,0,428289,17363,SIGNOFF PASS with --record; requalified kit; no banned cell
R021,0452d9b,pgd_top_eco,signoff,0.235,0.000,0.068,,0,582279,13097,"SIGNOFF PASS with --record; 99.39% of the block's frozen cells unchanged"
R022,df8d5e5,pgd_slice,signoff,0.267,0.000,0.077,1,0,423151,17363,SIGNOFF PASS with --record; release 1.0.1
R022,df8d5e5,pgd_top,signoff,0.603,0.000,0.100,0,0,578863,13097,SIGNOFF PASS with --record; release 1.0.1
R022,df8d5e5,pgd_slice_eco,signoff,0.162,0.000,0.077,,0,428253,17363,"SIGNOFF PASS with --record; frozen check from the frozen DEF; 1,076 clock-tree cells unchanged in place"
R022,df8d5e5,pgd_top_eco,signoff,0.264,0.000,0.069,,0,582288,13097,"SIGNOFF PASS with --record; 1,410 clock-tree cells unchanged in place; 99.44% of the block's frozen cells unchanged"
R023,df8d5e5,pgd_slice,drc extra rules,,,,,0,,,frozen and ECO slice: PASS with no marker
R023,df8d5e5,pgd_top,drc extra rules,,,,,0,,,"frozen and ECO top: PASS; 3 and 4 min-area markers inside the slices, merged shapes over the limit"
R024,bd9eb8f,pgd_slice,signoff,0.267,0.000,0.077,1,0,423151,17363,SIGNOFF PASS with --record; release 1.1; frozen design unchanged
R024,bd9eb8f,pgd_top,signoff,0.603,0.000,0.100,0,0,578863,13097,SIGNOFF PASS with --record; release 1.1; frozen design unchanged
R024,bd9eb8f,pgd_slice_eco,signoff,0.158,0.000,0.077,,0,434966,17363,"SIGNOFF PASS with --record; 240 spares and 240 ties; cells moved, resized and removed as in 1.0.1"
R024,bd9eb8f,pgd_top_eco,signoff,0.264,0.000,0.069,,0,588666,13097,"SIGNOFF PASS with --record; 228 spares and 228 ties; cells moved, resized and removed as in 1.0.1"
R025,9473fd0,pgd_slice,signoff,0.267,0.000,0.077,,0,423151,17363,SIGNOFF PASS with --record; frozen design unchanged
R025,9473fd0,pgd_top,signoff,0.603,0.000,0.100,,0,578863,13097,SIGNOFF PASS with --record; frozen design unchanged
R025,9473fd0,pgd_slice_eco,signoff,0.158,0.000,0.077,,0,434966,17363,SIGNOFF PASS with --record; release 1.1 unchanged
R025,9473fd0,pgd_top_eco,signoff,0.264,0.000,0.069,,0,588666,13097,SIGNOFF PASS with --record; release 1.1 unchanged
R025,9473fd0,pgd_slice_csf,signoff,0.146,0.000,0.073,,0,434966,17445,"SIGNOFF PASS with --record; release 1.2: 135 of 240 spares used, cells added/removed/resized/moved 0/0/0/0, 371 nets rerouted"
R025,9473fd0,pgd_top_csf,signoff,0.264,0.000,0.069,,0,588666,13097,"SIGNOFF OPEN with --record; open: frozen (tool item, final DEF equals its start); 29 checks passed"
R025,9473fd0,pgd_slice_csf,drc extra rules,,,,,0,,,"PASS, 862 rules, no marker, 894 s"
R025,9473fd0,pgd_top_csf,drc extra rules,,,,,0,,,"PASS, 862 rules, 1705 s; 6 min-area markers in the deck log, all inside slices"
R025,e6b79dd,all six,signoff --release,,,,,,,,"SIGNOFF PASS at pgd_slice, pgd_top, pgd_slice_eco, pgd_top_eco and pgd_slice_csf against the record; SIGNOFF FAIL at pgd_top_csf on frozen alone (the pending tool item, which a release run does not allow)"
R026,7324ada,pgd_slice_sg2,trial T1 signoff,0.258,0.000,0.059,,0,442402,19779,"grade 2 trial: grade 1's flow at 7.968 ns on the requalified kit; every check passed but record"
R026,7324ada,pgd_top_sg2,trial T1 signoff,0.504,0.000,0.068,,,588092,13271,"grade 2 trial: failed antenna (hwdata[5], ratio 1301.5), levels and record"
R026,,pgd_slice_sg2,trial T2 global route,,,,,,,,"capture bound as a placement region: global route failed, 675 nets across a pin channel edge for 419 tracks"
R026,df8be67,pgd_slice_sg2,trial T3 signoff,0.292,0.000,0.071,,0,450960,19779,"capture flops at their pins, ECO stage; every check passed but record; flat reset path in shift 8.268 ns (+0.014)"
R026,df8be67,pgd_slice_sg2,trial T4 signoff,,,,,0,,19779,"reset trees: flat reset path in shift 6.976 ns; failed electrical (one net at 1.001 ns against 1.0)"
R026,df8be67,pgd_slice_sg2,trial T5 signoff,0.243,0.000,0.076,,0,456340,19779,"ECO transition 0.85 ns; every check passed but record"
R026,df8be67,pgd_top_sg2,trial T5 signoff,,,,,,,13111,"failed electrical: 20 pins on a buffer chain from a tie cell, worst 1.559 ns"
R026,1c423e6,pgd_top_sg2,trial T8 signoff,,,,,,,,"held-port repeaters every 350 um: electrical passed; recovery in shift missed by 0.243 ns; flat reset path in shift 8.359 ns (-0.123)"
R026,1c423e6,pgd_slice_sg2,trial T9 signoff,0.023,0.000,0.084,,0,459110,19779,"fast reset trees: flat reset path in shift 6.577 ns; every check passed but record"
R026,1c423e6,pgd_top_sg2,trial T9 signoff,,,,,,,,"failed electrical: 14 scan-enable pins, worst a clock gate's SCE at 1.41 ns after the tree builder moved it"
R026,b10cd1f,pgd_slice_sg2,trial T10 signoff,0.335,0.000,0.065,,0,461690,19779,"clock gates kept in place, slice ECO setup margin 0.45; every check passed but record"
R026,b10cd1f,pgd_top_sg2,trial T10 signoff,-0.163,,,,,,,"failed setup on the register crossing request_addr[4] to response[7], bound 8.5 ns"
R027,d0e7a3f,pgd_slice,signoff,0.267,0.000,0.077,,0,423151,17363,SIGNOFF PASS with --record; frozen design unchanged
R027,d0e7a3f,pgd_top,signoff,0.603,0.000,0.100,,0,578863,13097,SIGNOFF PASS with --record; frozen design unchanged
R027,d0e7a3f,pgd_slice_eco,signoff,0.158,0.000,0.077,,0,434966,17363,SIGNOFF PASS with --record; release 1.1 unchanged
R027,d0e7a3f,pgd_top_eco,signoff,0.264,0.000,0.069,,0,588666,13097,SIGNOFF PASS with --record; release 1.1 unchanged
R027,d0e7a3f,pgd_slice_csf,signoff,0.146,0.000,0.073,,0,434966,17445,SIGNOFF PASS with --record; release 1.2 unchanged
R027,d0e7a3f,pgd_top_csf,signoff,0.264,0.000,0.069,,0,588666,13097,"SIGNOFF OPEN with --record; open: frozen (tool item), as in R025"
R027,d0e7a3f,pgd_slice_sg2,signoff,0.334,0.000,0.065,,0,461690,19779,"SIGNOFF PASS with --record; release 2.0 at 7.968 ns; 240 spares; utilization 56.5%"
R027,d0e7a3f,pgd_top_sg2,signoff,0.193,0.000,0.084,,0,625658,13252,"SIGNOFF PASS with --record; release 2.0 at 7.968 ns; 204 spares; flat +0.635 ns, reset path in shift 6.549 ns"
R027,d0e7a3f,pgd_slice_sg2,drc extra rules,,,,,0,,,"PASS, 862 rules, no marker, 615 s (on the same layout in the working build)"
R027,d0e7a3f,pgd_top_sg2,drc extra rules,,,,,,,,"ERROR: one deck killed by the machine memory limit after 7407 s beside other runs; a second run had not ended at the hand-in; not checked"
R028,d0e7a3f,pgd_slice_sg2,power analysis,,,,,,,,"whole run 17.096 mW (986.4 nJ), traffic window 21.395 mW against release 1.2's 19.259 mW over the same 2,648 cycles; 925 ungated flops draw 6.0 mW"
R028,d0e7a3f,pgd_top_sg2,power analysis,,,,,,,,"block 79.752 mW whole, 101.175 mW in the window against 91.168 mW; top's own cells 11.37 and 15.59 mW"
R028,d0e7a3f,pgd_slice_sg2,slack comparison,,,,,,,,"flow against sign-off on the 200 worst endpoints: nominal +0.272 ns worst at slow setup, fitted 0.000"
R029,2634dc0,pgd_slice,trial L1,0.282,0.000,0.073,,,,19479,"first RTL increment; 14.414 mW whole, 19.114 mW window"
R029,2634dc0,pgd_slice,trial L3,0.231,0.000,0.061,,,,19366,"whole RTL patch; 8.721 mW whole, 18.823 mW window"
R029,2634dc0,pgd_top,trial L3,-0.188,-0.449,0.065,,,,,"counter path with an early gated capture branch; own cells 8.562 mW whole, 13.035 mW window"
R029,2634dc0,pgd_top,trial L4,0.297,0.000,0.068,,,,12910,"ECO setup pass with cells free; transition limit missed at 3 pins (1.217 ns)"
R030,b9ce4ff,pgd_slice_lp,signoff,0.242,0.000,0.061,,0,461210,19362,"SIGNOFF PASS with --record; 8.721 mW whole, 18.823 mW window; utilization 56.6%; 228 spares"
R030,b9ce4ff,pgd_top_lp,signoff,0.297,0.000,0.068,,0,646445,12910,"SIGNOFF OPEN with --record on electrical (pending row): 3 pins at 1.217 ns against 1.0 ns; block 43.449 mW whole, 88.33 mW window"
R031,092070d,pgd_top_lp,trial T0 eco,0.286,0.000,0.068,1,0,,,"run R030's flow rebuilt; transition 1.22 ns at wire14211/A; the ECO's new limit check fails on 3 pins"
R031,092070d,pgd_top_lp,trial T1 eco,0.196,0.000,0.057,4,0,,,"placement blockage of 50% over the counter SRAM channel; channel 61.2% at the tree; worst transition 0.71 ns"
R031,092070d,pgd_top_lp,trial T2 eco,0.312,0.000,0.088,1,0,,,"SRAM pin channel 90.72 um; channel 73.8% at the tree; worst transition 0.67 ns"
R031,33c9678,pgd_top_lp,trial T3 eco,0.419,0.000,0.069,1,0,,,"slices' diodes legalized with the other cells held; worst transition 0.83 ns; lp-arrival passes (0.059 ns at most); sign-off --only: held_repeater_36/A 1.017 ns"
R031,f4daa7f,pgd_top_lp,trial T4 eco,0.367,0.000,0.055,5,0,,,"T2 and T3; worst transition 0.67 ns; sign-off --only: setup 0.494, hold 0.055, electrical passes; lp-arrival fails: packet outputs 0.102 ns early at slow"
R031,33c9678,pgd_top_lp,trial T5 groute,-2.359,-32.314,0.182,59,,,,"T3 with every held trunk and repeater a buf_8; placement changed throughout; stopped"
R031,33c9678,pgd_top_lp,trial T6 eco,0.419,0.000,0.069,1,0,,,"T3 with held buffers over 1,000 um made buf_16 when the tree is built: no change; the ECO's count stops on held_repeater_36/A at 1.02 ns"
R031,33c9678,pgd_top_lp,trial T7 eco,0.478,0.000,0.048,0,0,,,"T3 with the SRAM channel at 75.60 um; limits met; lp-arrival fails 11 of 18 groups (up to 0.357 ns)"
R031,5ded5de,pgd_top_lp,trial T8 eco,0.021,0.000,0.075,1,0,,,"T3 with held buffers over 1,000 um made buf_16 at global route; limits met; sign-off --only setup 0.034, hold 0.075; arrival within 0.060 ns; the release's flow"
R032,5ded5de,pgd_slice_lp,signoff,0.242,0.000,0.061,,0,461210,19362,"SIGNOFF PASS with --record and in the release run; extra DRC rules pass alone, no marker"
R032,5ded5de,pgd_top_lp,signoff,0.034,0.000,0.075,,0,646039,12910,"SIGNOFF PASS with --record and in the release run at bce1443; block 43.48 mW whole, 88.35 mW window; extra DRC rules pass alone, 3 markers inside slices"
R033,d62be57,pgd_top_lp,trial 1 eco,,,0.060,,,,16710,"first layout of release 2.2 on release 2.1's flow; the budget from core_rst_n to the slice pins missed by 0.729 ns, the slice's view giving the pin 1.43 ns of setup"
R033,d62be57,pgd_top_lp,trial 2 eco,,,,,,,,"the slice's reset synchronizer fixed at its pin: budget met; the ECO's limit count stops on scan_en_tree_0_1059 with 9 loads, a slice pin's diode on a full leaf"
R033,4eb9e12,pgd_slice_lp,signoff,0.298,0.000,0.063,,0,465314,19488,"trial 3, the release's flow: SIGNOFF PASS with --record (clean checkout of 67d9f79) and in the release run at f5b8aa3; window 19.286 mW, 0.027 mW over release 1.2's"
R033,4eb9e12,pgd_top_lp,signoff,0.182,0.000,0.072,,0,731446,16704,"trial 3: SIGNOFF PASS with --record and in the release run; block 44.24 mW whole, 89.80 mW over the window; lp-arrival within 0.084 ns"
R033,4eb9e12,pgd_slice_lp,trial 4 eco,0.052,,0.040,,,,,"trial 3 with a clock tree of inverters alone: window 20.273 mW; dropped"
R033,bbee7d1,pgd_slice_lp,trial 5 signoff,0.344,0.000,0.079,,0,462790,19488,"trial 3 with leaves of buf_2 and buf_4: window 18.959 mW, SIGNOFF PASS with --record; lp-arrival fails 12 of 18 groups by up to 0.447 ns; dropped, record reverted"
R033,bbee7d1,pgd_top_lp,trial 5 signoff,0.308,0.000,0.073,,0,728462,16690,"trial 5's top: block window 88.341 mW; dropped with the slice"
