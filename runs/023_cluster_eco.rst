==================================================
Run 023: The Top's ECO Revision, Release Runs
==================================================

Run 022 left the top's ECO unwritten: with the slow and fast corners in
one session, a probe on run 021's layout read the generated clock
``clk_axi``'s hold at fast at -123.5 ps, where the fast corner alone read
+10.0 ps. Run 023 times each mode and corner of the top's ECO in a
session of its own, makes the top's ECO revision on run 022's routed top
(layout of commit f58e5c9) and the node revision of run 022, and runs
the release bars (``signoff run --release``) on every
level and revision. The node's base and ECO databases are those of run
022.

Changes
=======

* ``flow/eco/hold_sessions.tcl`` and ``flow/eco/hold_needs.tcl``: where
  ``ECO_SESSIONS`` lists them (``mode:corner``), each mode and corner is
  timed in a child session of its own: that corner's libraries (the
  clock gate copies in shift), a written database, the corner's
  parasitics and the mode's ECO constraints. Each child lists every
  endpoint under the hold aim with what it needs, every endpoint under
  300 ps of setup with its slack, and its worst slacks. The six sessions
  (func and shift at slow, typical and fast) run side by side in about a
  minute on the top. The stage's own session holds the slow corner alone,
  in func. Each endpoint short of the aim gets a chain of BUFx2 hold
  buffers on its load pin, as many as its largest need calls for at the
  buffer's least delay at that corner (36, 22 and 16 ps), where setup at
  slow, in the children's tables and in the stage's session, leaves room
  for them at 50 ps each past 10 ps. The fix stage reads the sessions
  on its input to mend, and on its own extraction to judge the revision:
  the worst setup and hold of every session count, and a setup miss that
  its input had already fails only if the stage makes it worse.
* ``flow/eco/prec_cluster.mk``: the six sessions, the slow corner in the
  stage's session, the mend aimed 3 ps past zero, and every signal net
  routed again (``ECO_REROUTE = signal``) on twelve threads.
* ``flow/eco/prec_cluster_fix.mk`` and ``eco_fix.tcl``
  (``ECO_FIX_SETUP_REPAIR``): the top's fix stage changes only pins over
  140 ps and endpoints under 0 ps of hold. On the top any changed cell
  sends the whole die through the detailed router again.
* ``make signoff`` builds both revisions and runs their sign-off, the
  frozen checks and ``make flat-timing-eco`` (flat timing of both ECO
  netlists and parasitics with the ECO constraints).

Probe of the sessions on the base
=================================

On run 022's top, with the node revision's views, sign-off's parasitics
and the ECO constraints (hold uncertainty 10 ps), the six sessions read
(aim 3 ps):

==============  ============  ============  =============================
Session         Setup         Hold          Endpoints under the hold aim
==============  ============  ============  =============================
func, slow      -38.97 ps     -16.27 ps     1
func, typical   +95.40 ps     -7.27 ps      2
func, fast      +153.85 ps    -14.51 ps     24
shift, slow     +4,416 ps     -16.27 ps     1
shift, typical  +4,595 ps     -7.27 ps      3
shift, fast     +4,682 ps     -14.51 ps     43
==============  ============  ============  =============================

The worst hold endpoints are the scan neighbour pairs that sign-off
reads on the base (``u_error_unit/sum_q[327]`` SI, 19.3 ps short at
slow; ``u_xout2_slice/skid_data_q[72]`` SI, 17.5 ps short at fast) and,
in shift, ``u_axi_regs/axi_rdata[0]`` D (14.9 ps short at fast).

The node revision's views and the chain hop
===========================================

On the node revision's views the base top reads setup -39.0 ps at slow,
where the base node's views read +11.4 ps on the same path: node 2's
``chain_out_data[5]`` into node 3's ``chain_in_data[5]`` through the
top's three link buffers (``wire31925``, ``wire31924``, ``place21190``,
116.3 ps). Node 2's clock-to-output arc reads 500.9 ps on the revision's
view against 468.8 ps on the base's, and node 3's setup arc at
``chain_in_data[5]`` 285.2 ps against 265.8 ps: 51.5 ps in all. Inside
the node, timed on its own parasitics with the ECO constraints, the
revision's output path to ``chain_out_data[5]`` is 7.6 ps longer (a
transition buffer, ``wire17115``, after ``place5854``) and the worst
path from ``chain_in_data[5]`` keeps 54.2 ps of slack against 73.1 ps in
the base (two transition buffers, ``wire16712`` and ``wire16713``). Why
the output arc of the view grew by 32.1 ps where the node's own timing
grew by 7.6 ps was not read. The node's budgets (section 5 of the
integration notes) give the top 30 ps of wire between two nodes; this hop
takes 116.3 ps, and the base nodes' own slack covered the rest.

Release bars on the bases and the node revision
===============================================

``signoff run signoff/NAME.toml --release -j 3`` (node levels, 34 and 33
min) and ``-j 6`` (top, 67 min), each with its own ``--out``, on commit
fb79098, whose node and top databases are those of run 022. Under the
release bars an item under a pending row fails.

=================  ==============  ======  ========================================
Configuration      Verdict         Passed  Failed groups
=================  ==============  ======  ========================================
prec_node          SIGNOFF FAIL    28      clocks (port skew 62.3 ps at SS and
                                           55.9 ps at TT, clock pin slew 73.2 ps
                                           at TT)
prec_node_eco      SIGNOFF FAIL    28      clocks (the base tree's, as above),
                                           electrical (8 pins over 0.14 ns at SS)
prec_cluster       SIGNOFF FAIL    24      equiv and rtl (node 0's scan inputs,
                                           the ``tool:`` rows), slack, clocks,
                                           electrical, levels
=================  ==============  ======  ========================================

Each failed item is the one that its level's pending row names (run
record 022); the release runs found nothing new.

