==========================================
sperrylite-prec Cluster Integration Notes
==========================================

1. Design
=========

The cluster ``prec_cluster`` precodes one quarter of the subcarriers of a
40 MHz carrier for 32 antennas and 8 users, and up to four chips are
chained to 128 antennas. It is a hardened L-shaped block in ASAP7 at
1.06 GHz (943 ps), built in two levels: four copies of the node partition
``prec_node`` and the top, which holds the error unit, the sequencer and
the AXI4-Lite registers. The chip-to-chip link controller fills the notch,
the northeast quarter of the cluster's bounding box, and connects to the
link pins on the notch's two inner edges.

Two revisions are delivered. The base revision is timed with 5 ps of hold
uncertainty and a 200 ps transition limit on data nets. The ECO revision is
made from the base by a script on each level's routed database and is timed
with 10 ps and 140 ps. Section 10 compares them.

Neither revision is signed off yet. Every figure in these notes names the
run that measured it. The node's figures come from run 012, its closure
pass, which run 018 rebuilt from committed files with the same results.
The top's figures come from runs 019 to 022, built on that node, and
name their run; run 022 is the first top built on the node views with
their derate correction (section 2). The node's ECO revision was first taken through sign-off
in run 019, has had its repair after the route since run 021 and its
clock wires fixed for the routes since run 022. The
top's ECO has not been run to the end. Figures that rest on the SRAMs'
typical-only timing views or on the specification's SRAM power figures
are marked as estimates. Every open item is collected in section 11.

2. Deliverables
===============

``make handoff`` builds the set below into ``build/handoff/``, one folder
for each level and revision (``prec_node_base``, ``prec_node_eco``,
``prec_cluster_base``, ``prec_cluster_eco``). Nothing in it is committed.

=======================================  ===================================================
File                                     Contents
=======================================  ===================================================
``LEVEL.gds``                            layout; the cluster's includes the node's layout
``LEVEL.v``                              final netlist, without fill and tap cells
``LEVEL.lef``                            abstract, pins and obstructions
``LEVEL_slow.lib``, ``_typical``,        timing views at SS, TT and FF, each written in a
``_fast``                                session with that corner alone
``LEVEL_SS.spef``, ``_TT``, ``_FF``      parasitics; ASAP7 has one extraction rule set, so
                                         the three files hold one extraction
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  constraints of each mode as the timer read them
``timing/MODE_CORNER_setup.rpt``,        worst and total slack and the worst paths, for
``_hold.rpt``, ``_electrical.rpt``       each mode and corner, and the design-rule misses
=======================================  ===================================================

The Liberty views are written from the project's SDC without its driving
cells and without its output loads, because the timing model would
otherwise count a driver into every input arc and the level's own 10 fF
stand-in for the load above into every output arc, on top of the load
that the level above puts there. Hand-off views written before run 024
carried that 10 fF: the node's clock-to-output arcs read up to 28.5 ps
late at the smallest load (``chain_out_data[5]``, SS), and the node's
ECO views that the top's ECO of run 023 read were among them. The views
that the top is built on (``flow/scripts/write_views.tcl``) never
carried it; with the load left out, the node base's hand-off view equals
them (run 024). The shift reports are timed on copies of the libraries that hold
clock gates, with the conditions taken off the gates' GCLK groups
(``flow/scripts/gate_libraries.tcl``): OpenSTA disables the gates' only
arc with the rising edge once ``scan_en`` at 1 makes a condition true, so
that without the copies no register behind a gate would be timed in
shift (run 022). The timing model also sets the SDC's derates aside, so each input's
setup and hold arcs are raised by the difference between its derated and
its underated margin, both measured in the session that writes the view
(``scripts/view_derate``). The cluster's reset ports are bounded by
``set_max_delay``, and their setup arcs are left as written. Every check
arc is a scalar taken at an ideal input edge. At SS a node input needs
about 0.3 ps more setup time and up to 0.3 ps less hold time for each ps
of transition at its pin, so a timer that reads the views is optimistic
for setup and pessimistic for hold where the level above drives a slow
edge. The ECO scripts stand in ``flow/eco/`` and are delivered with the
revision.

3. Outline and Pins
===================

3.1 Outline
-----------

The die and the core are one L polygon, fixed at RTL freeze. The notch is
obstructed on M1 to M9. The outline figures are listed below.

