============================================================
Run 022: Derated Node Views, Clock Gates in Shift, ECO Wires
============================================================

Run 021 left the top built on node views without derate in their check
arcs, flat timing and the hand-off's shift reports blind behind every
clock gate, and a node ECO revision whose route had moved clock wires.
Run 022 rebuilds the top from global placement on the corrected views
(commit 6d76e55), gives the top's shift view at global route the
registers behind clock gates (commit f58e5c9), and makes the node ECO
again with its clock wires fixed for the router (commits 033b77b and
b604f93). The node base is unchanged (run 018's layout, commit 3ec9efb).

Causes read on run 021
======================

1. Clock gates in shift: the platform's integrated clock gates carry the
   falling edge from CLK to GCLK in two arcs with conditions
   (``ENA+(!ENA*SE)`` and ``!ENA*!SE``) and the rising edge only in an
   arc without a condition. OpenSTA takes that arc as the default of the
   conditional ones and disables it once a condition holds by case
   analysis (``report_disabled_edges``: ``u_clock_divider/u_gate/u_cell
   CLK GCLK constant SE=1``). With ``scan_en`` and ``scan_mode`` at 1 no
   rising edge passed a gate, so every register behind one had a clock
   (its pin's ``clocks`` property named ``clk_shift``) but neither a
   launch nor a capture edge: its CLK-to-Q arc started no path and its
   checks read nothing. In flat timing that was 41,912 unconstrained
   endpoints; in the top's shift view at global route it was the AXI
   registers, the AXI reset synchronizers and ``u_sequencer``, which the
   flow covered by stand-ins (func aims on the AXI inputs and a fixed
   need from sign-off's figures); the node ECO set's shift report read
   hold at FF at 16.5 ps where sign-off reads 9.7 ps. Taking
   the conditions off the gates' GCLK groups in a copy of each library
   that holds gates, and changing nothing else, restores both edges:
   ``CLK -> GCLK`` then carries rise and fall, and the path from
   ``u_axi_regs/axi_rdata[31]`` into ``u_axi_regs/arready_q`` SI is timed.
   The sign-off command times these registers with its own timer (its
   shift paths run through ``clock_gate_copy_46``).
2. Clock wires in the node ECO: with ``ECO_REROUTE = signal`` every
   signal net loses its wires and the router is free to rip up and move
   any wire, clock wires among them: 178 clock nets' wires differed from
   the base in run 021's revision. Besides, the repair resized and
   swapped the Vt of registers and latches in the ECO stage (only the fix
   stage kept their masters), and each changed cell's nets, its clock net
   among them, lost their wires to the route: 9 clock nets in the first
   attempt of this run, which was stopped.
3. The top's ECO in one session with two corners (probe on run 021's
   layout with sign-off's parasitics and the ECO constraints): the
   worst clk_axi hold at fast reads -123.5 ps from
   ``u_sequencer/done_count[30]`` into ``u_axi_regs/axi_rdata[30]`` with
   both corners loaded, and +10.0 ps with the fast corner alone. In the
   two-corner session the capture path of the generated clock reaches the
   divider's gate at 565.9 ps, its slow-corner arrival, against 361.9 ps
   in the fast session; the data path is timed at fast. The top's ECO
   therefore needs a session a corner (not yet written).

Changes
=======

* ``flow/eco/wire_type.tcl``: the ECO and fix stages give every clock
  net's wire the FIXED type before their detailed routes and the ROUTED
  type after them. The router keeps a net whose wire begins FIXED as it
  is, and stays in incremental rip-up in every pass. OpenDB has no setter
  for a wire's type, so the wire is written again through the wire
  encoder from what the decoder reads, rectangles from the wire's own
  entries; each rewrite is compared entry by entry with the old wire (the
  same operands and opcodes, the path opcodes' type bits aside) and stops
  the stage if it differs. On node run 018's 1,027 clock wires both
  rewrites give the entries back exactly. A clock wire that differs from
  the stage's input after the route fails the stage. ``make
  wire-type-test`` (in CI) writes crafted wires both ways and hands the
  checks altered entries, a moved and a lost clock wire; a wire with a
  junction, which the router does not write, is refused by the entry
  check, and each case reports its own reason.
* ``flow/eco/eco.tcl``: registers, latches and clock gates keep their
  masters in the ECO stage as in the fix stage, and a clock net on a
  changed cell keeps its wires and fails the stage.
* ``flow/scripts/gate_library.awk`` writes the library copy described
  above; it fails on a library without gates, a gate without a GCLK pin
  or a gate whose GCLK pin has no condition (``make flat-gate-test`` on
  crafted libraries, in CI). Flat timing reads the copies in every mode,
  the top's shift view at global route (``grt_hold.tcl``) and the
  hand-off's shift reports (``flow/scripts/gate_libraries.tcl``) in
  shift. The func aims on the AXI inputs (``SHIFT_FUNC_PORTS``) and the
  fixed need on the AXI reset synchronizer (``SHIFT_HOLD_FIXED``) are
  gone.

Top: global placement to final
==============================

``make cluster-cts`` (placement and tree), then ``cluster-grt``,
``cluster-route`` and ``cluster-final`` on eight threads. Synthesis
wrote the same database from the corrected views, so the floorplan was
kept; placement and the tree were built again because their stamps now
hash the views. A first global route with the old shift view (setup
-44.7 ps, TNS -719.6 ps, hold +8.4 ps; 70 shift endpoints mended with 351
buffers) was kept aside and the stage run again with the new view. From
the flow's logs, at the slow corner:

=====================================  ===================  ===================
Figure                                 Run 021              Run 022
=====================================  ===================  ===================
placement, setup after repair          +31.8 ps             +46.1 ps
tree stage, setup after repair         -78.3 ps, -1,259.4   -71.1 ps, -2,844.3
tree stage, hold after repair          -47.2 ps             -70.1 ps
setup after repair_design (grt hook)   -90.7 ps             -82.0 ps
hold buffers taken off                 87 of 548            113 of 873
setup after setup repair               -32.7 ps, -422.4     -44.7 ps, -639.8
shift endpoints short, mended          70, 351 buffers      131, 112 with 238
global route, setup                    -32.7 ps, -423.2     -44.7 ps, -719.6
global route, hold                     +14.6 ps             +8.4 ps
overflow                               0                    0
detailed route passes                  17,966 to 0 in 8     18,668 to 0 in 8
wire                                   744,004 um           746,104 um
final report, setup                    -22.28 ps            -41.02 ps
=====================================  ===================  ===================

The corrected views ask more of the node inputs in setup and hold, and
the tree stage's repair ended further from closure than in run 021. On
the global route the worst func setup endpoints are
``scan_cross_lockup_0`` into ``u_axi_regs/write_ready_q`` SI (-44.7 ps),
a half-cycle scan path at a change of clock inside the top that sign-off
reads with the latch's time borrowing, then the chain sum
(``chain_in_data[260]`` into ``u_error_unit/sum_q[305]``, -30.0 ps, on
the 380 ps link budget and 431 ps of adder). The flow's final report
leads with ``err_in_valid`` into ``u_error_unit/downstream_tag_q[4]``
(-41.0 ps), an input path that carries five hold buffers. The shift view
now lists 131 endpoints short of their aim before the mend (70 in the
first global route's old view), ``u_sequencer``, the AXI registers and
the AXI reset synchronizers among them; 20 were left short because func
setup left no room (FLW-0895).

.. image:: prec_cluster_routed.png

Top sign-off
============

A split run (``--only`` on the timing, clocks, electrical, constraint
and logic groups, 13 min) read the figures, the pending rows were set to
them, and the full run (``signoff run signoff/prec_cluster.toml --record
-j 8``, 47 min) reads SIGNOFF OPEN with 23 groups passed, every miss
under a row of ``signoff/pending``:

================  ========================================================
Group             Result
================  ========================================================
slack             setup -27.0 ps at SS, ``err_in_valid`` into
                  ``u_error_unit/downstream_tag_q[4]``, then the chain sum
                  (``chain_in_data[245]`` into ``sum_q[283]``, -13.5 ps)
                  and ``sym_valid`` (-13.0 ps); 29 of 19,250 endpoints, all
                  from input ports, -203.8 ps in all; hold -11.3 ps at SS,
                  -2.3 ps at TT, -9.5 ps at FF in func and shift on scan
                  neighbour pairs into SI (``u_error_unit/_29568_`` into
                  ``sum_q[327]``, ``u_xout2_slice/in_ready`` into
                  ``skid_data_q[72]``), and in shift at FF
                  ``axi_araddr[6]`` into ``u_axi_regs/axi_rdata[0]`` at
                  -6.9 ps
clocks            port skew 59.6 ps at SS and 50.3 ps at TT on 1 of 3,315
                  (``u_xout3_route_slice/out_valid``), met at FF; clock pin
                  slew 72.9 ps at TT on ``u_channel_distributor/hold``
electrical        25 pins over 0.2 ns at SS (19 at TT, 18 at FF), worst
                  ``u_xout0_slice/wire22560`` A at 0.288 ns, most of the
                  others the register tree's split and leaf buffer inputs
equiv, rtl        node 0's scan inputs (the ``tool:`` rows)
levels            the node reads SIGNOFF OPEN
others            pass, among them lvs, drc (3 of 3; 191,067 markers in
                  18 rules that stock blocks break too, not judged, on 367
                  of 1,833 windows), exceptions, constrained, routing,
                  power (221.53 mW), ir (1.12% VDD at ``u_node0``, 1.28%
                  VSS at ``clkbuf_2_2_1_clk_regs``) and the goals
================  ========================================================

Against run 021, whose sign-off timed the views without derate:

==========================  =================  =================
Figure                      Run 021            Run 022
==========================  =================  =================
Setup at SS                 -12.7 ps (5)       -27.0 ps (29)
Hold, func at SS            met                -11.3 ps (1)
Hold, func at FF            -8.4 ps (3)        -9.5 ps (2)
Hold, shift at FF           -8.3 ps (3)        -9.5 ps (3)
Port skew at SS             69.4 ps (14)       59.6 ps (1)
Port skew at FF             50.1 ps (6)        met
Clock pin slew at TT        71.1 ps            72.9 ps
Pins over 0.2 ns            1                  25
Static drop, VDD and VSS    1.12%, 0.90%       1.12%, 1.28%
SLVT share (own check)      9.35%              9.74%
Hold buffers (own check)    6.79%              7.89%
==========================  =================  =================

The setup misses are all input paths on the port budgets, which the
derated views leave less room at the node side of the chain and which the
hold buffers on ``err_in_valid`` (five in its path) lengthen. The new
tree put the port registers closer to their mean (one register over the
limit at SS, none at FF) but left the register tree's split and leaf
buffer inputs over 0.2 ns, which the repair after global route did not
reach. The hold misses are scan neighbour pairs into SI, which sign-off
times in func as in shift; at global route the flow read func hold at
+8.4 ps at worst on estimated wires.

The project's own checks on run 022's layout:

============================  ==========================================
Check                         Result
============================  ==========================================
``make cluster-area``         SLVT 9.74% (5,260 of 54,004 cells); hold
                              buffers 7.89% of cell area (8,201 buffers,
                              598.8 of 7,592.2 um2): pass
``make cluster-scan-shift``   8 of 8 chains pass, 3,385 to 3,390 flops
                              and 5 to 7 latches each
``make scan-proof``           pass on node run 018's and top run 022's
                              netlists
``make flat-timing``          FAIL: func slow setup -33.8 ps (78
                              endpoints: the top's input paths and node
                              3's chain inputs at -11.1 ps), hold -11.3 ps
                              at slow and -9.5 ps at fast (func and
                              shift, the scan pairs above); shift has 0
                              unconstrained endpoints (41,912 before the
                              library copies)
``make cluster-spine-cuts``   worst cut 669 nets at the notch corner, no
                              overflow
ECO forecast                  16 endpoints under 5 ps of hold slack in
                              sign-off (0.03% of 54,004), 77 in flat
                              timing (0.14%): pass
============================  ==========================================

Flat timing on run 021's netlists with the library copies (same script,
``--out build/reports/flat_timing_021icg``) read func as before (-20.6
ps, -0.9 ps) and shift at 0 unconstrained endpoints, slow met, fast hold
-0.4 ps on ``u_sequencer/done_count[4]``, the endpoint that sign-off
read at -8.3 ps.

Node ECO revision
=================

``make node-eco`` on four threads, beside the top's runs, from node run
018's base and sign-off's parasitics of it. The first attempt with fixed
clock wires was stopped in its first route pass, when the stage had 1,018
of the base's 1,027 clock wires to fix: the repair had resized or
Vt-swapped registers, whose clock nets had lost their wires (cause 2).

==========================================  ============================
Stage                                       Result
==========================================  ============================
ECO stage: changes                          604 (498 added, 91 resized,
                                            15 Vt-swapped, none moved or
                                            removed, no register added)
ECO stage: route of every signal net        56,340 nets, 10,163 to 0
                                            violations in 5 passes; 1,027
                                            clock wires fixed, none
                                            differs from the base
ECO stage: own extraction                   setup -17.2 ps, hold +0.8 ps
fix stage, aim 5 ps (stopped by its check)  12 changes, 23 nets routed;
                                            setup -2.8 ps at
                                            ``chain_out_data[27]``, which
                                            its repair had read at +24.1
                                            ps; hold +9.2 ps
fix stage, aim 20 ps (commit 94c34c8)       20 changes (6 added, 7
                                            resized, 7 Vt-swapped), 35
                                            nets routed, 159 to 0
                                            violations; setup +14.7 ps,
                                            hold +9.2 ps on its own
                                            extraction; clock wires equal
                                            to its input
==========================================  ============================

``make node-eco-frozen`` passes: outline, macros, 1,273 pins, supply
wires, 1,026 clock cells, 1,027 clock nets and their 1,027 wires equal
the base (run 021's revision differed in 178 clock wires). Sign-off
(``signoff run signoff/prec_node_eco.toml --record -j 8``, 24 min) reads
SIGNOFF OPEN with 27 groups passed, slack (setup +15.2 ps at SS, hold
+9.2 ps at FF with 10 ps of uncertainty), frozen, equiv, rtl, lvs, drc,
ir (0.70% VDD, 0.76% VSS), bench and mutants among them, and a changed
share of 1.17% (limit 5%). Open under pending rows are the frozen base
tree's port skew (62.4 ps at SS on 27 of 1,753) and clock pin slew (71.9
ps at TT on 6 pins), and 8 pins over 0.14 ns at SS: six clock pins of
the frozen tree (up to 0.175 ns) and two data pins, ``u_lanes/_4137_`` A2
at 0.147 ns and ``u_state_store/_5375_`` A at 0.146 ns.

The node ECO's views were written again (``make node-eco-views``, with
the derate correction) and the node's base and ECO hand-off sets were
built again with the library copies in their shift reports. The ECO
set's shift report now reads hold at FF at +9.2 ps, as sign-off does
(16.5 ps against sign-off's 9.7 ps on run 021's revision), and its func
setup at SS +15.2 ps, as sign-off does; the base set's shift hold at FF
reads +4.0 ps. The top's base set of run 022 (``make
build/handoff/prec_cluster_base/prec_cluster.gds``) reads func setup at
SS -27.0 ps, func and shift hold at FF -9.5 ps, as sign-off does.

Not run
=======

* The top's ECO: it needs a session a corner (cause 3), which the ECO
  scripts do not have yet.
* ``signoff run --release``.
* A top run that closes the input paths or the register tree's slews.
