===========================================
Run 003: Node clock tree from the floorplan
===========================================

The placed node (43,126 cells, WNS 0 at the slow corner with ideal clocks)
was taken through the tree builder with its SRAM clock pins disconnected,
clock wires estimated on M5 and BUFx12f as the only buffer. Figures come
from ``make node-clock-report`` with placement parasitics.

Cause
=====

The stock tree met skew but not the 60 ps clock slew limit at TT. The
worst pins sat on leaf nets 60 to 100 um across, all below clock gates
whose registers are scattered over the partition (the output skid buffer's
gate spans 171 um, width plus height)::

    clknet_4_8_0_u_state_store/_3031_   loads 8   slews 105 102 102 98 ...
    105.2   30.7 1210.3 ^ u_state_store/tail_slot[0]$_DFFE_PP_/CLK

The tree builder also places the 50 clock gates on its macro tree, whose
arrivals spread from 143 to 239 ps at the slow corner, and evens them out
with chains of up to six delay buffers.

Attempts
========

Sink clusters of 20 within 40 um, 12 within 20 um, or the builder's own
clustering left the worst slew unchanged, since the long nets lie below
the H-tree's last level. ``repair_clock_nets -max_wire_length 25`` cut
the slew to 27 ps but inserted 114 buffers unevenly and raised the slow
corner's skew to 257 ps. Splitting every slow leaf net with a copy of its
buffer for each group of registers fixed the slew at 39 ps, but the copies
lengthened the net above them, and about 20 registers ended 75 ps late.

Fix at commit 13492d1
=====================

Leaf nets were split by place, and each SRAM got a branch of one to three
buffers beside its clock pins, tapping the free-running tree pin whose
arrival lands nearest 20 ps ahead of the registers' mean. Timing was then
repaired with port budgets counted from the built tree.

The table below compares the stock tree with this one.

=============================  ===============  =========================
Figure                         Stock            13492d1
=============================  ===============  =========================
clock pin slew at TT           105.4 ps         39.4 ps
skew, slow / typical / fast    72 / 51 / 50 ps  106 / 102 / 103 ps
mean insertion, slow           270.2 ps         273.2 ps
port register off the mean     31.3 ps          32.8 ps
SRAM clock off the mean, slow  unclocked        -19.7 to +3.3 ps
hold endpoints before repair   not repaired     3,459
hold buffers                   not repaired     4,206 (4.5% of cell area)
setup / hold slack             not repaired     +19.8 / +13.8 ps
=============================  ===============  =========================

Of the hold endpoints, 1,946 were scan inputs between chain neighbours on
different gated branches and 1,180 were input ports, whose minimum delay
of 0 counts from the mean arrival. SRAM inputs needed little, because
their clocks come early. The skew left by the split was taken up in
run 005. Nothing here was extracted or signed off.
