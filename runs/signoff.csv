name,figure,value
tm_bufmgr,bench_bist_cycles,1293
tm_bufmgr,bench_dequeue_per_kcycle,1000
tm_bufmgr,bench_enqueue_per_kcycle,1000
tm_bufmgr,bench_single_queue_interval,5
tm_bufmgr,cell_area_um2,3810.92
tm_bufmgr,core_area_um2,18223.8
tm_bufmgr,die_area_um2,18815.4
tm_bufmgr,excepted_endpoints,0
tm_bufmgr,exceptions,9
tm_bufmgr,hold_slack_ns,0.014584
tm_bufmgr,period_ns,1.06667
tm_bufmgr,power_mw,136.331
tm_bufmgr,setup_slack_ns,0.010056
tm_bufmgr,synth_cells,21016
tm_bufmgr,timed_endpoints,38180
tm_bufmgr,wire_length_um,271823
tm_qsched,bench_bist_cycles,1293
tm_qsched,bench_dequeue_per_kcycle,1000
tm_qsched,bench_enqueue_per_kcycle,1000
tm_qsched,bench_single_queue_interval,5
tm_qsched,cell_area_um2,4496.54
tm_qsched,core_area_um2,8295.44
tm_qsched,die_area_um2,8745.2
tm_qsched,excepted_endpoints,0
tm_qsched,exceptions,9
tm_qsched,hold_slack_ns,0.010532
tm_qsched,period_ns,1.06667
tm_qsched,power_mw,20.8384
tm_qsched,setup_slack_ns,0.010034
tm_qsched,synth_cells,31843
tm_qsched,timed_endpoints,31519
tm_qsched,wire_length_um,212822
tm_slice,bench_bist_cycles,1293
tm_slice,bench_dequeue_per_kcycle,1000
tm_slice,bench_enqueue_per_kcycle,1000
tm_slice,bench_single_queue_interval,5
tm_slice,cell_area_um2,1619.44
tm_slice,core_area_um2,77121
tm_slice,die_area_um2,78408
tm_slice,excepted_endpoints,0
tm_slice,exceptions,9
tm_slice,hold_slack_ns,0.028499
tm_slice,period_ns,1.06667
tm_slice,power_mw,106.063
tm_slice,setup_slack_ns,0.020646
tm_slice,synth_cells,7343
tm_slice,timed_endpoints,14616
tm_slice,wire_length_um,198470
