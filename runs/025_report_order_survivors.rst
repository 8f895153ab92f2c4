=====================================================
Run 025: Node Rebuild, Report Order, Mutant Survivors
=====================================================

The build cache was empty again at the start of run 025, on a machine
with 15 cores of an Intel Xeon at 2.00 GHz, so the node was rebuilt from
committed files. The run reads why the top's global route report and
its repair hook disagreed in run 024, lists the mutation survivors of
both levels with the reasons they survive, and gives the node's ECO
stages more threads.

Node rebuild
============

``make node-final`` on six threads from commit 92c14fd took 238 min
(run 024: 126 min on the previous machine, beside a CI trial). The
figures repeat runs 012 and 024 exactly:

===============================  ==========================================
Figure                           Run 025
===============================  ==========================================
tree stage, setup after repair   +29.1 ps
tree stage, hold after repair    +22.9 ps
detailed route, violations       9,993, 1,066, 641, 6, 3, 3, 0
final report, setup at slow      +9.42 ps, TNS 0
===============================  ==========================================

``signoff run signoff/prec_node.toml --record -j 8`` (22 min) reads
SIGNOFF OPEN with 27 groups passed and clocks the only open group, both
items under their pending rows as before::

    fail port_skew/func/SS/clk_core: 0.062267 ns (at most 0.04715),
         u_control/lane_index[1]$_SDFF_PN0_/CLK at 0.3502, mean 0.2879;
         27 of 1753 port registers over
    fail slew/func/TT: 73.186 ps (at most 60),
         u_control/coef_backward$_SDFF_PN0_/CLK; 8 of 4741 pins over
    SIGNOFF OPEN prec_node (not signed off): 27 passed; open: clocks

Setup +9.421 ps and hold +3.987 ps; ``runs/signoff.csv`` did not
change.

Global route report order
=========================

The flow's global route step writes ``5_global_route.rpt``
(``report_metrics``) before it calls the ``POST_GLOBAL_ROUTE_TCL`` hook,
and the top sets ``SKIP_INCREMENTAL_REPAIR``, so the report reads the
route before any repair. The top's repair runs in the hook
(``grt_repair.tcl``). In run 024 the report read -53.37 ps and the hook's
last reading -7.0 ps: the first figure is the unrepaired route, the
second the repaired one. This was read from the flow's own
``global_route.tcl``; the top did not reach global route in run 025, so
the hook's first reading after ``repair_design`` was not compared with
the report on a database. The hook now writes its final figures and the
worst path of each kind to ``5_1_grt_repaired.rpt`` (commit b682330),
which the records quote from now on.

The clock gate library procedure of the shift session at global route
was a copy of ``flow/scripts/gate_libraries.tcl``. ``grt_hold.tcl`` now
sources that file, and the top's global route stamp hashes it (commit
c4d44d3). The bodies were equal, so no result is expected to change.

Mutant survivors
================

The mutation check of each level was run alone (``signoff run ...
--only mutants`` with its own ``--out``, six and four cores). Both pass
their bars. The survivors:

======  ========  =====================================================
Level   Mutant    Change
======  ========  =====================================================
top     8         ``!rst_n`` stuck at 0 in the chain adder's
                  ``partial_ready`` (node 0)
top     9         ``!load_valid_next`` stuck at 0 in the channel
                  store's ``ready_next`` (node 3)
