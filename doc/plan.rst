==========================================
sperrylite-prec Cluster Specification
==========================================

1. Design
=========

The cluster precodes one quarter of the subcarriers of a 40 MHz carrier for
32 antennas and 8 users by decentralized gradient descent. Each subcarrier's
precoder state x is refined by ``x <- x - H^H e`` with the error
``e = (Hx - s) >> k``, where H is the channel, s the target symbols and
``2^-k`` the step of the iteration. Four identical node partitions each own 8
antennas. The top holds the error unit, the subcarrier sequencer and the
AXI4-Lite registers. Up to four chips are chained: a cluster adds its partial
sums to those of the chips upstream and takes its error from the chip at the
tail of the chain.

The block is built in ASAP7 at 1.06 GHz (943 ps) at the slow corner, in two
levels, which are listed in the table below.

=========  ==============  =================  ================  =====================================
Level      Module          Instances          Cells, estimate   Macros per instance
=========  ==============  =================  ================  =====================================
node       ``prec_node``   u_node0 to u_node3 27,000            4 fakeram_256x128, 1 fakeregfile_64x64
top        ``prec_cluster`` 1                 16,000 own        2 fakeram_256x64
=========  ==============  =================  ================  =====================================

The ports, registers, data formats and arithmetic are specified in the
*sperrylite-prec Cluster Interface*. This document gives the units, their
pipelines and the interfaces between the levels, the clocks and resets, the
floorplan and the power plan.

The sizing parameter ``LANES`` is the number of complex multiply-accumulate
lanes in a node. It is 4. A channel row holds exactly four coefficients, so
four lanes consume one SRAM row a cycle and a pass of 64 complex products
takes 16 cycles. Five lanes would need 160 bits of coefficients a cycle, a
row buffer that realigns rows to five lanes and passes packed across cycle
boundaries (25.6 cycles a pass pair); that schedule is not designed, so five
lanes are not offered.

2. Node Partition
=================

2.1 Ports
---------

The node's ports are listed below. Every output is driven by a register,
and every input reaches a register through at most the chain adder.

=====================  =====  =====  ==================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==================================================
``clk``                in     1      core clock
``rst_n``              in     1      synchronous reset from the top, active low
``position``           in     2      place in the chain, tied by the top
``scan_en``            in     1      scan shift enable and clock gate test enable
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs
``cmd_valid``          in     1      command valid
``cmd_op``             in     2      0 forward pass, 1 backward pass, 3 abort
``cmd_slot``           in     4      slot of the pass
``cmd_group``          in     6      subband group of the pass
``cmd_first``          in     1      first iteration: state taken as 0
``cmd_last``           in     1      last iteration: stream the state after the update
``err_valid``          in     1      error broadcast valid
``err_slot``           in     4      slot of the error, entry ``err_slot[1:0]``
``err_data``           in     256    error word
``done_valid``         out    1      a slot's final state has left on ``xout``
``done_slot``          out    4      that slot
``chain_in_valid``     in     1      chain word from the previous node
``chain_in_data``      in     320    its partial sum
``chain_out_valid``    out    1      chain word to the next node
``chain_out_data``     out    320    partial sum including this node
``chl_valid``          in     1      channel row valid
``chl_ready``          out    1      channel row accepted
``chl_addr``           in     10     SRAM, group and user pair
``chl_data``           in     128    channel row
``xout_valid``         out    1      output beat valid
``xout_ready``         in     1      output beat taken
``xout_last``          out    1      second beat of a subcarrier
``xout_data``          out    128    output beat
=====================  =====  =====  ==================================================

2.2 Command bus
---------------

A pass command is accepted in the cycle in which it stands in the node's
command register, and the pass then takes the next 16 cycles of the lanes.
The top issues pass commands at least 16 cycles apart, and commands exactly
16 cycles apart keep the lanes busy. A backward pass reads error buffer entry
``cmd_slot[1:0]`` no earlier than the cycle after its command stands in the
command register, so the error must have been written by then. The pipeline of a pass, counted from the cycle C0 in which its command
stands in the command register, is given below.

=====================================================  ==============
Event                                                  Cycle
=====================================================  ==============
channel SRAM read of row i (0 to 15)                   C1+i
state store reads of rows 0 to 3                       C1 to C4
error buffer read of backward row i                    C3+i
row register, rounding, products, lane sums, adds      C3+i to C7+i
held partial complete                                  C23
node 0's chain register holds the partial              C24 (node N: C24+N)
backward write-back of row j                           C20+j
slot queued for output                                 end of C23
=====================================================  ==============

