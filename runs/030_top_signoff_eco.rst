=====================================================
Run 030: Top Sign-off on the Issue 29 Layout and ECOs
=====================================================

Run 030 began with run 029's build cache on the same machine (15 cores of
an AMD EPYC, 47 GB), so no level was rebuilt. It ran the sign-off of the top that
run 029 routed on the issue 29 RTL, made the node's ECO revision again on
this machine and ran its sign-off, ran the top's flat timing, area check and
scan shift on that layout, and made the top's ECO revision, which its
fix stage refused on setup. No
RTL, constraint or base flow script changed; the ECO stage of the top
gained a port buffer (below), and the project gained one check of its
own (``make register-merge``).

CI trials
=========

Clones ran ``.ci/run`` with ``CI=true`` and an empty HOME: 7d3c978 on
three cores beside the top's ECO, exit 0 in 24 min 5 s; ee81b1f on eight
cores beside the top's second sign-off run, exit 0 in 18 min 33 s. The
commits after ee81b1f change the run records and the README only.

Top sign-off
============

``signoff run signoff/prec_cluster.toml --only
slack,clocks,electrical,sdc,constrained,exceptions --out
build/signoff_split/prec_cluster -j 7`` (13 min) was read first, and the
top's rows of ``signoff/pending`` were written from it. ``signoff run
signoff/prec_cluster.toml --record -j 7`` (pinned to seven cores beside
the node's ECO, 59 min) then read::

    SIGNOFF FAIL prec_cluster (not signed off): 24 passed; failed: rtl;
    open: equiv, slack, electrical, levels
    figures: setup_slack_ns=-0.007273 hold_slack_ns=-0.01172
             cell_area_um2=7396.7 timed_endpoints=40846 power_mw=221.76

=================  ==============================================================
Group              Result on run 029's layout
=================  ==============================================================
clocks             pass (13 of 13): the port-register skew and the clock pin
                   slew of run 022 are met, and their pending rows were removed
slack              setup -7.3 ps at SS in func on 5 of 19,244 endpoints, all
                   input paths: ``chain_in_data[280]`` into
                   ``u_error_unit/sum_q[325]`` through the chain sum's prefix
                   adder, ``chain_in_data[260]`` into ``sum_q[304]`` (-5.6 ps),
                   ``sym_data[159]`` into the symbol buffer's port slice
                   (-3.7 ps); run 022 read -27.0 ps on 29. Hold -1.1 ps at SS
                   in func and shift (``u_node3_receiver/catch_data_q[123]``
                   into ``data_q[3][123]``), and in shift -3.7 ps at TT and
                   -11.7 ps at FF (``axi_araddr[6]`` into
                   ``u_axi_regs/axi_rdata[0]``, where the flow's shift mend
                   had no setup room, FLW-0895), then ``axi_wdata[5]`` and
                   ``[6]`` (-1.6 ps and less)
electrical         5 pins over 0.2 ns at SS (worst ``place19195/A`` 0.234 ns,
                   buffers on the node 3 channel sender's link nets), and
                   ``rst_axi_n`` meets logic without a port buffer (below)
rtl                registers fail (below); macros is the ``tool:`` row of
                   earlier runs
equiv              macros, the ``tool:`` row of earlier runs
levels             waits for the node's pass
drc, lvs, ir,      pass; DRC on the 367 of 1,833 windows that the deck runs
routing, power     
=================  ==============================================================

The setup misses are the link budget's input paths, and the worst of
them is a matter of clock arrival: the input delay counts from the budget
reference register at 619.6 ps, while ``sum_q[325]`` takes its clock at
511.6 ps, so 108 ps of the 943 ps go to the difference, and the 13 cells
from ``chain_in_data[280]`` to the register take 408 ps.

``rst_axi_n`` without a port buffer
-----------------------------------

The reset pin nets are kept out of the port buffering and placement's
rebuffering (``flow/prec_cluster/reset_place.tcl``) and left to
``repair_design`` after global placement. On ``3_place.odb`` ``rst_n``
meets one buffer (``wire22020``), and ``rst_axi_n`` meets
``u_axi_reset_core_sync/stage1_q`` D and ``_5_`` A1 directly, both about
20 um from its pin; the shift hold mend then put its chain on the D pin
alone. Run 022's top passed the item. The base flow is unchanged in this
run, because a change there remakes the top from placement; the top's
ECO stage now buffers the port (``flow/eco/port_buffers.tcl``, called
from ``flow/eco/hold_sessions.tcl``, which only the top's stages source,
so that the node's ECO stamp stays). The procedure was tried on the
routed database in a session of its own: it put ``BUFx4_ASAP7_75t_R``
before both loads, found ``rst_n`` already on its buffer, did nothing on
a second call, and stopped on an unknown and on an output name.

The rtl check's registers item
------------------------------

The rtl check leaves ``u_error_unit.local_tag_q[6]`` without a partner
and reads 380 of 8,160 registers' next states as different: all are in
the error unit and in that bit's cone (the ready, count and pointer
registers, ``chain_out_tag``, 352 bits of ``sum_q`` and
``local_fifo_tag_q[0..3][6]``, which synthesis names ``_29566_`` to
``_29569_``). Bit 6 of ``local_tag_q``, ``upstream_tag_q`` and
``downstream_tag_q`` loads the epoch on a reset, flush or start and holds
it otherwise, and Yosys keeps one flip-flop, ``downstream_tag_q[6]``, for
the three (``1_2_yosys.v``). The check's help says that merged registers
are handled, so the item is a ``tool:`` row. ``make register-merge``
stands in: Yosys reads the RTL with the error unit on top, maps it to
single-bit gates and merges equal cells, and the check passes when the
three bits end on one flip-flop. Its cases (``make register-merge-test``,
in CI) fail on an error unit whose local tag loads the inverse of the
epoch, on an unknown name and on a missing file. ``signoff run
signoff/prec_cluster.toml --only rtl --out
build/signoff_split/prec_cluster_rtl`` then read the group as open.
The synthesised and final netlists agree (the equiv check), and the gate
simulation passes. A second ``signoff run signoff/prec_cluster.toml
--record -j 7`` on the committed rows (commit 87a385b, 56 min) then read
the whole top::

    SIGNOFF OPEN prec_cluster (not signed off): 24 passed; open: equiv,
    rtl, slack, electrical, levels

with the same figures. Whether the RTL should hold the epoch once was not
decided here: it would be an RTL change after the freeze.

Top: own checks on this layout
==============================

=============================  ==============================================
Check                          Result
=============================  ==============================================
``make flat-timing``           FAIL: func slow setup -15.5 ps on 20 top input
                               paths (``chain_in_data`` into the chain sum,
                               ``chain_out_ready`` into the error unit,
                               ``sym_data``), the paths that sign-off reads at
                               -7.3 ps; each node part +36.2 ps, so the chain
                               hop meets the node's 693 ps output delay; hold
                               -1.1 ps at slow in func and shift, -4.5 ps at
                               fast in shift (``axi_araddr[6]``); func fast
                               passes (run 022: -33.8 ps)
``make cluster-area``          PASS: SLVT 6.45% (3,337 of 51,705 cells), hold
                               buffers 6.26% (6,351, 463.0 of 7,396.7 um2)
scan shift (``scan_shift.py    PASS: 8 chains, 8,167 scan flops of the top and
--cone``, as make's target)    4,733 of the node on chains
=============================  ==============================================

Node ECO revision
=================

``make node-eco`` on eight threads, pinned to eight cores, made the
revision from run 029's node base and its sign-off parasitics in 1 h
36 min (run 027: 3 h 53 min on the earlier machine): the ECO stage
64 min (444 cells added and 81 resized, 0.94% of 55,605; every signal
net routed again, 0 violations), the fix stage 28 min (4 added, 1
resized; 10 nets), report and GDS 4 min. ``signoff run
signoff/prec_node_eco.toml --record -j 3`` (36 min) reads as run 027::

    SIGNOFF OPEN prec_node_eco (not signed off): 27 passed; open: clocks, electrical
    figures: setup_slack_ns=0.025259 hold_slack_ns=0.009285 cell_area_um2=6838.5

The open items are the revision's three rows of ``signoff/pending``,
whose figures hold. ``make node-eco-area``: SLVT 2.73%, hold buffers
9.27% (8,694), PASS. ``make node-eco-frozen``: PASS, no line differs in
pins, supply, clock cells, nets or wires.

Top ECO revision
================

``make cluster-eco`` on twelve threads, pinned to twelve cores, began
after the node's revision (16:42), on the node revision's views and the
top sign-off's parasitics.

The ECO stage
-------------

From the stage's log (the slow corner in its own session, then each mode
and corner in a session of its own):

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
base, func at slow                         setup -7.3 ps (TNS -19.1 ps), hold -6.1 ps
                                           with the revision's 10 ps of hold
                                           uncertainty
port buffer                                ``eco_port_rst_axi_n30899``
                                           (``BUFx4_ASAP7_75t_R``) before
                                           ``rst_axi_n``'s two loads
transition repair, aim 119 ps (15% under) 875 pins; 1,026 buffers in 853 nets, 53
                                           cells resized
hold mend from the six sessions            60 endpoints short of the aim, 59 mended
                                           with 60 buffers; worst before it at
                                           shift fast, -16.7 ps
setup repair                               4 endpoints; one Vt swap, -7.0 ps left at
                                           ``u_error_unit/sum_q[325]`` (the cells
                                           of the path could not be buffered,
                                           RSZ-0075)
changed instances                          1,087 added, 53 resized, 1 Vt-swapped,
                                           none moved or removed, no register;
                                           2.21% of 51,705
route                                      53,742 signal nets; 19,153, 1,513, 900,
                                           71, 42 and 42 violations after the first
                                           passes, then one M2 short until the
                                           30th pass left none (82 min); 1,382
                                           clock wires fixed, none differs from the
                                           base
own extraction, func at slow               setup -24.0 ps (TNS -342.6 ps), hold
                                           -3.9 ps
=========================================  ==========================================

The stage took 88 minutes. The fix stage read the same database with the
stage's extraction at -8.8 ps at slow (``sum_q[325]``, arrival 1,414.1
ps against the stage's 1,429.3 ps); the cause of the 15 ps between the
two readings was not read.

The fix stage
-------------

The fix stage read the six sessions on the stage's routed database and
its extraction:

==============  ============  ===========  ============  ===========
Session         Setup, input  Hold, input  Setup, end    Hold, end
==============  ============  ===========  ============  ===========
func, slow      -8.79 ps      -3.92 ps     -9.10 ps      +1.86 ps
func, typical   +124.82 ps    -1.76 ps     +116.59 ps    +2.78 ps
func, fast      +174.40 ps    -8.82 ps     +169.29 ps    +1.00 ps
shift, slow     +4,396 ps     -3.92 ps     +4,396 ps     +1.86 ps
shift, typical  +4,552 ps     -1.76 ps     +4,552 ps     +2.78 ps
shift, fast     +4,640 ps     -8.82 ps     +4,639 ps     +1.00 ps
==============  ============  ===========  ============  ===========

Hold is read with the revision's 10 ps of uncertainty. The transition
repair (to the 140 ps limit) put in 87 buffers and resized 16 cells in
68 nets, and the mend gave 49 endpoints 49 buffers; the setup repair is
left out (``ECO_FIX_SETUP_REPAIR = 0``). 136 instances were added and 16
resized (0.29% of 52,792), 263 nets were routed again among the kept
wires (1,829 violations after the first pass, 46 after the second, then
one until the 23rd pass left none), no clock wire differs from the
stage's, and the stage took 51 min (peak 22.7 GB).

The stage then refused the revision on its own rule, that the fix may
not leave setup worse than it found it::

    Error: eco_fix.tcl, 451 ECO fix of prec_cluster: setup -9.10 ps

The worst endpoint is ``u_error_unit/sum_q[325]`` D again: its arrival
went from 1,414.1 to 1,415.1 ps at slow in the stage's own session. The
database went to ``reports/eco_fix/6_1_fill.odb``, and make wrote no
final report or GDS, so the top's revision has no sign-off run, frozen
check, area check, scan shift or flat timing in this run.

.. image:: prec_cluster_eco_refused_030.png

The picture is the refused revision, drawn by ``scripts/picture``
(``make picture-cluster-eco`` with ``PICTURE_CLUSTER_ECO_ODB`` set to
that database).

What the top still needs
========================

Every setup miss of the top, in sign-off, flat timing and both ECO
stages, is an input path of the link budget into the error unit
(``chain_in_data`` into the chain sum, ``chain_out_ready``) or the symbol
port, and on the worst of them the capture register's clock arrives
108 ps before the budget reference's. The ECO may not change the tree,
and its setup repair found no move on that path, so no ECO revision of
this base can meet setup, and its fix stage refuses any that loses a
fraction of a picosecond there. The base has to meet these paths first.
Neither the base's clock tree nor the error unit's placement was changed
in this run; which of them to change was not decided. The same rebuild
should give ``rst_axi_n`` its port buffer in the base flow, which the
ECO stage now adds.
