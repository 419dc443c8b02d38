run,stage,cells,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
forward_clock_delay,liberty,,,,,,,,,forward_clock_delay.rst
flow_checks,global_place,,53.2,,,,,,,flow_checks.rst
pad_straps,place,,54.6,,,,,,,pad_straps.rst
backend2_cts,cts,,,-2.541,-21.62,0.100,,,,clock_tree.rst
backend3_cts,cts,,,-2.541,-644.97,0.100,,,,clock_tree.rst
backend4_cts,cts,,,-0.597,-22.40,0.100,,,,clock_tree.rst
backend2_grt,global_route,,,-1.440,-5.4,-0.209,0,,,routing.rst
trial_netlist,place,48508,53.0,-2.56,-513.85,-0.63,,,2123671,trial_netlist.rst
trial_netlist_repair,place,48508,53.0,0.12,0.00,-0.63,,,2123671,trial_netlist.rst
backend4_grt,global_route,,,-0.168,-0.2,-0.236,0,,,routing.rst
backend5_route,detailed_route,,,,,,0,0,,routing.rst
backend6_cts,cts,,,-0.590,-27.14,0.099,,,,routing.rst
backend6_grt,global_route,,,-0.004,-0.0,0.100,0,,,routing.rst
base_cts,cts,,,0.02,0.00,0.07,,,,route_base.rst
base_grt,global_route,,,,,,0,,,route_base.rst
base_route,detailed_route,,,,,,0,0,,route_base.rst
backend6_final,final,,,-2.424,-103.70,-0.009,0,0,,routing.rst
base2_cts,cts,,,0.17,0.00,0.07,,,,result_clock.rst
base2_grt,global_route,,,0.189,0.00,0.100,0,,,signoff_base2.rst
base2_route,detailed_route,61861,56.9,,,,0,0,,signoff_base2.rst
base2_signoff,final,48652,56.9,-1.245,-154.6,-0.342,0,0,916602,signoff_base2.rst
base2_eco_a,eco,48652,,-0.053,-0.093,-0.049,,,,signoff_base2.rst
base2_eco1,eco,48652,,0.092,0.00,0.008,0,0,,signoff_base2.rst
base2_eco2,eco,48652,,0.136,0.00,0.012,0,0,,signoff_final.rst
base3_grt,global_route,,57,0.105,0.00,0.100,0,,,signoff_base3.rst
base3_route,detailed_route,,57,0.038,0.00,-0.553,0,0,,signoff_base3.rst
base3_eco1,eco,,,0.170,0.00,0.000,0,0,,signoff_base3.rst
base3_eco2,final,48652,57.2,0.170,0.00,0.000,0,0,929704,signoff_base3.rst
rel1a,final,48652,57.2,0.170,0.00,0.000,0,0,929704,release_1_0.rst
rel1,final,48652,57.2,0.170,0.00,0.000,0,0,929704,release_1_0.rst
hold0,cts,,,-0.03,-0.03,-1.665,,,,hold_repair.rst
hold3,cts,,,-0.03,-0.03,0.100,,,,hold_repair.rst
hold_eco1,eco,,,0.170,0.00,0.038,,0,,hold_repair.rst
hold_eco2,eco,,,0.170,0.00,0.052,,0,,hold_repair.rst
t1_grt,global_route,,,0.010,0.00,0.12,0,,,clock_tree_1_1.rst
t2_grt,global_route,,,0.030,0.00,0.15,0,,,clock_tree_1_1.rst
t3_grt,global_route,,,0.105,0.00,0.10,0,,,clock_tree_1_1.rst
t4_grt,global_route,,,0.029,0.00,0.21,0,,,clock_tree_1_1.rst
diodes3,global_route,,57.35,0.084,0.00,0.099,0,,935129,sram_diodes.rst
c1_grt,global_route,,,0.049,0.00,,0,,,clock_tree_1_1.rst
c2,final,48652,,,,,0,0,,clock_tree_1_1.rst
c3_grt,global_route,,,0.090,0.00,0.15,0,,,clock_tree_1_1.rst
c3,final,48652,56.6,0.220,0.00,0.043,0,0,906024,clock_tree_1_1.rst
r6_grt,global_route,,,0.093,0.00,0.100,0,,,result_bus_1_1.rst
rel11a,final,48652,56.6,0.226,0.00,0.050,0,0,905609,release_1_1.rst
rel11,final,48652,56.6,0.226,0.00,0.050,0,0,905609,release_1_1.rst
eco1a,final,,,0.118,0.00,0.050,0,,,eco1.rst
eco1b,final,,,0.022,0.00,0.050,0,,,eco1.rst
eco1e,final,64111,56.79,0.226,0.00,0.050,0,0,912805,eco1.rst
rel12,final,48652,56.6,0.226,0.00,0.050,0,0,905609,eco1.rst
rel12_eco1,final,64111,56.79,0.226,0.00,0.050,0,0,912805,eco1.rst
r13pre,place,59532,,-2.94,-985.40,-0.63,,,,release_1_3.rst
r13a,final,65175,57.31,0.239,0.00,0.051,0,0,933222,release_1_3.rst
rel13,final,65173,57.31,0.239,0.00,0.051,0,0,933200,release_1_3.rst
rel13b,final,65021,57.31,0.243,0.00,0.050,0,0,933460,release_1_3.rst
rel13c,final,65672,57.28,0.219,0.00,0.059,0,0,939618,release_1_3.rst
rel13d,final,65484,57.42,0.269,0.00,0.052,0,0,937878,release_1_3.rst
rel13e,final,65820,57.46,0.165,0.00,0.053,0,0,939375,release_1_3.rst
rel13f,final,65999,57.53,0.277,0.00,0.051,0,0,942024,release_1_3.rst
