==================================================
Run 008: Top Placement and Tree on the Routed Node
==================================================

The top was synthesized and placed on views written from the routed node
of run 007 (``6_final.odb`` with its SPEF, one corner a session), then
taken through the clock tree. Placement timing is at the slow corner, with
ideal clocks, placement parasitics, 5% derates and 30 ps of setup
uncertainty, read by ``make cluster-place-report``.

Placement
=========

Placements of commits 9bf1f5e and e861e08 showed four groups of late paths.
The fixes are in the RTL and the flow.

=====================================  ========  ========  =================================================
Path                                   Before    After     Change
=====================================  ========  ========  =================================================
``aborting`` to ``u_node0/chl_valid``  -86.3     met       the distributor keeps its own copy of ``aborting``
``chain_in_data`` to ``sum_q``         -74.6     -83.7     sat_20 moved after the sum register
``sym_valid`` to the slice's ready     -71.7     -65.5     occupancy formed ahead of ``sym_valid``
``scan_en`` to every scan enable       -217.8    not timed ``scan_en`` held at 0 in the flow, as in the node
=====================================  ========  ========  =================================================

The placed top reads a worst slack of -83.7 ps and a TNS of -850 ps, so it
is not yet within the 47 ps that the trial netlist aims at. Both remaining
groups are logic, not wire. The chain sum is a 22-bit ripple of MAJ cells,
twenty levels after the input buffer::

    380.0  380.0 v input external delay
     22.3  422.5 v input696/Y (BUFx12f_ASAP7_75t_SL)
     29.4  581.4 v u_error_unit/_32304_/Y (OA21x2_ASAP7_75t_SL)
     31.6  692.2 v u_error_unit/_32416_/Y (MAJx2_ASAP7_75t_SL)
     53.6  907.5 v u_error_unit/_32698_/Y (AO33x2_ASAP7_75t_SL)
     32.8  973.9 v u_error_unit/_32704_/Y (XNOR2x2_ASAP7_75t_SL)
    -83.7   slack (VIOLATED)

A carry-select sum on ``chain_in`` followed in commit 14fc382 and has not
been placed yet. The symbol path
still runs from the pin to the symbol buffer's logic in the top strip and
back to the handshake flops beside the pins.

Two flow faults were met on the way. Timing-driven global placement stopped
on the ``rst_n`` net (RSZ-2008, no wire step options) once ``scan_mode`` was
held at 0, so the reset pin nets are kept from its rebuffering and repaired
afterwards. With ``scan_en`` free, the repairs after the tree met shift
hold misses of up to 744 ps and stopped at 10,414 hold buffers (RSZ-0060).

Clock tree
==========

The tree builder put the four node clock pins and every clock gate on one
macro tree and balanced the register tree against it with 293 delay
buffers. A probe after the tree, before any repair, read::

    NODECLK u_node0 396.98     (node insertion 128 to 238 ps)
    REGS n=7471 mean=772.34 max=1345.07
    worst slack max -434.3
    worst slack min -623.3

The registers behind the divider's clock gate (``clk_axi``) were clocked at
1,345 ps, because 28 to 33 delay buffers stood ahead of the gate, and the
nodes were clocked 370 ps before the core registers. The post-tree hook now
removes the delay chain ahead of the divider's gate and moves the gate to
the tree pin that lines ``clk_axi`` up with the core registers, and moves
each node clock pin to the tree pin that lands the middle of the node's
insertion delay on the core registers' mean. In this run::

    u_clock_divider/u_gate/u_cell/CLK: 31 delay buffers removed, 709.4 ps
    clk_axi mean 823.3 ps, clk_core mean 786.1 ps
    u_node0/clk: moved from 412.5 ps to 525.3 ps, aiming at 529.6 ps
    worst slack max -298.6
    worst slack min -183.1

The tree is still far from a designed one. Its insertion delay is near
800 ps, and the gated branches are balanced only by the tree builder's
delay buffers. The repairs after the tree and the routed results are given
in run 009.
