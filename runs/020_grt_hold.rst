====================================================
Run 020: Hold Buffers and Shift Hold at Global Route
====================================================

Run 019 left the top with setup -95.2 ps at SS on the symbol inputs and
hold in shift at -66.3 ps, and the node's ECO revision with setup -6.7 ps
and hold -0.19 ps after its full reroute. Run 020 reads the causes on run
019's databases, changes the top's hook after global routing (commits
3455b09 and dd595fd) and the node's ECO aims (8c84901, 8035b6e), and
rebuilds the top from run 019's tree. The node base was not rebuilt: its
layout and sign-off are those of run 018 (commit 3ec9efb).

Causes read on run 019
======================

Each was read with a script on a copy of the database in question
(OpenROAD, the flow's libraries and constraints).

1. Symbol inputs: on run 019's global route, with the flow's constraints,
   ``sym_data[142]`` reached ``u_symbol_buffer/u_port_slice/skid_data_q[142]``
   through seven hold buffers with +69.0 ps of hold slack at fast and
   +206.8 ps at slow. The port slice's registers read 44 ps after the
   clock mean at fast and the reference register 19 ps before it. The
   repair after the tree had put the buffers in on placement estimates
   of the clock, which routing moved; nothing took them out again, and
   sign-off's setup failed by 95.2 ps on that path.
2. Shift hold, reset pins: func false-paths the resets for hold, and the
   flow repairs func only. Read with the shift constraints on the global
   route, ``rst_axi_n`` into ``u_axi_reset_core_sync/stage1_q`` was -15.5
   ps at slow, where sign-off read -66.3 ps at SS on the routed layout:
   sign-off's reference register sat 15 ps before the mean, and the
   synchronizer's leaf was later on the routes.
3. Shift hold, AXI inputs: the AXI registers are clocked through the
   divider's clock gate, which shift holds open. OpenSTA passes no edge
   through an ICG whose enable is held at 1, so the flow's shift view
   leaves them untimed. In func their reference register shares the
   divider's branch: sign-off's func hold slack on ``axi_wdata[1]`` (+41.2
   ps at SS) exceeds its shift slack (-34.4 ps) by that branch's
   reconvergence credit (76.5 ps).
4. Node ECO: the revision's own extraction went from +9.5 to -7.8 ps of
   setup and from +6.2 to -0.2 ps of hold when every signal net was routed
   again; the repair aimed at 0 ps of setup and at the 6 ps margin.

Changes
=======

* ``grt_hold.tcl`` (sourced by the hook after global routing):
  ``strip_spare_hold`` takes a hold buffer (``hold*``) off the worst path
  of each endpoint that misses setup where, at each scene, the hold slack
  through it less its own delay there stays at the margin plus 5 ps
  (``HOLD_STRIP_GUARD``). ``remove_buffers`` refused these buffers
  (RSZ-0097), so the buffer's loads move to its input net in the database.
  The repair that followed stopped on EST-0104 until the parasitics were
  estimated from placement once and then from the routes again.
* The hook then repairs setup and hold on the routed parasitics, and
  mends hold in shift: a child session (``shift_hold.tcl``) reads the
  database with the shift constraints and lists what each endpoint needs
  (a second mode in the same session crashed the timer). Paths from the
  reset pins aim 65 ps above the margin there (``SHIFT_HOLD_PORT_EXTRA``),
  and paths from the AXI inputs aim 95 ps above it in func
  (``SHIFT_FUNC_PORT_EXTRA``). Each endpoint short of its aim gets a chain
  of BUFx2 on its load pin, as many as its func setup slack at slow leaves
  room for.
* ``make cluster-area`` counts those buffers (``shift_hold_*``) as hold
  buffers.
* Node ECO: hold is repaired 8 ps past its margin (``ECO_ROUTE_HOLD``) and
  setup to 20 ps (``ECO_SETUP_MARGIN``). A first attempt also aimed
  transition 30% under the limit; it is described below and was taken
  back.
* The top's floorplan stamp lists the floorplan's own hooks: with every
  top hook listed, each hook change ran the floorplan again, to the same
  database (runs 019 and 020).

The hook was tried on a copy of run 019's global route first
(``build/cluster_z``): the strip removed 96 of 546 hold buffers on
setup-failing paths and took setup from -90.7 to -40.4 ps with hold
unchanged at +14.3 ps; the mend put 344 buffers on 69 endpoints and left
setup as it was.

Global route
============

``make cluster-final`` on eight threads from run 019's tree (the floorplan
step ran again to the same database; placement and tree were not redone).
The hook took 1,779 s, the stage 40 min. From the flow's log, at the slow
corner:

=====================================  ===================  ===================
Figure                                 Run 019              Run 020
=====================================  ===================  ===================
setup after repair_design              -90.4 ps (hook       -90.4 ps, -5,872.3
                                       ended here)          ps TNS