The top must set ``cmd_first`` on both the forward and the backward
commands of a first iteration. An error entry must be written by C1 and
must not be written again before C19. A pass of a slot may stand in the
command register no earlier than 20 cycles after the backward command of the
same slot, which groups of four slots exceed (48 cycles). The held partial
is valid from C23 to C26, so the hops between nodes are of zero cycles and
node 3 adds in C26. Output beats leave at most every second cycle, since the
state store reads one row a cycle.

An abort
command stops any pass, empties the output queue and skid buffer and clears
the chain and load registers' valid bits, and leaves the channel store, the
state store and the error buffer as they are.

2.3 Channel store and lanes
---------------------------

SRAM j (0 to 3) holds node antennas 2j and 2j+1, four rows a group at
address ``{group, r}``, with row r holding users 2r and 2r+1. A pass reads
16 rows in the order r = 0 to 3, and within each r, j = 0 to 3, so SRAM j is
read in every fourth cycle of a pass. A channel row waits in the node's load
register and is written in a cycle in which its SRAM is not read.

The read data is registered, then each coefficient is rounded to 12 bits and
multiplied in two pipeline stages, and the products are summed into the
accumulators. Lane k of a row takes the coefficient at bits [32k+31:32k]. In
a forward pass it multiplies by the state of its antenna, and lanes 0 and 1
add into the accumulator of user 2r, lanes 2 and 3 into that of user 2r+1.
In a backward pass it multiplies the conjugate coefficient by the error of
its user, and lanes 0 and 2 add into the accumulator of antenna 2j, lanes 1
and 3 into that of antenna 2j+1. Accumulators are 32 bits, which holds every
sum exactly.

2.4 Error buffer and state store
--------------------------------

The error buffer holds four 256-bit entries in flip-flops. A broadcast error
for slot s is written into entry ``s mod 4`` in the cycle after it arrives.

The state store is one 64x64 two-port SRAM of 16 slots, four rows a slot,
row ``4s + j`` holding antennas 2j and 2j+1. A pass reads its slot's four rows
in its first four cycles (a first iteration takes zeros instead). At the end
of a backward pass the new state ``sat_16(x - round_11(B))`` is written back
in four cycles. If the command was the last iteration, the slot is queued
for output after its write-back. The output engine reads the queued slots in
order in cycles that no pass uses, two rows a beat, into a two-entry skid
buffer that drives ``xout``. When the second beat of a slot is taken,
``done_valid`` is pulsed with the slot.

2.5 Chain adder
---------------

At the end of a forward pass the eight user sums are rounded and saturated
to 20 bits and held. The node at position 0 starts the chain word from its
held partial in the cycle after the pass ends. Every other node adds its
held partial to the word arriving on ``chain_in`` with sixteen 20-bit
saturating adders and registers the result, one cycle a hop.

3. Top
======

3.1 Sequencer
-------------

The sequencer keeps the stream position of the next group, the subcarrier
index and the occupancy of the 16 slots. A group is issued when the core is
running, its four slots are free, and (in the tail) its four symbols are in
the buffer. For each iteration it issues four forward passes and then four
backward passes, 16 cycles apart, holding a backward pass until the error of
its slot and iteration has been broadcast. The commands pass through one
bank register on their way to each node, so every node sees a command in the
same cycle. A slot is freed once all four nodes have pulsed ``done_valid``
for it.

3.2 Error unit
--------------

Local sums arrive from node 3 in forward-pass order, and upstream sums from
``chain_in`` in the same order. Each is held in a FIFO of four entries until
its partner arrives, and the operand that arrives second is added straight
from its port register, so the sum register is the only register between
``chain_in`` and ``chain_out``. Because ``chain_in`` arrives 380 ps into the
cycle, each 22-bit lane of that sum is a carry-select adder of four blocks
(6, 5, 5 and 6 bits), each upper block formed for both carries in. A plain
ripple was too slow (run 008), and a Kogge-Stone prefix written out in
gates was mapped deeper than the carry select (run 010). The tag of the local sum comes from a FIFO of
issued forward passes and is compared with ``chain_in_tag`` in full.

In the tail, the target of the subcarrier is read from the symbol buffer
ahead of time, and the sum register holds ``d = U + L - s``. The next cycle
the error register holds ``sat_16(round_k(d))``, which drives ``err_out``
and the broadcast. In a chip that is not the tail, the ``err_in`` register
drives both. The broadcast passes through one bank register to each node.

The symbol buffer is two 256x64 SRAMs used as one circular buffer of 128
symbols, two rows of each SRAM a symbol. Reads have priority over writes.

3.3 Registers and glue
----------------------

