==========================================================
Run 019: Scan Chains by Clock Net and Repair after Routing
==========================================================

Run 018 left the top with hold misses from scan neighbours on the two
clocks, 10.08% of its cell area in hold buffers, node 0's clock 46 ps
late and 80 pins over the transition limit. Run 019 reads the causes on
run 018's databases, changes the top's tree hook and adds a hook after
global routing (commits 849c45b, bc565ca and 4a09619), and rebuilds the
top from its run 018 placement. The node was not rebuilt: its layout and
sign-off are those of run 018 (commit 3ec9efb).

Causes read on run 018
======================

Each was read with a script on a copy of the database in question
(OpenROAD, the flow's own libraries and constraints).

1. Hold: every sign-off hold miss over 20 ps was a scan neighbour pair
   across the clocks, twelve ``u_axi_regs`` flops (clk_axi) into
   ``u_sequencer/done_count`` SI (clk_core) and one reset synchronizer
   pair. The clock means agreed (clk_core 0.587 ns, clk_axi 0.578 ns at
   SS); the pair failed because the capture leaf was 48 ps after the
   launch flop and the derates of 5% on each side add the rest, and the
   flow's repair constraints leave hold between the two clocks out
   (``flow_func.sdc``). With both corners loaded, the timer gives clk_axi
   the fast corner's latency up to its divider in the slow scene too:
   on run 018's tree the pair read -274.2 ps slow and -74.0 ps fast in
   the flow, against -77.8 ps at SS in sign-off.
2. Hold buffers: the stitch orders each chain by place before there is a
   tree, so neighbours in a chain hang on different leaves. Of run 018's
   10,216 hold buffers after the tree, 5,519 sat on the scan inputs of
   3,796 of the 8,165 top flops.
3. Node 0's clock: the tree points whose arrival, through repeaters,
   lands node 0 on its aim stand 233 to 262 um from its buffer, beyond
   the 220 um of ``PARTITION_REACH``.
4. Transition: the four worst pins (up to 602 ps) were bits of node 3's
   link from its sender at the south edge to its receiver above node 3.
   Placement repair put a buffer at node 3's south edge and one at its
   north edge, 157 um apart, since repair buffers along a net's Steiner
   tree, which ran straight over the node, and can place nothing inside
   it. Node 3's sender clock gate stood at the die's corner, 111 um from
   the one buffer that its ICGx1 drives: ``reset_place.tcl`` fixes the
   sender's handshake flops beside the channel pins, and the gate, a
   sequential cell without 'data' in its name, went with them. Output
   buffers had drifted from their pins in global placement (the buffer of
   ``chain_out_data[261]`` 104 um, the drivers of ``scan_out`` up to 167
   um), and ``repair_design`` leaves a net that ends at a port as it is.
   Nothing was repaired after global routing.

Changes
=======

* ``scan_reorder.tcl`` (sourced by the tree hook before repair) groups
  each top chain's flops by the net on their clock pins, orders the
  groups by the mean of their places in the stitched order, runs each
  group from the end nearer the element before it, and puts a DLLx1 on
  the launching flop's clock net where a chain passes between clk_axi
  and clk_core. Chains keep their flops and ends. On run 018's tree it
  turned 6,457 clock-net runs into 1,088 and left 119 scan inputs with
  hold misses at fast before repair; the chains' wire grew from 40.7 to
  50.1 mm (Manhattan, element to element).
* ``macro_detours.tcl`` gives a two-pin net between standard cells,
  longer than 60 um and with both L shapes more than 40 um inside
  macros, BUFx6f repeaters every 60 um along the L or Z that keeps out
  of them (the path rule of commit 9a8b2da).
* The tree hook moves a clock gate more than 30 um from its loads'
  middle beside them first, releasing it from FIRM (``CLOCK_GATE_NEAR``).
* ``PARTITION_REACH`` 220 -> 300 um, ``PARTITION_TRIES`` 12 -> 16.
* ``grt_repair.tcl`` (the post-global-route hook): output buffers more
  than 20 um from their pin whose port reads above 140 ps move beside
  the pin; ``repair_design`` in two rounds, each followed by detailed
  placement and an incremental reroute; hold repair at its 15 ps margin.
  On run 018's global route it took 4 min 6 s and left three clock nets
  over the limit, which the tree changes address.
* ``signoff/prec_cluster.toml`` lists the new latches
  (``scan_cross_lockup_*``) under ``[[allow]] what = "latch"``; this was
  found by sign-off's structure group (below).

Tree and global route
=====================

``make cluster-cts`` and then ``make cluster-grt`` and ``make
cluster-final`` on eight threads. The first tree run stopped after two
minutes on ODB-0359 (the FIRM gate, fixed in bc565ca). From the flow's
logs, at SS unless a corner is named:

================================  ==================  ==================
Figure                            Run 018             Run 019
================================  ==================  ==================
Node 0 clock pin (aim)            414.6 (368.1) ps    366.0 (368.5) ps
Nodes 1, 2, 3 clock pins          370.3, 373.0, 367.0 372.8, 367.2, 367.0
Scan chains, clock-net runs       6,457               1,088
Lockup latches at clock changes   none                4
Two-pin nets led round macros     none                24 (59 repeaters)
Tree, setup after repair          -59.8 ps            -78.3 ps
Tree, TNS                         -684.9 ps           -1,259.4 ps
Tree, hold after repair           +13.1 ps            -47.2 ps (RSZ-0064)
Global route, setup               -126.5 ps           -90.7 ps
Global route, TNS                 -6,130.2 ps         -5,994.7 ps
Global route, hold                -62.6 ps (FF)       +14.3 ps
Pins over 200 ps, global route    25                  0
Global route overflow             0                   0
Hold buffers (own check, grt)     10,612, 10.08%      6,738, 6.55%
================================  ==================  ==================

Node 0 was fed from ``delaynet_145_clk_core`` on the register
tree's root chain, 253.5 um away through five repeaters; its aim is now
within 3 ps, and the other three nodes' within 5 ps. At global route the four
node pins read 386.2 to 395.5 ps, within 9.3 ps of one another.

Hold repair after the tree started at -96.4 ps on 3,466 endpoints (run
018: -88.2 ps on 6,488) and stopped with RSZ-0064 at -47.2 ps on 37 scan
inputs at fast; the worst of them (``u_error_unit/local_write_q[1]`` SI)
had +736 ps of setup slack, and why repair stopped was not read. The
hook after global routing repaired hold on 388 endpoints with 55 buffers
and ended at its margin; its first ``repair_design`` round took 595 s
(240 nets, 385 buffers), more than the 38 s of the trial on run 018's
route, and the whole hook 906 s. Its 59 moved output buffers include the
drivers of ``scan_out[0]``, ``[4]`` and ``[6]`` (153 to 167 um).

A probe of the clock means through the tree hook, on a copy of the run's
placement (``build/cluster_z``, the hook with prints added), read the
clk_core registers' mean at 630.1 to 639.5 ps from the gate moves to the
end of repair, and the gated branches of ``clock_gate_copy_68`` and
``_78`` at 622 to 627 ps; the hook's own free-running mean reads 689.7
ps at the end, an artifact of its walk after the leaf and partition
steps, which no step after the gate moves uses.

Route and sign-off
==================

Detailed route ended with no violations after seven passes (17,896,
2,463, 1,576, 78, 14, 14, 0) in 1 h 23 min on eight threads, with
744,309 um of wire. The flow's final report read -104.73 ps setup (TNS
-3,501.1 ps).

