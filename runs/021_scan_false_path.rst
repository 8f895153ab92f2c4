================================================
Run 021: Scan Paths in Func and the Reset Mend
================================================

Run 020 left the top at -18.9 ps of setup at SS, led by the half-cycle
scan paths from each node's falling-edge lockup latch into the next
node's scan input, and at -23.5 ps of hold in shift on one reset
synchronizer. Run 021 takes the scan paths out of func setup with a
proved exception (commits 9644761 and 748247d), gives the shift mend the
synchronizer that neither flow view times, and rebuilds the top from its
clock tree. The node base is unchanged (run 018's layout, commit
3ec9efb).

Causes read on run 020
======================

1. Scan paths in func: func holds ``scan_en`` at 0, so every scan flop
   loads D. The node's timing view keeps its ``scan_in`` setup checks,
   because a Liberty check has no mode, and func timed the paths from
   ``u_node0/scan_out[4]`` into ``u_node1/scan_in[4]`` against half a
   cycle. With ``set_false_path -setup -through [get_pins
   u_node*/scan_in*]`` read on run 020's routed top (OpenROAD, sign-off's
   via resistances), no setup path ends there any more and the worst
   func setup is ``sym_valid`` into ``u_symbol_buffer/occupancy_q[3]`` at
   -10.8 ps, then ``u_error_unit/sum_q[174]`` at -4.7 ps. Hold on those
   pins stays timed (+721.4 ps at the worst).
2. Shift hold on ``rst_axi_n``: ``u_axi_reset_sync`` is clocked through
   the divider's gate, which the flow's shift view leaves untimed, and its
   D pin has no hold check in func, where the reset pins are false for
   hold. Sign-off times it in shift at -23.5 ps SS and -8.1 ps FF, with
   no buffer of run 020's mend on it.
3. Flat timing beyond the scan paths: with the exception, flat timing of
   run 020's netlists reads func slow setup -26.0 ps on 46 endpoints,
   ``u_node2/u_chain_adder/chain_out_data[2]`` into node 3's chain adder
   (``chain_out_data[15]``), and ``sym_valid`` at -22.1 ps. The same
   node-to-node path reads +17.7 ps in the top's own timing. The node
   view is written by ``write_timing_model``, which leaves
   ``set_timing_derate`` out, so its setup arc at ``chain_in_data[2]``
   (251.9 ps) is the underated internal path less the underated capture
   latency. The top derates the view's delay arcs but not its checks.
   Flat timing derates the 507 ps of data and the 248 ps of capture
   latency inside node 3 (an effective setup of 287.8 ps), 36 ps more.
   So the top's own timing is optimistic at every node input by about 5%
   of the internal path behind it.

Changes
=======

* ``constraints/prec_cluster_func.sdc``: the scan paths into the
  partitions are false for setup in func, with the reason beside the
  exception. ``scripts/scan_proof`` proves the structure on the final
  netlists (``make scan-proof``): every ``scan_in`` bit of the node
  reaches one SI pin through buffers only, each such flop's SE comes from
  ``scan_en`` through buffers with no inversion, the Liberty
  ``next_state`` of every SDFH master is independent of SI with SE at 0,
  the top's ``scan_en`` reaches every node's ``scan_en`` pin through
  buffers only, and the exception names exactly the 32 node pins. Each of
  13 crafted bad inputs fails it (``make scan-proof-test``, in CI).
* ``grt_hold.tcl``: the shift mend takes fixed needs for pins that
  neither view times (``SHIFT_HOLD_FIXED`` in ``route.mk``), here
  ``u_axi_reset_sync/stage1_q`` D, short by 24 ps at slow and 9 ps at
  fast in run 020's sign-off, aimed at the reset pins' 80 ps.

Global route, route and final
=============================