The AXI4-Lite slave and its registers are on ``clk_axi``. The core reads the
registers directly, because both clocks come from one tree and every path
between them is timed. The channel-load distributor takes ``chl_node`` to
select a node, and every cluster port has its register in the top close to
its pins. Node 3 stands a die's height from the channel-load pins, so its
rows cross a credit-counted link: a sender beside the port register, which
forms the ready from its credit count, and a receiver above node 3's pins
with a capture register and five entries, which returns a credit a cycle
from a register. Every wire of the link runs from a register to a
register. An abort empties both ends, from copies of the abort state
loaded at the same edges.

4. Round Trip
=============

The architecture allows 14 cycles from a node's partial-sum output to every
node's error input, with no contention. The loop is longest at the head of a
four-chip chain. The count below starts at node 0's chain register and
assumes zero-cycle links.

=========  =====================================================  =====================
Cycle      Register                                               Place
=========  =====================================================  =====================
0 to 3     chain register of node 0, 1, 2, 3                      every chip
4          head's sum register, drives ``chain_out``              error unit, head
5, 6       sum registers of the second and third chip              error unit
7          tail's sum register ``d = U + L - s``                   error unit, tail
8          tail's error register, drives ``err_out``              error unit, tail
9, 10, 11  ``err_in`` registers of the third, second and head     error unit
12         broadcast bank register                                spine, head
13         error buffer write                                     every node, head
=========  =====================================================  =====================

The head's loop is 13 cycles and the tail's 10. Each chip adds one cycle on
the way down because ``chain_in`` is added to the waiting local sum ahead of
the sum register, not after a port register of its own. The second backward
pass of a group waits 48 cycles after the forward pass of its slot, so the
loop costs no throughput while each link adds at most four cycles.

5. Clocks, Resets and Modes
===========================

The clocks are listed below. There are no asynchronous clocks.

=============  ============================================  ==========  =======
Clock          Source                                        Period      Modes
=============  ============================================  ==========  =======
``clk_core``   port ``clk``                                  943 ps      func
``clk_axi``    ``clk_core`` divided by 2 at the divider's    1,886 ps    func
               clock gate (edges 1, 2 and 5 of clk_core)
``clk_shift``  port ``clk``                                  10 ns       shift
=============  ============================================  ==========  =======

The divider is a clock gate whose enable toggles every core cycle, so
``clk_axi`` is a gated branch of the core tree. Both resets pass two-flop
synchronizers on the core clock, and every other register has a synchronous
reset. The AXI block's reset is taken from the synchronized ``rst_axi_n`` by
two ``clk_axi`` stages, so the block leaves reset only once ``clk_axi``
divides. The
synchronized core reset is registered once more in each unit, each port
slice and each node branch, because a single synchronizer cannot reach the
ports on three edges of the die within a period. That copy resets its unit
and gates the unit's port valid and ready outputs.
The resets' lengths and effects are given in the interface document.

The mode func holds ``scan_en`` and ``scan_mode`` at 0. The mode shift
holds both at 1 and runs ``clk`` at 100 MHz. Scan is full and muxed-D
(SDFHx1, whose only output is QN, so chains invert). Each level has eight
chains. At the cluster, chain k runs through the top's segment k and then
nodes 0 to 3, with a lockup latch at the end of each partition's segment.
A plain register in the top then drives each ``scan_out`` pin, so that the
half period after node 3's latch covers the wire to the pins.
Clock gates (ICGx1) have their test enable on ``scan_en``, except the
divider's, whose test enable is ``scan_mode``.

Timing uses 30 ps of setup uncertainty and 5 ps of hold uncertainty (10 ps in
the ECO revision), 5% OCV early and late on cells and nets, and 10% on the
SRAMs, whose views are typical only. Setup and hold are met at SS (0.63 V,
100 C) and FF (0.77 V, 0 C).

6. Floorplan
============

The die is an L whose northeast quarter is the chip-to-chip link controller.
Three nodes stand in a row along the south edge, the fourth in the
northwest quarter beside the top's strip, which backs the notch's west inner
edge. A 24 um spine of top logic runs the full width between the row and the
upper nodes and backs the notch's south inner edge. Sizes are derived from
the first synthesis in section 6.1.

6.1 Node outline
----------------

The node's outline follows from its synthesized standard-cell area at a
starting utilization of 52%, counted as OpenROAD counts it (standard cells
and macros over the core). The figures are from the node synthesis of the
committed RTL with four lanes (43,121 standard cells).