.. image:: prec_cluster_routed.png

Sign-off was split again: ``signoff run signoff/prec_cluster.toml -j 6
--only`` with every group but drc and record (21 min), and ``--only
drc`` in a folder of its own (``-j 4``). The first reads SIGNOFF FAIL
with 21 groups passed, failed structure, and open equiv, rtl, slack,
clocks, electrical and levels:

================  ========================================================
Group             Result
================  ========================================================
structure         the four new latches were not under ``[[allow]]``; with
                  the configuration changed, ``--only structure`` passes
                  (7 of 7)
slack             setup -95.2 ps at SS, ``sym_data[142]`` to
                  ``u_symbol_buffer/u_port_slice/out_data[142]`` D, 112 of
                  19,288 endpoints (79 of them from ``sym_data``; node 0
                  into node 1 -15.5 ps, node 1 into node 2 -20.4 ps);
                  func hold met at SS, TT and FF; shift hold -66.3 ps SS,
                  -51.2 ps TT, -46.5 ps FF (40 to 49 endpoints):
                  ``rst_axi_n`` into the reset synchronizers and the AXI
                  inputs into ``u_axi_regs`` D pins
clocks            port skew 70.5 ps at SS on 19 of 3,315 port registers
                  (``scan_out_register_6`` at 0.654 ns against a mean of
                  0.584 ns), 54.8 ps at TT on one; clock pin slew 72.8 ps
                  at TT on ``u_sequencer/cmd_op[1]``
