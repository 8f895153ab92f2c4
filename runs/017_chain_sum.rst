=======================================
Run 017: Chain Sum as a Prefix Adder
=======================================

Runs 014 and 016 were bound after the tree and at global route by the
chain sum (``u_error_unit/sum_q``). Run 017 finds its cause on a placed
top, changes the RTL of the sum (commit e99c162) and rebuilds both levels
from committed files, the node first.

Node rebuild
============

The build cache was empty at the start of the run, and again at the
start of the next session on a new machine, so the node was rebuilt
twice with ``make node-final`` on six threads, at commits e99c162 and
b336f3a. Its RTL has not changed since run 012, and each rebuild
reproduced run 012: clock tree +29.1 ps setup and +22.9 ps hold, and at
sign-off +9.4 ps setup, +4.0 ps hold, 43,121 cells and 50.337 mW. The
second rebuild took 1 h 25 min, and its full sign-off run reads SIGNOFF
OPEN with 28 checks passed (drc 943 s, lvs 101 s) and clocks the only
open item, as in run 012. The top below is built on that second
rebuild.

Cause of the chain sum misses
=============================

An exploration top (``make CLUSTER_WORK=build/cluster_x``) was placed on
the rebuilt node's tree views and read -50.7 ps at SS after placement
repair. Its worst path, reported by the flow's own timer on the placed
database, was::

    -52.5   chain_in_data[80] (input) -> u_error_unit/sum_q[108]
            17 cells, 540 ps of logic, no long wire

The path is logic, not wire. The synthesis script maps for area, and
inside the error unit the mapper recovered area on the chain sum's adds
up to the slack of that unit's longer paths. Node 3's chain output
reached the add through a 21-bit ripple subtract (about 360 ps) of the
target symbol.

Each candidate was mapped alone with the project's synthesis steps
(``-noabc``, the Kogge-Stone carry map, the speed script, LVT and RVT
cells at SS, no wire load):

=========================================  ========
Chain sum form                              Delay
=========================================  ========
Carry-select blocks (committed before)      443 ps
Written-out Kogge-Stone add, alone          284 ps
Carry-save row and Kogge-Stone, one module  613 ps
Carry-save row, Kogge-Stone kept apart      364 ps from U, 355 ps from L
=========================================  ========

In one module the mapper folded the prefix tree back into the carry-save
row. The fix (commit e99c162) keeps the prefix add in a module of its
own: ``prec_error_sum`` forms a carry-save row of the upstream sum, the
local operand and the negated target, and ``prec_error_prefix`` adds the
two rows as a written-out 22-bit Kogge-Stone adder, 16 lanes wide. The
error unit makes the negated target (``~s`` sign-extended, with the carry
in) only when the unit subtracts; the pairing FIFO still holds L - s. The
result is bit-exact with the old sum, since U + L - s fits 22 bits. The
bench, the design checks and the four-state simulation pass on it.

Bench and mutants
=================

The stalls run gained a second phase (commit b336f3a): once the passes
run, node 3's rows are loaded a SRAM at a time, sixteen back to back, and
read back. It passes. It was aimed at mutant 98 of the new draw
(``prec_link_receiver.sv`` line 92, ``first_free[2]`` stuck at 1), which
it does not catch: a probe of the receiver's fill showed at most three
entries taken, and no word arriving without one leaving at that fill,
because node 3's channel store holds its ready low only for a cycle or
two and the words arrive slower than one a cycle. The mutant survives.