====================  ==============================================
Item                  Value (um)
====================  ==============================================
bounding box          0, 0 to 464.148, 380.832
notch corner          232.074, 190.416 (the northeast quarter)
L vertices            (0, 0) (464.148, 0) (464.148, 190.416)
                      (232.074, 190.416) (232.074, 380.832) (0, 380.832)
core                  the same L, 1.08 inside the die
====================  ==============================================

Signals route on M2 to M7 inside the cluster. Pins on vertical edges are
M4 and on horizontal edges M5, each 24 nm wide and 84 nm deep and centred
on a track of its layer (offset 12 nm, pitch 48 nm).

3.2 Pins by edge
----------------

The pin groups and their order along each edge are listed below. Within a
group, pins follow the bus order (valid, ready, last or tag, then data from
bit 0 upward).

===========================  ==========================================  ===========================
Edge                         Groups, in order                            Pitch and start
===========================  ==========================================  ===========================
notch, west inner (M4)       ``chain_in``, ``err_in``, ``err_out``,      0.144 um, from 2.0 um
                             upward from the corner                      above the corner, with
                                                                         2.0 um between groups
notch, south inner (M5)      ``chain_out``, eastward from the corner     0.096 um, from 1.0 um
                                                                         east of the corner
south (M5)                   ``xout3`` at the west end, then ``xout2``,  0.144 um, each group
                             ``xout1`` and ``xout0`` under their nodes   centred under its node
west (M4)                    ``chl_*`` at the south end, ``sym_*`` at    0.144 um
                             the north end
north of the west leg (M5)   scan and reset pins                         0.192 um, from x 4.0 um
north of the west leg (M5)   ``clk``, ``clk_axi_phase``                  x 116.0 and 117.0 um
north of the west leg (M5)   AXI4-Lite                                   0.192 um, from x 120.0 um
===========================  ==========================================  ===========================

The scan and reset pins are ``scan_in``, ``scan_out``, ``scan_en``,
``scan_mode``, ``rst_n`` and ``rst_axi_n``, in that order from the west.

The link controller must match the pin order on the notch's inner edges.
The table in section 3.3 gives every one of those pins from the routed
database of run 011. The pins are fixed at the floorplan, and the ECO
revision keeps them.

3.3 Pins on the notch's inner edges
-----------------------------------

Every pin on the two inner edges is listed below, with its centre, in the
order along its edge. The west inner edge holds 859 pins and the south
inner edge 329.

.. include:: notch_pins.rst

4. Clocks
=========

4.1 Core clock
--------------

``clk`` is the only clock input. It is 943 ps in functional use and 10 ns
in scan shift. The cluster's ports are timed against the mean arrival of
``clk`` at the top's registers, so the chip's tree should deliver ``clk``
to the pin early by the cluster's insertion delay. The insertion delay
(mean clock arrival at the registers, from the ``clk`` pin) is listed
below for each corner, with the run that measured it.

============  ====================  ====================  ====================
Corner        Top, ``clk_core``     Top, ``clk_axi``      Node, ``clk``
============  ====================  ====================  ====================
SS            640.9 ps (run 022)    634.3 ps (run 022)    287.9 ps (run 012)
TT            495.5 ps (run 022)    491.6 ps (run 022)    215.6 ps (run 007)
FF            415.2 ps (run 022)    412.8 ps (run 022)    177.0 ps (run 007)
============  ====================  ====================  ====================

The top's figures are the means that sign-off's port-skew check reads on
run 022's layout (584 ps at SS in run 019, on the tree before run 022's
new placement). The node's figure is measured from its own ``clk`` pin.
Inside the cluster each node's clock pin is fed from the top's tree.

The spread of the port registers around the mean is an open item
(section 11). At SS it reaches 59.6 ps in the top (run 022, on one
register) and 62.3 ps in the node (run 012), against 47 ps.

4.2 clk_axi and clk_axi_phase
-----------------------------

The AXI4-Lite port runs on ``clk_axi``, the core clock divided by two
inside the cluster by a clock gate whose enable toggles every core cycle.
``clk_axi`` is high for half a core period and rises on every second rise
of ``clk``. The cluster drives ``clk_axi_phase``, a core-clock output from
the divider's phase register, which is high in each core cycle that ends on
a ``clk_axi`` rise. The bus master takes its clock from ``clk`` and uses
``clk_axi_phase`` to act only on the edges where ``clk_axi`` rises, so that
AXI4-Lite inputs are launched and outputs sampled on those edges.