electrical        5 pins over 0.2 ns at SS, worst 0.218 ns at
                  ``u_node3_receiver/catch_data_q[124]`` D
equiv, rtl        node 0's scan inputs (the ``tool:`` rows)
levels            the node reads SIGNOFF OPEN
goals             pass: iteration 32 cycles, round trip 13
others            pass, among them bench, coverage, mutants, gatesim, lvs,
                  routing, power (221.66 mW), ir, grid and macros
================  ========================================================

Against run 018:

==========================  =================  =================
Figure                      Run 018            Run 019
==========================  =================  =================
Setup at SS                 -100.4 ps (100)    -95.2 ps (112)
Hold at FF, func            -67.2 ps (48)      met
Hold at SS, func            -77.8 ps           met
Hold at FF, shift           -67.2 ps (89)      -46.5 ps (49)
Hold at SS, shift           not recorded       -66.3 ps (40)
Port skew at SS             59.3 ps (1)        70.5 ps (19)
Clock pin slew at TT        63.4 ps            72.8 ps
Pins over 0.2 ns            80                 5
Static drop                 pass               pass
Hold buffers (own check)    10.08%             6.55%
==========================  =================  =================

Endpoint counts are in parentheses.

The worst setup path is an input: ``sym_data[142]`` passes six hold
buffers, the input buffer, an OA21 and one more hold buffer (380 ps at
SS, of which about 290 ps are hold buffers). Sign-off's reference
register stands at the clock mean and the capture register 6 ps before
it; with the derates the capture clock reads 94.7 ps before the
reference's, which leaves the path 284 ps. At FF the same input's hold
slack is +81 ps into ``skid_data_q[142]`` D, its other end. The hold
buffers were put in by the repair after the tree; the repair constraints read the input budgets from one reference
register for both corners (``at_mean_arrival`` at the slow arrivals,
``u_node3_receiver/out_data[30]`` at the tree), where sign-off takes the
mean of each corner. That this over-repair is the cause was read from
these figures only; no run has tested it.

