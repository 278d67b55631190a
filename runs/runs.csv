run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells
001,226266e+tree,ssa_tile,place,22.4,0.0,-5.0,n/a,n/a,3706.3,22649
002,226266e+tree,wragby_ssa,place,-334.9,-287633.1,31.4,n/a,n/a,3912.9,28717
002,226266e+tree,wragby_ssa,place,-65.6,-1979.7,24.1,n/a,n/a,3871.2,28374
003,226266e+tree,ssa_tile,place,28.5,0.0,19.3,n/a,n/a,3804.9,22846
004,226266e+tree,wragby_ssa,place,-197.1,-56977.2,24.9,n/a,n/a,n/a,29783
004,226266e+tree,wragby_ssa,place,-128.3,-27111.9,28.6,n/a,n/a,n/a,30377
005,226266e+tree,wragby_ssa,place,-1977.0,-1393042.5,57.6,n/a,n/a,n/a,67059
005,226266e+tree,wragby_ssa,place,21.2,0.0,29.0,n/a,n/a,3832.1,26126
005,226266e+tree,wragby_ssa,place,9.8,0.0,40.3,n/a,n/a,3890.1,26629
005,226266e+tree,ssa_tile,place,39.5,0.0,-9.3,n/a,n/a,3818.3,22963
006,226266e+tree,ssa_tile,clock,13.7,0.0,-53.2,n/a,n/a,3887.8,23310
007,977708e+tree,ssa_tile,route (couplings dropped),58.2,0.0,-5.3,53 edges,0,4093.7,25901
007,977708e+tree,ssa_tile,final,24.9,0.0,18.1,53 edges,0,4093.7,25901
007,977708e+tree,ssa_tile,sign-off,30.7,0.0,15.7,n/a,0,4093.7,25901
008,977708e+tree,wragby_ssa,groute (placed tile views; stopped),-8.4,n/a,-155.6,n/a,n/a,n/a,n/a
008,977708e+tree,wragby_ssa,route (clk pin 0.064 um),5.9,0.0,13.1,1086 edges,2,4138.2,31312
008,977708e+tree,wragby_ssa,final,10.2,0.0,15.6,1842 edges,0,4113.7,31308
009,977708e+tree,ssa_tile,sign-off,38.7,0.0,16.1,n/a,0,4114.2,26077
009,977708e+tree,wragby_ssa,sign-off (stopped in drc; slack passed),n/a,n/a,n/a,n/a,0,4113.7,31308
010,977708e+tree,wragby_ssa,final,5.4,0.0,14.2,870 edges,0,3965.2,29839
011,977708e+tree,wragby_ssa,final,1.4,0.0,8.8,1410 edges,0,4247.2,31756
011,977708e+tree,ssa_tile,sign-off (PASS),38.7,0.0,16.1,n/a,0,4114.2,26077
012,390d3cd,both,rtl freeze,n/a,n/a,n/a,n/a,n/a,n/a,n/a
013,390d3cd,wragby_ssa,sign-off drc and levels,n/a,n/a,n/a,n/a,0,n/a,n/a
014,3645373+tree,wragby_ssa,sign-off subset (SRAM clock buffers),30.8,0.0,12.3,n/a,n/a,4535.0,34370
014,cdddcc1+tree,wragby_ssa,sign-off subset (rows kept free),-5.4,-21.3,6.4,n/a,n/a,4137.5,29371
014,f77c354,ssa_tile,sign-off (PASS),38.7,0.0,16.1,n/a,0,4114.2,26077
014,f77c354,wragby_ssa,sign-off (PASS),3.7,0.0,6.4,n/a,0,4129.1,29279
015,6691556,ssa_tile,release sign-off (PASS),38.7,0.0,16.1,n/a,0,4114.2,26077
015,6691556,wragby_ssa,release sign-off (PASS),3.7,0.0,6.4,n/a,0,4129.1,29279
016,becae6b,ssa_tile,sign-off (PASS),39.0,0.0,16.3,n/a,0,4164.6,26458
016,becae6b,wragby_ssa,sign-off (FAIL: faults; checks: flat timing),14.7,0.0,9.6,n/a,0,4314.4,31037
017,82caf6a,ssa_tile,sign-off (PASS),39.0,0.0,16.3,n/a,0,4164.6,26458
017,82caf6a,wragby_ssa,sign-off (PASS),15.7,0.0,13.9,n/a,0,4285.5,30587
018,cb892e9,ssa_tile,release sign-off (PASS),39.0,0.0,16.3,n/a,0,4164.6,26458
018,cb892e9,wragby_ssa,release sign-off (PASS),15.7,0.0,13.9,n/a,0,4285.5,30587
019,d50f6f0,ssa_tile,sign-off (PASS),39.0,0.0,16.3,n/a,0,4164.6,26458
019,d50f6f0,wragby_ssa,sign-off (PASS),15.7,0.0,13.9,n/a,0,4285.5,30587
019,6094839,wragby_ssa_narrow_reads,functional ECO sign-off (PASS),15.7,0.0,13.9,n/a,0,4285.5,30587
020,ef7d6de,ssa_tile,release sign-off (PASS),39.0,0.0,16.3,n/a,0,4164.6,26458
020,ef7d6de,wragby_ssa,release sign-off (PASS),15.7,0.0,13.9,n/a,0,4285.5,30587
020,ef7d6de,wragby_ssa_narrow_reads,release sign-off (PASS),15.7,0.0,13.9,n/a,0,4285.5,30587
021,ef7d6de,ssa_tile,release 1.2 final timed at 666 ps (flow extraction),-13.2,-326.2,>0,n/a,0,4164.6,26458
021,ef7d6de,wragby_ssa_narrow_reads,release 1.2 final timed at 666 ps (flow extraction),-33.1,-359.4,>0,n/a,0,4285.5,30587
022,78e947c,ssa_tile,timing ECO at 666 ps (flow),26.5,0.0,17.1,n/a,0,4180.6,26859
022,df13160,wragby_ssa,timing ECO at 666 ps (flow),-39.6,n/a,-6.0,n/a,0,n/a,n/a
023,2d4b7b2,wragby_ssa,timing ECO at 666 ps (flow),-40.9,-1485.8,-8.7,n/a,0,n/a,n/a
023,581ac7f,wragby_ssa,timing ECO at 700 ps (flow),-21.2,n/a,-0.4,n/a,0,n/a,n/a
023,b0bb10e,ssa_tile,sign-off at 666 ps (PASS),34.3,0.0,16.9,n/a,0,4239.2,27356
023,b0bb10e,wragby_ssa,sign-off at 714 ps (OPEN: period goal),28.5,0.0,16.4,n/a,0,4630.3,34951
024,e19fb56,wragby_ssa,sign-off at 695 ps on run 023's layout (OPEN: period goal),9.5,0.0,16.4,n/a,0,4630.3,34951
024,a503502,ssa_tile,release run on a clean clone (PASS),34.3,0.0,16.9,n/a,0,4239.2,27356
024,a503502,wragby_ssa,release run on a clean clone (FAIL: open period goal alone),9.5,0.0,16.4,n/a,0,4630.3,34951
024,de283bb,ssa_tile,release run on a clean clone on a fresh machine (PASS),34.3,0.0,16.9,n/a,0,4239.2,27356
024,de283bb,wragby_ssa,release run on a clean clone on a fresh machine (FAIL: open period goal alone),9.5,0.0,16.4,n/a,0,4630.3,34951
024,0fefb35+swap,wragby_ssa,timing ECO at 714 ps with the stream SLVT swap in the clock stage (flow; not taken),14.9,0.0,3.7,n/a,0,4564.2,34355
025,d55e94f,wragby_ssa,first layout of the fixed netlist: sign-off's timing of the top at 695 ps (not taken),-11.8,n/a,n/a,n/a,n/a,n/a,n/a
025,07f423b,wragby_ssa,distribution registers beside their tiles: timing ECO at 714 ps (flow),5.4,n/a,16.3,n/a,n/a,n/a,n/a
025,d6b6e9a,wragby_ssa,sign-off --record at 704 ps (FAIL: spare reach in faults),9.9,0.0,15.0,n/a,0,4624.7,n/a
025,97a1dda,wragby_ssa,spares sited at 30 um: timing ECO at 714 ps (flow),10.8,n/a,7.1,n/a,n/a,n/a,33313
025,d6b6e9a+late-spares,wragby_ssa,spares sited after placement's setup repair: timing ECO at 714 ps (flow; not taken),-21.0,n/a,12.8,n/a,n/a,n/a,n/a
025,5c37258,wragby_ssa,stream output swap: timing ECO at 714 ps (flow),13.2,n/a,7.1,n/a,n/a,4424.9,33313
025,8f1998b,ssa_tile,sign-off at 666 ps (PASS),34.3,0.0,16.9,n/a,0,4239.2,27356
025,8f1998b,wragby_ssa,sign-off --record at 704 ps (OPEN: period goal),1.7,0.0,9.2,n/a,0,4424.9,33313
025,8f1998b,ssa_tile,release run on a clean clone (PASS),34.3,0.0,16.9,n/a,0,4239.2,27356
025,8f1998b,wragby_ssa,release run on a clean clone (FAIL: open period goal alone),1.7,0.0,9.2,n/a,0,4424.9,33313
026,5c37258+695ps,wragby_ssa,flat timing of run 025's layout at 695 ps on sign-off's extraction (FAIL),-7.4,-7.4,n/a,n/a,n/a,4424.9,33313
026,5c37258+695ps,wragby_ssa,flat timing of run 025's layout at 695 ps on the flow's extraction (FAIL),-7.4,-16.1,7.0,n/a,n/a,4424.9,33313
026,278e4e3+695ps,wragby_ssa,path and input swaps: timing ECO at 714 ps (flow),21.5,n/a,7.1,n/a,n/a,4424.9,33313
026,278e4e3+695ps,wragby_ssa,sign-off --record at 695 ps (OPEN: period goal),8.3,0.0,9.2,n/a,0,4424.9,33313
026,02cdc50,ssa_tile,release run on a clean clone (PASS),34.3,0.0,16.9,n/a,0,4239.2,27356
026,02cdc50,wragby_ssa,release run on a clean clone (FAIL: open period goal alone),8.3,0.0,9.2,n/a,0,4424.9,33313
