name,figure,value
chirripo_pae,bench_update_cycles,8946
chirripo_pae,cell_area_um2,425589
chirripo_pae,core_area_um2,5.26723e+06
chirripo_pae,die_area_um2,5.36755e+06
chirripo_pae,excepted_endpoints,16
chirripo_pae,exceptions,4
chirripo_pae,hold_slack_ns,0.112974
chirripo_pae,period_ns,7.8125
chirripo_pae,power_mw,99.5151
chirripo_pae,setup_slack_ns,0.528256
chirripo_pae,synth_cells,20548
chirripo_pae,timed_endpoints,15634
chirripo_pae,wire_length_um,1.64625e+06
chirripo_pae-115,bench_update_cycles,8946
chirripo_pae-115,cell_area_um2,425589
chirripo_pae-115,core_area_um2,5.26723e+06
chirripo_pae-115,die_area_um2,5.36755e+06
chirripo_pae-115,excepted_endpoints,16
chirripo_pae-115,exceptions,4
chirripo_pae-115,hold_slack_ns,0.112974
chirripo_pae-115,period_ns,8.68
chirripo_pae-115,power_mw,89.5657
chirripo_pae-115,setup_slack_ns,1.39576
chirripo_pae-115,synth_cells,20548
chirripo_pae-115,timed_endpoints,15634
chirripo_pae-115,wire_length_um,1.64625e+06
chirripo_pae-w48,bench_update_cycles,8946
chirripo_pae-w48,cell_area_um2,428754
chirripo_pae-w48,core_area_um2,4.99843e+06
chirripo_pae-w48,die_area_um2,5.09616e+06
chirripo_pae-w48,excepted_endpoints,16
chirripo_pae-w48,exceptions,4
chirripo_pae-w48,hold_slack_ns,0.091765
chirripo_pae-w48,period_ns,7.8125
chirripo_pae-w48,power_mw,93.756
chirripo_pae-w48,setup_slack_ns,0.767784
chirripo_pae-w48,synth_cells,20632
chirripo_pae-w48,timed_endpoints,15786
chirripo_pae-w48,wire_length_um,1.64883e+06
chirripo_pae-w48-115,bench_update_cycles,8946
chirripo_pae-w48-115,cell_area_um2,428754
chirripo_pae-w48-115,core_area_um2,4.99843e+06
chirripo_pae-w48-115,die_area_um2,5.09616e+06
chirripo_pae-w48-115,excepted_endpoints,16
chirripo_pae-w48-115,exceptions,4
chirripo_pae-w48-115,hold_slack_ns,0.091765
chirripo_pae-w48-115,period_ns,8.68
chirripo_pae-w48-115,power_mw,84.3825
chirripo_pae-w48-115,setup_slack_ns,1.63528
chirripo_pae-w48-115,synth_cells,20632
chirripo_pae-w48-115,timed_endpoints,15786
chirripo_pae-w48-115,wire_length_um,1.64883e+06
pae_quad,bench_update_cycles,8946
pae_quad,cell_area_um2,214457
pae_quad,core_area_um2,1.03559e+06
pae_quad,die_area_um2,1.05346e+06
pae_quad,excepted_endpoints,2
pae_quad,exceptions,3
pae_quad,hold_slack_ns,0.082345
pae_quad,period_ns,7.8125
pae_quad,power_mw,19.7627
pae_quad,setup_slack_ns,0.500044
pae_quad,synth_cells,14181
pae_quad,timed_endpoints,4624
pae_quad,wire_length_um,761748
pae_quad-115,bench_update_cycles,8946
pae_quad-115,cell_area_um2,214457
pae_quad-115,core_area_um2,1.03559e+06
pae_quad-115,die_area_um2,1.05346e+06
pae_quad-115,excepted_endpoints,2
pae_quad-115,exceptions,3
pae_quad-115,hold_slack_ns,0.082345
pae_quad-115,period_ns,8.68
pae_quad-115,power_mw,17.7868
pae_quad-115,setup_slack_ns,1.36754
pae_quad-115,synth_cells,14181
pae_quad-115,timed_endpoints,4624
pae_quad-115,wire_length_um,761748
pae_quad-w48,bench_update_cycles,8946
pae_quad-w48,cell_area_um2,232358
pae_quad-w48,core_area_um2,975775
pae_quad-w48,die_area_um2,993110
pae_quad-w48,excepted_endpoints,2
pae_quad-w48,exceptions,3
pae_quad-w48,hold_slack_ns,0.041203
pae_quad-w48,period_ns,7.8125
pae_quad-w48,power_mw,18.4237
pae_quad-w48,setup_slack_ns,0.793852
pae_quad-w48,synth_cells,14717
pae_quad-w48,timed_endpoints,5264
pae_quad-w48,wire_length_um,840466
pae_quad-w48-115,bench_update_cycles,8946
pae_quad-w48-115,cell_area_um2,232358
pae_quad-w48-115,core_area_um2,975775
pae_quad-w48-115,die_area_um2,993110
pae_quad-w48-115,excepted_endpoints,2
pae_quad-w48-115,exceptions,3
pae_quad-w48-115,hold_slack_ns,0.041203
pae_quad-w48-115,period_ns,8.68
pae_quad-w48-115,power_mw,16.5817
pae_quad-w48-115,setup_slack_ns,1.66135
pae_quad-w48-115,synth_cells,14717
pae_quad-w48-115,timed_endpoints,5264
pae_quad-w48-115,wire_length_um,840466
