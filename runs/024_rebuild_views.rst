=====================================================
Run 024: Rebuild on a New Machine, Views' Output Load
=====================================================

The build cache was empty at the start of run 024, so every level is
rebuilt from committed files. Run 023's last attempt at the top's ECO
fix stage (settings of commit 8adfb3c: hold buffers' least delay 11 ps at
fast, mend aimed 2 ps past zero) had reached its route's first pass
(2,866 violations) when the previous machine was replaced; it left no
database and no figure beyond that. Run 024 reads the cause of the chain
hop's 24.5 ps that the node's own timing did not show (run record 023),
and makes the node's ECO revision again.

Node rebuild
============

``make node-final`` on six threads at commit dcff571, beside a CI trial,
took 126 min. It reproduced run 012 again: the clock tree stage reads
+29.1 ps setup and +22.9 ps hold, the detailed route 9,993 violations
after its first pass and none at its end, the final report +9.42 ps.
``signoff run signoff/prec_node.toml --record -j 4`` (30 min) reads
SIGNOFF OPEN with 27 groups passed and clocks the only open group;
``runs/signoff.csv`` did not change.

Cause: the hand-off views' output load
======================================

The node's views come from two scripts. The top is built on those of
``flow/scripts/write_views.tcl``; the ECO views that the top's ECO reads,
and every hand-off Liberty, come from ``flow/eco/handoff.tcl``. Both
strip the driving cells from the SDC and call ``write_timing_model``
through the same derate correction. The first reads the constraints and
then the parasitics, the second the parasitics and then the constraints.

On run 024's routed node base, at SS, ``chain_out_data[5]``'s
clock-to-output rise at the table's smallest load (1.44 fF):

======================================================  ==========
View                                                    Arc
======================================================  ==========
``write_views.tcl`` (the views the top is built on)     444.34 ps
``handoff.tcl`` as it was                               472.83 ps
``handoff.tcl`` with ``set_load`` left out as well      444.34 ps
======================================================  ==========

The third view is equal byte for byte to the first. A probe session on
the same database (``set_load 1.44`` on the port after the constraints)
shows why: with the parasitics read first, the port driver ``output1240``
(BUFx2) still sees the SDC's 10 fF (10.36 fF on its pin, 96.55 ps for its
stage, arrival 492.84 ps); with the constraints read first it sees 1.80
fF (72.92 ps, 467.90 ps). The timing model writes the driver's table on
top of whatever load the session holds, so the hand-off views carried the
node's 10 fF stand-in for the top's load in every output arc, on top of
the load that the top itself puts there. Run 023's node revision views
read ``chain_out_data[5]`` 32.1 ps later than the base views; its own
output path had grown by 7.6 ps, and the rest, about 24.5 ps at the
top's load, matches this; the revision's views without the load were
not written in this run, so that share is inferred from the base's, not
measured.

Fix (commit 53d4cc7): ``handoff.tcl`` takes ``set_load`` lines out of the
view's constraints too. ``make handoff-view-check`` (commit 750ac4d,
``scripts/view_compare/run.sh``) compares the node base's hand-off views
with the views the top was built on: all three corners are equal on run
024's node, and on the earlier writer's slow view the check fails (the
first output table 27.8 ps apart).

The same hypothesis was first tested the other way: the ECO stages now
keep each output port's drive at the base's (``flow/eco/port_drive.tcl``,
commit 7f83b66, with ``port-drive-test`` in CI). On the node's ECO stage
it resized no port driver, so the transition buffers did not weaken any
port; the rule stays as a guard.

Node ECO revision
=================

``make node-eco`` on four threads at commit b3bd9dd, from sign-off's
parasitics of the rebuilt base, beside the top's rebuild. The ECO stage
changed the same instances as run 022 (498 added, 91 resized, 15
Vt-swapped, no register, none removed) and read, before its route,
setup +20.8 ps and hold +14.1 ps. No port driver was resized. The route
of all 56,340 signal nets ran five passes (10,163, 620, 339, 4, 0
violations; about 2 h 30 min on four threads beside the top's tree, global
route and detailed route and a CI trial), the 1,027 clock wires went in
fixed and none differs from the base, and the stage's own extraction
reads setup -17.2 ps and hold +0.8 ps at its corners, as in run 022
(604 instances changed, 1.08% of 56,097 by the stage's count).

The fix stage started at 04:05 and ends with the session, so the
revision's views were not written in this run, and the chain hop was not
timed on corrected revision views. Expected from the arcs above, not
measured: the hop's 32.1 ps on the revision's clock-to-output arc falls
to about the 7.6 ps of the node's own output path.

Top rebuild
===========

``make cluster-final`` on eight threads at commit b3bd9dd from synthesis,
on the rebuilt node's views, beside the node's sign-off run and ECO. The
top's inputs have the same content as run 022's (no commit since
f58e5c9 changed the top's flow, constraints or RTL), and the node base is
run 012's again, but the top did not repeat run 022 from placement on:
why was not read. From the flow's logs, at the slow corner:

=====================================  ===================  ===================
Figure                                 Run 022              Run 024
=====================================  ===================  ===================
placement, setup after repair          +46.1 ps             +42.2 ps
tree stage, setup after repair         -71.1 ps, -2,844.3   -35.0 ps, -395.4
tree stage, hold after repair          -70.1 ps             +14.4 ps
hold buffers taken off (grt hook)      113 of 873           21 of 219          
shift endpoints short, mended          131, 112 with 238    112, 108 with 178
global route, setup (hook's last)      -44.7 ps, -719.6     -7.0 ps, -13.4
global route, hold (hook's last)       +8.4 ps              +11.0 ps
overflow                               0                    0
=====================================  ===================  ===================

The tree stage took 2,733 s. After the mend, 49 shift endpoints stay
short of their hold aim (FLW-0897), five of them because func setup left
no room (FLW-0895: ``u_clock_divider/clk_axi_phase`` 6 of 7 buffers,
``u_error_unit/downstream_tag_q[2]`` and ``[3]``, two symbol port slice
registers). The flow's own global route report, written after the hook,
reads -53.37 ps (TNS -1,555.2 ps) at slow, led by
``u_symbol_buffer/write_half_q`` into the high symbol SRAM; how its
figure and the hook's last reading of -7.0 ps differ was not read.

The detailed route started at 02:59 on eight threads; its first pass
left 18,268 violations (run 022: 18,668), and the route ends with the
session.

.. image:: prec_cluster_grt_024.png

The picture is run 024's top after global route: cells of the top (grey)
in the strip, spine and channels, the four nodes (blue) and the symbol
SRAMs (orange), drawn by ``scripts/picture`` from
``5_1_grt.odb``.

Other changes
=============

* ``make signoff`` ran the node's ECO before any sign-off run from a
  clean checkout, so the stage fell back to its own extraction of the
  base, which re-encodes the wires that its route then reads. It now
  runs each base's sign-off first, and the ECO targets stop when sign-off's
  parasitics are missing (commit 95359a3).

Not run
=======

* The node ECO's fix stage to its end, the revision's views (now without
  the output load), its sign-off run and the chain hop on those views.
* The top's detailed route and everything after it: the final report,
  sign-off, flat timing, the hand-off set and the top's ECO on the
  corrected revision views.
* The top's ECO of run 023's settings (least delay 11 ps at fast, mend
  aimed 2 ps past zero, sessions after the transition repair).