While both resets are asserted the phase register is held at 1 and the
gate is open, so ``clk_axi`` runs at the core rate. When either reset ends,
``clk_axi`` rises on every second core edge. ``rst_axi_n`` is synchronized
once, on the core clock, and the AXI block's reset is taken from that copy
by two ``clk_axi`` stages, so the block leaves reset two ``clk_axi`` rises
after the divider has started. A reset of one domain alone
leaves the phase running. In test mode (``scan_mode`` high) the gate is
held open.

5. Port Budgets
===============

Every port path inside the cluster starts or ends at a register close to
the pins. The budgets below are the input and output delays outside the
cluster, counted from the mean clock arrival at the top's registers
(section 4.1). Minimum delays are 0, inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

================================  ===========  =================  ============
Ports                             Clock        Input and output   Edge
                                               delay, maximum
================================  ===========  =================  ============
``chain_*``, ``err_*``            clk_core     380 ps             notch
``xoutN_*``                       clk_core     425 ps             south
``chl_*``                         clk_core     470 ps             west
``sym_*``                         clk_core     515 ps             west
``axi_*``                         clk_axi      940 ps             north
``scan_*`` in functional mode     clk_core     470 ps             north
``clk_axi_phase``                 clk_core     425 ps (output)    north
every port in shift mode          clk_shift    380 ps             all
================================  ===========  =================  ============

On a link, the link controller and the wire therefore get 380 ps of each
943 ps cycle, and the cluster keeps 563 ps. ``rst_n`` and ``rst_axi_n``
pass two-flop synchronizers and need no budget.

6. Reset
========

Both resets are active low and pass two-flop synchronizers on assertion
and on release. Every other register is reset synchronously, so ``clk``
must run during reset. The minimum lengths are listed below.

=============  ==========================================  ====================
Reset          Clears                                      Minimum length
=============  ==========================================  ====================
``rst_n``      core domain: slots, FIFOs, symbol buffer,   4 core cycles
               links, shadow copies, STATUS, DONE
``rst_axi_n``  AXI domain: registers and the AXI slave     8 core cycles
both           everything, and the clock divider's phase   8 core cycles
=============  ==========================================  ====================

At power-up ``clk`` is started, both resets are asserted together for at
least 8 core cycles and then released, in either order. Every valid and
ready output of the core domain is low from the third core cycle after
``rst_n`` is asserted and may rise no earlier than the third core cycle
after it is released. The AXI domain's window, counted in ``clk_axi``
rises, is given in the interface notes, section 6.
Channel rows must be loaded again after a core reset that met a load, and
every chip of a chain must be reset or aborted before any of them starts
again.

7. Scan
=======

Scan is full and muxed-D. The scan flops (SDFHx1) have only an inverting
output, so each chain inverts at every flop. Each level has eight chains.
In the routed cluster, chain k runs from ``scan_in[k]`` through the top's
segment k, a lockup latch, then nodes 0, 1, 2 and 3, each ending its
segment with a lockup latch that opens at the falling edge, and a plain
register that drives ``scan_out[k]``.

Since run 019 the flops of each top segment are grouped by the clock net
on their clock pins, so that scan neighbours hang on the same leaf. The
groups follow their mean place in the stitched order, and each is entered
from the end nearer the element before it. Where a segment passes between
``clk_axi`` and ``clk_core``, a lockup latch (DLLx1, named
``scan_cross_lockup_*``) is placed on the launching flop's clock net.
Every chain keeps its flops and its ends. The top's chains before and
after the reorder are compared below.

=======================================  ===========  ===========
Figure                                   Run 018      Run 019
=======================================  ===========  ===========
runs of one clock net, top segments      6,457        1,088
lockup latches at a change of clock      none         4
top scan flops on the chains             8,165        8,165
scan flops on the chains, each node      4,733        4,733
chains passing the scan shift            8 of 8       8 of 8
=======================================  ===========  ===========

Run 019's scan shift simulation traced the new latches. On run 018's
tree the reorder lengthened the chains' wire from 40.7 to 50.1 mm.

The chains as traced and shifted in run 021's final netlists (``make
cluster-scan-shift``) are listed below. The latches count the node
segments' lockup latches and the latches at a change of clock.

