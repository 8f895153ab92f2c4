=====================================================
Run 028: Symbol Roles Across a Start and the Top Again
=====================================================

Run 028 mended the symbol buffer's handling of a start that changes the
chip's role (issue 29), gave the bench a test for it, and took the top
from synthesis again on that RTL. The build cache of run 027 was back
(the node base, its ECO revision and both sign-off runs), on a machine
with 15 cores of an Intel Xeon at 2.00 GHz and 47 GB. The node's RTL,
constraints and flow did not change, so no node stage was run again.

Symbol buffer
=============

Interface section 5.1 keeps or discards each symbol by the role loaded
at the last start, except that symbols taken in the start's cycle and
the cycle after follow the previous role. The port register judged a
word by the current role (``port_discard = ~tail | ~port_keep``). After a
start that made a tail a head, the words taken on the tail's ready were
dropped in the cycle after the start, one of them with its first SRAM
row already written, and ``write_half_q`` stayed on the second row. The
next kept word was split across two targets, and every later target of
the next tail run came two positions early.

In the mended buffer (commit 3d6208c) a word taken on a tail's ready
enters the port slice and is written whole, whatever role a start loads
meanwhile. The role of the ready is the role of the cycle in which the
ready was formed (``ready_tail_q``). Every other word is taken on a
registered ready of its own (``discard_ready_q``, cleared by reset and
abort) and discarded before the slice, so a chip that is not the tail
still takes a symbol in every cycle. The occupancy limit applies to
every word that enters the slice, so no more than 128 symbols are kept.
The error unit's link inputs were read for the same fault. Their readies
are low outside a run and in a start's cycle, and a start waits for every
slot to drain, so no link word is judged by a role other than its own.

The bench's ``review`` run has a new section. A single chip offered a
symbol in every cycle is started as a head at six alignments (10 to 15
cycles after the symbols are first offered), stopped after two groups,
and started again as a single chip with symbols still offered. Its
targets are the symbols taken up to the second cycle of the head's start
and those taken from the third cycle of the single chip's start, checked
on all four outputs against the bench's model. The head must take a
symbol in every cycle from the third cycle of its start. The cycle of a
start is taken from the AXI master (two cycles after it offers the
write's last handshake), not from inside the design.

=================================  ======================  ======================
Bench (Verilator, ``review``)      Buffer before the mend  Mended buffer
=================================  ======================  ======================
new section, lead 10               subcarrier 6 wrong on   passes
                                   all four outputs
verdict                            BENCH FAIL, 59 faults   BENCH PASS, 0 faults
cycles                             30,546 (stopped at 20   39,258
                                   faults)
=================================  ======================  ======================

The first wrong output before the mend::

    ERROR: review: xout0 subcarrier 6 beat 0 at cycle 27804: expected last 0
      data 028f09bef9c1fc92f6470acd0aa90353, seen last 0 data 073908e9...

The section that checks symbols kept across a head's run counted the
symbols that a tail's start discards as those taken back to back before
its first refusal. With 127 symbols kept the mended buffer has room for
one more, takes it in the third cycle of the start and keeps it, as
section 5.1 says. The count is now taken from the start's cycle, as in
the new section. It reads 7 for both buffers.

The sign-off run of the top's sources (``--only
lock,design,bench,mutants,coverage``) on the mend left a new survivor,
91: the symbol port slice's ``accept_if_push`` inverted, which lets the
push that fills the buffer leave ready high when it enters an empty port
register. The 140-symbol fill never pushes into an empty port register.
A new check writes 127 symbols, then offers 13 more back to back, and
the buffer must take exactly one. With the mutant applied by hand review
fails ("took 2 of 13 more"). The run on commit 1f72b18 then read:

========================  ==========================================
Group                     Result
========================  ==========================================
bench                     15 of 15, all 12 runs pass, 23.9 s together
coverage                  lines 100%, branches 99.5%
mutants                   29 of 30 and 18 of 20; survivors 8, 98 and
                          107, as in run 026
========================  ==========================================

The four-state reset simulation (18 cases) and the AXI reset release
(10 cases) pass on the mended RTL.

Top
===

``make cluster-final`` from synthesis on twelve threads, with the
machine otherwise idle but for the bench and mutant runs above. The
stages before detailed route took 2 h 32 min (synthesis 2 min,
floorplan 3 min, placement 30 min, tree 64 min, global route 42 min).
From the hooks' logs, at the slow corner:

=====================================  ===================  ===================
Figure                                 Run 027 (issue 29     Run 028
                                       not mended)
=====================================  ===================  ===================
placement, after its repair            +49.9 ps             +47.8 ps
tree stage, hold endpoints found       3,310, -127.0 ps     3,326, -85.3 ps
tree stage, last reading               -56.9 ps, +13.9 ps   +3.3 ps, +8.4 ps
global route, after repair_design      -86.8 ps, -4,552.5   -44.2 ps, -1,672.8
hold buffers taken off                 33 of 475            0 of 21
shift endpoints short after the mend   61                   44
global route, setup (hook's last)      -86.8 ps, -964.4     -5.7 ps, -11.2
global route, hold (hook's last)       +11.5 ps             +13.8 ps
overflow                               0                    0
=====================================  ===================  ===================

The half-cycle scan path into ``u_axi_reset_sync/stage1_q`` SI that led
run 027's repair is not among this run's worst endpoints. The setup
repair after global route worked on 421 endpoints and ended at
``u_error_unit/sum_q[325]`` D, the chain sum on its 380 ps link budget
(-5.7 ps), with 504 cells resized (387 of them to a faster threshold
voltage) and 43 buffers added. In the shift mend 2 endpoints were left
short because func setup left no room (FLW-0895):
``u_axi_regs/axi_rdata[0]`` (0 of 2 buffers) and
``u_clock_divider/clk_axi_phase`` (5 of 6). The tree stage's hold repair
reported 240 hold buffers where run 027's reported 6,838. The run did not
look for the cause of the difference, which includes the thread count
of every stage (eight in run 027).

The area check on ``5_1_grt.odb`` (``scripts/area_report/run.sh`` on
that database, by hand) reads 51,705 standard cells of 7,396.7 um2,
SLVT 6.45% of cells and hold buffers 6.26% of cell area (6,351 buffers
under every repair's names), both within the specification's targets
(run 027: 9.07% and 7.34%).

.. image:: prec_cluster_grt_028.png

The picture is run 028's top after global route, drawn by
``scripts/picture`` from ``5_1_grt.odb``.

The early sign-off run on the new synthesized netlist (``signoff run
signoff/prec_cluster.toml --early``, own ``--out``) passes lock,
exceptions, constrained and sdc (24,338 timed endpoints).

Detailed route
--------------

The detailed route started at 05:48 on twelve threads. Its first passes
left 18,727 violations (36 min) and 2,505 (38 min); run 027's first two,
on eight threads beside the node's ECO route, took 55 and 69 min. The
third pass left 1,327 (28 min). The run ended with the session in the
fourth pass, so run 028 has no routed top, final report or sign-off
run. The next session was on a new machine without the build cache, and
run 029 builds every level again from the committed files.