``make cluster-route`` on eight threads. Synthesis ran again on the new
constraints and wrote the same database, so the floorplan and placement
were kept; the tree stage (35 min) built the same tree as run 020 (its
log's tree lines are identical) and repaired against the new exception.
From the flow's logs, at the slow corner:

=====================================  ===================  ===================
Figure                                 Run 020              Run 021
=====================================  ===================  ===================
setup after repair_design              -90.4 ps             -90.7 ps
hold buffers taken off                 96 of 539            87 of 548
setup after setup repair               -31.4 ps, -479.3     -32.7 ps, -422.4
shift endpoints mended                 69, 344 buffers      70, 351 buffers
pins with fixed needs                                       1
global route, setup                    -31.4 ps, -482.9     -32.7 ps, -423.2
global route, hold                     +14.3 ps             +14.6 ps
overflow                               0                    0
detailed route passes                  18,116 to 0 in 7     17,966 to 0 in 8
wire                                   744,319 um           744,004 um
final report, setup                    -21.95 ps            -22.28 ps
=====================================  ===================  ===================

On the global route the 38 endpoints below zero were the chain sum
(``chain_in_data`` into ``u_error_unit/sum_q``, 34 of them, worst -32.7
ps), ``sym_valid`` into the symbol buffer (2) and
``scan_cross_lockup_2`` into ``u_axi_regs/chain_tail`` SI (-23.0 ps), a
half-cycle scan path at a change of clock inside the top, which sign-off
reads at +188 ps. The exception took the node scan paths out, and the
chain sum then led, as it did under them in run 020.

.. image:: prec_cluster_routed.png

A repair on the routed parasitics was tried on a copy of run 020's
routed top before this route ended: a stage that extracts the routed
database in a session of its own, repairs transition, setup and hold on
that extraction, and routes the changed nets again. It read -10.87 ps
at slow, as sign-off does, resized 3 cells, added 14 buffers and left
setup at -10.87 ps (RSZ-0062; RSZ-0075, no buffered net could be made on
the routed nets of ``u_error_unit/u_sum`` and ``u_symbol_buffer``). It
was stopped before its route and not taken into the flow.

Sign-off
========

A split run (``--only`` on the timing, clocks, electrical, constraint
and logic groups, 12 min) read the figures, the pending rows were set to
them, and the full run (``signoff run signoff/prec_cluster.toml --record
-j 8``, 46 min) reads SIGNOFF OPEN with 23 groups passed, every miss
under a row of ``signoff/pending``:

================  ========================================================
Group             Result
================  ========================================================
slack             setup -12.7 ps at SS, ``sym_valid`` into
                  ``u_symbol_buffer/occupancy_q[3]``, then
                  ``chain_in_data[148]`` into ``u_error_unit/sum_q[174]``
                  (-9.9 ps), 5 of 19,256 endpoints; hold met at SS and TT,
                  -8.4 ps at FF in func and shift on 3 endpoints
                  (``scan_in[3]`` into ``u_sequencer/done_count[4]`` SI,
                  ``chl_valid`` into the channel slice at -3.7 ps)
clocks            port skew 69.4 ps at SS (14 of 3,315,
                  ``u_channel_distributor/u_port_slice/out_valid``), 57.7
                  ps at TT (7), 50.1 ps at FF (6); clock pin slew 71.1 ps
                  at TT on ``u_sequencer/cmd_op[1]``
electrical        1 pin over 0.2 ns at SS,
                  ``u_xout3_route_slice/place20469`` A at 0.206 ns
exceptions        pass, the new false path among them (6 exceptions, 44
                  endpoints excepted)
equiv, rtl        node 0's scan inputs (the ``tool:`` rows)
levels            the node reads SIGNOFF OPEN
others            pass, among them lvs, drc (3 of 3; 189,652 markers in
                  18 rules that stock blocks break too, not judged, on 367
                  of 1,833 windows), routing, power (221.69 mW), ir (1.12%
                  VDD, 0.90% VSS at ``u_node0``'s pins) and the goals
================  ========================================================

The hold misses at FF are input paths on the port budgets, whose
registers the tree puts up to 69 ps after the clock mean. The repair at
global route left them above its 15 ps margin on estimated wires.

Against run 020:

==========================  =================  =================
Figure                      Run 020            Run 021
==========================  =================  =================
Setup at SS                 -18.9 ps (10)      -12.7 ps (5)
Hold, func at FF            met                -8.4 ps (3)
Hold, shift at SS           -23.5 ps (1)       met
Hold, shift at FF           -8.1 ps (1)        -8.3 ps (3)
Port skew at SS             69.5 ps (17)       69.4 ps (14)
Clock pin slew at TT        72.4 ps            71.1 ps
Pins over 0.2 ns            5                  1
Static drop, VDD and VSS    1.12%, 0.90%       1.12%, 0.90%
SLVT share (own check)      9.30%              9.35%
Hold buffers (own check)    6.77%              6.79%
==========================  =================  =================

The project's own checks on run 021's layout:

============================  ==========================================
Check                         Result
============================  ==========================================
``make cluster-area``         SLVT 9.35% (4,952 of 52,988 cells); hold
                              buffers 6.79% of cell area (7,015 buffers,
                              511.5 of 7,528.1 um2): pass
``make cluster-scan-shift``   8 of 8 chains pass, 3,385 to 3,390 flops
                              and 5 to 7 latches each, as in run 020
``make scan-proof``           pass on node run 018's and top run 021's
                              netlists
``make flat-timing``          FAIL: func slow setup -20.6 ps (14
                              endpoints, the top's input paths that
                              sign-off reads at -12.7 ps); func fast hold
                              -0.9 ps (``scan_in[3]``); shift reads met
                              but leaves 41,912 endpoints unconstrained
``make cluster-spine-cuts``   worst cut 667 nets at the notch corner, no
                              overflow
ECO forecast                  5 endpoints under 5 ps of hold slack in
                              sign-off (0.01% of 52,988), 3 in flat
                              timing: pass
============================  ==========================================

Flat timing now reads node 3's part at +2.3 ps of setup (-26.0 ps on
run 020's netlists with the exception), so the chain hop closed at the
top's repair once the scan paths no longer took it. In shift, 26,002 of
the unconstrained endpoints are SI pins, 4,588 in each node copy and most
of the top's, nearly all behind clock gates: the flat session propagates
no clock through a clock gate whose test enable is held at 1, where
sign-off's shift timing does (its shift paths run through
``clock_gate_copy_46``). The flat shift figures of earlier runs came from
the same script, whose unconstrained endpoints were not read then, so
they are no check of shift hold either. The hand-off's shift
reports of the node read hold at FF 16.5 ps, where sign-off reads 9.7 ps,
which points at the same cause there. Why the gate stops the clock in
these sessions was not found. ``scripts/flat_timing`` now fails on
unconstrained endpoints outside an allowance (the reset synchronizers'
first stages): on run 021's netlists func slow keeps its 3 allowed ones,
and shift slow fails on all 41,912.

Node ECO revision: repair after the route
=========================================

The ECO stage's revision of run 020 (every signal net routed again) read
-10.8 ps of setup and -0.1 ps of hold on its own extraction. A fix stage
now follows it (``flow/eco/eco_fix.tcl``, commit d3fe924): it reads the
stage's database and the extraction that the stage wrote of it, repairs
transition 5% under the ECO's 140 ps, setup to 5 ps and hold to 2 ps
past the 6 ps margin, and routes the nets of the changed cells again.
Flops, latches and clock gates keep their masters, since their clock
pins sit under clock wires that stay. The ECO stage's outputs moved to a
folder of their own by hand, so the 2 h 25 min stage was not run again.

A first try extracted the database in the routing session.
``extract_parasitics`` re-encodes the wires that it reads (2,050,251
wire entries became 369,483), and the router then read 552,800
violations at 30% of its first pass, so that try was stopped and the
stage reads the ECO stage's own extraction instead. A second try was
stopped at a 60 min limit with 295 violations in its third pass. The
third ran to the end on four threads in 68 min (17.0 GB):

==========================  ===================  ===================
Figure (own extraction)     Before the fix       After the fix
==========================  ===================  ===================
setup at slow               -11.42 ps            +7.52 ps
hold at fast                -0.11 ps             +9.74 ps
cells added                                      6 (2 for hold)
cells resized, Vt-swapped                        1, 6
nets routed again                                25
route passes                                     403, 295, 295, 3, 0
==========================  ===================  ===================

The revision's sign-off (``signoff run signoff/prec_node_eco.toml -j 4
--record``, 24 min) reads SIGNOFF OPEN with 27 groups passed, slack
among them: setup +10.5 ps at SS and hold +9.7 ps at FF with the ECO's
10 ps of hold uncertainty. Open, under pending rows, are the frozen base
tree's items: port skew 61.0 ps at SS (27 of 1,753) and clock pin slew
73.9 ps at TT (8 pins), and 7 pins over 0.14 ns at SS, six of them clock
pins of the frozen tree (worst ``clock_split_buffer_2`` A 0.172 ns) and
one data pin (``u_lanes/_4137_`` A2, 0.144 ns). Frozen, equiv, rtl, lvs,
drc, bench, mutants and the goals pass; sign-off counts 1.17% of
instances changed.

