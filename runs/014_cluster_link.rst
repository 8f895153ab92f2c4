==========================================
Run 014: Top with Node 3's Credit Link
==========================================

The top was rebuilt from synthesis at commit 54562fa on the views of node
run 012. The RTL change is node 3's channel link (commit 53f273d): the
combinational control between the channel port register and node 3's
slice, which bound run 013 after the tree (-241.1 ps and -111.5 ps), is
replaced by a credit-counted link with a register at each end. The
placement script fixes the sender's control flops beside the chl pins and
the receiver's capture and control flops (290 cells) above node 3's pins.
Two first tries stopped in detailed placement, on an upsized fixed flop
that overlapped its neighbour and then on fixed flops off the site grid;
both are fixed in the same commit.

.. image:: prec_cluster_tree_014.png

Placement and tree
==================

Placement with 50 ps of margin ended at -22.0 ps and a TNS of -167.8 ps
at SS with ideal clocks, against +7.0 ps in run 013. The worst endpoints
are the chain sum register (``u_error_unit/sum_q``). The receiver's
buffer, about 830 flops with its capture stage, sits in the cap above
node 3, next to the chain sum's cells, and is the likely cause.

The tree came out 165 ps later than in run 013: the free-running mean is
768.9 ps against 604.1 ps, and the node clock pins are aimed at 500.8 ps
against 331.7 ps. The gate passes again did not converge (the worst gated
mean 66.0 ps off). Before repair the tree read -157.8 ps setup and
-184.3 ps hold, against -352.8 ps and -190.0 ps in run 013, so the link
removed the worst paths as intended. Repair at both corners left:

==========================  ==============  ==============
Figure, flow's own, at SS   Run 013         Run 014
==========================  ==============  ==============
Placed, setup               +7.0 ps         -22.0 ps
Placed, TNS                 0               -167.8 ps
Tree, setup                 -241.1 ps       -115.5 ps
Tree, TNS                   -8,344.2 ps     -15,559.4 ps
Tree, hold                  -115.7 ps       -3.7 ps
Hold buffers                980             7,246
Global route, setup         -440.1 ps       -173.8 ps
Global route, TNS           -11,682.6 ps    -54,477.3 ps
Global route overflow       0               0
==========================  ==============  ==============

The hold buffers rose sevenfold (7,199 endpoints found), which will
weigh on the top's hold-buffer share. Their cause, whether the later tree
or repair at the fast corner on the nodes' views, has not been read yet.

Global route
============

Global route had no overflow (M2 24.7%, M3 24.4%, M4 23.8%, M5 16.7% of
the resources). Its worst setup paths at SS are on the chain sum, and its
worst hold path at FF ends at an output slice's reset copy::

    -173.8   setup  chain_in_data[120] (input) -> u_error_unit/sum_q[152]
    -109.0   setup  u_node3 (chain_out)        -> u_error_unit/sum_q[20]
     -46.7   hold   u_bank2/node_err_data[226] -> u_xout3_slice/rst_n

The node 3 link paths are gone from the list.

Detailed route
==============

Detailed route went from 17,311 violations in its first pass to 208 by
the twelfth, and then stayed at about 206. At the fifteenth pass, 203 of
206 name VSS on M5: they lie at y = 11.9 um along the node row's south
edge and around y = 160 to 180 um, where signal wires reach node pins
beside the ends of the core grid's upright M5 pairs. The core grid is
cut at the nodes with no halo, so each pair ends on the node's edge among
its pins. The fix, in commit 138cb74 and run 016, is a halo on the nodes in the
top grid, so that the M5 pairs stop short of the pin edges.

The route was stopped at its twentieth pass (232 violations) to make way
for run 016 with the halo, so run 014 has no routed database and no
sign-off run. The top's pending rows stay those of run 011, apart from
the levels row. Not run: sign-off, flat timing, the area and scan shift
checks and the spine cut count.
