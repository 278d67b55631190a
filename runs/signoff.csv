name,figure,value
ssa_tile,cell_area_um2,4239.22
ssa_tile,core_area_um2,5496.54
ssa_tile,die_area_um2,5824.77
ssa_tile,excepted_endpoints,0
ssa_tile,exceptions,4
ssa_tile,hold_slack_ns,0.016942
ssa_tile,period_ns,0.666
ssa_tile,power_mw,4.09529
ssa_tile,setup_slack_ns,0.034272
ssa_tile,synth_cells,21988
ssa_tile,timed_endpoints,21438
ssa_tile,wire_length_um,140542
wragby_ssa,bench_backpressure_cycles,6640
wragby_ssa,bench_dense_output_tile_cycles,256
wragby_ssa,bench_output_tile_cycles,128
wragby_ssa,cell_area_um2,4424.91
wragby_ssa,core_area_um2,101397
wragby_ssa,die_area_um2,104245
wragby_ssa,excepted_endpoints,924
wragby_ssa,exceptions,20
wragby_ssa,hold_slack_ns,0.009162
wragby_ssa,max_delays_ns,11.945
wragby_ssa,period_ns,0.695
wragby_ssa,power_mw,154.74
wragby_ssa,setup_slack_ns,0.008331
wragby_ssa,synth_cells,13148
wragby_ssa,timed_endpoints,29161
wragby_ssa,wire_length_um,634861
wragby_ssa_narrow_reads,bench_backpressure_cycles,6621
wragby_ssa_narrow_reads,bench_dense_output_tile_cycles,256
wragby_ssa_narrow_reads,bench_output_tile_cycles,128
wragby_ssa_narrow_reads,cell_area_um2,4285.48
wragby_ssa_narrow_reads,core_area_um2,101397
wragby_ssa_narrow_reads,die_area_um2,104245
wragby_ssa_narrow_reads,excepted_endpoints,788
wragby_ssa_narrow_reads,exceptions,16
wragby_ssa_narrow_reads,hold_slack_ns,0.01385
wragby_ssa_narrow_reads,max_delays_ns,0.714
wragby_ssa_narrow_reads,period_ns,0.714
wragby_ssa_narrow_reads,power_mw,149.622
wragby_ssa_narrow_reads,setup_slack_ns,0.015671
wragby_ssa_narrow_reads,synth_cells,13166
wragby_ssa_narrow_reads,timed_endpoints,29057
wragby_ssa_narrow_reads,wire_length_um,642459
