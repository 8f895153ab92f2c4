================================================
Run 026: Closure Changes and Node Output Budget
================================================

Run 026 made three closure changes in the top's RTL, set the node's
output delay to the specification's split, gave the top's ECO sign-off
the base's latch list and made the area check measure both revisions with
every hold buffer counted. The node was rebuilt on the new budget and
signed off again. The build cache was empty at the start, on a machine
with 15 cores of an Intel Xeon at 2.00 GHz.

RTL closure changes
===================

Each change has a test that fails on the RTL before it and passes after
it. The tests were run with the sign-off's bench (``signoff run ...
--only lock,design,bench``, own ``--out``) and, for the reset, with the
project's own simulation.

=========================  ==========================  =====================================
Change                     Test                        Before, after
=========================  ==========================  =====================================
symbol buffer of a chip    bench ``review``: 128 and   before: "a head with 128 symbols
that is not the tail       127 symbols kept, then a    kept took 0 of 200 offered back to
(commit 29bd7ca)           head run and a tail run     back"; after: 200 of 200, and the
                                                       tail's first targets are the kept
                                                       symbols
DONE at an abort           bench ``abort_sweep``: 80   before: "DONE reads 45 ... expected
(commit 4155898)           aborts over 40 cycles in    46 to 46", 6 faults; after: passes,
                           both ``clk_axi`` phases     2 aborts cleared a subcarrier from
                                                       xout3 alone and DONE counted it