=======  =============  ========  ======
Chain    Length         Latches   Parity
         (flops)
=======  =============  ========  ======
0        3,385          5         1
1        3,390          5         0
2        3,385          7         1
3        3,390          7         0
4        3,390          5         0
5        3,385          5         1
6        3,390          5         0
7        3,390          5         0
=======  =============  ========  ======

A node alone has chains of 591 and 592 flops (run 007, ``make
node-scan-shift``).

To shift, ``scan_mode`` and ``scan_en`` are held high, ``rst_n`` and
``rst_axi_n`` high, and ``clk`` runs at 100 MHz. ``scan_in`` changes after
the rising edge and ``scan_out`` is sampled before the next one. In test
mode the divider's gate is open and the synchronized resets are replaced by
the reset pins. A bit taken at ``scan_in[k]`` appears on ``scan_out[k]`` as
many ``clk`` cycles later as chain k has flops, complemented where the
parity is 1.

In functional use the scan paths into the nodes are false for setup
(``set_false_path -setup -through [get_pins u_node*/scan_in*]`` in the
top's func constraints). With ``scan_en`` held at 0 every scan flop loads
D, but the node's Liberty view keeps its ``scan_in`` setup checks, which
would time the half cycle from the previous node's lockup latch. A chip
timer that reads the node views needs the same exception. ``make
scan-proof`` proves on both final netlists that each node ``scan_in`` bit
reaches only an SI pin and that ``scan_en`` reaches every SE pin without
inversion.

8. Power
========

The cluster has one supply, ``VDD`` and ``VSS``, at 0.7 V at TT. Its pins
are the M9 straps of the mesh, 2 um wide with 1.2 um between them, a pair
every 6.4 um over the whole L, with an M8 mesh of the same straps below.
Each node's supply pins are its M6 straps, which the top joins from M7.

VDD and VSS bump pads alternate on a square lattice over the meshes, and
only pads wholly inside the L and clear of the notch are kept. Each pad
feeds every M9 strap of its net that lies under it, at points 3 um apart.
The pattern is listed below, and its feed points stand in
``signoff/prec_cluster_bumps.toml``.

=====================================  =====================================
Item                                   Value
=====================================  =====================================
pads                                   51 VDD, 50 VSS
pad size                               16 um square
lattice pitch                          35.2 um (49.8 um between pads of
                                       one net, on the diagonals)
feed points on M9                      510 VDD, 500 VSS
=====================================  =====================================

Sign-off's drop analysis takes those points as its sources, and run 018
found every one on its net's M9 strap. The supply figures are listed
below.

=====================================  ===================================  ==========
Figure                                 Value                                Run
=====================================  ===================================  ==========
cluster power at TT, workload          221.66 mW, estimate                  019
of which SRAMs and nodes (macros)      210.3 mW, estimate                   011
node power at TT, workload             50.34 mW, estimate                   012
cluster supply current at 0.7 V        317 mA, estimate (221.66 mW /        019
                                       0.7 V)
static drop, top, against 2%           1.12% VDD, 0.90% VSS, estimate       018
static drop, node, against 1%          0.70% VDD, 0.76% VSS, estimate       012
=====================================  ===================================  ==========

The power and drop figures are estimates, because the SRAMs are counted
with the specification's figures (3.0 mW a 256x128, 1.8 mW a 256x64,
1.0 mW a 64x64). The top's worst drop lay at node 0's own pins in run 018,
and run 019's sign-off passes the drop again without a new figure in its
record. The node's power was the same in runs 017 and 018.

9. Chaining Four Chips
======================

The CHAIN register sets each chip's role. The head takes no upstream sum,
the tail forms the error, and a single chip is both. The links connect as
below, where chip 0 is the head and chip 3 the tail.

=======================  ==========================  ==============================
From                     To                          Carries
=======================  ==========================  ==============================
chip i ``chain_out``     chip i+1 ``chain_in``       partial sum, 320 bits and tag
chip i ``err_out``       chip i-1 ``err_in``         error, 256 bits and tag
=======================  ==========================  ==============================

A word moves when valid and ready are both high. The round trip, from node
0's chain register holding its partial sum to every node's error buffer,
is listed below for zero-cycle links. The architecture allows 14 cycles.

=============  ======
Role           Cycles
=============  ======
single chip    7
tail           10
middle         11 and 12 in a chain of four
head           13
=============  ======

