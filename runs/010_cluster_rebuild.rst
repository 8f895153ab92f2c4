=======================================================
Run 010: Top Rebuilt from Synthesis, Chain Sum and Tree
=======================================================

The top was synthesized and placed again on the views of the routed node
of run 007, first with the two-half carry-select chain sum of commit
14fc382 and the symbol slice of commit c201b94, then with each change
below. Placement timing is at the slow corner with ideal clocks,
placement parasitics, 5% derates and 30 ps of setup uncertainty, read by
``flow/prec_cluster/report_timing.tcl``. Clock-tree figures are read after
the tree's repairs, with placement parasitics and propagated clocks.

Placement
=========

===============================  ========  ==========  =============================================
Chain sum (each 22-bit lane)     WNS (ps)  TNS (ps)    Worst path
===============================  ========  ==========  =============================================
two halves, carry select         -42.5     -607.7      ``chain_in_data`` to ``sum_q``, 19 cells
Kogge-Stone prefix in gates      -112.2    -2,132.9    the same, 19 cells: synthesis restructured it
four blocks (6, 5, 5, 6 bits)    -39.0     -307.2      the same, 18 cells
===============================  ========  ==========  =============================================

The ``sym_valid`` path to the symbol slice's ready (-65.5 ps in run 008)
is gone: the slice forms its next ready for both outcomes of a push from
registered state, so ``sym_valid`` only selects (commit c201b94). Its worst
remaining path, to the occupancy register, reads +3.5 ps placed.

The prefix adder was reverted. Synthesis here maps without ABC's delay
target for the ports, and the and-or prefix came out deeper than the MAJ
ripple of the carry select. The four-block carry select was kept (commit
97c0fc8).

The top places within the 5% (47 ps) that the trial netlist aims at with
either carry select. Synthesis of commit c201b94 counted 31,866 cells at
the top (``signoff run --only size``).

Clock tree
==========

Run 008's tree put the nodes and the clock gates on one macro tree and
padded the register tree with up to 24 delay buffers to match it; the
core registers sat at 620 to 920 ps. Two changes were tried on the
placement of commit 216dc96.

1. The node clock pins come off the tree with the SRAMs until it is built
   (``HUNG_MACROS = *``), and each is tapped onto the free-running tree
   point that aims at the core registers' mean less the middle of the
   node's insertion delay (185 to 328 ps in its slow view). The registers
   then spread from 574 ps (10th percentile) to 701 ps (90th), but a pin
   tapped straight from a point 40 um away arrived 163 ps after it, so
   node 3 was clocked 184 ps late and its ``chain_out`` paths into the
   chain sum missed by 231 ps (TNS -60,481 ps).
2. Each clock gate then moves along the tree towards the free-running
   registers' mean (90 of them, by up to 50 ps), and each node clock pin
   gets a buffer of its own whose feed point is chosen by the measured
   arrival at the pin. The registers tightened to 581 to 628 ps (10th to
   90th percentile), and setup after repair read -182.7 ps (TNS -31,744
   ps, 4,167 hold buffers). The nodes were still 12 to 134 ps late,
   because no point within 80 um was early enough, and the step path from
   the sequencer's shadow copy to the error register missed by 65 ps.

The build of commit 97c0fc8 lets the node buffers reach points up to 220
um away, ranked with 0.4 ps a micron of wire, and gives the error unit a
registered copy of the steps beside its rounding logic, with the
four-block chain sum. Its synthesis counts 32,097 cells (``signoff run
--only size``), and it placed at -16.6 ps, TNS -35.8 ps and worst hold
-3.8 ps with ideal clocks (``report_timing.tcl``; the worst path is
``chain_in_data[125]`` to ``sum_q[152]``, 17 cells). After the tree and
its repairs::

    worst slack max -91.4
    tns max -4391.5
    worst slack min 13.9
    [INFO RSZ-0032] Inserted 1279 hold buffers.

    NODECLK u_node0 323.0   u_node1 342.8   u_node2 341.0   u_node3 341.2
    (target 342.0 ps: the core registers' mean less 256.5 ps)
    REGS n=7479 p10=581.7 median=613.7 p90=638.4 max=760.5

Of the 117 failing endpoints, 104 are ``chain_in_data`` to ``sum_q``: the
port budget counts from the core registers' mean (611 ps at the reference
register), and the gated branch of the sum register arrives at 530 ps,
80 ps early. The divider's gate found no tree point near its target
within its reach, so clk_axi's registers sit 105 ps after clk_core's mean
(704 against 599 ps). Both are left for the next tree: a later tap for
the sum register's gates, and the measured choice of feed point, as for
the nodes, for the divider's gate.
