====================================
Run 005: Clock gate copies by region
====================================

Synthesis gives one clock gate to each enable, and 29 of the node's 50
gates drive registers that span more than 50 um, width plus height. The
worst, the output skid buffer's gate, spans 171 um. The tree below such a
gate held the long leaf nets of run 003 and the long feed net of run 004.

Fix
===

Ahead of the tree, each such gate's registers are halved along the longer
side until every group spans at most 50 um, and each group but the first
gets a copy of the gate at its middle, on the same clock, enable and test
enable::

    [INFO FLW-0832] 29 clock gates copied 98 times by region.

After the tree, only leaf nets whose clock pin slew passes 60 ps at the
slow corner are regrouped. A first version also moved buffers of nets that
drive other buffers, and that delayed whole subtrees by 16 ps (skew 78 to
98 ps at the slow corner), so those nets are now left alone::

    [INFO FLW-0840] Pass 0 split 1 clock nets by place; 0 buffer copies so far.

The table below compares the tree of run 003 with this one, then the
repair and global route of this run.

==============================  ==================  ==================
Figure                          13492d1             55eb589
==============================  ==================  ==================
clock pin slew at TT            39.4 ps             52.2 ps
skew, slow / typical / fast     106 / 102 / 103 ps  78 / 54 / 43 ps
mean insertion, slow            273.2 ps            294.4 ps
port register off the mean      32.8 ps             30.2 ps
hold endpoints before repair    3,459               3,501
setup / hold after the tree     +19.8 / +13.8 ps    +2.2 / +14.5 ps
global route overflow           0                   0
setup / hold at global route    +18.7 ps / n/a      +19.7 / +15.0 ps
transition violations           4,799               0
hold buffers, tree and route    n/a                 4,994 (5.6%)
design area                     12,191 um2          12,430 um2 (58%)
==============================  ==================  ==================

The SRAM clocks now arrive from 11.0 ps ahead of the registers' mean to
3.6 ps behind it at the slow corner, and within 7.1 ps of it at the others.

The clock figures rest on placement parasitics, and the global route's on
its own estimate. The gate copies add 98 cells and lengthen the enable
nets of the gates copied, which the repair after the tree absorbed. The
copies' own enable timing and the equivalence of the copied gates are
judged at sign-off, not here.