top     98        the link receiver's ``first_free[2]`` stuck at 1
                  (node 3's receiver)
top     106       ``~head`` stuck at 1 in the error unit's
                  ``upstream_pop``
node    91        ``start`` stuck at 1 for ``next_group``
                  (``prec_node_control.sv`` line 137)
node    93        ``start`` stuck at 1 for ``next_first`` (same line)
node    95        the reset value of ``head_last`` inverted
                  (``prec_node_state_store.sv`` line 262)
======  ========  =====================================================

Run record 017 said that the node's three survivors had been argued in
earlier records; no record argues them. The arguments, from the RTL:

* 91 and 93. ``command_group`` and ``command_first`` are loaded from
  ``cmd_group`` and ``cmd_first`` every cycle. The sequencer changes
  those only on ``issue``, which excludes ``abort_start``, so the command
  register changes only in the cycle that it also holds a forward or
  backward command, where ``start`` is high. With the mutant, ``group``
  and ``first`` follow the command register in every cycle, and they
  hold the same value as without it. Through the cluster's ports the two
  mutants cannot be told apart from the design; the proof that the
  sign-off tries is on the node alone, with its command inputs free.
* 95. ``head_last`` is loaded in every cycle that ``head_valid`` rises,
  so its reset value is seen only as ``xout_last`` while ``xout_valid``
  is low, after reset or an abort and before the first beat. The port
  slices load their data register from their input whenever they are
  empty, valid or not, so that value reaches ``xoutN_last`` at the
  cluster's ports. The bench now checks that each ``xoutN_last`` reads
  low from a core reset to its output's first beat (commit 15d71e2), and
  the interface notes state it in their reset section. Mutant 95 is
  caught.

The cluster's four survivors were read in the same way (commit 1a77113):

* 9 is caught now. Node 3's load bursts in the stalls run were five rows
  long, which the link's five credits absorb whatever node 3 does. They
  are eight rows now, and node 3 keeps one SRAM for four rounds, so that
  one round in four meets the read of the SRAM of its last row while its
  load register is free. The mutant fails four bursts with each of bench
  seeds 1 to 3 on separate Verilator builds; the RTL passes them.
* 98 changes the receiver only when a word arrives with three entries
  taken and none leaving. Node 3 never refuses a row in two cycles in a
  row, because a held row waits only for its own SRAM's read and the
  passes read a different SRAM each cycle. An exhaustive search of the
  sender, link, receiver and load register over every row order and read
  order found at most three entries, as did a probe in the eleven bench
  runs (not committed).
* 8 keeps the chain adder's ``partial_ready`` for the first cycle of node
  0's reset only, while ``chain_out_valid`` is still held low; the word
  then loaded is overwritten with the next valid one. Only a reset pulse
  of one cycle shows it, and the interface notes ask for four. This was
  reasoned from the RTL, not simulated.
* 106 differs only with an upstream word waiting in a head. A head's
  ``chain_in_ready`` is low from the cycle after start, and in the start
  cycle itself the start clears the FIFO and masks the ready, so the
  FIFO stays empty.

The sign-off's proofs run on each level alone, from zeros and with free
inputs, so 8, 91, 93, 98 and 106 will stay survivors in its reports. The
runs with the new bench (``--only bench,coverage,mutants``, own
``--out``):

=========================  ====================  ====================
Draw                       Before run 025        After
=========================  ====================  ====================
cluster, all modules       28 of 30              29 of 30
cluster, control           18 of 20              18 of 20
node, all modules          30 of 30              30 of 30
node, control              17 of 20              18 of 20
=========================  ====================  ====================

Coverage is 100% of lines at both levels, branches 99.5% (cluster) and
99.1% (node). The interface notes said that node 3's path was a second
two-entry slice taking five rows after an idle spell; it is a link with
five credits after the port register, which takes eight, and section
5.2 now says so (commit ad6851d).

The node's gate-level simulation of the bench with the new check
(``--only gatesim``, own ``--out``) passes, 22 of 22 items. The top's
gate-level runs need its final netlist and were not run.

Node ECO threads
================

The node's ECO stages now run on eight threads (``NODE_ECO_CORES``,
commit 7837796). On four, beside the top's rebuild, the route of every
signal net took about 2 h 30 min in run 024, and the fix stage did not
end within the session. The ECO stage was started on eight threads once
the node's sign-off had written its parasitics, to read whether its
repair repeats at the new thread count. It does::

    port drivers resized to their recorded drive: 0
    worst slack max 20.8
    worst slack min 14.1
    changes: added 498 resized 91 vt_swapped 15 moved 0 removed 0 registers_added 0

These are run 024's figures on four threads. Its route of every signal
net was still running when the session's runs had to end, so the
revision, its views and its sign-off were not made.

Top placement
=============

``make cluster-place`` on eight threads at commit c4d44d3, at low
priority beside the node's sign-off and the bench runs, took 48 min.
Setup after the placement repair reads +42.2 ps at slow, equal to run
024's and not to run 022's +46.1 ps. On the same inputs the top now
repeats across the two latest machines; what moved run 022 was not
read. The tree stage was not started, since it would not have ended
within the session.

.. image:: prec_cluster_placed_025.png

The picture is run 025's placed top, drawn by ``scripts/picture`` from
``3_place.odb``: top cells (grey) in the strip, spine and channels, the
four nodes (blue) and the symbol SRAMs (orange).

Not run
=======

* The node's ECO route and fix stage, the revision's corrected views,
  the chain hop on them and its sign-off.
* The top beyond placement: the tree, routing, sign-off and flat timing.
* Flat timing, the hand-off set, the top's ECO and the release bars.