The shift hold misses are pins that func does not time for hold (the
resets, false-pathed for hold in func) or times against clk_axi (the AXI
inputs, against clk_axi's mean); the flow repairs the func mode only.

Run 018's own DRC deck run, stopped in that session, was run again to
its end at the start of this one (``--only drc``, ``-j 6``, 45 min):
PASS, with 189,189 markers in 18 rules that stock blocks break too, not
judged, on 367 of the die's 1,833 windows. The deck's own run on run 019's
layout (``--only drc``, ``-j 4``, beside the other checks, 60 min) reads
PASS, 3 of 3 items, with 189,665 markers in the same 18 rules not judged,
on the same 367 windows.

With the pending rows restated at these figures and the latches listed,
the full run (``signoff run signoff/prec_cluster.toml --record -j 8``,
44 min, beside the node's ECO) reads SIGNOFF OPEN with 23 groups passed,
drc among them; open are equiv, rtl, slack, clocks, electrical and
levels, every miss under a row of ``signoff/pending``. It wrote the top's
figures to ``runs/signoff.csv``. Sign-off's figures: 34,171 top cells at synthesis, 52,588 placed,
7,495.7 um2 of standard cells, 744,310 um of wire, 221.66 mW, 40,901
timed endpoints.

The project's own checks on run 019's layout:

==========================  ==========================================
Check                       Result
==========================  ==========================================
``make cluster-area``       SLVT 6.77% (3,559 of 52,588 cells); hold
                            buffers 6.55% of cell area (6,738 buffers,
                            491.2 of 7,495.7 um2): pass
Top scan shift              8 of 8 chains pass (8,165 top and 4,733 node
                            scan flops on chains; the lockup latches
                            traced)
``make flat-timing``        FAIL: func slow setup -106.8 ps (232
                            endpoints), func hold met (+23.2 ps slow,
                            +4.0 ps fast); shift hold -35.2 ps slow and
                            -25.7 ps fast (2 endpoints)
``make cluster-spine-cuts`` worst cut 668 nets at the notch corner, no
                            overflow
==========================  ==========================================

Causes left open, as read:

* Setup: the hold buffers on the symbol inputs (above).
* Shift hold: the flow repairs hold in func only.
* Port skew: registers up to 70 ps after the mean at SS (the port slices
  of the precoded outputs, the channel distributor, node 3's receiver
  and bank 3); which leaves carry them was not read.
* Clock pin slew: ``u_sequencer/cmd_op[1]`` hangs on a branch net of the
  register tree (``clknet_2_2_1_clk_regs``, two loads, from a buffer 60
  um away), which the leaf split of ``clock_repair.tcl`` leaves alone
  because the net also feeds a buffer.
* Transition: five pins at up to 0.218 ns on routed parasitics.

Node ECO revision
=================

The node's ECO stage now routes every signal net again, clock nets
keeping their wires (``ECO_REROUTE = signal``, commit 50c8535). A probe of
the stage up to routing, on the node of run 018, showed the repair of
runs 015 to 018 (425 buffers added, 91 cells resized, 893 nets), the two
pins of the DRT-1231 stops on cells that the change did not touch, with
no new neighbour within 0.3 um in their row or the rows they abut, and
their nets among those routed again.
The full route ran on four threads beside the top's route and sign-off,
40,892 nets (sign-off's count), in seven passes (11,090, 1,156, 863, 20,
3, 3, 0 violations); the stage took 2 h 16 min and wrote the revision's
database and GDS (``make node-eco``). Its own extraction after routing
read setup -7.8 ps and hold -0.2 ps (before routing +9.5 and +6.2 ps).

The revision's sign-off (``signoff run signoff/prec_node_eco.toml -j 4
--record``, 19 min) reads SIGNOFF FAIL with 25 groups passed, among them
drc, lvs, equiv, bench, coverage, mutants, ir and the goals (0.996% of
instances changed against 5%, no cell removed); failed:

================  ========================================================
Group             Result
================  ========================================================
slack             output setup -6.7 ps at SS on 2 of 465 endpoints
                  (``u_chain_adder/chain_out_data[27]``); hold -0.19 ps at
                  FF on 1 endpoint (``u_channel_store/load_data[8]`` into
                  an SRAM write data pin), in func and shift
electrical        14 pins over the ECO's 0.14 ns at SS (6 at TT and FF):
                  six clock pins of the frozen tree, worst
                  ``clock_split_buffer_2`` A 0.1725 ns, and eight data
                  pins in ``u_channel_store`` and ``u_lanes`` up to
                  0.153 ns
clocks            the base node's open items: port skew 61.9 ps at SS on
                  27 of 1,753 port registers, clock pin slew 73.7 ps at
                  TT, both at ``u_control``
frozen            the ``except`` names of fill cells (``FILLER_*``,
                  ``ECO_FILL_*``) match no change
================  ========================================================

The run wrote the revision's figures to ``runs/signoff.csv``. The
revision's configuration has no pending rows, so the base's open clock
items fail there. Whether the ECO's transition limit should apply
to the clock pins of a frozen tree was not settled; the rows were not
added.
