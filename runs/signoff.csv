name,figure,value
chirripo_pae,bench_update_cycles,8946
chirripo_pae,cell_area_um2,416838
chirripo_pae,core_area_um2,5.26723e+06
chirripo_pae,die_area_um2,5.36755e+06
chirripo_pae,excepted_endpoints,16
chirripo_pae,exceptions,4
chirripo_pae,hold_slack_ns,0.087343
chirripo_pae,period_ns,8.68
chirripo_pae,power_mw,88.8793
chirripo_pae,setup_slack_ns,0.934645
chirripo_pae,synth_cells,20387
chirripo_pae,timed_endpoints,15634
chirripo_pae,wire_length_um,1.53046e+06
pae_quad,bench_update_cycles,8946
pae_quad,cell_area_um2,215322
pae_quad,core_area_um2,1.03559e+06
pae_quad,die_area_um2,1.05346e+06
pae_quad,excepted_endpoints,2
pae_quad,exceptions,3
pae_quad,hold_slack_ns,0.084928
pae_quad,period_ns,8.68
pae_quad,power_mw,17.7275
pae_quad,setup_slack_ns,1.20311
pae_quad,synth_cells,13900
pae_quad,timed_endpoints,4624
pae_quad,wire_length_um,746653