hold buffers on setup-failing paths    none taken off       96 of 539 removed
setup after the strip                                       -40.4 ps, -3,463.1
setup after setup repair (511 s)                            -31.4 ps, -479.3
hold buffers added by hold repair      55                   53
AXI endpoints short in func                                 68 (57 ports)
shift endpoints mended                                      69, 344 buffers
shift endpoints short after the mend                        2 (14.2 and 9.7 ps
                                                            short of 80 ps)
global route, setup                    -90.7 ps, -5,994.7   -31.4 ps, -482.9
global route, hold                     +14.3 ps             +14.3 ps
overflow                               0                    0
=====================================  ===================  ===================

Three AXI read-data registers (``u_axi_regs/axi_rdata[0]`` to ``[2]``
D) got fewer buffers than they needed, or none, because their func setup
left no room (FLW-0895).

Route and final
===============

Detailed route ended clean after seven passes (18,116, 2,198, 1,416, 63,
21, 3, 3, 0) in 1 h 23 min on eight threads, with 744,319 um of wire. The
flow's final report read -21.95 ps setup (TNS -172.5 ps), against -104.73
ps in run 019.

.. image:: prec_cluster_routed.png

Sign-off
========

A split run (``signoff run signoff/prec_cluster.toml -j 8 --only`` with
every layout group but drc, 14 min) read the figures below. The goals
group errs in such a run, because the bench that measures the iteration
figure is left out.

================  ========================================================
Group             Result
================  ========================================================
slack             setup -18.9 ps at SS, ``u_node0/scan_out[4]`` (its
                  falling-edge lockup latch) into ``u_node1/scan_in[4]``,
                  10 of 19,288 endpoints (node 0 into node 1, node 1 into
                  node 2, ``sym_valid`` into the symbol buffer's occupancy
                  -10.6 ps); func hold met at SS, TT and FF; shift hold
                  -23.5 ps SS, -10.2 ps TT, -8.1 ps FF on 1 endpoint
                  (``rst_axi_n`` into ``u_axi_reset_sync/stage1_q`` D)
clocks            port skew 69.5 ps at SS on 17 of 3,315, 54.0 ps at TT
                  on 1 (tree unchanged); clock pin slew 72.4 ps at TT on
                  ``u_sequencer/cmd_op[1]``
electrical        5 pins over 0.2 ns at SS, worst 0.211 ns at
                  ``u_xout3_slice/place20301`` A
equiv, rtl        node 0's scan inputs (the ``tool:`` rows)
levels            the node reads SIGNOFF OPEN
others            pass, among them lvs, routing, power (221.69 mW), ir
                  and grid
================  ========================================================

