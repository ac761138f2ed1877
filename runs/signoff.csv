name,figure,value
dxb_tile,bench_flits_per_port,0.682
dxb_tile,bench_ring_hop_cycles,1
dxb_tile,bench_virus_end_ns,2082.14
dxb_tile,bench_virus_start_ns,1139.14
dxb_tile,bench_xbar_fwd_cycles,4
dxb_tile,bench_xbar_rsp_cycles,3
dxb_tile,cell_area_um2,4676
dxb_tile,core_area_um2,7578.33
dxb_tile,die_area_um2,7977.13
dxb_tile,excepted_endpoints,0
dxb_tile,exceptions,2
dxb_tile,hold_slack_ns,0.002444
dxb_tile,period_ns,0.943
dxb_tile,power_mw,8.19077
dxb_tile,setup_slack_ns,0.000416
dxb_tile,synth_cells,24812
dxb_tile,timed_endpoints,24682
dxb_tile,wire_length_um,225453