==============================================  ==============
Quantity                                        Value
==============================================  ==============
standard-cell area after synthesis              5,216.9 um2
macro area (4 x 16.72 x 84 + 8.36 x 28)         5,852.0 um2
core area at 52%                                21,286 um2
core, on the site and row grid                  139.86 x 152.28 um
die, with 1.08 um for pin access                142.02 x 154.44 um
==============================================  ==============

The node is larger than the plan's 125 by 136 um, because its 16 multipliers
of 12 by 16 bits take about half of its area, against the plan's estimate of
0.11 um2 a cell. The four channel SRAMs stand in one band at y 11.9 to 95.9,
MY, R0, MY and R0 from west to east, so that every pin edge faces a 36 um
channel of lane logic. The outer two are flush with the core and the middle
two back to back, and the state store stands R0 above the middle pair.

6.2 Cluster outline
-------------------

The cluster's bounding box follows from the node's outline, the 12 um
channels, the 24 um spine, the top strip and the cap. The die and the core
are one L polygon, and the notch is obstructed on M1 to M9 as well, because
the routers work on the bounding box. The outline is fixed at RTL freeze.

====================  ==============================================
Item                  Value (um)
====================  ==============================================
bounding box          0, 0 to 464.148, 380.832
notch corner          232.074, 190.416 (the northeast quarter)
L vertices            (0, 0) (464.148, 0) (464.148, 190.416)
                      (232.074, 190.416) (232.074, 380.832) (0, 380.832)
core                  the same L, 1.08 inside the die
spine                 23.98 high, the full width of the row
channels A and B      11.964 wide
west, south channel   12
top strip             78 wide
cap                   35.98 high
====================  ==============================================

The partitions are placed as listed below.

=========  ===========  =====================
Instance   Orientation  Lower-left corner
=========  ===========  =====================
u_node2    R0           12.0, 12.0
u_node1    R0           165.984, 12.0
u_node0    R0           319.968, 12.0
u_node3    R180         12.036, 190.416
=========  ===========  =====================

The two symbol SRAMs stand MY at x 156.144, y 257.616 and 301.776, against
node 3, with their pins facing east into the top strip. The links use the
notch's inner edges: ``chain_in``, ``err_in`` and ``err_out`` on the west
inner edge (M4, y 192.4 to 320.0), and ``chain_out`` on the south inner edge
within 32.5 um of the corner (M5). The precoded outputs lie on the south
edge below their nodes, channel load and symbols on the west edge, and
AXI4-Lite, clock, resets and scan on the north edge of the west leg.

The top's power grid has M1 and M2 rails and M5 straps for its own cells,
M8 and M9 straps of 2 um with 1.2 um between them, a pair every 6.4 um,
over the whole L with the supply pins on M9, M7 straps that tie each node's M6 pins up to M8, and M5 straps
over the symbol SRAMs. The spine has no power straps below M8, which keeps
its tracks for the bundles.

6.3 Node port budgets
---------------------

A path between levels is split as 250 ps inside the driving level, 30 ps of
wire between the partitions and the rest (663 ps) inside the receiving level.
A node input therefore arrives 280 ps after the clock, and a node output
has an output delay of 693 ps, which holds the wire and the receiver. The
chain hop, whose 20-bit add lies on the receiving side, and the broadcast,
which is registered at both ends, fit this split. The scan input of a partition comes from the lockup latch of the
previous segment, which opens at the falling edge, and is budgeted at half a
period plus 150 ps.

7. Power
========

Static IR drop is shared between the levels, 1.0% in a node and 2.0% in the
top, because their drops add. The SRAMs are counted at 3.0 mW a 256x128,
1.8 mW a 256x64 and 1.0 mW a 64x64.

8. RTL Freeze
=============

The RTL is frozen at commit 97c0fc8: the RTL of both levels as built by the
node's run 007 and the top's run 010 and routed from them. The node's RTL
has not changed since commit 755e95e. During closure, an RTL change needs a
reason from a timing report, a review finding or a failing test. It is made
in ``rtl/`` itself, with that reason in its commit message, and is followed
by the testbench, the mutants and a rebuild of every level that it
touches, the node first, because the node is tested by the cluster's
testbench. Patches under ``eco/``, which make applies to a copy, are kept
for the ECO revision and for changes after release 1.0, so that make still
rebuilds the released design.

The outline is fixed with it, as section 6.2 gives it: the die is the L
with vertices (0, 0), (464.148, 0), (464.148, 190.416), (232.074, 190.416),
(232.074, 380.832) and (0, 380.832) um, bounding box 0, 0 to 464.148,
380.832 um, the notch the northeast quarter from (232.074, 190.416); the
node partition is 142.02 by 154.44 um.
