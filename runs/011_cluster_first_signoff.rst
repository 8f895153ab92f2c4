=============================================
Run 011: Top Routed and First Full Sign-off
=============================================

The tree of run 010 (commit 97c0fc8) was routed globally and in detail on
8 threads, finished with the final report and GDS, and taken through a
full ``signoff run signoff/prec_cluster.toml -j 8 --record``.

Routing
=======

Global route ended with no overflow (M2 25.1%, M3 23.5%, M4 22.4%, M5
15.7%, M6 11.3%, M7 4.2% of the resources); its timing estimate read a
worst setup slack of -132.0 ps and a TNS of -8,585 ps. Wires of the
global route across the spine's cuts (``scripts/spine_cuts.tcl``)::

    cut          x_um   M2   M4   M6  total
    channel_a    160.0  183  223  126  532
    corner       232.1  326  242  111  679
    corner_east  242.1  280  183   97  560
    channel_b    314.0  178  165   81  424

Detailed route took 48 minutes and reached no violations in its fourth
repair pass (15,769 after the first pass, 1,832, 1,282, 48, then 0). The
final report stopped on the notch's system-reserved obstructions
(ODB-1111), which it tried to delete before writing the DEF; the final
hook now leaves them in place (``flow/scripts/final_prepare.tcl``). The
flow's own final report reads -165.2 ps and a TNS of -5,860 ps.

The layout picture is ``runs/prec_cluster_routed.png``.

Sign-off
========

``SIGNOFF FAIL prec_cluster``: 20 checks passed; failed equiv, rtl,
structure, ir, drc, slack, clocks, electrical and levels. Every miss is
now a row of ``signoff/pending``. The figures went to ``runs/signoff.csv``.

==========  ============================================================
Check       Miss
==========  ============================================================
slack       setup -165.2 ps at SS (157 endpoints), u_node3/chl_ready to
            a clock gate's enable; output setup -18.8 ps; hold -103.2
            ps SS, -130.1 ps TT, -152.5 ps FF (981 endpoints at FF):
            hold was repaired at the slow corner only
clocks      port-register skew up to 228 ps against 47 ps (21 of 3,314)
electrical  33 pins over 0.2 ns at SS, worst 0.539 ns at the core reset
            synchronizer's inputs
ir          8.05% on VSS and 5.10% on VDD against 2%, beside the symbol
            SRAMs
drc         M6.W.2 (393) and V7.M7.EN.1 (147) in the top's power grid
structure   two constant response bits and 22 unread write-data bits,
            by design but not yet listed under [[allow]]
equiv, rtl  the node scan inputs that the stitch rewires are not yet
            named among the [[inserted]] ports
levels      prec_node's run predates the top RTL that its bench reads
==========  ============================================================

Passed: lock, placement, size, design, crossings, parasitics, corners,
grid, coverage, power (220.0 mW), routing, macros, lvs, gatesim,
exceptions, constrained, sdc, mutants, bench, goals.

Own checks
==========

- ``make cluster-scan-shift``: 8 chains shifted, all pass. Its first run
  failed because both levels' netlists are named ``6_final.v`` and the
  two shift cones were written to one file; the copies are now numbered.
- ``make cluster-area``: utilization 73.6% of the L (cells, taps and
  macros), 17.0% for the top's own cells; SLVT 7.57% of 48,364 cells;
  hold buffers 4.02% of the cell area.
- ``make flat-timing`` (both final netlists, the flow's SPEF of each
  level, one sta session a mode and corner): FAIL::

    mode   corner  setup_wns_ps  setup_failing  hold_wns_ps  hold_failing
    func   slow    -175.7        283            -103.2       54
    func   fast    97.7          0              -142.4       562
    shift  slow    4710.5        0              -73.9        12
    shift  fast    4806.8        0              -133.7       23