With the new RTL the cluster's lock, design, bench, mutants and coverage
items pass. The cluster survivors are 8 (the chain adder's partial_ready
under ``!rst_n``), 9 (the channel store's ready_next), 98 (above) and 106
(``~head`` in upstream_pop, an empty FIFO in a head). The node survivors
are 91, 93 and 95, as argued in earlier records.

Top: placement and tree
=======================

The top was rebuilt from synthesis at commit b336f3a on the views of the
rebuilt node's final database (``make cluster-final``, eight threads). Its
figures are the flow's own, at SS unless a corner is named:

==========================  ==============  ==============
Figure                      Run 016         Run 017
==========================  ==============  ==============
Placed, setup               -36.2 ps        +37.9 ps
Placed, TNS                 -265.2 ps       0
Free-running tree mean      683.3 ps        646.5 ps
Worst gate off the mean     62.3 ps         71.7 ps
Tree, setup                 -104.3 ps       -62.9 ps
Tree, TNS                   -9,593.5 ps     -1,262.3 ps
Tree, hold                  +6.0 ps         -81.3 ps
Hold buffers                5,239           687
Global route, setup         -110.1 ps       -168.4 ps
Global route, TNS           -10,542.6 ps    -6,036.2 ps
Global route, hold at FF    -64.5 ps        -87.3 ps
Global route overflow       0               0
==========================  ==============  ==============

Placement now closes with 37.9 ps to spare. A timing report of the same
placement, made in the session before from an identical build (the same
+37.9 ps), read +2.8 ps at worst, at ``u_channel_distributor/hold``, with
the chain sum not among the worst 30 endpoints: the prefix adds did what
the mapping experiments said.

The tree and global route did not hold that gain, for two reasons read
from the flow's reports.

Node 0's clock. The tap hook buffers each node clock pin and feeds the
buffer from the tree point whose arrival lands the node's insertion
delay on the core registers' mean. For node 0 the best point was 197.9
um away, and the hook wired it to the buffer with no repeater: the
estimate gave 432.2 ps at the pin against an aim of 372.2 ps, and at
global route the buffer's input slew was 418 ps and node 0's clock came
about 220 ps after node 1's. The worst setup path at global route is
then a half-cycle scan path from node 0's falling-edge scan output to
node 1's scan input::

    -168.35  setup  u_node0 (scan_out[4], falling edge) -> u_node1/scan_in[4]
             node 0 clock pin at 559.6 ps, node 1 at 340.2 ps

The scan flops' SI pins carry one setup and one hold check without a
condition in the kit's sequential library (SDFHx1, read for this run),
so a timer checks the scan inputs in the functional mode too, with
scan_en held at 0; this path counts in the functional mode, not only in
shift.

Hold repair stuck. Hold repair after the tree found 6,635 endpoints at
-140.6 ps (TNS -114,301.9 ps) and brought the TNS to -2,546.7 ps with 687
buffers, and then stayed at -80.9 ps on
``u_symbol_buffer/u_port_slice/rst_n`` SI (RSZ-0064) for its last
iterations without changing the TNS. The path at FF at global route::

    -87.35  hold  u_symbol_buffer/u_port_slice/skid_data_q[118] (QN)
                  -> u_symbol_buffer/u_port_slice/rst_n (SI)
            launch on the slice's gated branch at 375.6 ps, capture on
            the register tree's leaf 8 at 531.9 ps

Leaf 8 of the register tree is fed through two wire buffers that the
tree's clock-net repair put on a long branch, with 187.9 ps of slew at
the leaf buffer's input at FF; the scan chain then joins a flop of that
late leaf to one of an early gated branch. Run 016 had 5,239 hold
buffers and +6.0 ps; the difference is that run 017's repair gave up on
this endpoint.

Exploration: node clock repeaters
=================================

The tap hook was changed (commit 7cc2b88) and tried from run 017's
placement in an exploration folder (``make CLUSTER_WORK=build/cluster_x
cluster-grt``), the clock tree and global route alone:

1. A far point is reached through repeaters, one every 50 um along an L
   from the tap to the buffer, moved out of any macro. Node 0 then took
   the tree's first buffer (``clknet_0_clk``, 219.2 um away, four
   repeaters) and came 53.7 ps early, 318.5 ps against 372.2 ps, with
   24.3 ps of slew; after repair the tree read -72.7 ps, on node 0's scan
   inputs.