The top's ECO stage
===================

``make cluster-eco`` on twelve threads, with make told not to remake the
node revision (``-o build/node_eco/stamps/eco -o
build/node_eco/stamps/fix``): the node's ECO and fix stages of run 022
were made by the scripts before this run's changes, whose node path is
unchanged (the node's configuration sets no ``ECO_SESSIONS``); their
stamps now hash the new scripts, so the next ``make`` remakes them. The
first attempt routed only the 2,448 touched nets among the kept wires
and stopped on DRT-1231 (``u_error_unit/local_fifo_q[1][26]`` D without
access point) in its third pass, as the node's did in runs 017 and 018;
it was stopped, and the second attempt routed every signal net again.
From the stage's log (the slow corner in its own session):

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
base, func at slow                         setup -39.0 ps (TNS -444.5 ps), hold -16.3 ps
transition repair, aim 119 ps (15% under)  1,044 pins; 1,218 buffers in 1,009 nets,
                                           67 cells resized
hold mend from the six sessions            43 endpoints, 44 buffers, none short of
                                           setup room
setup repair                               51 endpoints: setup -47.8 ps at
                                           ``u_node3/chain_in_data[2]`` (-37.7 ps
                                           before), TNS -200.6 ps; ``err_in_valid``
                                           into ``downstream_tag_q[4]`` no longer
                                           among the misses
changed instances                          1,262 added, 83 resized, 18 Vt-swapped,
                                           none moved or removed, no register; 2.52%
                                           of 54,004
route                                      56,223 signal nets; 20,122 violations after
                                           the first pass, none after the 20th (about
                                           87 minutes); 1,416 clock wires fixed, none
                                           differs from the base
own extraction, func at slow               setup -53.6 ps (TNS -662.0 ps), hold -23.6 ps
=========================================  ==========================================

The hold of -23.6 ps at slow is ``u_bank3/done_valid`` QN into
``u_bank3/node_cmd_op[1]`` SI. On the base, sign-off reads that QN at
96.3 ps with an inverter (``u_bank3/_289_``) as its second load; the
transition repair put a buffer (``u_bank3/load_slew34177``) before that
inverter, the QN now reads 65.7 ps, and the pair misses hold. The
sessions had read their needs on the base, before the transition repair.
Both stages now read the sessions after it (commit 2390979), which was
not yet run.

The top's fix stage
===================

The fix stage read the six sessions on the ECO stage's routed database
and its own extraction:

==============  ============  ===========  ============  ===========
Session         Setup, input  Hold, input  Setup, end    Hold, end
==============  ============  ===========  ============  ===========
func, slow      -53.60 ps     -23.55 ps    -52.75 ps     +3.81 ps
func, typical   +95.66 ps     -21.27 ps    +87.42 ps     +5.34 ps
func, fast      +136.86 ps    -18.52 ps    +136.88 ps    -0.76 ps
shift, slow     +4,417 ps     -23.55 ps    +4,417 ps     +3.81 ps
shift, typical  +4,590 ps     -21.27 ps    +4,590 ps     +5.34 ps
shift, fast     +4,665 ps     -18.52 ps    +4,665 ps     -0.76 ps
==============  ============  ===========  ============  ===========

Its transition repair (to the 140 ps limit) put in 156 buffers and
resized 41 cells in 139 nets, its mend gave 7 endpoints 8 buffers
(``u_bank3/node_cmd_op[1]`` SI, 23.6 ps short at slow, among them), and its
setup repair is left out (``ECO_FIX_SETUP_REPAIR = 0``, the reason in
``flow/eco/prec_cluster_fix.mk``). 205 instances changed (164 added, 41
resized; 0.37% of 55,266), 337 nets were routed again among the kept
wires, the route reached no violation in about an hour on twelve
threads, no clock wire differs from the stage's input, and the database
was written. The worst hold at the end is
``u_error_unit/upstream_fifo_q[0][21]`` SI at fast, -0.76 ps in func
and in shift: it needed 12.6 ps, the mend gave it one buffer at its
assumed least delay of 16 ps at fast, and the buffer gave 11.8 ps after
the route. In shift at fast ``u_axi_regs/step_shift[6]`` D misses by
-0.19 ps.

The stage then stopped with ``STA-0341 incomplete command at end of
file`` before its own rules ran: ``flow/eco/eco_fix.tcl`` had been
changed on disk during the stage (commit 2390979), and the session reads
its script as it runs. Its rules would have refused the revision on the
hold at fast; make wrote no final report and no GDS. The top's ECO
revision therefore has no sign-off run, no hand-off set and no flat
timing in this run.

Settings changed from this run, not yet run: the buffers' least delay at
fast is 11 ps, the fix stage's mend aims 2 ps past zero, and both stages
read the sessions after their transition repairs.

.. image:: prec_cluster_eco_refused.png

The picture is the fix stage's database (``make picture-cluster-eco
PICTURE_CLUSTER_ECO_ODB=...6_1_fill.odb``).

Not run
=======

* Sign-off, ``--release``, the hand-off set, the frozen check and flat
  timing of the top's ECO revision: the fix stage wrote no revision that
  meets its rules.
* The node ECO stages with this run's scripts: their stamps changed, so
  the next ``make`` remakes them.
* ``make signoff`` from a clean checkout, and so release 1.0.
* A node revision whose chain ports leave the top's chain hop its setup
  (the hop takes 116.3 ps against 30 ps of budgeted wire).
