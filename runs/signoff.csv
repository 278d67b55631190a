name,figure,value
ssa_tile,cell_area_um2,4114.23
ssa_tile,core_area_um2,5496.54
ssa_tile,die_area_um2,5824.77
ssa_tile,excepted_endpoints,0
ssa_tile,exceptions,4
ssa_tile,hold_slack_ns,0.016098
ssa_tile,period_ns,0.714
ssa_tile,power_mw,3.69222
ssa_tile,setup_slack_ns,0.038748
ssa_tile,synth_cells,21785
ssa_tile,timed_endpoints,21438
ssa_tile,wire_length_um,133162