The ECO revision changed 615 instances in all: 495 added, 99 resized and
21 Vt-swapped, none moved or removed, and no register added.

The project's own frozen check (``make node-eco-frozen``) fails. Macros,
pins, outline, supply wires, clock cells and clock connections are equal
to the base, but the wire entry counts of 178 clock nets differ (356
lines of the comparison), 171 of them already in the ECO stage's database
of run 020. The DEF of
``clknet_0_clk_regs`` shows moved segments near its pins, for example M3
from (69597, 127395) in the base against (69597, 127359) in the
revision, so the router changed clock wiring while it routed the signal
nets again, although the clock nets kept their wires going in. The
sign-off's own ``clock_tree`` item passes, since it compares cells and
connections. This was not read in runs 019 and 020, where the frozen
check was not run. Keeping the clock nets out of the router's reach
(marked special or fixed for the route) is the next step.

Cluster ECO, first try
======================

The cluster's ECO stage was tried for the first time, on a copy of run
020's routed top with the node revision's views of run 020 (three
threads, beside the top's route). Its repair read -28.7 ps of setup and
-140.2 ps of hold at fast on ``u_axi_regs/axi_rdata`` (``clk_axi``),
where sign-off reads func hold met at FF and the ECO forecast (below)
finds 4 endpoints under 5 ps. ``eco.tcl`` times both corners in one
session, and a generated clock's latency then mixes them (the reason
flat timing runs a session a corner), so the stage repairs hold that is
not there. It found 1,037 slew violations under 119 ps and added 1,057
buffers and resized 161 cells for them, added 288 hold buffers and
mended 17 more, and resized 31 cells for setup (-24.1 ps left): 1,588
added, 169 resized, 20 Vt-swapped, about 3.4% of the top's instances,
with 3,355 nets to route again. It was stopped in its route's first pass
(5,928 violations at 30%) to keep memory for the base's route. Before the
top's ECO runs for the record, its hold repair needs a session a corner.

