name,figure,value
earwig_vpf,bench_pixel_latency_cycles,27
earwig_vpf,bench_pixels_per_cycle,1
earwig_vpf,cell_area_um2,14735.8
earwig_vpf,core_area_um2,31975.5
earwig_vpf,die_area_um2,33024.1
earwig_vpf,die_aspect,5
earwig_vpf,excepted_endpoints,2786
earwig_vpf,exceptions,9
earwig_vpf,hold_slack_ns,0.008562
earwig_vpf,max_delays_ns,3.3888
earwig_vpf,period_ns,0.8888
earwig_vpf,power_mw,101.14
earwig_vpf,setup_slack_ns,0.023793
earwig_vpf,synth_cells,104320
earwig_vpf,timed_endpoints,59272
earwig_vpf,wire_length_um,618581