Each cycle that a link adds lengthens the head's loop by six, because the
sum crosses three links on the way down and the error three on the way
back. One cycle a link therefore gives 19 cycles at the head, over the
budget of 14. The sequencer waits for the error, so a late error costs
throughput, never data, and the second backward pass of a group waits 48
cycles after its forward pass, so the loop costs no throughput while each
link adds at most four cycles. A word whose tag is not the one
expected next stops the chain until every chip is aborted, so the link
controller must pass words and their tags unchanged and in order.

10. Revisions
=============

The two revisions differ only where the ECO revision's targets require.
The RTL and the base's databases are unchanged, and the ECO is a script on
each level's routed base. The differences are listed below.

==========================  ==========================  ==========================================
Item                        Base                        ECO revision
==========================  ==========================  ==========================================
hold uncertainty            5 ps                        10 ps
transition limit, data      200 ps                      140 ps
node hold margin            6 ps over the uncertainty   6 ps over the uncertainty
setup                       met at SS, 30 ps            met at SS, 30 ps
                            uncertainty                 uncertainty
clock trees, macros,        as built                    unchanged
outline, pins, grid
changed instances           none                        at most 5% of a level's, no new register
constraints                 the base SDC of each mode   the base SDC, then 10 ps and 140 ps
==========================  ==========================  ==========================================

The node's ECO revision was made in run 019 on the routed node of run
018, which is identical to run 012. The stage repairs hold to the ECO's
uncertainty with the node's 6 ps margin and transition to 140 ps, leaves
every clock cell as it is and then routes every signal net again. The
attempts of runs 015, 017 and 018, which rerouted only the repaired nets,
wrote no database. In run 019 the route was clean after seven passes and
the stage wrote the revision's database and GDS. Its changes are listed
below.

=====================================  ==================================  ==========
Item                                   Count                               Run
=====================================  ==================================  ==========
instances of the base                  56,097                              012
buffers added                          425 (421 for transition, 4 for      015 to 019
                                       hold)
cells resized                          91                                  015 to 019
registers added, cells removed         none                                017, 019
nets changed by the repair             893                                 015 to 019
signal nets routed again               40,892                              019
changed instances, sign-off's count    0.996%, against at most 5%          019
=====================================  ==================================  ==========

The revision's sign-off reads SIGNOFF FAIL, with 25 groups passed,
equivalence with the RTL, DRC, LVS and drop among them. Its figures are
compared below with the base, which is timed with its own constraints.

=====================================  ====================  ====================
Figure (node, sign-off)                Base, run 012         ECO revision,
                                                             run 019
=====================================  ====================  ====================
verdict                                SIGNOFF OPEN          SIGNOFF FAIL
worst setup slack, SS                  +9.4 ps               -6.7 ps (2 outputs)
worst hold slack, FF                   +4.0 ps               -0.19 ps (1)
pins over the transition limit, SS     0 over 200 ps         14 over 140 ps
port-register skew, SS                 62.3 ps (27)          61.9 ps (27)
clock pin slew, TT                     73.2 ps               73.7 ps
cell area                              6,800.2 um2           6,843.1 um2
power at TT, workload                  50.34 mW, estimate    50.37 mW, estimate
=====================================  ====================  ====================

The worst setup miss is the output
``u_chain_adder/chain_out_data[27]``. The hold miss is
``u_channel_store/load_data[8]`` into an SRAM write data pin, in both
modes. Of the 14 pins over 140 ps, eight are data pins in
``u_channel_store`` and ``u_lanes`` up to 153 ps, and six are clock pins of
the frozen tree, up to 172.5 ps at ``clock_split_buffer_2``. The clocks
group fails on the base's two open items, because the revision's
configuration carries no pending rows. The frozen check fails because its
exceptions for fill cells match no change.

