==================================
Run 015: Node ECO Revision Attempt
==================================

The ECO stage (``make node-eco``, ``flow/eco/eco.tcl`` on four threads)
was run on the routed node of run 012 with the revision's constraints
(10 ps hold uncertainty, 140 ps data transition) and sign-off's
parasitics of run 012. The stage stopped with an error, as it must, on
688 routing violations, so the revision has no GDS and no sign-off run.

Repair
======

The repair was the one seen at the end of the previous session, now
routed. Its changes, from the stage's ``changed_instances.tsv``:

=================  =======
Item               Count
=================  =======
Base instances     56,097
Added buffers      425 (421 slew, 4 hold)
Resized            91
Changed            0.92%
Rerouted nets      893
=================  =======

The stage's own extraction after routing read, at the revision's
constraints::

    == base       worst slack max 9.4   worst slack min -1.0
    == repaired   worst slack max 9.5   worst slack min 6.2
    == final      worst slack max -6.2  worst slack min 0.0   tns max -14.6

The setup misses after routing are four ``chain_out_data`` outputs
(-6.2 ps at worst), and the worst hold is +0.04 ps at an SRAM write data
pin at FF. Nine pins stay over 140 ps of transition. Seven are clock
buffer inputs (``clock_split_buffer_*``, ``clock_feed_buffer_*``, up to
173 ps), which the stage keeps frozen.

Routing
=======

The first detailed route stopped with DRT-1231 on
``u_error_buffer/entry[596]/SE`` after about an hour. The stage cleared
that pin's net and routed again. The second route went from 4,551
violations to 688 by its sixth pass and then held at 688 for 58 passes:

======================  ====  ====  ====  ====  ====
Type                    M1    M2    M3    M4    Vias
======================  ====  ====  ====  ====  ====
Metal spacing           103   433   16    0     0
Short                   0     55    8     1     0
End of line, keep-out   0     20    10    4     0
Cut spacing             0     0     0     0     38
======================  ====  ====  ====  ====  ====

Of the 688, 410 name a supply net (VSS or VDD), 310 name a clock net,
and only 208 lie within 1 um of a new or resized cell. Many of the M1 misses
sit at clock gate outputs (``clock_gate_copy_47`` and the channel store's
gates, for example) beside the supply rails.

Fill was placed before the route with its supply pins not yet joined, so
commit 277adcf joins new cells' supplies before the route and places fill
after it. The stage was run again with that change. Its route went from
3,843 violations after the first pass to 715, 658, 9, 1, 1 and then 0 at
the seventh, and antenna checks found none. The first passes looked like
the stalled route above, with 83 misses on M1 and 435 on M2 after the
second pass, but they cleared, so the change cured them. Whether the
fill order or the early supply join did it was not separated. After
routing the stage stopped with a Tcl parse error (STA-0341) before it
wrote its database, because its script was edited while it ran. The
committed script is whole. The revision therefore still has no database,
and the stage has to run again (about 1 h 45 min on four threads).

Not run: sign-off of the revision, its views and the cluster ECO.
