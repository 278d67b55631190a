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