Run 020 made the revision again, with hold repaired 8 ps past its margin
and setup to 20 ps. It changed 1.15% of the instances (sign-off's count)
and its sign-off reads SIGNOFF FAIL with 26 groups passed, the frozen
check among them. Only slack fails, on the same endpoints as in run 019
(output setup -9.5 ps on 3 endpoints, hold -0.11 ps at FF on 1), and the
base tree's clock items and the pins over 140 ps stand in the pending
list.

Since run 021 a repair on the revision's own extraction follows the ECO
route and routes the nets of the cells that it changes again (6 added,
1 resized, 6 Vt-swapped, 25 nets). The revision then changes 615
instances in all (495 added, 99 resized, 21 Vt-swapped, none moved or
removed, no register added; sign-off's count 1.17%). Its sign-off reads
SIGNOFF OPEN with 27 groups passed: setup +10.5 ps at SS and hold +9.7
ps at FF with 10 ps of hold uncertainty. Open are the frozen base tree's
port skew and clock pin slew, and 7 pins over 140 ps at SS, six of them
clock pins of the frozen tree and one data pin at 144 ps. The project's
frozen check finds the wires of 178 clock nets changed by the routes,
although their cells and connections are those of the base. The top's
ECO was tried once on run 020 and stopped in its route (run 021).

Since run 022 both ECO routes take every clock wire as fixed, and the
ECO stage keeps the masters of registers, latches and clock gates. The
revision of run 022 changes 604 instances in its ECO stage (498 added, 91
resized, 15 Vt-swapped) and 20 more in the repair after the route, which
aims setup 20 ps past zero; no register is added and none removed, and
sign-off counts 1.17% of the instances changed. Its sign-off reads
SIGNOFF OPEN with 27 groups passed, frozen and slack among them: setup
+15.2 ps at SS and hold +9.2 ps at FF with 10 ps of hold uncertainty.
Open are the frozen base tree's port skew (62.4 ps at SS) and clock pin
slew (71.9 ps at TT), and 8 pins over 140 ps at SS: six clock pins of
the frozen tree, up to 175 ps, and two data pins at 147 and 146 ps. The
project's frozen check finds its 1,027 clock wires equal to the base's.

=====================================  ====================  ====================
Figure, node                           Base (run 012)        ECO (run 022)
=====================================  ====================  ====================
worst setup slack, SS                  +9.4 ps               +15.2 ps
worst hold slack, FF                   +4.0 ps               +9.2 ps (10 ps uncertainty)
pins over the transition limit, SS     0 over 200 ps         8 over 140 ps
port-register skew, SS                 62.3 ps (27)          62.4 ps (27)
clock pin slew, TT                     73.2 ps               71.9 ps
cell area                              6,800.2 um2           6,849.2 um2
power at TT, workload                  50.34 mW, estimate    50.38 mW, estimate
=====================================  ====================  ====================

The top's ECO was run for the first time in run 023, on run 022's routed
top and the node revision of run 022. Each mode and corner of the top is
timed in a session of its own, because a session with the slow and fast
corners loaded timed the generated clock ``clk_axi`` at fast with its
slow arrival at the divider's gate (run 022). The stage changed 1,363
instances (1,262 added, 83 resized, 18 Vt-swapped; 2.52% of 54,004, no
register added, none removed) and routed every signal net again with the
clock wires fixed: no routing violation, and no clock wire differs from
the base. Its own extraction read setup -53.6 ps and hold -23.6 ps at
slow, the hold on a scan pair whose driver the transition repair had
unloaded. The repair after the route changed 205 more instances and
left setup at -52.75 ps at SS and hold at -0.76 ps at fast, in func and
shift, on one scan pair (``u_error_unit/upstream_fifo_q[0][21]`` SI),
which the stage's own rules refuse; make wrote no final database, so
the top's ECO revision has no sign-off run and no hand-off set yet (run
023). The scripts read the hold sessions after the transition repair
since, and the mend aims 2 ps past zero, both not yet run.

On the node revision's views the chain hop from node 2 to node 3 missed
setup at SS by 39.0 ps on the base top already, where the base node's
views read +11.4 ps: node 2's clock-to-output arc on ``chain_out_data``
read 32.1 ps later and node 3's setup arc on ``chain_in_data`` 19.4 ps
longer, while the top's three link buffers take 116.3 ps against the 30
ps of wire that the node budgets of section 5 give between two nodes
(run 023). The node's own output path grew by 7.6 ps; the other 24.5
ps match the 10 fF output load that the revision's views carried in
every output arc (section 2), a share inferred from the base node's
views, since the revision's views without the load have not been
written yet (run 024).

11. Open Items
==============

The items below are open. Each names the run that showed it.

#. Neither revision is signed off. The node reads SIGNOFF OPEN with only
   its clocks open (run 012, again in run 018), the top SIGNOFF OPEN with
   23 groups passed (run 022) and the node's ECO revision SIGNOFF OPEN
   with 27 groups passed (run 022). The misses
   stand in the project's pending list.
#. The top misses setup by 27.0 ps at SS on 29 of 19,250 endpoints, all
   input paths: ``err_in_valid`` into the error unit, ``chain_in_data``
   into the chain sum and ``sym_valid`` into the symbol buffer's
   occupancy count (run 022, the first top on the derated node views; run
   021 read 12.7 ps on 5 on the views without derate).
#. The top misses hold by 11.3 ps at SS, 2.3 ps at TT and 9.5 ps at FF in
   both modes, on scan neighbour pairs into SI (``u_error_unit`` and
   ``u_xout2_slice``), and in shift at FF by 6.9 ps on ``axi_araddr[6]``
   into ``u_axi_regs/axi_rdata[0]``, where func setup left the shift mend
   no room (run 022).
#. Port registers are clocked up to 59.6 ps from their mean at SS and 50.3
   ps at TT in the top, on one of 3,315 (run 022; met at FF), and 62.3 ps
   in the node, on 27 of 1,753 (run 012), against 47 ps. The port budgets
   of section 5 are therefore not yet met at every register. Three
   attempts on each level's tree have not closed it (runs 012, 013, 017,
   018).
