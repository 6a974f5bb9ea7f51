run,rtl,num_lanes,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
trial-3-lanes,86287e9,3,synthesis,71320,,,,,,29979,01_trial_count.rst
trial-4-lanes,86287e9,4,synthesis,93722,,,,,,32966,01_trial_count.rst
first-placement,86287e9,3,placement,77688,87.2,0.0,not timed,0.099,not routed,32087,02_first_placement.rst
trial-3-lanes-complete,250f9c7,3,synthesis,89272,,,,,,34250,03_outline.rst
trial-4-lanes-complete,250f9c7,4,synthesis,113244,,,,,,37935,03_outline.rst
full-placement,250f9c7,3,placement,98314,56.2,0.0,not timed,0.081,not routed,36983,04_full_placement.rst
equivalence-x-free,96c63f6,3,placement,,,,,,,,05_equivalence.rst
port-buffers,853fe9b,3,placement,93329,64.0,0.0,not timed,,not routed,36971,04_full_placement.rst
crossings,5f46f40,3,placement,,,,,,,,06_crossings.rst
first-route,250f9c7,3,route,107380,45.6,0.0,11.5,0,0,38019,08_clock_tree_and_route.rst
reset-bound,d0b06d9,3,placement,,,,,,,,09_reset_bound.rst
clock-pins,31b5862,3,placement,93085,47.5,0.0,not timed,,not routed,,04_full_placement.rst
second-route,74defb4,3,route,102725,48.8,0.0,8.3,0,0,37992,08_clock_tree_and_route.rst
signoff-whole,3b9b62c,3,signoff,102725,64.7,0.0,6.6,0,0,37992,10_signoff.rst
m7-band-phase,df8a0ea,3,route,,,,8.2,,0,,10_signoff.rst
signoff-whole-third,aa947e6,3,signoff,102722,156.4,0.0,7.7,0,0,38048,11_signoff_third_layout.rst
north-clock-pins,1cb47e8,3,route,105034,127.3,0.0,11.8,0,0,38217,14_north_clock_pins.rst
signoff-whole-north,3f6e9fd,3,signoff,105034,136.5,0.0,11.7,0,0,38217,15_signoff_north_pins.rst
tree-power-workload,6823597,3,power,105034,,,,,,,16_tree_power_activity.rst
release-1.0,6823597,3,signoff,105034,136.5,0.0,11.7,0,0,38217,17_release.rst
power-breakdown-1.0,6823597,3,power,105034,,,,,,,18_power_breakdown.rst
signoff-1.1,24fa3b1,3,signoff,99461,83.2,0.0,9.1,0,0,37605,19_clock_gating.rst
release-1.1,084c896,3,signoff,99461,83.2,0.0,9.1,0,0,37605,20_release_1_1.rst
spares-first-routed,696e386,3,routed,101512,38.1,0.0,8.1,,0,,22_spare_cells.rst
tape-out-prep-1.2,d49259d,3,signoff,101745,130.4,0.0,9.7,0,0,37841,23_tape_out_prep.rst
release-1.2,0ffd230,3,signoff,101745,130.4,0.0,9.7,0,0,37841,24_release_1_2.rst
port-reset-realignment,c48aa13,3,signoff,,76.6,0.0,11.0,,0,,25_port_reset_and_realignment.rst
port-reset-realignment-final,99259f7,3,signoff,,123.8,0.0,7.0,0,0,,25_port_reset_and_realignment.rst
inverted-upper-tree,5bf198a,3,route,,53.7,0.0,5.4,0,,,26_inverted_upper_tree.rst
tall-pictures-signoff,613c12b,3,signoff,,108.6,0.0,9.6,0,0,,27_tall_pictures_and_signoff.rst
