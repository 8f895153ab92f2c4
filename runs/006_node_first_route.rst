==========================
Run 006: First routed node
==========================

The tree and global route of run 005 (commit 55eb589) were routed in
detail, filled, extracted and streamed. The router ended with no
violation after 54 minutes on 6 threads, and the flow's final report read
a worst setup slack of +16.1 ps with its own extraction. The sign-off
timing group was then run on this database::

    signoff run signoff/prec_node.toml --only timing -j 6 --out build/signoff/node_timing

It took 5 minutes 50 seconds and failed three checks.

Findings
========

The sign-off lines were these::

    FAIL  parasitics   fail SS: 97 of 52613 loaded nets have no or partial parasitics
                       (unrouted or open?): clock_gate_copy_9, clock_gate_copy_8, ...
    FAIL  slack        fail output_setup/func/SS: -0.008353 ns (at least 0),
                       u_state_store/xout_data[31]$_DFFE_PP_/QN to xout_data[31]; 3 of 465 endpoints miss
    FAIL  clocks       fail slew/func/TT: 84.419 ps (at most 60),
                       u_lanes/g_lane[3].u_lane/coef_i[4]$_DFFE_PP_/CLK; 13 of 4741 pins over

Each clock gate copy and its gated net had the same name, so the SPEF node
``clock_gate_copy_0:8`` of the net read as a pin of the instance, and the
net lost its parasitics (STA-1652 in every session).

The output register ``xout_data[31]`` stood at (63.2, 101.0) um, above the
middle SRAM pair, and its pin at (76.9, 0.0). The path from its clock pin
to the port took 260 ps against a budget of 250 ps from the mean arrival.
The placer had pulled it toward the state store, whose read data it takes.

The 13 slow clock pins hung on six leaf nets whose buffers lay on the
other side of an SRAM from their registers. The placement estimate had
put them under 56 ps, but the routed wire ran round the macro (23 fF on
one net with four loads). The SRAM clock branch of ``g_sram[1]``, which
tapped the tree 38 um away, arrived 36 ps after the registers' mean
instead of 5 ps before it, and left its inputs the worst hold slack, 5.3 ps
at the fast corner.

Fixes
=====

The gated net of a copy is named ``gated_clock_copy_N``. The precoded
output registers and the inverters behind them are kept in the row strip
below the SRAM band, on its east half, by an inclusive region. Leaf nets
are regrouped from 45 ps of estimated slew at the slow corner, and an SRAM
branch counts 1 ps a micron to its tap. The setup margin of the repairs
after the tree rose from 20 to 30 ps.

The table below gives the figures of this run.

===================================  ============================
Figure                               Run 006
===================================  ============================
router violations                    0
worst setup slack, flow / sign-off   +16.1 ps / -8.4 ps
worst hold slack, sign-off           +5.3 ps (fast, SRAM inputs)
clock pin slew at TT, extracted      84.4 ps
skew, slow / typical / fast          105 / 84 / 77 ps
port register off the mean           30.9 ps (limit 47 ps)
design area                          12,430 um2 (58%)
===================================  ============================

The drc, lvs and other groups were not run on this database.
