run,commit,stage,lanes,cells,core_wns_ps,core_tns_ns,hold_ps,overflow,drc,area_um2,die_um,note
trial1,5b02717,place,8,155043,-758.2,-662.3,1.4,n/a,n/a,22936,525.312x105.030,front-end input and reset paths; macro pitch too short
trial2,503259f,place,8,123561,-704.1,-643.6,-15.0,n/a,n/a,18454,487.728x97.470,slice reworked; front-end input and reset paths remain
trial3,72292f4,place,8,126227,-7.4,-0.012,-15.8,n/a,n/a,18744,491.616x98.280,front-end port registered; within 5% of the period
full1-cts,9002826,cts,8,126220,-81.4,n/a,-47.5,n/a,n/a,24197,491.616x98.280,chains by location; 13803 hold buffers; hold stuck on links between clock branches
full1-grt,3c68a99,grt,8,126220,20.3,0,14.5,0,n/a,n/a,491.616x98.280,chains by clock branch; 10419+1672 hold buffers; setup and hold within the flow margins
full2,978b359,signoff,8,126220,-7.9,-0.008,-27.2,0,0,19312,491.616x98.280,complete run; func SS -7.9 ps; shift reset crossing -1793 ps; 86 slew pins (fe_clk trunks); IR 1.60%
cts-trial1,d932505,cts+grt,8,126220,20.0,n/a,14.8,0,n/a,n/a,491.616x98.280,CTS_BUF_DISTANCE=60 on the command line, full run 2 placement; clock slew at grt 389.7 ps, 62 pins over 90; not taken
cts-trial3,4bd26c7,cts,8,126220,-77.3,n/a,-105.9,n/a,n/a,n/a,491.616x98.280,repeaters on clock wires over 35 um; clock slew 79.0 ps; hold repair stuck at a scan link into a synchronizer; not taken
full3,89ffb53,signoff,8,126293,-46.8,-0.387,6.0,0,0,19451,491.616x98.280,complete run; func SS -46.8 ps behind clock repeaters; shift reset crossing -117.3 ps; core port skew 61.8 ps; slew and rtl pass; IR 1.60%
full4,5583eb3,signoff,8,126285,22.9,0,6.0,0,0,19135,491.616x98.280,complete run with clock trunks; slack passes in both modes (shift +75.1 ps); core port skew 20.6 ps; one register clock pin at 69.9 ps at TT (limit 60) fails clocks; IR 1.60%; route 42.3 GB at 8 threads
full5,1b0b911,signoff,8,126285,24.1,0,9.9,0,0,19130,491.616x98.280,release 1.0; SIGNOFF PASS; leaves held within 30 um; register clock slew 29.7 ps at TT; core port skew 15.5 ps; own capacitance check 67.6% fails; IR 1.60%; route 42.2 GB at 8 threads
full6,cb7a184,signoff,8,126285,24.1,0,9.9,0,0,19130,491.616x98.280,closing run; jemalloc in route and ECO; SIGNOFF PASS; repeats full run 5 exactly (routed database and final DEF equal); own capacitance check 67.6% fails; route 37.0 GB at 8 threads
full7,67e099b,signoff,8,126285,24.1,0,9.9,0,0,19130,491.616x98.280,closing run; ECO stage with rounds (path not taken: nothing to fix); SIGNOFF PASS; final DEF and netlist equal to full run 6; own capacitance check 67.6% fails; route 37.5 GB at 8 threads
grtmodel1,2eb7b66,grt,8,126285,33.7,0,13.5,0,n/a,19307,491.616x98.280,global-route stage rerun from full run 7's tree with the capacitance model on usage alone (coefficients before 2eb7b66); 84.0% of long nets within 15% of full run 7's extraction; grt-line slacks
grtmodel2,2eb7b66,signoff,8,126285,33.3,0,10.0,0,0,19151,491.616x98.280,global-route stage with the model on every feature from full run 7's tree; routed and signed off (--only layout checks, all pass); capacitance check 87.0% of 7598; shift +39.3 ps; route 38.35 GB at 8 threads
full8,fac35d4,signoff,8,126285,33.3,0,10.0,0,0,19151,491.616x98.280,closing run of release 1.1; global-route model in the flow; SIGNOFF PASS (28; --release 29); final DEF and netlist equal to the routed model trial (grtmodel2); own capacitance check 87.0% of 7598 fails; route 8056 s and 38.37 GB at 8 threads
recover1,ac520c7,grt,8,n/a,29.4,n/a,4.6,n/a,n/a,n/a,491.616x98.280,resizer power recovery at global route on full run 8's tree; 2310 cells resized; 35 um2 back; worst setup 64.6 -> 29.4 ps under the 75 ps target; stopped during hold repair; not taken
rel12trial1,58f6b77,signoff,8,n/a,30.4,0,7.0,0,0,18758,491.616x98.280,release 1.2 hold trial from full run 8's placement: hold targets 12/12/7 ps and scan order after the tree; 2959 hold buffers (full run 8: 8178); flow extraction figures; ECO left 11 scan-enable slew violations (324.6 ps against 320); sign-off --only passed 19 checks (slack 36 of 36, DRC, LVS, IR 1.60%) and failed electrical (11 slew pins); power with each SRAM once 80.32 mW
rel12trial2,121579f,grt,8,n/a,28.2,0,11.7,0,n/a,17959,491.616x98.280,release 1.2 all changes to global route from full run 8's placement: lighter clock leaves with the scan order and hold targets; 2553 hold buffers; clock network estimate 10.93 mW (full run 8 19.32)
full9,9c808ac,signoff,8,126285,18.4,0,9.8,0,0,17959,491.616x98.280,closing run of release 1.2 (clone at ea4f30f moved to 9c808ac before the ECO stage); hold targets 12/12/7 ps; scan order after the tree; lighter clock leaves; ECO in both modes with slew driver sizing; SIGNOFF PASS (28; --release 29); 2553 hold buffers (full run 8: 8178); power with each SRAM once 71.94 mW (80.77); own capacitance check 86.9% of 7448 fails; route 5838 s and 37.44 GB at 8 threads
full10,1b06ba5,signoff,8,128690,48.3,0,5.9,0,0,18532,494.208x98.820,the seven RTL repairs after release 1.2; the floorplan solved a new die from the grown netlist (sign-off goal die_area failed: 48838 against 48322 um2) and the ECO stage left one hold endpoint at 5.9 ps under the 6 ps floor (repair_timing read it at 8.4 ps on its estimates); capacitance 86.5% and loop-latency listed misses; 3951 hold buffers; power 74.07 mW
full11,732992e,signoff,8,128694,45.7,0,8.1,0,0,18440,491.616x98.280,the seven RTL repairs after release 1.2 in the frozen die (clone at 26a6289 moved to 732992e before the ECO stage); SIGNOFF PASS with 28 checks; ECO nothing to fix; 3357 hold buffers; power with each SRAM once 73.49 mW; capacitance 86.9% of 7863 and loop-latency 33 to 126 cycles listed misses; make signoff 5 h 22 min
