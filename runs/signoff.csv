name,figure,value
hbmc_slice,bench_slice_cycles_per_cell,11.39
hbmc_slice,cell_area_um2,4601.61
hbmc_slice,core_area_um2,10839.1
hbmc_slice,die_area_um2,11066.1
hbmc_slice,excepted_endpoints,0
hbmc_slice,exceptions,2
hbmc_slice,hold_slack_ns,0.013336
hbmc_slice,period_ns,1.176
hbmc_slice,power_mw,35.9661
hbmc_slice,setup_slack_ns,0.047637
hbmc_slice,synth_cells,23730
hbmc_slice,timed_endpoints,25622
hbmc_slice,wire_length_um,206444
hbmc_top,bench_slice_cycles_per_cell,11.39
hbmc_top,cell_area_um2,13164.8
hbmc_top,core_area_um2,76437.2
hbmc_top,die_area_um2,77129.8
hbmc_top,excepted_endpoints,16
hbmc_top,exceptions,6
hbmc_top,hold_slack_ns,0.011846
hbmc_top,max_delays_ns,1.176
hbmc_top,period_ns,1.176
hbmc_top,power_mw,179.779
hbmc_top,setup_slack_ns,0.076393
hbmc_top,synth_cells,46950
hbmc_top,timed_endpoints,86034
hbmc_top,wire_length_um,854532