2. Ranking the next point by the measured cost of a micron (0.62 ps, so
   not below the bare wire's 0.4 ps) did not change the choice.
3. A pin still more than 8 ps early gets delay buffers ahead of its
   buffer while each brings it nearer: node 0 came to 368.9 ps with three
   delay buffers and 24.0 ps of slew.

With the third form, against run 017 at the same stage:

==============================  ==============  ==============
Figure, flow's own, at SS       Run 017         Exploration
==============================  ==============  ==============
Node 0 clock pin (aim 372.2)    432.2 ps        368.9 ps
Tree, setup before hold repair  -63.0 ps        -37.3 ps
Tree, setup after repair        -62.9 ps        -63.2 ps
Tree, TNS after repair          -1,262.3 ps     -1,400.7 ps
Tree, hold                      -81.3 ps        -93.8 ps
Hold buffers                    687             1,365
Global route, setup             -168.4 ps       -80.0 ps
Global route, TNS               -6,036.2 ps     -5,932.2 ps
Global route, hold at FF        -87.3 ps        -98.7 ps
Hold misses at global route     297             108
Global route overflow           0               0
==============================  ==============  ==============

The node 0 scan path is gone, and the worst setup path at global route
is now ``sym_data[133]`` to ``u_symbol_buffer/u_port_slice/out_data``,
through seven hold buffers (about 290 ps at SS) that hold repair put on
the input after setup repair had reached -37.3 ps: the slice's capture
registers sit late on their branch, so the input's zero minimum delay
needs that much. Hold repair again stopped (RSZ-0064), now at -94.3 ps
on ``u_xout0_slice/in_ready`` SI, and at global route the worst hold is
the same slice path as in run 017 (launch at 370.2 ps, capture at 537.9
ps at FF). Both remaining classes come from the tree's balance, not from
the taps: the top's port registers and scan neighbours sit on branches
up to about 170 ps apart at FF. The exploration was not routed, because
the routes of run 017 and of the node's ECO held the memory.

Top: route and sign-off
=======================

Detailed route of run 017 ended with no violations after seven passes
(18,446, 2,328, 1,688, 74, 14, 14, 0) in 1 h 19 min on eight threads,
with 732,144 um of wire. It did not stall on the M5 misses at the node
pin edges that stopped runs 014 and 016, which the grid halo of run 016
was made for; where the last violations lay was not read. The flow's final
report read -99.75 ps setup (TNS -4,166.1 ps).

.. image:: prec_cluster_routed.png

The full sign-off run (``signoff run signoff/prec_cluster.toml -j 6
--record``) reads SIGNOFF FAIL. Lock, size, placement, structure,
crossings, design, grid, parasitics, corners, coverage, bench, LVS,
power, exceptions, constrained, sdc, macros, routing, gate simulation and
mutants pass (21 passed). The DRC deck, run on 367 of the die's 1,833
windows, found no marker in the judged rules: the power-grid misses of
run 011 (M6.W.2, V7.M7.EN.1) are gone. What fails or is open::

    slack       setup/func/SS  -99.7 ps, u_node0/scan_out[2] -> u_node1/scan_in[2];
                               158 of 19,284 endpoints
                hold/func/FF   -100.9 ps, u_symbol_buffer/u_port_slice
                               skid_data_q[118] QN -> rst_n SI; 247 endpoints
                               (SS -84.8 ps, 45; TT -93.9 ps, 74)
                hold/shift/FF  -100.9 ps, same path; 301 endpoints
                pending/output_setup: nothing fails under the row (chl_ready's
                               output setup, open since run 011, now meets)
    electrical  slew/func/SS   45 pins over 0.2 ns, worst 0.705 ns on node 3's
                               credit link, 0.315 ns at node 0's clock buffer
    clocks      port_skew/SS   112 ps (47 ps allowed), the symbol port slice's
                               skid registers; 23 of 3,313
    ir          drop           VSS 11.73%, VDD 13.43% (2% allowed), at
                               (82.9, 11.3) in the strip below the node row
    equiv, rtl  macros         node 0's scan inputs fed by the stitch (the
                               tool: row of signoff/pending)

