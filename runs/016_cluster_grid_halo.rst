=====================================
Run 016: Top with the Node Grid Halo
=====================================

Run 014 was stopped in its detailed route, and the top was rebuilt from
its floorplan at commit 277adcf with one change: the top grid's 1.08 um
halo on the nodes' north and south edges (commit 138cb74), so that the
core's M5 pairs no longer end among the node pins. RTL, node views and
every other setting are those of run 014.

Results
=======

The figures below are the flow's own, at SS unless a corner is named.

==========================  ==============  ==============
Figure                      Run 014         Run 016
==========================  ==============  ==============
Placed, setup               -22.0 ps        -36.2 ps
Placed, TNS                 -167.8 ps       -265.2 ps
Free-running tree mean      768.9 ps        683.3 ps
Worst gate off the mean     66.0 ps         62.3 ps
Tree, setup                 -115.5 ps       -104.3 ps
Tree, TNS                   -15,559.4 ps    -9,593.5 ps
Tree, hold                  -3.7 ps         +6.0 ps
Hold buffers                7,246           5,239
Global route, setup         -173.8 ps       -110.1 ps
Global route, TNS           -54,477.3 ps    -10,542.6 ps
Global route, hold at FF    -46.7 ps        -64.5 ps
Global route overflow       0               0
==========================  ==============  ==============

The two runs differ only in the grid, so the spread between them (14 ps
placed, 86 ps in the tree's mean) is placement noise, not a gain of the
halo. The binding setup paths are still the chain sum::

    -110.1   setup  chain_in_data[280] (input) -> u_error_unit/sum_q
    -103.6   setup  u_node3 (chain_out)        -> u_error_unit/sum_q[153]
     -64.5   hold   chl_valid (input)          -> u_channel_distributor/u_port_slice/ready_q
     -54.2   hold   u_xout2_slice/skid_data_q[20] -> u_channel_distributor/hold

Detailed route
==============

Detailed route had 18,687 violations after its first pass, against
17,311 in run 014, and was at 10,894 halfway through its second pass when
the session stopped. Whether the halo clears the M5 misses at the node
edges is therefore not yet known. The run has no routed database.

Not run: sign-off, flat timing, the area, scan shift and spine checks.
