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
