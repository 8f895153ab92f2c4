=====================================
Run 007: Node routed with pins moved
=====================================

The fixes of run 006 were rebuilt from synthesis at commit 9bf1f5e. The
output-register region of run 006 held the registers and their inverters,
but the port buffers that global placement adds after it joined no group.
They were placed under the middle SRAM pair, west of the region, and
global routing overflowed by 32, then by 40 once the output pins had moved
east, always in the same column at the pair's east edge::

    M2  416727  130976  31.43%   2 / 0 /  9
    M4  425630  104083  24.45%   2 / 0 / 14
    M6  355524   68088  19.15%   2 / 0 / 12
    Total                        6 / 3 / 40

The region was removed. The output pins now start east of the middle pair
(0.64 to 0.98 of the south edge, x 91 to 103 um), so the output registers
and port buffers stand at the foot of the east channel. The setup margin of
30 ps from run 006 stays. Global routing then had no overflow, and the
node was routed in 48 minutes on 6 threads with no violation.

Sign-off
========

The full run ``signoff run signoff/prec_node.toml -j 6`` was made on this
database. The output path that missed by 8.4 ps in run 006 now meets, and
setup passes in both modes at every corner. The misses are listed in
``signoff/pending``. The lines below are from its report::

    FAIL  slack        hold/func/FF: -0.003482 ns, u_lanes/g_lane[1].u_lane/value[19]
                       to u_state_store/xout_data[31]/SI; 1 of 10197 endpoints miss
    FAIL  electrical   slew/func/SS: 7 pins over; worst clkbuf_leaf_30_clk/A 0.2952 ns
    FAIL  clocks       port_skew/func/SS/clk_core: 0.061015 ns (at most 0.04715);
                       75 of 1753 port registers over
                       slew/func/TT: 80.495 ps (at most 60); 13 of 4741 pins over
    FAIL  structure    unread_input: err_slot[2], err_slot[3]

The unread inputs are by design (the error buffer is indexed by the slot's
low two bits) and are now listed under ``[[allow]]`` with that reason. The
clock slew and port skew misses come from the tree: seven leaf buffers
hang on feed nets that run round the SRAMs, and the output registers of the
east channel are clocked 61 ps after the port registers' mean. They are
left for the clock and ECO work.

The table below compares the two routed runs.

==================================  ===============  ===============
Figure                              Run 006          Run 007
==================================  ===============  ===============
global route overflow               0                0
router violations                   0                0
worst setup slack, flow final       +16.1 ps         +3.1 ps
worst setup, sign-off SS            -8.4 ps          met
worst hold, sign-off FF             +5.3 ps          -3.5 ps
hold buffers at global route        not counted      1,023
clock pin slew at TT                84.4 ps          80.5 ps
port register skew, SS              not counted      61.0 ps (47.2)
==================================  ===============  ===============

The routed metal is in ``runs/prec_node_routed.png``.
