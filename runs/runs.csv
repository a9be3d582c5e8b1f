run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
1,a067849,place,-223.6,-3069.8,-4.8,0.0995,0,102890,75583,start: reset ports -224; forward x term -128; out_ready into the credits -60 and the queue -37; warp column -72; up loop -36
2,bb3c9f2,place,-267.5,-806.3,-5.1,0.0994,0,99844,75518,x term in carry-save; skid register; warp rounding; up loop carry-save; frame size and decay product split; window address -76 and x term -69 left
3,8e5dda2+,place,-359.6,-2762.3,-6.2,0.0985,0,99660,75610,window access registered; the forward loop misses by 229 through full-adder cells with 6 fF loads
4,b626f77+,place,-266.9,-2293.2,-6.1,0.0985,0,101319,75739,band word registered; up lane one-hot select; warp clamp -81 and frame_done into the drop counter -56 appear
5,92af815,place,-301.0,-1871.3,-6.3,0.0987,0,101371,75779,clamps side by side; frame_done registered; divider -35 and fusion settings wire -37 appear
6,35f1ce5,place,-167.6,-873.7,-6.4,0.0985,0,102860,75958,non-restoring divide; local settings copies; loader into the window queues -20
7,8cd4cfc,place,-163.2,-709.8,-6.3,0.0995,0,102621,75993,loader pushes registered; output register behind the queue select -98
8,a52a4ea,place,-123.5,-366.1,-6.4,0.0997,0,104443,76177,queue head register; fusion new product split; core_clk without the reset ports -26
9,ce7436f,place,-136.0,-408.1,-6.1,0.0996,0,103698,76100,synthesis aims at 90% of the period; core_clk without the reset ports +1.3
10,006513a,place,-246.4,-701.0,-6.7,0.0987,0,103536,76143,warp wire stage and prev line event; fusion warped product -40; x term -27
11,006513a+,place,-135.1,-1368.3,-6.1,0.0991,0,104240,76229,weight copies and warped product split; fusion distance -100 behind a 150 um wire
12,006513a+,place,-157.0,-3173.0,-6.2,0.0989,0,104836,76301,trial wire stage after the warped pixel; forward loop -157 and warp control -140; not kept
13,adbf9b2+,place,-188.4,-858.2,-6.3,0.0995,0,104379,76182,warp wire stage taken back; forward loop -123 through four full-adder levels
14,dbf3fc1+,place,-145.3,-390.5,-6.4,0.0994,0,105195,76445,radix-4 loops with one digit copy per channel; forward loop -18; loader line counter -10
15,309aad7,place,-151.6,-2069.9,-6.2,0.0999,0,105691,76556,digit copies per half row; loader line successor registered; loader take into the prev port -144
16,caf4ade,place,-301.1,-752.7,-6.3,0.0998,0,106881,76605,queue room registered; core_clk without the reset ports -6.8; reset ports -139 to -301
17,5116b8c,place,-122.5,-633.2,-6.2,0.0987,0,105627,76572,final: one-hot queue read; reset ports -90 to -123; fusion sum -87 and forward loop -45 through wires and full-adder cells
18,68a7ffc,place,-146.4,-1344.3,-6.0,0.0999,0,105537,76566,two-cycle bound on the reset ports: they pass; forward loop -146 in lane 0 through full-adder cells at 6 fF; window keep test into the loader -89 and the prev port -41
19,703dec7,place,-67.8,-109.5,-6.5,0.0984,0,106235,76657,loop copy of y and registered keep bound; forward loop +17; band macro address behind the writer's half -68; fusion -15
20,eb3f506,place,-197.4,-505.8,-6.5,0.0998,0,106366,76678,chip enable per band macro; core_rst_n through the synchronizer's select into front_rst -197 with the synchronizer 590 ps from the pin; credits -54; warp prev_px behind first_frame -28
21,1e051ba,place,-3.5,-4.5,-8.7,0.0984,0,106498,76670,first_frame copy per lane; credit registered; drop pulses registered; unit resets +68; lines loaded -3.5; up offset -0.9; out_valid +4.7
22,09dc57c,place,-75.3,-290.9,-6.3,0.0986,0,106106,76674,lines loaded successor; forward loop add -75 as it drove y and the loop copy apart; band write data behind the filter reset -39
23,28d5390,place,-9.3,-23.5,-5.9,0.0991,0,107856,76958,output copy of the carry-save words; local reset of the band write data; warp column clamp -9; prev_valid into the port counters +0.2
24,0754ab9,place,-12.1,-23.8,-6.1,0.0986,0,107168,76927,unit resets behind one register after the synchronizer; pin paths +100 or more; fusion warped product -12 behind a weight with 14 loads; out_valid gate -3.6
25,92882de,place,-205.8,-987.2,-6.1,0.0998,0,107022,76936,east port gates from a copy of the synchronizer's last stage and fusion weight copies; ports +115; forward pass output add into y -206 with y placed by the store; loop -107 behind a wire from x_term
26,e251177,place,-22.5,-117.2,-7.2,0.0994,0,108077,77005,output words hold between samples and y loads every cycle; row passes +52; warp lane line clamp -22
27,bb94462,place,-53.5,-1137.9,-8.0,0.0989,0,108849,77063,bound registers copied per lane; clamps +90; front reset tree into win_keep_seq -54; warp reset tree into match_pipe -19
28,7594ec9,place,-39.6,-90.4,-6.0,0.0988,0,108597,77027,local reset of the phase A sequencer; up offset -40; warp prev_px behind the reset tree -17
29,dd1dfb1,place,-101.1,-891.1,-6.4,0.0997,0,106809,76937,up offset compressors all in the first cycle; offset +48; warp reset tree into prev_px -101
30,6de0372,place,-9.3,-43.1,-5.9,0.0995,0,107639,77017,lane reset copies in the warp; east gates now on a synchronizer of their own; prev_px +150; filter reset tree into the loop copy's select -9
31,de583f6,place,17.4,0.0,-6.4,0.0996,0,106907,76982,row filter reset copies; every path met; worst slack +17.4 in a down unit's x term; out_valid gate +38
32,266ece3,place,25.3,0.0,-6.6,0.0989,0,106320,76711,x term compressors all in the first cycle; every path met; worst slack +25.3 in phase B's divider; one endpoint under +30; ports +56 or more
t1,8e5dda2+,place trial,-223.8,-603.2,-6.1,,0,116529,,full-adder cells barred in synthesis; core_clk without the reset ports -12; 17% more cells
t2,b626f77+,place trial,-130.7,-4343.3,-6.4,0.1000,0,101667,75641,port gates removed to see the core_clk paths alone; up lane select -131
t3,a52a4ea,place trial,-271.9,-1479.8,-6.4,0.0999,0,117873,77563,full-adder cells barred on the later RTL; core_clk without the reset ports -48; not kept
t4,a52a4ea,place trial,-136.0,-408.1,-6.1,0.0996,0,103698,76100,synthesis aim 0.9; kept as run 9
t5,006513a,place trial,-227.1,-1242.1,-6.1,0.0993,0,105045,76279,synthesis aim 0.85; frame control drop counter -61; not kept
t6,ce7436f,place trial,-62.4,-404.0,-7.0,0.0996,0,103368,76096,core_rst_n at the north edge over the middle band channel; reset ports -62 east and +40 west
t7,caf4ade,place trial,-175.8,-985.9,-4.7,0.0992,0,108396,76703,core_rst_n north; reset ports -15 to +67; queue head select -176
t8,5116b8c,place trial,-294.7,-2770.9,-8.5,0.0993,0,105739,76577,core_rst_n north; reset ports -74 to +3; x term -295 through full-adder cells at 6 to 7 fF
t9,5116b8c,place trial,-212.1,-1837.1,-6.2,0.0991,0,120389,77975,full-adder cells barred on the final RTL; core_clk without the reset ports -49; not kept
r1,3474be7+,cts,-430.2,-1541.6,-373.9,,,105415,76076,memory clocks on the leaf of their own registers: 358 ps of wire to the band buffers; 4228 hold cells; setup misses are the reset port paths
r2,3474be7+,cts,-425.6,-1371.3,10.0,,,111621,76534,memory clocks on the nearest leaf driver with trunks taken for leaves; 10519 hold cells
r2,3474be7+,grt,-361.2,-1203.8,10.1,654,,116404,77002,4765 more hold cells; overflow against the adjusted capacity with free tracks everywhere
r3,3474be7+,cts,-428.0,-1375.3,10.0,,,108376,76268,own BUFx12 beside each macro clock pin; 7260 hold cells
r4,3474be7+,cts,-430.8,-1389.3,10.0,,,104818,75946,HB delay cells allowed; 3831 hold cells
r4,3474be7+,grt,-337.3,-1133.6,10.1,619,,111781,76410,6645 more hold cells at the 10 ps margin
r4,3474be7+,route,,,,,8,,,M4 spacing between wires and stacked memories; sign-off routing fails on the 8
r4,3474be7+,final,-276.4,-882.6,10.0,,,111781,76410,extracted
r5,3474be7+,cts,-394.9,-1449.3,10.0,,,104264,75908,stacked memories one M4 track apart
r5,3474be7+,grt,-293.9,-1027.6,10.1,580,,108302,76174,
r5,3474be7+,route,,,,,0,,,no marker on signal nets
r5,3474be7+,final,-232.8,-808.7,-3.3,,,108302,76174,sign-off: scan enable slew over on 66 pins; hold -7.4
r5,3474be7+,final eco,-232.9,-808.8,10.4,,,110097,76280,ECO at the 10 ps hold margin: 1795 hold cells
r6,3474be7+,cts,-394.1,-1447.6,10.0,,,104747,75968,scan enable tree repaired with the enable free and kept
r6,3474be7+,grt,-303.1,-1097.6,10.0,650,,110098,76336,
r6,3474be7+,route,,,,,0,,,
r6,3474be7+,final,-251.2,-906.4,-1.9,,,110098,76336,
r6,3474be7+,final eco,-251.3,-906.5,9.8,,,111134,76396,ECO at 6 ps: 1036 hold cells; sign-off: electrical routing clocks pass; setup -6.5 on prev_valid paths
r7,0055172+,cts,26.1,0.0,10.0,,,103835,75976,10 ps setup margin; reset drop bounded to two cycles in the constraints; netlist of r1
r7,0055172+,grt,32.9,0.0,10.0,662,,110157,76400,
r7,0055172+,route,,,,,0,,,
r7,0055172+,final,17.9,0.0,6.2,,,110157,76400,
r7,0055172+,final eco,17.9,0.0,8.9,,,110765,76436,
r8,0ed73c6,place,-3.5,-4.5,-8.7,,,,,synthesis included
r8,0ed73c6,cts,13.1,0.0,10.1,,,111108,77154,3817 hold cells
r8,0ed73c6,grt,27.7,0.0,10.0,742,,115784,77460,4703 more hold cells
r8,0ed73c6,route,,,,,0,,,
r8,0ed73c6,final,12.6,0.0,-5.5,,,115784,77460,sign-off: all layout and timing checks run pass but hold -5.8 on 21 ends
r8,0ed73c6,eco input,20.5,0.0,-5.8,,,115784,77460,sign-off's SPEF of the final layout
r8,0ed73c6,final eco,12.6,0.0,8.4,,,117428,77556,1644 hold cells; 2925 nets routed again
r9,305cb08,place,0.0,0.0,-6.6,,,,,M8 straps centred between the rails' via stacks; synthesis included
r9,305cb08,cts,11.2,0.0,10.0,,,110395,77138,3312 hold cells
r9,305cb08,grt,53.1,0.0,10.7,625,,115272,77465,4860 more hold cells
r9,305cb08,route,,,,,0,,,no marker on signal nets or the supply grid; 24 between abutting macros
r9,305cb08,final,55.9,0.0,4.5,,,115272,77465,
r9,305cb08,eco input,55.9,0.0,4.5,,,115272,77465,the flow's own extraction
r9,305cb08,final eco,55.9,0.0,11.8,,,116005,77508,733 hold cells; 1409 nets routed again
r10,2a4092c,place,-69.6,-268.1,-6.5,,,,,ring reset through one register; forward recurrence of lane 0 -69.6 through full-adder cells and 13 to 14 fF wires
r10,2a4092c,cts,10.6,0.0,10.0,,,111735,77216,
r10,2a4092c,grt,55.8,0.0,10.1,854,,117884,77619,
r10,2a4092c,route,,,,,0,,,no marker on signal nets or the supply grid; 24 between abutting macros
r10,2a4092c,final,61.5,0.0,-1.6,,,117884,77619,3 hold misses of the fast corner after routing
r10,2a4092c,final eco,61.5,0.0,9.0,,,119096,77689,1212 hold buffers; 2252 nets routed again; monitor keep-out passes with M6 closed
r11,8214e4b,place,-70.3,-260.8,-6.5,,,,,port buffers of prev_valid and scan_en put back after global placement
r11,8214e4b,cts,10.7,0.0,10.0,,,112793,77299,
r11,8214e4b,grt,38.5,0.0,10.1,862,,119211,77714,
r11,8214e4b,route,,,,,0,,,no marker on signal nets or the supply grid; 24 between abutting macros
r11,8214e4b,final,43.2,0.0,-0.2,,,119211,77714,1 hold miss of the fast corner after routing
r11,8214e4b,final eco,43.1,0.0,11.0,,,120179,77770,968 hold buffers; 1827 nets routed again; monitor keep-out passes
r12,1e1f630+,place,-26.6,-62.0,-6.3,,,,,M8 over every macro; monitor supply pins seven tracks high and centred under their straps
r12,1e1f630+,final eco,16.0,0.0,11.1,,,119208,77690,sign-off IR 19.1% VDD and 13.2% VSS at the register file: 3 to 6 via stacks a memory; monitor pins 3.33%
r13,4fa2825,place,-45.2,-46.1,-6.2,,,,,memories on the 0.384 um bar pitch; M8 only between memory supply bars; monitor pins of seven bars
r13,4fa2825,route,,,,,0,,,no marker on signal nets or the supply grid; 10 between macros standing side by side
r13,4fa2825,final eco,45.8,0.0,11.2,,,117859,77656,sign-off IR 2.84% VDD and 2.97% VSS; monitor pins 0.62%; sign-off drc and grid pass
r14,4401cab,place,-139.0,-1154.3,-6.5,,,,,memories side by side 0.072 um apart; forward recurrence of lane 0 -139.0 (r13's floorplan gave -45.2 in the warp lane 1 column clamp)
r14,4401cab,grt,,,,878,,,,overflow against the adjusted capacity at the foot of the band row; all edges have free tracks
r14,4401cab,route,,,,,0,,,no router marker at all
r14,4401cab,final eco,27.5,0.0,12.2,,,117205,,594 hold buffers in the ECO
r15,+,place,0.0,0.0,-6.0,,,,,row filters in regions beside their buffers; register file under a 10.8 um band foot kept free by a soft blockage; every path met
r15,+,grt,,,,115,,,,overflow 115 tracks at the third band channel's foot: read data into phase B's band word register
r15,+,route,,,,,0,,,
r15,+,final eco,41.6,0.0,9.5,,,116346,,692 hold buffers in the ECO
r16,+,place,-90.8,-487.0,-6.2,,,,,memory via stacks without the two-column cap; the ring bridge's read select -90.8 and the frame control's drop counter -42.3 with the row filters at +62 and +51; stopped in global route
r17,+,place,-165.1,-2231.9,-6.3,,,,,trial: band read select held under the band foot and control held in the first warp channel; the monitor controller's lambda writes -165.1 and the read select -100.9; not kept
r17,+,grt,,,,1447,,,,the held band read select packed 2048 read wires into 22 x 22 um: tightest area inside it; stopped
r18,+,place,-84.8,-2978.0,-5.6,,,,,trial: control with the monitor controller held beside the monitor; lane 1's fusion -84.8 and row filter -49.5 squeezed out of that room; stopped; not kept
r19,c2f2794,place,-35.2,-232.6,-6.1,,,,,band foot 16.2 um; row filter regions; memory stacks of every cut; phase B's output queue head tag -35.2; row filters +35.6 and +38.1
r19,c2f2794,grt,,,,60,,,,60 tracks at phase B's band read select under the third channel; all edges have free tracks
r19,c2f2794,route,,,,,0,,,no router marker
r19,c2f2794,final eco,58.2,0.0,11.7,,,117097,,606 hold buffers in the ECO
r20,c2f2794+,place,-180.8,-27934.4,-6.3,,,,,trial: band read select held in a strip 165.6 x 10.8 um under the band foot; its select spread over the strip; not kept
r20,c2f2794+,grt,,,,37,,,,stopped
r21,c287371,place,-135.3,-5249.1,-7.7,,,,,memory stacks back to two cuts a layer; M8 also on the other 46 of every 64 rail midpoints off the memories; the match input's group counter -135.3 and the frame control's settings -111.9
r21,c287371,grt,,,,164,,,,164 tracks at phase B's band read select and the third and fourth pairs' pin edges; all edges have free tracks
r21,c287371,route,,,,,0,,,no router marker
r21,c287371,final eco,35.1,0.0,11.4,,,118118,,636 hold buffers in the ECO
r21e,+,final eco,28.4,0.0,11.4,,,118125,,r21's routed layout with the port buffer of prev_valid put back by the ECO (the repair after the tree had removed it); 1 buffer added
r21e,fd38798,sign-off,43.2,0.0,5.2,,0,118125,,make signoff from a clean clone: SIGNOFF PASS (30 passed); own checks 14 of 14; IR 1.85% VDD and 2.65% VSS; DRC 0 in 242 of 1209 windows
r21,8f5569e,sign-off,,,,,0,118118,,make signoff: SIGNOFF FAIL on electrical/port_buffers (prev_valid had no buffer); 29 passed
r22,04bc7d8,place,28.0,0.0,-8.1,,,,,setup repair after detailed placement on ideal clocks (-135.3 before it); warp previous-frame tile counter +28.0; 51 hold buffers from the repair
r23,e897721,place,30.5,0.0,-8.3,,,,,lockup latch's bound in every placement step and scan swap without stale exceptions; -24.8 before the repair; phase B's up recurrence in lane 0 +30.5
r23,e897721,cts,18.7,0.0,10.0,,,111012,76726,
r23,e897721,grt,18.1,0.0,10.2,50,,114471,76956,50 tracks over the adjusted capacity; all edges have free tracks
r23,e897721,route,,,,,0,,,no router marker
r23,e897721,final,11.0,0.0,0.7,,,114471,76956,
r23,e897721,final eco,10.9,0.0,7.0,,,115419,77012,948 hold buffers in the ECO; setup 24 ps under r21's after the ECO
r24a,1f9758d,grt,67.1,0.0,10.2,166,,118512,77950,band read chain; stages in the channel over the read-data pins with the read registers
r24a,1f9758d,final eco,67.4,0.0,10.3,,0,119621,78014,no router marker
r24b,1f9758d,grt,67.1,0.0,10.5,106,,,,stages over the read-data pins and the foot below
r24c,1f9758d,grt,48.7,0.0,10.1,781,,,,stage alone over the read-data pins
r24d,1f9758d,grt,29.3,0.0,10.1,113,,,,no region for the stages
r25,60a486f,grt,65.2,0.0,10.2,202,,,,review fixes and setup repair at placement; stages as r24a
r25b,60a486f,grt,64.8,0.0,10.3,92,,,,stages as r24b
r25d,60a486f,grt,-73.3,-134.3,10.1,8,,,,no region; stages up to 45 um from their pairs
r25e,60a486f,grt,26.3,0.0,,88,,,,read-data pins and the foot two channel widths to each side
r25h,60a486f,grt,23.1,0.0,10.0,10,,,,foot open under each channel; region one channel width to each side
r25h,60a486f,final eco,17.0,0.0,9.4,,0,118651,77564,no router marker
r25i,60a486f,grt,26.6,0.0,10.3,15,,,,region half a channel width to each side
r25l,60a486f,grt,27.5,0.0,,17,,,,region one and a half channel widths to each side
r25k,60a486f,grt,32.0,0.0,,3,,,,region two channel widths to each side
r25m,60a486f,grt,53.2,0.0,,19,,,,r25k with four rows clear under the memories
r25n,60a486f,grt,17.6,0.0,,166,,,,r25k with the read registers in the region
r26,46bfa4d,place,26.9,0.0,-7.7,,,,,layout of record; -17.6 ps before the setup repair at placement
r26,46bfa4d,cts,15.2,0.0,10.0,,,112182,77148,
r26,46bfa4d,grt,32.0,0.0,10.0,3,,115451,77336,3 tracks over the adjusted capacity at the first band channel's mouth and the west reorder banks
r26,46bfa4d,route,,,,,0,,,no router marker
r26,46bfa4d,final,33.1,0.0,6.9,,,115451,77336,
r26,46bfa4d,final eco,33.1,0.0,9.0,,,116165,77378,
r26e,b68c00f,final eco,33.1,0.0,9.0,,0,116166,77378,r26 with the ECO's scan enable slew repair: one buffer and one resize; sign-off electrical 13 of 13; worst slew 286.9 ps
r27,4ee2478,final eco,33.1,0.0,9.0,3,0,116166,77378,r26e rebuilt from the same sources at 8 threads; equal to r26e. check-views: ring_in[0] model hold 9.0 to 10.8 ps optimistic; its port drove 21 fF of wire to an inverter 74 um away (runs/port_buffers.rst)
r28,6e2ad96,place,29.5,0.0,-7.8,,,,,port buffers held at their pins: 12 of 411 ports reach a cell over 15 um away (307 on r27)
r28,6e2ad96,cts,-26.4,-26.4,10.1,,,113274,77227,one endpoint: scan_out[15] against its 833 ps bound with its buffer held at the pin (pending cts_setup_slack)
r28,6e2ad96,grt,34.3,0.0,10.2,3,,116446,77448,five gcells one track over: three at the first band channel's mouth and one in each of the second and third channels
r28,6e2ad96,final,45.1,0.0,4.3,,,116446,77448,figures on sign-off's extraction from here on
r28,6e2ad96,final eco,45.0,0.0,9.1,,0,117760,77525,ECO on sign-off's extraction: 1317 cells new or resized; sign-off setup +44.2 ps and hold +9.06 ps (SS hold +24.58 against the flow's +24.57)
r28a,3ca469c,grt,48.1,0.0,10.1,7,,115682,77852,trial not committed: each band select stage's control registers held in its foot region; after the tree +16.4 ps (runs/band_select.rst)
r28b,3ca469c,grt,15.1,0.0,10.0,11,,116131,77453,trial not committed at 4 threads: r28a and every output port buffer BUFx4f_ASAP7_75t_SL; after the tree +28.3 ps
r28c,3ca469c,grt,29.9,0.0,10.1,25,,120149,77693,trial not committed: the pair word kept in the RTL and its select held in the channel's lowest 16.2 um; overflow at the region's top edge and two mouths
r28d,3ca469c,grt,9.7,0.0,-104.1,1228,,116936,77596,trial not committed: r28c with the pair select over the whole channel; the channels overflow and hold fails at global route
r29,c7ecde0,place,0.0,0.0,-8.6,,,,,pair word and phase A's merge at the band pins (6e2b7f2); setup met at placement (the report gives no positive figure)
r29,c7ecde0,cts,11.3,0.0,10.1,,,114574,77317,setup met after the tree's repair; the cts_setup_slack row goes
r29,c7ecde0,grt,48.7,0.0,10.0,7,,118117,77533,band mouths 321 to 505 nets and none over; seven gcells one track over on M6 and M7 over macros: three at the west reorder column's seam; three at the monitor's north-west corner; one over warp bank 0 at the south edge
r29,c7ecde0,final,59.5,0.0,-13.9,,,118117,77533,figures on sign-off's extraction before the ECO
r29,c7ecde0,final eco,59.5,0.0,6.0,,0,120574,77677,ECO on sign-off's extraction; detailed route without marker
r30,813abfb,place,0.0,0.0,-8.0,,,,,warp word reuse and the monitor result pair (813abfb); setup met at placement (the report gives no positive figure)
r30,813abfb,cts,23.6,0.0,9.0,,,114523,77465,setup and hold met after the tree's repair
r30,813abfb,grt,36.9,0.0,10.2,14,,118878,77731,fourteen gcells one track over on M6 and M7: three at the west edge of lane 0's warp bank 0 near the south edge and one each over warp banks at x 180.1 and x 234.3 there; two at the east reorder column's seam; three at the monitor's north-west corner; three over band banks and one in the channel above the warp strips
r30,813abfb,final,15.1,0.0,-13.5,,,118878,77731,figures on sign-off's extraction before the ECO
r30,813abfb,final eco,15.5,0.0,10.2,,0,119681,77778,ECO on sign-off's extraction: 803 cells new or resized; the worst setup paths are prev_data inputs behind hold buffers
r31,00de685,place,0.0,0.0,-7.4,,,,,window banks turned with the line slot (00de685); 67.16% at placement, over the floorplan check's 67%
r31,00de685,grt,21.8,0.0,10.0,10,,121053,78191,ten gcells one track over: five at the east reorder column's seam; three at the east edge of band bank 3 of half 0; one at the west edge of lane 0's warp bank 0 near the south edge; one west of band bank 1 of half 1
r31,00de685,final eco,29.4,0.0,10.0,,0,122076,78251,ECO on sign-off's extraction; not kept, because review found pad flow that still starved the loader on this RTL and a6390d4 replaced it
r32,a6390d4,place,0.0,0.0,-8.5,,,,,edge word of each window slot (a6390d4); 66.95% at placement
r32,a6390d4,cts,10.6,0.0,10.0,,,114880,77536,setup and hold met after the tree's repair
r32,a6390d4,grt,13.7,0.0,10.1,2,,119092,77797,two gcells one track over: one at the east reorder column's seam (x 49.0); one in the channel below the band banks (x 248.0, y 213.8)
r32,a6390d4,final,-14.6,-130.6,-7.0,,,119092,77797,figures on sign-off's extraction before the ECO
r32,a6390d4,final eco,13.3,0.0,6.7,,0,120479,77878,ECO on sign-off's extraction; sign-off read setup +13.46 ps (prev_valid into the previous-frame port register) and hold +6.71 ps (FF)
r33,18542e4,final eco,13.3,0.0,6.7,,0,120479,77878,r32 rebuilt on a new machine: the same ECO'd DEF (SHA-256 d4104265...); sign-off's DRC with --seed 13 found M7.W.2 at the monitor's supply stacks; 5453 M3 gaps under 25 nm at the rails' via pads measured over the whole die
r34,707768a,final eco,37.4,0.0,7.2,1,0,121557,78350,monitor stacks two cut columns wide and keep-outs 16 nm beyond the rails' M4 pad ends: 72 M4 line ends still within 40 nm of a pad end; 67.25% at placement
r35,3641ec6,grt,23.4,0.0,10.0,9,,118789,78139,keep-outs 40 nm beyond and 24 nm beside the rails' M4 pads and 7 nm round their M3 pads; 17 memory stacks beside signal pins removed
r35,3641ec6,final eco,32.7,0.0,10.4,,0,119800,78198,no gap under its rule over the whole die; sign-off's DRC with --seed 13 passes; 67.27% at placement fails the floorplan check
r40,b3980d0,place,0.0,0.0,-2.1,,,,,timing-driven placement keeps no sizes and area is recovered after the setup repair: 66.87% at placement; two nets on M4/M5 over the monitor's supply openings after routing
r41,98b9332,place,0.0,0.0,-2.1,,,,,66.87% at placement
r41,98b9332,cts,10.7,0.0,10.0,,,112908,77454,
r41,98b9332,grt,35.3,0.0,10.1,12,,116850,77694,12 gcells one track over and all horizontal: east reorder seam (x 49.0); beside the column-state register file (x 66 to 70; y 188 to 191); x 281.6 (y 229 to 238); the band channel (248.0; 213.8) and (120.3; 214.3)
r41,98b9332,final eco,40.4,0.0,8.0,,0,118115,77768,monitor's supply openings closed on M4/M5 before routing; keep-out passes
r41,98b9332,own checks,,,,,,,,make signoff from a clean clone of 5847a1a: SIGNOFF PASS 30 passed with record 19 of 19; the drop at the monitor's pins 7.24 and 7.32 mV over its 7 mV limit with two cut columns a stack; 121 port buffers over 8 um from their pins
r42,6e442dc,place,0.0,0.0,-2.3,,,,,monitor stacks four cut columns wide: 66.91% at placement
r42,6e442dc,cts,10.7,0.0,9.8,,,113271,77484,
r42,6e442dc,grt,23.7,0.0,10.1,5,,117112,77710,five gcells one track over: two beside the reorder columns (x 36.0 to 37.1); two in the channel below the band banks (x 248.0); one vertical between the first two band banks (x 126.5)
r42,6e442dc,final eco,24.2,0.0,10.1,,0,118257,77777,sign-off record run: setup +24.31 ps and hold +10.13 ps; the monitor's pins drop 5.22 and 5.30 mV; no gap under its rule; 14 port buffers over 8 um
