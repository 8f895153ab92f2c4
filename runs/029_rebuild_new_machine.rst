=====================================================
Run 029: Both Levels Rebuilt on a New Machine
=====================================================

Run 029 began on a new machine (15 cores of an AMD EPYC, 47 GB) without
the build cache of run 028, so every result was built again from the
committed files at commit 5fc7a00 and the record's corrections. No RTL,
constraint, flow script or setting changed. Stages ran on the committed
thread counts (eight for the node, twelve for the top), which are in
their stamps, so that each stage repeats the databases of the runs
before it.

CI trial
========

A clone of 5fc7a00 ran ``.ci/run`` with ``CI=true`` and an empty HOME,
pinned to seven cores beside the node's rebuild: exit 0 in 16 min 56 s.

Node
====

``make node-final`` from synthesis on eight threads, pinned to eight
cores, took 92 min (run 026: 170 min on the machine of that run). The
figures that the flow's logs print repeat run 026's: setup +23.8 ps after
global route, and detailed-route violations 10,145, 1,040, 784, 21, 6, 6
and 0.

``signoff run signoff/prec_node.toml --record -j 3``, pinned to three
cores beside the top's run, took 40 min and reads as run 026 did::

    SIGNOFF OPEN prec_node (not signed off): 27 passed; open: clocks
    figures: setup_slack_ns=0.022163 hold_slack_ns=0.011686
             cell_area_um2=6796.7 timed_endpoints=21318

The open items are the two clock rows of ``signoff/pending``
(port-register skew 67.2 ps at SS on 25 of 1,753, clock pin slew
67.9 ps at TT on 5 pins), with run 026's figures, which still hold.

Top
===

``make cluster-final`` from the node views on twelve threads, pinned to
twelve cores, took 173 min and ended with exit 0. The figures read so far
repeat run 028's: placement +47.8 ps after its repair, and the detailed
route's first three passes 18,727, 2,505 and 1,327 violations. The route
went on to 79, 13, 13 and 0 violations. The flow's final report
(``6_finish.rpt``) reads a worst setup slack of -3.27 ps (TNS
-3.27 ps); its other sections and the area check were not read in this run.

.. image:: prec_cluster_routed_029.png

The picture is run 029's routed top, drawn by ``scripts/picture`` from
``6_final.odb``.

Not run in run 029: the top's sign-off on this layout, its flat timing,
area check and scan shift, and both ECO revisions. The node ECO's
revision of run 027 is on the same base netlist, but its databases were
not rebuilt on this machine.