The verdict is FAIL rather than OPEN only because two rows of
``signoff/pending`` no longer had anything failing under them, the
output setup of chl_ready and the top grid's DRC rules (both open since
run 011); both rows are removed with this record. With the updated list, the slack
group run alone (``--only slack``) reads open, not failed. The levels item is
open while the node reads SIGNOFF OPEN. Sign-off's figures: 34,171 top
cells at synthesis, 7,596.7 um2 of standard cells, 732,144 um of wire,
220.81 mW, 40,893 timed endpoints.

Causes, as read from the reports:

* Setup: node 0's clock (above). Its five worst paths are node 0's scan
  outputs into node 1's scan inputs, half-cycle paths from node 0's
  falling-edge lockup latches. The tap change of commit 7cc2b88 removes
  the late clock; it has not been routed.
* Hold: scan neighbours and port registers on branches about 160 ps
  apart at FF; hold repair after the tree stopped on the worst of them.
* Transition: node 3's credit link crosses the die as a buffer chain
  whose routed wire outgrew the placement estimate, and the top has no
  repair after global route (``SKIP_INCREMENTAL_REPAIR``).
* IR drop: the drop moved from beside the symbol SRAMs (run 011, old
  grid) to the strip below the node row, at y = 11 um; the nodes stand
  at y = 12 um. The final DEF shows the strip's M5 pairs from y = 1.3 to
  10.6 um (the halo stops them 1.4 um short of the nodes) and M8 straps
  across it at y = 6.3 and 9.5 um. Why that strip drops so much has not
  been read yet: the via stacks there and the M8 straps' feed from the
  bumps are the next things to look at.

The project's own checks on run 017's layout:

==========================  ==========================================
Check                       Result
==========================  ==========================================
``make cluster-area``       SLVT 4.83% (2,665 of 55,193 cells), hold
                            buffers 9.83% of cell area; pass
``make node-area``          SLVT 1.71%, hold buffers 9.95%; pass
Top scan shift              8 of 8 chains pass (the script run on the
                            final netlists)
``make flat-timing``        FAIL: func slow setup -154.1 ps (481
                            endpoints; node 0's lockup latches to
                            node 1's first scan flops, then sym_data and
                            sym_valid into the symbol port slice at -73.0
                            ps), hold -84.7 ps slow and -100.8 ps fast;
                            shift hold -21.9 ps slow, -56.0 ps fast
==========================  ==========================================

Against run 011 (the last top sign-off): setup -165.2 to -99.7 ps, hold
at FF -152.5 to -100.9 ps (981 to 247 endpoints), port skew 228 to 112
ps, flat setup -175.7 to -154.1 ps and flat fast hold -142.4 to -100.8
ps. The IR drop is worse, and the transition misses are about as many
(33 to 45 pins).

Not run on run 017: the spine-cut check (its target depends on the
global route database, which make would now rebuild from the changed
tap hook), the ECO forecast and the top's ECO revision.

Node ECO revision
=================

The node's ECO stage (``make node-eco``, four threads) was run again on
the rebuilt node with sign-off's parasitics of it. Its repair is that of
run 015, as the base is the same: 421 buffers for transition and 4 for
hold, 91 cells resized, no register added, 893 nets to reroute; in its
own extraction at the revision's constraints setup went from +9.4 ps to
+9.5 ps and hold from -1.0 ps to +6.2 ps. Its detailed route stopped on
DRT-1231 twice, first on ``u_error_buffer/entry[172]`` SE and
``u_channel_store/row[90]`` SI, then on ``u_error_buffer/entry[596]``
SE, pins that the change did not touch. The stage cleared those pins'
nets each time and began its third and last attempt, which read 5,203,
2,075 and 2,019 violations after its first three passes, the last about
forty minutes before the session's runs had to end. The
revision therefore has no database, no GDS and no sign-off run.