With the pending rows restated at these figures, the full run
(``signoff run signoff/prec_cluster.toml --record -j 8``, 51 min, beside
the node's ECO route) reads SIGNOFF OPEN with 23 groups passed, drc among
them (3 of 3 items; 190,149 markers in 18 rules that stock blocks break
too, not judged, on 367 of the die's 1,833 windows), every miss under a
row of ``signoff/pending``. Its slack, clocks and electrical figures are
those of the split run, the goals pass (iteration 32 cycles, round trip
13), and it wrote the top's figures to ``runs/signoff.csv``. Static drop
reads 1.12% on VDD and 0.90% on VSS at ``u_node0``'s pins, power 221.69
mW.

Against run 019:

==========================  =================  =================
Figure                      Run 019            Run 020
==========================  =================  =================
Setup at SS                 -95.2 ps (112)     -18.9 ps (10)
Hold in func                met                met
Hold in shift, SS           -66.3 ps (40)      -23.5 ps (1)
Hold in shift, FF           -46.5 ps (49)      -8.1 ps (1)
Port skew at SS             70.5 ps (19)       69.5 ps (17)
Clock pin slew at TT        72.8 ps            72.4 ps
Pins over 0.2 ns            5                  5
Static drop, VDD and VSS    1.12%, 0.90%       1.12%, 0.90%
SLVT share (own check)      6.77%              9.30%
Hold buffers (own check)    6.55%              6.77%
==========================  =================  =================

Endpoint counts are in parentheses.

The project's own checks on run 020's layout:

============================  ==========================================
Check                         Result
============================  ==========================================
``make cluster-area``         SLVT 9.30% (4,926 of 52,987 cells); hold
                              buffers 6.77% of cell area (6,992 buffers,
                              344 of them shift hold buffers, 509.8 of
                              7,533.4 um2): pass
Top scan shift                8 of 8 chains pass, 3,385 to 3,390 flops and
                              5 to 7 latches each (8,165 top and 4,733 node
                              scan flops on chains)
``make flat-timing``          FAIL: func slow setup -79.1 ps (62
                              endpoints); func hold met (+21.7 ps slow,
                              +1.9 ps fast); shift met at both corners
``make cluster-spine-cuts``   worst cut 668 nets at the notch corner, no
                              overflow
============================  ==========================================

Causes left open, as read:

* Setup: the worst misses are the half-cycle scan paths from each node's
  falling-edge lockup latch into the next node's scan input, which func
  times through the node's view, and ``sym_valid`` into the symbol
  buffer. Flat timing reads func setup 60 ps worse than sign-off; which
  paths make the difference was not read.
* Shift hold: one reset synchronizer, ``u_axi_reset_sync``, which the
  flow's shift view did not list as short of its aim.
* Port skew: the late port registers hang on the register tree's leaves
  ``clkbuf_leaf_46``, ``_12``, ``_13`` and ``_14`` of ``clk_regs``, about
  80 ps after the mean at SS (read on run 019's routes; the tree is
  unchanged). No tree change was made in this run.
* Clock pin slew: ``u_sequencer/cmd_op[1]`` on a branch net of the
  register tree, as in run 019.

Node ECO revision
=================

The node's ECO stage ran twice on run 018's node, four threads, every
signal net routed again as in run 019. The first attempt (commit 8c84901)
aimed hold 8 ps past its margin, setup at 20 ps and transition 30% under
the limit (98 ps). Transition repair then found 1,099 violations and
added 1,161 buffers in 724 nets; with 110 hold buffers and 19 cells
swapped for setup, the stage changed 1,765 instances (3.15%). Before
routing its own timing read +20.4 ps setup and +14.0 ps hold; after the
clean route (seven passes) its own extraction read setup -61.0 ps (TNS
-912.4 ps, lanes' value registers and chain_out outputs) and hold +5.8 ps,
and 9 data pins of ``u_lanes`` still reached up to 164.8 ps. The new nets
are timed without wires before routing, so the buffered long nets cost
setup once routed, and the data pins over the limit come from routed
detours, which no pre-route aim removed. The stage was stopped before its
final report, and transition went back to 15% (commit 8035b6e).

The second attempt (commit 8035b6e) kept the hold and setup aims with
transition at 15%. The repair resized 91 cells and added 421 buffers in
286 nets for transition, 68 hold buffers, and swapped 22 cells for setup
(602 instances changed, 1.07%, no register added, none removed). Before
routing it read +20.8 ps setup and +14.1 ps hold. The route took seven
passes (10,825, 1,221, 876, 15, 1, 1, 0), the stage 2 h 25 min, and its
own extraction after routing read setup -10.8 ps (``chain_out_data[27]``,
then ``[54]`` and ``[264]``) and hold -0.1 ps (the SRAM write data pin
``wd_in[8]``), against -7.8 and -0.2 ps in run 019. The same two
endpoints lead in run 019 and in both attempts here: the repair reads
sign-off's parasitics of the base's wiring, and routing every signal net
again changes these nets' wires, so no pre-route aim of up to 20 ps held.
A repair on the revision's own extraction after the route, with an
incremental route of what it touches, was not tried.

The revision's sign-off (``signoff run signoff/prec_node_eco.toml -j 8
--record``, 15 min) reads SIGNOFF FAIL with 26 groups passed, among them
equiv, rtl, lvs, drc, frozen (its fill-cell exceptions removed, commit
dd595fd), bench, mutants, ir and the goals (1.15% of instances changed
against 5%, no cell removed). Failed is slack: output setup -9.5 ps at
SS on 3 of 465 endpoints (``chain_out_data[27]``) and hold -0.11 ps at
FF on 1 (``load_data[8]`` into ``wd_in[8]``), in func and shift. Open
under new pending rows are the base tree's items: port skew and clock pin
slew at ``u_control``, and 14 pins over 0.14 ns at SS, six of them clock
pins of the frozen tree (worst ``clock_split_buffer_2`` A 0.172 ns) and
the rest data pins of ``u_channel_store`` and ``u_lanes`` up to 0.146
ns. ``timing.max_slew_ns`` cannot carry the ECO's 140 ps in the
configuration (signoff validate: already set by the included limits), so
the ECO SDCs carry it. The run wrote the revision's figures to
``runs/signoff.csv``.

==========================  =================  =================  =================
Figure (own extraction)     Run 019            Run 020, first     Run 020, second
==========================  =================  =================  =================
instances changed           516 (0.92%)        1,765 (3.15%)      602 (1.07%)
setup before routing        +9.5 ps            +20.4 ps           +20.8 ps
setup after routing         -7.8 ps            -61.0 ps           -10.8 ps
hold before routing         +6.2 ps            +14.0 ps           +14.1 ps
hold after routing          -0.2 ps            +5.8 ps            -0.1 ps
sign-off                    FAIL, 25 passed    not run            FAIL, 26 passed
==========================  =================  =================  =================

The hand-off set of the node's base was built (``make
build/handoff/prec_node_base/prec_node.gds``, 6.5 min): GDS, netlist,
LEF, Liberty and SPEF at three corners, both modes' SDCs and the timing
reports, whose func slow setup report reads ``worst slack max 9.4``, as
sign-off does. Not done in this run: the node ECO's views, the top's ECO,
the hand-off sets of the other levels and revisions, the release, and
the top's ECO forecast.