#. Clock pins reach 73.2 ps at TT on 8 pins of the node's ``u_control``
   (run 012) and 72.9 ps on one pin of the top,
   ``u_channel_distributor/hold`` (run 022), against 60 ps.
#. 25 pins of the top exceed 200 ps at SS on routed parasitics (run 022),
   worst ``u_xout0_slice/wire22560`` at 288 ps, most of the others the
   register tree's split and leaf buffer inputs (up to 267 ps); run 021's
   tree had one, at 206 ps.
#. Flat timing across both levels misses setup in the functional mode by
   33.8 ps at the slow corner on 78 endpoints, the top's input paths
   above and node 3's chain inputs (-11.1 ps), and hold by 11.3 ps at
   slow and 9.5 ps at fast on the scan pairs above (run 022). Since run
   022 it times the registers behind clock gates in shift too (section
   2). It has not been run with the ECO constraints.
#. The node views carry the derate in their setup and hold arcs since
   run 021, as scalars at an ideal input edge (section 2).
#. The sign-off command cannot list node 0's scan inputs, which the top's
   stitch drives, as inserted objects, so the top's equivalence and RTL
   macro items stay open, and the cluster scan shift covers the stitch
   (run 022). The top's check of the levels waits for both levels.
#. The node keeps +4.0 ps of hold at FF, below the 6 ps that it is to keep
   for flat timing (run 012).
#. The node's ECO revision keeps the base tree's port skew and clock pin
   slew, and 8 of its pins exceed 140 ps at SS, six clock pins of the
   frozen tree (up to 175 ps) and two data pins (147 and 146 ps; run
   022).
#. The top's ECO revision does not exist yet: run 023's repair after the
   route left hold at -0.76 ps at fast on one scan pair and setup at
   -52.75 ps at SS on the chain hop below, and the stage wrote no final
   database. The top's ECO hand-off set of section 2 therefore does not
   exist, and flat timing has not been run with the ECO constraints.
#. The chain hop between node 2 and node 3 takes 116.3 ps of top wire and
   buffers against the 30 ps that the node budgets give, which the base
   nodes' own slack covered (setup -39.0 ps at SS on the node revision's
   views before the top's ECO, run 023, of which about 24.5 ps was the
   views' extra output load, run 024; the top has not been timed on the
   corrected views yet).
#. ``signoff run --release`` reads SIGNOFF FAIL on the node (28 groups
   passed, clocks failed), on the node's ECO revision (28 passed, clocks
   and electrical failed) and on the top (24 passed; equiv, rtl, slack,
   clocks, electrical and levels failed), each on the items of its
   pending rows (run 023). Release 1.0 is not declared, and ``make
   signoff`` has not been run from a clean checkout.

The top's power-grid DRC markers of run 011 are gone since run 017, and
the deck passes on run 019's layout in the rules that it judges, on the
367 of 1,833 windows that it runs. The top's drop passes since run 018,
read from the bump pattern of section 8. Two conditions outside the runs
also stand. The link controller's latency is not known (section 9), and
the SRAMs have typical-only timing views, so every figure near them stays
an estimate.
