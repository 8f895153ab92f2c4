run,date,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,std_cell_area_um2,commit,record
node-place-1,2026-12-23,prec_node,detailed placement,0.0,0.0,,,,5216.9,6e57ddb,001_first_synthesis.rst
cluster-place-1,2026-12-23,prec_cluster,detailed placement,-136.5,-7808.5,,,,,9aacfb9,002_cluster_placement.rst
cluster-place-2,2026-12-23,prec_cluster,detailed placement,-62.6,-8989,,0 (trial global route),,,d32c79c,002_cluster_placement.rst
cluster-place-3,2026-12-23,prec_cluster,detailed placement,-686.6,-647336.3,,,,,7645bfe,002_cluster_placement.rst
node-cts-1,2026-12-23,prec_node,clock tree,19.8,0.0,13.8,,,11810,13492d1,003_node_clock_tree.rst
node-grt-1,2026-12-23,prec_node,global route,18.7,0.0,,0,,12191,13492d1,004_node_scan_enable.rst
node-grt-2,2026-12-23,prec_node,global route,19.7,0.0,15.0,0,,12430,55eb589,005_node_gate_copies.rst
node-route-1,2026-12-23,prec_node,final (sign-off timing group),-8.4,-14.2,5.3,0,0,12430,55eb589,006_node_first_route.rst
node-grt-3,2026-12-24,prec_node,global route (failed),,,,40,,,9bf1f5e,007_node_second_route.rst
node-route-2,2026-12-24,prec_node,final (sign-off),3.1,0.0,-3.5,0,0,6492.5,755e95e,007_node_second_route.rst
cluster-place-4,2026-12-24,prec_cluster,detailed placement,-86.3,-8876.9,,,,,9bf1f5e,008_cluster_placement_and_tree.rst
cluster-place-5,2026-12-24,prec_cluster,detailed placement,-83.7,-850.4,,,,,1782d67,008_cluster_placement_and_tree.rst
cluster-cts-1,2026-12-24,prec_cluster,clock tree (repaired),-180.8,-16314.9,14.6,,,,1782d67,008_cluster_placement_and_tree.rst
cluster-grt-1,2026-12-24,prec_cluster,global route,-222.4,-32344.0,,0,,,c966289,009_cluster_route.rst
cluster-place-6,2026-12-24,prec_cluster,detailed placement,-42.5,-607.7,-4.3,,,,c201b94,010_cluster_rebuild.rst
cluster-place-7,2026-12-24,prec_cluster,detailed placement,-112.2,-2132.9,-4.4,,,,2e83caa,010_cluster_rebuild.rst
cluster-place-8,2026-12-24,prec_cluster,detailed placement,-39.0,-307.2,-4.9,,,,216dc96 with the four-block sum of 97c0fc8 uncommitted,010_cluster_rebuild.rst
cluster-cts-2,2026-12-24,prec_cluster,clock tree (repaired),-231.2,-60480.6,14.5,,,,216dc96,010_cluster_rebuild.rst
cluster-cts-3,2026-12-24,prec_cluster,clock tree (repaired),-182.7,-31744.1,14.2,,,,216dc96 with the clock hook of 97c0fc8 (reach 80 um) uncommitted,010_cluster_rebuild.rst
cluster-place-9,2026-12-24,prec_cluster,detailed placement,-16.6,-35.8,-3.8,,,,97c0fc8,010_cluster_rebuild.rst
cluster-cts-4,2026-12-24,prec_cluster,clock tree (repaired),-91.4,-4391.5,13.9,,,,97c0fc8,010_cluster_rebuild.rst
cluster-grt-2,2026-12-24,prec_cluster,global route,-132.0,-8584.6,,0,,,97c0fc8,011_cluster_first_signoff.rst
cluster-route-1,2026-12-24,prec_cluster,final (sign-off),-165.2,,-153.2,0,540 (2 rules),6840.5,97c0fc8,011_cluster_first_signoff.rst
node-cts-12,2026-12-24,prec_node,clock tree (repaired),29.1,0.0,22.9,,,,9eda421,012_node_closure.rst
node-grt-12,2026-12-24,prec_node,global route,21.6,0.0,,0,,,9eda421,012_node_closure.rst
node-route-12,2026-12-24,prec_node,final (sign-off),9.4,0.0,4.0,0,0,6800.2,9eda421,012_node_closure.rst
cluster-place-13,2026-12-24,prec_cluster,detailed placement,7.0,0.0,,,,,fe88dfb,013_cluster_closure.rst
cluster-cts-13,2026-12-24,prec_cluster,clock tree (repaired),-241.1,-8344.2,-115.7,,,,fe88dfb,013_cluster_closure.rst
cluster-grt-13,2026-12-24,prec_cluster,global route,-440.1,-11682.6,,0,,,fe88dfb,013_cluster_closure.rst
cluster-place-14,2026-12-24,prec_cluster,detailed placement,-22.0,-167.8,,,,,54562fa,014_cluster_link.rst
cluster-cts-14,2026-12-24,prec_cluster,clock tree (repaired),-115.5,-15559.4,-3.7,,,,54562fa,014_cluster_link.rst
cluster-grt-14,2026-12-24,prec_cluster,global route,-173.8,-54477.3,-46.7,0,,,54562fa,014_cluster_link.rst
node-eco-15,2026-12-25,prec_node,ECO detailed route (stopped),-6.2,-14.6,0.0,,688,,54562fa,015_node_eco.rst
cluster-place-16,2026-12-25,prec_cluster,detailed placement,-36.2,-265.2,,,,,277adcf,016_cluster_grid_halo.rst
cluster-cts-16,2026-12-25,prec_cluster,clock tree (repaired),-104.3,-9593.5,6.0,,,,277adcf,016_cluster_grid_halo.rst
cluster-grt-16,2026-12-25,prec_cluster,global route,-110.1,-10542.6,-64.5,0,,,277adcf,016_cluster_grid_halo.rst
node-eco-15b,2026-12-25,prec_node,ECO detailed route (0 violations; stopped before writing),,,,,0,,277adcf,015_node_eco.rst
node-route-17,2026-12-25,prec_node,final (sign-off; rebuilt from committed files),9.4,0.0,4.0,0,0,6800.2,b336f3a,017_chain_sum.rst
cluster-place-17,2026-12-25,prec_cluster,detailed placement,37.9,0.0,,,,,b336f3a,017_chain_sum.rst
cluster-cts-17,2026-12-25,prec_cluster,clock tree (repaired),-62.9,-1262.3,-81.3,,,,b336f3a,017_chain_sum.rst
cluster-grt-17,2026-12-25,prec_cluster,global route,-168.4,-6036.2,-87.3,0,,,b336f3a,017_chain_sum.rst
cluster-x-cts-17,2026-12-25,prec_cluster,clock tree (repaired; exploration with node clock repeaters),-63.2,-1400.7,-93.8,,,,7cc2b88,017_chain_sum.rst
cluster-x-grt-17,2026-12-25,prec_cluster,global route (exploration with node clock repeaters),-80.0,-5932.2,-98.7,0,,,7cc2b88,017_chain_sum.rst
cluster-route-17,2026-12-25,prec_cluster,final (sign-off),-99.7,-3465.0,-100.9,0,0,7596.7,b336f3a,017_chain_sum.rst
node-route-18,2026-12-25,prec_node,final (sign-off; rebuilt from committed files),9.4,0.0,4.0,0,0,6800.2,3ec9efb,018_tree_balance.rst
cluster-place-18,2026-12-25,prec_cluster,detailed placement,31.8,0.0,,,,,5200fdc,018_tree_balance.rst
cluster-cts-18,2026-12-25,prec_cluster,clock tree (repaired),-59.8,-684.9,13.1,,,,5200fdc,018_tree_balance.rst
cluster-grt-18,2026-12-25,prec_cluster,global route,-126.5,-6130.2,-62.6,0,,,5200fdc,018_tree_balance.rst
cluster-y-cts-18,2026-12-25,prec_cluster,clock tree (repaired; exploration with repeaters kept out of macros),-60.2,-1350.3,13.1,,,,9a8b2da,018_tree_balance.rst
cluster-y-grt-18,2026-12-25,prec_cluster,global route (exploration with repeaters kept out of macros),-102.4,-4185.7,-17.2,0,,,9a8b2da,018_tree_balance.rst
cluster-route-18,2026-12-25,prec_cluster,final (sign-off without drc),-100.4,-2186.0,-77.8,0,,7677.9,5200fdc,018_tree_balance.rst
node-eco-18,2026-12-25,prec_node,ECO detailed route (stopped),,,,,703,,3ec9efb,018_tree_balance.rst
cluster-cts-19,2026-12-25,prec_cluster,clock tree (repaired; chains reordered by clock net),-78.3,-1259.4,-47.2,,,,bc565ca,019_scan_reorder.rst
cluster-grt-19,2026-12-25,prec_cluster,global route (with repair after routing),-90.7,-5994.7,14.3,0,,,4a09619,019_scan_reorder.rst
cluster-route-19,2026-12-25,prec_cluster,final (full sign-off with --record),-95.2,-2254.0,-66.3,0,0,7495.7,4a09619,019_scan_reorder.rst
node-eco-19,2026-12-25,prec_node,ECO revision (every signal net routed again; sign-off),-6.7,-9.9,-0.2,,0,6843.1,50c8535,019_scan_reorder.rst
cluster-grt-20,2026-12-26,prec_cluster,global route (spare hold buffers off setup-failing paths; setup repair; shift hold mend),-31.4,-482.9,14.3,0,,,dd595fd,020_grt_hold.rst
cluster-route-20,2026-12-26,prec_cluster,final (full sign-off with --record),-18.9,-78.8,-23.5,0,0,7533.4,dd595fd,020_grt_hold.rst
node-eco-20a,2026-12-26,prec_node,ECO attempt (transition aimed 30% under the limit; own extraction after the full reroute; stopped),-61.0,-912.4,5.8,,0,,8c84901,020_grt_hold.rst
node-eco-20,2026-12-26,prec_node,ECO revision (hold +8 ps and setup 20 ps aims; every signal net routed again; sign-off),-9.5,-10.8,-0.1,,0,6847.9,8035b6e,020_grt_hold.rst
cluster-grt-21,2026-12-26,prec_cluster,global route (scan paths into the nodes false for setup in func; fixed shift need at u_axi_reset_sync),-32.7,-423.2,14.6,0,,,9644761,021_scan_false_path.rst
cluster-route-21,2026-12-26,prec_cluster,final (full sign-off with --record),-12.7,-32.5,-8.4,0,0,7528.1,9644761,021_scan_false_path.rst
node-eco-21,2026-12-26,prec_node,ECO revision (fix stage after the ECO route on its own extraction; sign-off),10.5,0.0,9.7,,0,6848.4,d3fe924,021_scan_false_path.rst
cluster-eco-21a,2026-12-26,prec_cluster,ECO try on run 020 (repair before routing; stopped in its route),-24.1,,,,,,dd595fd,021_scan_false_path.rst
cluster-grt-22,2026-12-26,prec_cluster,global route (derated node views; shift view with the clock gate library copies),-44.7,-719.6,8.4,0,,,f58e5c9,022_views_gates_wires.rst
cluster-route-22,2026-12-26,prec_cluster,final (full sign-off with --record),-27.0,-203.8,-11.3,0,0,7592.2,f58e5c9,022_views_gates_wires.rst
node-eco-22,2026-12-26,prec_node,ECO revision (clock wires FIXED for both routes; fix stage aimed 20 ps; sign-off),15.2,0.0,9.2,,0,6849.2,94c34c8,022_views_gates_wires.rst
cluster-eco-23a,2026-12-26,prec_cluster,ECO stage (sessions a mode and corner; after repair on estimated wires; its incremental route stopped on DRT-1231 in its third pass),-47.8,-200.6,9.8,,,,fb79098,023_cluster_eco.rst
cluster-eco-23b,2026-12-26,prec_cluster,ECO stage (every signal net routed again; own extraction at slow),-53.6,-662.0,-23.6,,0,,bed1c96,023_cluster_eco.rst
cluster-eco-fix-23,2026-12-26,prec_cluster,ECO fix stage (own extraction; worst of six sessions; no revision written by make),-52.75,-449.1,-0.76,,0,,bed1c96,023_cluster_eco.rst
node-route-24,2026-12-27,prec_node,final (sign-off; rebuilt from committed files on a new machine),9.4,0.0,4.0,0,0,6800.2,dcff571,024_rebuild_views.rst
cluster-cts-24,2026-12-27,prec_cluster,clock tree (repaired; rebuilt from synthesis on a new machine),-35.0,-395.4,14.4,,,,b3bd9dd,024_rebuild_views.rst
cluster-grt-24,2026-12-27,prec_cluster,global route (hook's last reading; the flow's report reads -53.37 ps),-7.0,-13.4,11.0,0,,,b3bd9dd,024_rebuild_views.rst
node-eco-24,2026-12-27,prec_node,ECO stage (every signal net routed again; own extraction; fix stage not finished in the run),-17.2,,0.8,,0,,b3bd9dd,024_rebuild_views.rst
node-route-25,2026-12-27,prec_node,final (sign-off; rebuilt from committed files on a slower machine; 238 min),9.4,0.0,4.0,0,0,6800.2,92c14fd,025_report_order_survivors.rst
cluster-place-25,2026-12-27,prec_cluster,detailed placement (rebuilt from synthesis; setup after repair as run 024),42.2,0.0,,,,,c4d44d3,025_report_order_survivors.rst
node-route-26,2026-12-27,prec_node,final (sign-off; rebuilt with the 693 ps output budget on eight threads; 170 min),22.2,0.0,11.7,0,0,6796.7,4c9e9dc,026_closure_changes.rst
cluster-place-26,2026-12-27,prec_cluster,detailed placement (new RTL and node views; setup after repair),49.9,0.0,,,,,53c116a,026_closure_changes.rst
cluster-cts-26,2026-12-27,prec_cluster,clock tree (repaired; worst endpoint u_axi_reset_sync/stage1_q SI during repair),-56.9,-1507.3,13.9,,,,53c116a,026_closure_changes.rst
cluster-grt-26,2026-12-27,prec_cluster,global route (hook's first reading after repair_design; its repairs did not end in the run),-86.8,-3894.0,-15.3,0,,,53c116a,026_closure_changes.rst
node-eco-26,2026-12-27,prec_node,ECO stage before its route (route ended after its first iteration),20.6,,14.0,,,,53c116a,026_closure_changes.rst
cluster-grt-27,2026-12-28,prec_cluster,global route (hook's last reading; worst endpoint the lockup latch into u_axi_reset_sync/stage1_q SI),-86.8,-964.4,11.5,0,,,2b1ed73,027_top_route_node_eco.rst
cluster-route-27,2026-12-28,prec_cluster,detailed route (ended in its fourth pass; 18750 2558 1809 violations),,,,,1809,,2b1ed73,027_top_route_node_eco.rst
node-eco-27,2026-12-28,prec_node,ECO stage after its route (every signal net routed again; own extraction),23.2,0.0,2.8,,0,,2b1ed73,027_top_route_node_eco.rst
node-eco-27f,2026-12-28,prec_node,ECO revision (fix stage on its own extraction; 10 nets routed again; sign-off),25.3,0.0,9.3,,0,6838.5,2b1ed73,027_top_route_node_eco.rst
cluster-grt-28,2026-12-28,prec_cluster,global route on the issue 29 RTL (hook's last reading; worst endpoint the chain sum u_error_unit/sum_q[325] D),-5.7,-11.2,13.8,0,,7396.7,51d2d25,028_symbol_roles_top_rebuild.rst
cluster-route-29,2026-12-28,prec_cluster,final (flow's final report; rebuilt from committed files on a new machine; not signed off),-3.27,-3.27,,0,0,,5fc7a00,029_rebuild_new_machine.rst
node-route-29,2026-12-28,prec_node,final (sign-off; rebuilt from committed files on a new machine; 92 min),22.2,0.0,11.7,0,0,6796.7,5fc7a00,029_rebuild_new_machine.rst
cluster-signoff-30,2026-12-28,prec_cluster,final (sign-off of run 029's layout; SIGNOFF FAIL only on the rtl check's registers item which is listed as a tool row; clocks pass),-7.3,-19.1,-11.7,0,0,7396.7,e7a0296,030_top_signoff_eco.rst
cluster-flat-30,2026-12-28,prec_cluster,flat timing of run 029's layout (func slow; every node part +36.2 ps; hold -4.5 ps at fast in shift),-15.5,-113.8,-1.1,,,,7d3c978,030_top_signoff_eco.rst
node-eco-30,2026-12-28,prec_node,ECO revision of run 029's node base (sign-off; made again on a new machine in 1 h 36 min; repeats run 027),25.3,0.0,9.3,0,0,6838.5,48eaedd,030_top_signoff_eco.rst
cluster-eco-30,2026-12-28,prec_cluster,ECO stage on run 029's layout (rst_axi_n buffered; every signal net routed again; own extraction at slow; the fix stage read -8.79 ps on the same database),-24.0,-342.6,-3.9,,0,,5dc495e,030_top_signoff_eco.rst
cluster-eco-fix-30,2026-12-28,prec_cluster,ECO fix stage (worst of six sessions; refused at setup -9.10 ps against its input's -8.79 ps; no revision written by make),-9.10,,1.0,,0,,5dc495e,030_top_signoff_eco.rst
