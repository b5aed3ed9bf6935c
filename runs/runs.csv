run,date,rtl_commit,level,stage_reached,wns_func_a_ps,wns_func_b_ps,tns_ps,hold_ff_ps,overflow_tracks,drc,cell_area_um2,utilization_pct,record
place_01,2026-12-22,6ee894e,lane,global placement,27.5,137.1,0,,0,,,61.7,first_placement.rst
place_01,2026-12-22,6ee894e,top,global placement,-12.9,72.4,,,18,,,74.7,first_placement.rst
regions_01,2026-12-22,6ee894e,top,global placement,-886,-776,,,,,,,top_regions.rst
place_02,2026-12-22,09611c5,lane,global placement,25.3,134.9,0,,0,,4046,61.0,first_placement.rst
place_02,2026-12-22,09611c5,top,global placement,-80.8,47.1,,,,,,,first_placement.rst
route_01,2026-12-22,09611c5,lane,final (GDS),12.1,121.7,0,10.9,0,0,4164,63.3,lane_route.rst
signoff_lane_01,2026-12-22,09611c5,lane,sign-off timing and layout,,,,,,,,,lane_route.rst
signoff_lane_02,2026-12-22,09611c5,lane,sign-off timing and layout,18.9,128.5,0,10.5,0,0,4123,63.3,lane_route.rst
