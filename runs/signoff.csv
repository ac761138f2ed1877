name,figure,value
dxb_tile,bench_flits_per_port,0.682
dxb_tile,bench_ring_hop_cycles,1
dxb_tile,bench_virus_end_ns,2082.14
dxb_tile,bench_virus_start_ns,1139.14
dxb_tile,bench_xbar_fwd_cycles,4
dxb_tile,bench_xbar_rsp_cycles,3
dxb_tile,cell_area_um2,4687.3
dxb_tile,core_area_um2,7578.33
dxb_tile,die_area_um2,7977.13
dxb_tile,excepted_endpoints,0
dxb_tile,exceptions,2
dxb_tile,hold_slack_ns,0.001754
dxb_tile,period_ns,0.943
dxb_tile,power_mw,15.1713
dxb_tile,setup_slack_ns,0.0004
dxb_tile,synth_cells,24812
dxb_tile,timed_endpoints,24682
dxb_tile,wire_length_um,226170
dxb_top,bench_flits_per_port,0.682
dxb_top,bench_ring_hop_cycles,1
dxb_top,bench_virus_end_ns,2082.14
dxb_top,bench_virus_start_ns,1139.14
dxb_top,bench_xbar_fwd_cycles,4
dxb_top,bench_xbar_rsp_cycles,3
dxb_top,cell_area_um2,12230.5
dxb_top,core_area_um2,114476
dxb_top,die_area_um2,115333
dxb_top,excepted_endpoints,366
dxb_top,exceptions,14
dxb_top,hold_slack_ns,-0.008695
dxb_top,max_delays_ns,4.943
dxb_top,period_ns,0.943
dxb_top,power_mw,102.258
dxb_top,setup_slack_ns,-0.000736
dxb_top,synth_cells,45303
dxb_top,timed_endpoints,71426
dxb_top,wire_length_um,1.03129e+06
