=====================================================
Run 027: Top Global Route and the Node's ECO Revision
=====================================================

Run 027 took the top from its tree database of run 026 through global
route on the current RTL and node views, started its detailed route, and
made the node's ECO revision on the run 026 base to its end and its
sign-off. The build cache of run 026 was back at the start (the node
base and its sign-off parasitics, the top up to its tree), on a machine
with 15 cores of an Intel Xeon at 2.00 GHz. No RTL, constraint or flow
script changed; ``make ci`` changed (below).

Top
===

``make cluster-grt`` (eight threads, 68 min, the hook 47 min of it) on
run 026's tree database. From the hook's log, at the slow corner:

=====================================  ===================  ===================
Figure                                 Run 024 (old RTL)    Run 027
=====================================  ===================  ===================
setup after repair_design              not quoted           -86.8 ps, -4,552.5
hold buffers taken off                 21 of 219            33 of 475
setup after setup repair               not quoted           -86.8 ps, -904.2
shift endpoints short after the mend   49                   61
global route, setup (hook's last)      -7.0 ps, -13.4       -86.8 ps, -964.4
global route, hold (hook's last)       +11.0 ps             +11.5 ps
overflow                               0                    0
=====================================  ===================  ===================

The hook's worst setup endpoint stayed ``u_axi_reset_sync/stage1_q`` SI
through every repair (below). The setup repair worked on 649 endpoints,
resized 1,463 cells (1,293 of them to a faster threshold voltage), added
78 buffers and cloned 7 cells in 848 s, and took the total from -3,894.0
ps to -904.2 ps. A session on ``5_1_grt.odb`` with ``5_1_grt.sdc``, both
corners and placement parasitics lists the chain sum next
(``chain_in_data`` into ``u_error_unit/sum_q``, -49.5 ps at
``sum_q[284]``, on the 380 ps link budget), then ``broadcast_data`` of
the error unit (-33.4 ps) and ``u_axi_regs/axi_rdata[0]`` D (-22.7 ps);
its parasitics are not the hook's, so these are an order, not figures.
In the shift mend 31 endpoints were left short of the buffers they need
because func setup left no room (FLW-0895): 27 registers of the symbol
port slice, the channel port slice's ``ready_q``,
``u_error_unit/sum_q[14]``, ``u_axi_regs/axi_rdata[0]`` and
``u_clock_divider/clk_axi_phase`` (7 of 10).

The area check on ``5_1_grt.odb`` (``scripts/area_report/run.sh`` on
that database, by hand; routing adds no cell but fill) reads 53,555
standard cells of 7,565.1 um2, SLVT 9.07% of cells and hold buffers
7.34% of cell area (7,618 buffers under every repair's names),
both within the specification's targets.

``make cluster-final`` started the detailed route on eight threads beside
the node's ECO route. Its passes left 18,750 violations (55 min), 2,558
(69 min) and 1,809 (36 min); run 020's route took 1 h 23 min for all
seven passes. The route could not have been followed by the final
report and the 46 min sign-off run within the session, so it was ended
in its fourth pass, and ``5_1_grt.odb`` is the top's latest database.

.. image:: prec_cluster_grt_027.png

The picture is run 027's top after global route: the four nodes (blue),
the symbol SRAMs (orange) and the top cells in the strip, spine and
channels, drawn by ``scripts/picture`` from ``5_1_grt.odb``.

The scan input that led the top's repair
----------------------------------------

Run 026 left open why the tree stage's repair read
``u_axi_reset_sync/stage1_q`` SI at -52.9 ps while an OpenSTA session on
``4_cts.odb`` read +51.6 ps. A session that loads the tree database as
the flow does (both corners, ``flow/prec_cluster/flow_func.sdc``,
propagated clocks, placement parasitics) reads the path at -143.8 ps at
the slow corner. It starts at the lockup latch ``scan_cross_lockup_0``,
transparent while ``clk_core`` is low, so at the falling edge (1,414.5
ps), and is captured at the next ``clk_axi`` rise (1,886 ps), half a core
period later. The falling edge reaches the latch through fifteen delay
buffers and the register tree, 966 ps after the clock pin, and the
rising ``clk_axi`` edge reaches the reset stage through the divider's
gate 442 ps after it. With ideal clocks the same session reads +381.8 ps,
which is what a session that does not propagate the clocks reads as met.
The path carries no functional data: in func mode ``scan_en`` is held at
0 and the flop loads D. The repair cannot mend it (one latch driving one
pin). Run 021's sign-off read a path of the same kind
(``scan_cross_lockup_2`` into ``u_axi_regs/chain_tail`` SI) at +188 ps.
No exception was added for it in this run; sign-off of the routed top
decides.

Node ECO revision
=================

``make node-eco`` on eight threads from the run 026 base and its sign-off
parasitics, 3 h 53 min in all. The ECO stage's repair was run 026's (348
slew violations, 81 resized, 436 buffers in 289 nets, 10 hold endpoints
with 8 hold buffers, +20.6 ps setup and +14.0 ps hold). It then routed
55,786 signal nets again; the passes left 10,578, 650, 299, 11, 4, 4 and
0 violations (the stage 2 h 41 min), and its own extraction read +23.2
ps setup and +2.8 ps hold. The fix stage repaired on its extraction of that
route::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 10 nets.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack max 22.9
    worst slack min 9.3
    nets to reroute: 10

and routed those 10 nets among the kept wires in four passes (12, 1, 1,
0; the stage 66 min). The final report and GDS took 6 min more. Run
record 026 said that the fix stage routes every signal net again; it
routes only the nets that it changed.

The revision's views (``make node-eco-views``, 4 min), its frozen check
and its area:

===============================  ===================  ===================
Figure                           Base (run 026)       Revision (run 027)
===============================  ===================  ===================
SLVT share                       2.54%                2.73%
hold-buffer area                 9.32%                9.27% (8,694
                                                      buffers)
standard cells                   not quoted           56,053, 6,838.5 um2
frozen check                     n/a                  PASS (outline,
                                                      macros, pins,
                                                      supply, clock cells,
                                                      nets and wires)
===============================  ===================  ===================

A split sign-off run (``--only slack,clocks,electrical``, own ``--out``,
10 min) read setup +25.3 ps and hold +9.3 ps (with the revision's 10 ps
of hold uncertainty), slack passed, and listed the misses below. The
three ``prec_node_eco`` rows of ``signoff/pending`` were set to them:

* clock pins of the frozen base tree over the ECO's 140 ps transition,
  ``clock_split_buffer_1`` to ``_6`` A up to 0.181 ns at SS and 0.184 ns
  at FF, and ``clkbuf_4_7__f_clk_regs`` A at 0.167 ns at SS;
* two data pins that the fix stage left at SS,
  ``u_lanes/g_lane[3].u_lane/product_q[8]`` and ``[9]`` D at 0.144 and
  0.141 ns;
* the base's port-register skew (68.2 ps at SS on 25 of 1,753 against 47
  ps) and clock pin slew (69.4 ps at TT on 5 of 4,741 against 60 ps),
  kept with the frozen tree.

``signoff run signoff/prec_node_eco.toml --record -j 6`` (26 min) reads
the same misses and nothing else::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 9 pins over; worst clock_split_buffer_3/A
               0.1811 ns (at most 0.14)
    PASS  slack        36 of 36 items passed
    OPEN  clocks       5 of 10 items passed
          fail port_skew/func/SS/clk_core: 0.068192 ns (at most 0.04715),
               u_control/data_index[2]$_SDFF_PN0_/CLK; 25 of 1753 port
               registers over
          fail slew/func/TT: 69.356 ps (at most 60); 5 of 4741 pins over
    PASS  frozen, equiv, rtl, lvs, drc, ir (0.76% VSS, 0.70% VDD), gatesim
    figures: setup_slack_ns=0.025259 hold_slack_ns=0.009285
             eco_changed_pct=1.0143
    SIGNOFF OPEN prec_node_eco (not signed off): 27 passed; open: clocks,
          electrical

Against the node base (run 026), the revision gains 3.1 ps of setup
(+22.2 to +25.3 ps) and keeps hold at +9.3 ps with 10 ps of hold
uncertainty where the base has 5 ps. Its transition misses are the base
tree's clock pins, which the ECO may not change, and two data pins at
most 3.9 ps over; the clock misses are the base's.

Scan shift (``scripts/scan_shift``, Icarus, 2 min 30 s each) passes on
all 8 chains of the run 026 base (``make node-scan-shift``) and of the
revision's final netlist (the same script on
``build/node_eco/results/asap7/prec_node/base/6_final.v``): 4,733 scan
flops, all on chains of 591 and 592 with one lockup latch each, 1,216
cycles of shift.

.. image:: prec_node_eco_routed.png

The picture is run 027's node revision from its ``6_final.odb``, drawn by
``scripts/picture``.

Continuous integration
======================

``make ci`` now runs the quick checks first and then three jobs side by
side, each into a log of its own under ``build/ci`` that is printed when
all three have ended: the node's source groups of sign-off (lock, design,
bench, mutants, coverage), the top's, and the early layout checks
(``node-ci``, then ``cluster-early``, which reads the node's placement).
The target fails if any job fails; with a stand-in ``signoff`` that fails
the top's run it printed ``FAILED: cluster_sources`` and exited 2.

Two trials on clean clones of commit 5dfbdd2 (``.ci/run`` with
``CI=true`` and an empty ``HOME``) passed. Beside the top's global route
and the node's ECO route (16 threads on 15 cores) the trial took 33 min
20 s: the node's sources ended after 8 min, the top's after 13 min 30 s
and the layout checks after 32 min. Beside the node revision's sign-off
run (six threads) it took 23 min 13 s: the sources ended after 3 min 40
s and 8 min 50 s, and the layout checks set the time. A third trial, on
commit 3b3a8c3 with the machine otherwise idle but for two scan shift
simulations, passed in 21 min 38 s. Run 026's serial target took 34 min
on CI.

Not run
=======

* The top's detailed route to its end, the final report, its sign-off,
  flat timing across the levels with the 693 ps node budget, the top's
  area on its final database, its scan shift on the current netlist, and
  its gate-level runs.
* The top's ECO revision, which needs the top's sign-off parasitics and
  the node revision's views (made in this run).
* ``signoff run --release``.