one synchronizer for       ``make axi-release``: ten   before: 5 of 10 fail ("AXI block
``rst_axi_n``              release orders and stage    out of reset on a clk_axi cycle of
(commit f16739d)           resolutions in Icarus       943 ps"); after: 10 of 10 pass
=========================  ==========================  =====================================

The symbol buffer compares its occupancy with 128 only in the tail, so a
head or middle chip takes and discards a symbol in every offered cycle
whatever the SRAMs keep. Each word in the port register carries the role
of the ready that took it, and a start that makes the chip the tail
discards the words taken under the previous role, so no more than 128 are
kept. The sequencer's done masks and release pointer run on through the
abort and clear in its last cycle, and DONE counts every release, so the
done pulses still on their way when the abort starts are counted.

``u_axi_reset_sync`` on ``clk_axi`` now takes the core clock's copy of
``rst_axi_n`` instead of the pin, and the divider's clear waits for both
copies, so the AXI block leaves reset two ``clk_axi`` rises after the
divider has started, and enters it before the gate opens. The hop from the
core copy into the ``clk_axi`` stages is a synchronous ``clk_core`` to
``clk_axi`` path. An OpenSTA session on a small hand-written netlist of
the synchronizers and the divider with the func clock and reset
constraints (not committed) timed it at one core period, and no false
path or clock group of the sign-off constraints covers it. The flow's own
repair constraints false-path hold between the two clocks, so hold on the
hop is left to the sign-off, as for the other crossings. The interface notes, section 6, give
the new window: the AXI outputs are low from the third ``clk_axi`` rise
after assertion and may rise from the fourth after release, the fifth
while ``rst_n`` is asserted. The bench's AXI reset window moved two core
cycles later to match.

The sign-off's source checks on the merged RTL, as in CI (trial on commit
53c116a, 39 min beside the node's route, CI exit 0):

=========================  ====================  ====================
Draw                       Run 025               Run 026
=========================  ====================  ====================
cluster, all modules       29 of 30              29 of 30
cluster, control           18 of 20              18 of 20
node, all modules          30 of 30              30 of 30
node, control              18 of 20              18 of 20
=========================  ====================  ====================

Mutant 23 (``axi_reset_core_n`` stuck at 1 in the divider's new reset
OR) survived the first draw on the merged RTL. The bench now checks that
``clk_axi_phase`` reads high from the eighth cycle of a reset of both
domains, and ``reset_sweep`` fails on that mutant ("clk_axi_phase low at
cycle 11378 while both domains are in reset", a copy of the tree with the
mutant applied by hand). The survivors are 8, 98 and 107 in the cluster
(107 is run 025's 106, renumbered) and 91 and 93 in the node, with the
arguments of run record 025. Coverage is 100% of lines at both levels and
99.5% (cluster) and 99.1% (node) of branches. The bench's twelve runs take
about 20 s together.

Node output budget
==================

The node's output delay was 663 ps (943 - 30 - 250), which left a node
output 280 ps, so a path between nodes had 280 + 30 + 663 = 973 ps. It is
943 - 250 = 693 ps now, in both modes and both node sign-off
configurations (commit 4c9e9dc). The node was rebuilt from synthesis on
eight threads (``NODE_CORES``), 170 min:

===============================  ==================  ==================
Figure                           Run 025 (663 ps)    Run 026 (693 ps)
===============================  ==================  ==================
tree stage, setup after repair   +29.1 ps            +20.6 ps
tree stage, hold after repair    +22.9 ps            +24.5 ps
global route, setup              not quoted          +23.8 ps
detailed route, violations       9,993 ... 0         10,145, 1,040, 784,
                                                     21, 6, 6, 0
sign-off setup at SS             +9.42 ps            +22.2 ps
sign-off hold at FF              +3.99 ps            +11.7 ps
port-register skew at SS         62.3 ps on 27       67.2 ps on 25
clock pin slew at TT             73.2 ps on 8        67.9 ps on 5
SLVT share                       1.71%               2.54%
hold-buffer area                 9.95%               9.32%
===============================  ==================  ==================

``signoff run signoff/prec_node.toml --record -j 6`` (28 min)::

    fail port_skew/func/SS/clk_core: 0.067182 ns (at most 0.04715),
         u_control/data_index[2]$_SDFF_PN0_/CLK at 0.3519, mean 0.2847;
         25 of 1753 port registers over
    fail slew/func/TT: 67.91 ps (at most 60),
         u_lanes/g_lane[1].u_lane/value[3]$_DFFE_PP_/CLK; 5 of 4741 pins over
    SIGNOFF OPEN prec_node (not signed off): 27 passed; open: clocks

The two clock rows of ``signoff/pending`` carry the new figures. The
budget is met in the node; the chain hop across the levels needs the
top's flat timing, which was not run on the current design.

.. image:: prec_node_routed.png

The picture is run 026's routed node from ``6_final.odb``.

ECO sign-off and area check
===========================

The top's ECO configuration allowed ``scan_lockup_*`` latches only. It
now has the base's list, ``scan_cross_lockup_*`` among them, with the
base's reason; the ECO adds no register. The area check's default
hold-buffer names now cover every repair (``holdN``, ``shift_hold_N_K``,
``eco_hold_*`` and ``eco_fix_hold_*``), and ``make signoff`` runs
``node-eco-area`` and ``cluster-eco-area`` on the revisions. ``make
area-cases`` builds two small databases in CI: six buffers of six
repairs' names are counted (two with the top's old pattern), a 76% share
fails the default limit, and an inverter named ``eco_hold_9`` is
refused. Neither revision's area has been measured yet.

Node ECO revision
=================

``make node-eco`` on eight threads, from the new base and its sign-off
parasitics. The ECO stage's repair, before its route::

    [INFO RSZ-0034] Found 348 slew violations.
    [INFO RSZ-0039] Resized 81 instances.
    [INFO RSZ-0038] Inserted 436 buffers in 289 nets.
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    port drivers resized to their recorded drive: 0
    worst slack max 20.6
    worst slack min 14.0
    changes: added 444 resized 81 vt_swapped 0 moved 0 removed 0 registers_added 0

Setup is +20.6 ps and hold +14.0 ps with the revision's 10 ps of hold
uncertainty, so the tighter output budget costs the revision no repair of
its own. The route of every signal net took about 40 min for its first
iteration (10,578 violations) beside the top's tree, and the fix stage
routes every signal net again, so the revision could not reach sign-off
within the run. The stage was ended after its first iteration to give the
top's tree the cores. The revision's database, views, frozen check, area
and sign-off were not made, and its ``signoff/pending`` rows still carry
run 022's figures.

Top
===

The top was built from synthesis on the new RTL and the new node's views
(``make cluster-place``, eight threads, 44 min, beside the node's
sign-off), then taken through its tree to global route (``make
cluster-grt``, eight threads):

===============================  ==================  ==================
Figure                           Run 025 (old RTL)   Run 026
===============================  ==================  ==================
placement, setup after repair    +42.2 ps            +49.9 ps
tree stage, setup after repair   -35.0 ps (run 024)  -56.9 ps,
                                                     TNS -1,507 ps
tree stage, hold after repair    +14.4 ps (run 024)  +13.9 ps
global route overflow            0 (run 024)         0
===============================  ==================  ==================

The tree stage inserted 6,838 hold buffers. Its setup repair ended on
``u_axi_reset_sync/stage1_q`` SI at -52.9 ps with its 20 ps margin, the
first stage of the AXI block's reset stages, which now takes the core
copy of the reset and sits in a scan chain. An OpenSTA session on
``4_cts.odb`` with ``4_cts.sdc``, the slow views and placement parasitics
reads that SI from the lockup latch ``scan_cross_lockup_0`` at +51.6 ps
and the core copy's release into its D at +522.0 ps. The repair's
-52.9 ps was not reconciled with this reading in the run. Global route has no overflow. The flow's report before
any repair reads -87.3 ps (TNS -3,801.7 ps), and the hook's first reading
after ``repair_design`` -86.8 ps setup and -15.3 ps hold, with the same SI
endpoint worst::

    worst slack max -86.8
    tns max -3894.0
    worst slack min -15.3
    repair_timing -setup_margin 20 -hold_margin 15 -repair_tns 100 -setup -verbose
          30* | ... |  -86.813 |   -40283.1 |    -3365.9 |    649 | u_axi_reset_sync/stage1_q$_DFF_P_/SI

The hook's setup and hold repairs were still running when the run had to
end, so the top has no routed database in run 026.

.. image:: prec_cluster_placed_026.png

The picture is run 026's placed top from ``3_place.odb``: the four nodes
(blue), the symbol SRAMs (orange) and the top cells in the strip, spine
and channels.

Not run
=======

* The top beyond the global route hook's first reading: its repairs, the
  route, the final database, its sign-off, flat timing across the levels
  (the chain hop on the 693 ps budget), scan shift and the top's
  gate-level runs.
* Why the flow's repair reads the path into ``u_axi_reset_sync/stage1_q``
  SI at -52.9 ps (tree) and -86.8 ps (global route) while a plain
  OpenSTA session on the tree's database reads +51.6 ps.
* Both ECO revisions: the node's ECO stage was ended in its route, and the
  top's needs a routed top. The ECO latch list (item 4) and the revisions'
  area (item 6) have therefore not been run on a revision.
* ``signoff run --release`` on any level.
