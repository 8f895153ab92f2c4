==========================
Run 009: Top Routed on L
==========================

The placement and tree of run 008 (commit 1782d67, views from the routed
node of run 007) were routed globally and in detail. The repairs after the
tree left a worst setup slack of -180.8 ps and a hold slack of +14.6 ps at
the slow corner with placement parasitics, after 3,404 hold buffers.

Global route
============

Global routing ended with no overflow on any layer::

    M2   1182204   300172   25.39%   0 / 0 / 0
    M3   1524732   361655   23.72%   0 / 0 / 0
    M4   1168044   260587   22.31%   0 / 0 / 0
    M5   1135805   179453   15.80%   0 / 0 / 0
    M6    822388    92089   11.20%   0 / 0 / 0
    M7    831442    39295    4.73%   0 / 0 / 0

The table below counts the nets whose horizontal global-route guides cross
each cut of the spine (``make cluster-spine-cuts``). The spine is 24 um
high, which gives about 1,089 usable horizontal tracks.

===========  ========  =====  =====  =====  =====
Cut          x (um)    M2     M4     M6     Total
===========  ========  =====  =====  =====  =====
channel A    160.0     245    279    158    682
corner       232.1     319    248    118    685
corner +10   242.1     259    192    107    558
channel B    314.0     175    172     71    418
===========  ========  =====  =====  =====  =====

The worst cut, at the notch corner, holds 685 nets, 63% of the tracks.

The setup repair after global routing worked 15 minutes on the chain sum
(-220 ps) without gain and was stopped. The repairs now end at the tree
(``flow/prec_cluster/route.mk``), and the global-route report reads a worst
setup slack of -222.4 ps and a TNS of -32,344 ps. The clock report shows
how far the tree is from balanced::

    Clock clk_core
     978.15 source latency u_xout0_slice/in_ready$_SDFF_PP0_/CLK ^
    -503.33 target latency u_node0/clk ^

Detailed route
==============

The first detailed route stopped after 15 minutes (DRT-0255, no path for
``clk_axi_phase``). The pin had been placed 1 um from ``clk`` on M5, which
put it 8 nm off the track grid. Port pins are now moved onto their tracks
ahead of global routing (``flow/scripts/pin_tracks.tcl``), which moved only
that pin, and the route was run again.

The second detailed route ran on 8 threads. Its first pass took 25 minutes
and left 15,673 violations, and the first repair pass was at 7,354 with
60% of its work done when the session ended::

    [INFO DRT-0199]   Number of violations = 15673.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 7354 violations.

The route was not completed. No routed database, GDS or sign-off run of
the top exists, and the carry-select chain sum (commit 14fc382) changes the
top's RTL, so the top is rebuilt from synthesis in the next run.
