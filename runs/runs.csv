run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
001,2026-12-23,cce4641,partition,3_place,0.53,0.00,-0.47,,,310032,52.9,first placement of the RTL; hold before the tree
002,2026-12-23,64275d6,top,2_floorplan,,,,,,,,written SDC unreadable after scan replacement in the database
003,2026-12-23,cce4641,top,3_place,-3.15,-2268.37,0.07,,,479633,44.5,segment generator path; utilization of the spine
004,2026-12-23,cce4641,both,3_place,,,,,,,,static IR estimate; partition 0.49% VDD; top VSS grid check failed
005,2026-12-24,bfaa4f5,partition,4_cts,0.42,0.00,0.05,,,349742,55.2,gate clusters held to 100 um; SRAM clock taps lead 0.39 to 0.51 ns; scan_en and test_mode buffered
006,2026-12-24,73001ca,top,4_cts,,,,,,,,grid joined to partition pins; ten taps a rail; pins 8.48 mV and top cells 10.01 mV of 10.8 (estimate)
007,2026-12-24,73001ca,top,3_place,-2.83,-236.13,0.01,,,486524,42.6,domain-grouped chains with 19 lockups; scan input into AHB flop; segment generator -1.65
008,2026-12-24,73001ca,top,4_cts,-2.21,-195.42,0.08,2729,,524027,,trees balanced after the muxes; trial global route stopped on overflow at partition side pins
009,2026-12-24,bfaa4f5,partition,6_final,0.27,0.00,0.011,0,0,352422,55.4,sign-off: SRAM pin slew 0.627 of 0.595 ns and unbuffered scan_out ports; bench registers run fails
010,2026-12-24,12f68d4,partition,6_final,0.47,0.00,0.010,0,0,353255,55.4,sign-off: every layout and timing check passes; bench registers run fails
011,2026-12-24,a224ade,partition,6_final,0.47,0.00,0.010,0,0,353255,55.4,whole sign-off run: SIGNOFF PASS (29 checks passed; frozen rebuilt levels goals faults not applicable)
012,2026-12-24,2e53cf1,top,5_1_grt,,,,0,,,,global route on run 008's tree: overflow 2500 to 0 with no layer derating at the top and the partition's derating over the spine rows only
013,2026-12-24,890faf0,top,6_final,0.004,0.00,-0.457,0,64,517476,86.1,whole sign-off: func met; hold misses in shift and capture; tap pins off grid; gate-level assertion before reset
014,2026-12-24,db65137,partition,6_final,0.47,0.00,0.010,0,0,353255,55.4,whole sign-off after the bench and assertion changes (layout of run 011)
015,2026-12-24,6c487e6,top,6_final,0.108,0.00,0.031,0,64,,,whole sign-off: timing met in every mode and corner; hold ECO in capture and shift; tap pins off grid
016,2026-12-24,f41ca5d,top,6_final,0.108,0.00,0.031,0,0,521462,86.2,whole sign-off with --record: DRC clean after the tap pin rounding; open only equiv and rtl (tool rows for u_part0 scan inputs; two undecided proofs)
017,2026-12-24,c6c0cbd,partition,6_final,0.282,0.00,0.016,0,0,353850,55.4,clean checkout: SIGNOFF PASS for the func and the shift workload; new netlist after db65137's SRAM reset port
017,2026-12-24,c6c0cbd,top,6_final,-0.240,-5.67,,0,,,,clean checkout: setup miss in func and bist that the ECO read as +0.288 ns on nominal capacitance
018,2026-12-24,a118460,partition,6_final,0.336,0.00,0.016,0,0,353875,55.4,ECO and views with the corner's capacitance: SIGNOFF PASS for both workloads
018,2026-12-24,c5fae4c,top,6_final,0.146,0.00,0.033,0,0,520219,86.1,ECO with the corner's capacitance: 26 checks pass for each workload; antenna fails on 3 rd_rsp_data nets; equiv and rtl open on their rows
019,2026-12-24,ffdfdc2,top,6_final,0.146,0.00,0.039,0,0,520236,86.1,buffer beside the partition pin of each net over the antenna ratio: antenna clean; equiv and rtl pass with u_part0 scan_in held
020,2026-12-25,5b64a57,partition,6_final,0.336,0.00,0.016,0,0,353875,55.4,make signoff from a clean checkout: SIGNOFF PASS for both workloads; netlist identical to run 018
020,2026-12-25,5b64a57,top,6_final,0.146,0.00,0.039,0,0,520236,86.1,make signoff from a clean checkout: SIGNOFF PASS for both workloads; own checks pass; netlist identical to run 019
021,2026-12-25,e4aff1a,partition,6_final,0.091,0.00,0.007,0,0,356488,55.6,diode at each SRAM input whose net spans over 50 um: strict antenna check clean on the partition; SIGNOFF PASS both workloads; setup path from decay_shift rebuffered
021,2026-12-25,e4aff1a,top,6_final,0.023,0.00,0.056,0,0,519076,86.1,SIGNOFF PASS both workloads; strict antenna check fails on 4 gates (hold buffer beside rd_req_valid in each partition) at Metal4 ratios 512 to 760
022,2026-12-25,48901ed,partition,6_final,0.089,0.00,0.006,0,0,356880,55.6,diode beside each gate that an input pin drives (ECO): SIGNOFF PASS both workloads; partition probe marks the hold buffers behind rd_req_valid and hit_word[24]
022,2026-12-25,48901ed,top,6_final,0.193,0.00,0.064,0,0,518790,86.1,SIGNOFF PASS both workloads; own checks pass except the strict antenna check: 1 gate (hold buffer behind hit_word[24] in u_part3) at Metal3 ratio 249.4
023,2026-12-25,48ef7aa,partition,6_final,0.181,0.00,-0.015,0,0,360109,52.2,outline at freeze and fixed input-pin diodes: routed; sign-off (not a record) fails the port buffer of scan_in[0] and capture removal at the fast corner; top stopped at its clock tree
024,2026-12-25,7da26c0,partition,6_final,0.152,0.00,0.049,0,0,359939,52.2,make signoff in a fresh clone: SIGNOFF PASS both workloads; strict antenna check and its probe clean
024,2026-12-25,7da26c0,top,6_final,0.192,0.00,0.053,0,0,527236,86.7,fails electrical (buf_2 on cfg_decay[3] at 600.3 fF against 600); strict antenna check marks one capture-pass hold buffer (235.4); Icarus shift race on chains 6 and 7
025,2026-12-25,9e5dd46,partition,6_final,0.152,0.00,0.049,0,0,359939,52.2,same database as run 024; SIGNOFF PASS both workloads in record and release runs
025,2026-12-25,9e5dd46,top,6_final,0.191,0.00,0.040,0,0,527236,86.7,top rebuilt and ECO with the capacitance and diode fixes: SIGNOFF PASS both workloads; own checks pass
026,2026-12-25,9beebf6,partition,6_final,0.152,0.00,0.049,0,0,359939,52.2,release 1.0: make signoff --record from a clean checkout; SIGNOFF PASS both workloads with and without --release; DEF and netlist as run 025
026,2026-12-25,9beebf6,top,6_final,0.191,0.00,0.040,0,0,527236,86.7,release 1.0: make signoff --record from a clean checkout; SIGNOFF PASS both workloads with and without --release; every own check passes; DEF and netlist as run 025
027,2026-12-25,ea7a031,partition,bench,,,,,,,,bench tests after the release: mutants 29 of 30 (was 26); top 29 of 30; gatesim PASS on run 026's netlists at 5c5e07b
028,2026-12-25,0842f17,partition,6_final,0.152,0.00,0.049,0,0,359939,52.2,make signoff --record from a clean checkout on a new machine; SIGNOFF PASS both workloads; DRC 862 rules (main and extra) clean; grid current check passes
028,2026-12-25,0842f17,top,6_final,0.191,0.00,0.040,0,0,527236,86.7,make signoff --record from a clean checkout on a new machine; SIGNOFF PASS both workloads; every own check passes
029,2026-12-25,648eacd,partition,6_final,0.152,0.00,0.049,0,0,359939,52.2,release 1.1: make signoff --record in run 028's workspace (ECO and final stages rerun; DEF and netlist as run 028); BIST fault and timed shift runs added
029,2026-12-25,648eacd,top,6_final,0.191,0.00,0.040,0,0,527236,86.7,release 1.1: make signoff --record in run 028's workspace (ECO and final stages rerun; DEF and netlist as run 028); top timed shift one chain at a time
030,2026-12-26,3366db0,partition,6_final,0.152,0.00,0.049,0,0,359939,52.2,rebuilt on a new machine from an empty build folder; partition inputs unchanged; SIGNOFF PASS both workloads at 4eed480
030,2026-12-26,5dc7e92,top,6_final,0.177,0.00,0.049,0,0,530168,86.6,BIST command and status crossings mended; top laid out again (spine one row taller); gatesim shift failed on the bench's capture reads and passed after the bench fix; SIGNOFF PASS both workloads at d4bdc7d
031,2026-12-26,3666bb6,top,6_final,-0.039,-0.039,0.030,0,0,526082,86.7,status copy's fail bits out of the core reset; top laid out again (spine one row shorter); sign-off slack failed in func and bist on a capture-mode hold buffer on line_req_valid; every other check passed
031,2026-12-26,6bd457f,top,6_final,0.483,0.00,0.030,0,0,526082,86.7,ECO and final stages rerun with the test-mode hold passes kept off nets under 0.7 ns of func setup slack; SIGNOFF PASS both workloads at 1481122; partition of run 030 signed off again at 05abbb9