Node views with derated checks
==============================

Flat timing of run 020's netlists read the node-to-node chain hop 44 ps
worse than the top's own timing (cause 3 above). OpenSTA's
``write_timing_model`` sets ``set_timing_derate`` aside, so the node
view's setup and hold arcs hide an underated internal path, while the
top derates only the view's delay arcs. The views are now written
through a correction (``scripts/view_derate``, commit 6aa7112): in the
view session a virtual clock drives every data input at 0, the slack at
each input is read with the node's derates and without them, and the
difference, per pin, check and edge, is added to that pin's setup and
hold tables. Before it writes, the script checks that every arc of the
written model equals the underated margin it measured (within 0.0006 ps
on all 746 pins at each corner), and it fails on any pin, arc or table
it cannot match (``make view-derate-test``, in CI, on 11 crafted bad
inputs). ``node_views.tcl``, ``write_views.tcl`` and ``handoff.tcl``
write their views this way.

The corrections on node run 018, and their effect on run 020's routed
top (the views of run 021 are the uncorrected ones, since the change
came after its synthesis):

=====================================  ===================  ===================
Figure                                 Uncorrected view     Corrected view
=====================================  ===================  ===================
setup correction at SS                                      12.9 to 37.6 ps
                                                            (median 18.0)
hold correction at SS                                       10.0 to 26.3 ps
``chain_in_data[2]`` setup arc, SS     251.9 ps             287.5 ps
``u_node3/chain_in_data[2]`` path      +17.7 ps             -17.9 ps (flat
                                                            -26.0 ps)
worst hold at a node input, FF         +40.2 ps             +29.9 ps
=====================================  ===================  ===================

The top's own timing still reads setup at node inputs 7 to 35 ps better
than flat on 60 sampled pins (median 15.5 ps), because the check arcs
are scalars taken at an ideal input edge: at SS a node input needs about
0.3 ps more setup for each ps of its slew, and flat reads 118 ps of slew
at ``u_node3/chain_in_data[41]``. Check tables indexed by the pin's
transition would close that gap. With the correction, the top's next
build starts again from synthesis, because its stamp hashes the views.

Open, and not done
==================

* Top setup -12.7 ps and hold -8.4 ps at FF, all on input paths: the
  symbol port's ``sym_valid`` into the occupancy count and the chain
  sum's inputs for setup, and input registers late on their leaves for
  hold. Neither a repair on the routed parasitics (above) nor the repair
  at global route closed them.
* Port skew and clock pin slew of the top, with the tree unchanged since
  run 019 (three tree changes listed in ``signoff/pending``).
* Flat timing: func setup -20.6 ps, func hold -0.9 ps at fast, and its
  shift mode unjudged until the flat session times through clock gates.
* The next top build must start from synthesis on the corrected views
  (about three hours and a sign-off); it was not started in this run.
* Node ECO: the frozen check fails on moved clock wires. Top ECO: its
  hold repair needs a session a corner; not run for the record.
* Hand-off: the node's base and ECO sets were built again with the
  corrected views (``make handoff-node``, 10.4 min; the revision's func
  setup report reads ``worst slack max 10.5``, as sign-off does). The
  top's base set was built from a copy of run 021's results
  (``build/cluster_021``, 8.6 min): its func reports read setup -12.7 ps
  at slow and hold -8.4 ps at fast, as sign-off does, while its shift
  hold at fast reads +12.2 ps against sign-off's -8.3 ps, the clock-gate
  behaviour above. The top's ECO set does not exist.
