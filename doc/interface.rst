=====================================
sperrylite-prec Cluster Interface
=====================================

1. Overview
===========

The cluster ``prec_cluster`` precodes one quarter of the subcarriers of a
40 MHz carrier for 32 antennas and 8 users. It is one of four clusters of a
chip, and up to four chips are chained. This document gives what is seen at
the cluster's ports and registers, fully enough to verify the block from.
Arithmetic is defined bit for bit in section 4, and the reference model
(``model/prec_model.py``) follows it.

All ports are synchronous to ``clk`` except the AXI4-Lite ports, which are
synchronous to ``clk_axi``, the core clock divided by two inside the
cluster. Every input is sampled on the rising edge, and every output is
driven from a register, except the valid and ready outputs, which are the
AND of a register and the reset of their domain: in the core domain a
registered copy of the synchronized reset beside each port, in the AXI
domain the synchronized reset.

2. Ports
========

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed below.

=================  =====  =====  ===================================================
Port               Dir    Width  Function
=================  =====  =====  ===================================================
``clk``            in     1      core clock, 943 ps (shift mode: 10 ns)
``rst_n``          in     1      core domain reset, active low
``rst_axi_n``      in     1      AXI domain reset, active low
``clk_axi_phase``  out    1      high in each core cycle that ends on a ``clk_axi`` rise
``scan_en``        in     1      scan shift enable, 0 in functional use
``scan_mode``      in     1      test mode, 0 in functional use
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ===================================================

2.2 Channel load
----------------

A channel row is written into one node's channel store by a valid/ready
transfer. ``chl_ready`` is low while the core domain is in reset.

==============  =====  =====  ==================================================
Port            Dir    Width  Function
==============  =====  =====  ==================================================
``chl_valid``   in     1      row valid
``chl_ready``   out    1      row accepted when both are high
``chl_node``    in     2      node 0 to 3
``chl_addr``    in     10     [9:8] SRAM, [7:2] subband group, [1:0] user pair
``chl_data``    in     128    four coefficients, format in section 4.1
==============  =====  =====  ==================================================

2.3 Symbol input
----------------

Target symbols are taken in stream order, one 256-bit word a subcarrier.

==============  =====  =====  ==================================================
Port            Dir    Width  Function
==============  =====  =====  ==================================================
``sym_valid``   in     1      symbol valid
``sym_ready``   out    1      symbol accepted when both are high
``sym_data``    in     256    8 users of 16-bit I and Q, format in section 4.1
==============  =====  =====  ==================================================

2.4 Precoded outputs
--------------------

Each node N (0 to 3) has its own output stream ``xoutN``. The final state of
a subcarrier leaves as two beats: antennas 0 to 3 of the node, then antennas
4 to 7 with ``xoutN_last`` high.

=================  =====  =====  ===============================================
Port               Dir    Width  Function
=================  =====  =====  ===============================================
``xoutN_valid``    out    1      beat valid
``xoutN_ready``    in     1      beat taken when both are high
``xoutN_last``     out    1      second beat of a subcarrier
``xoutN_data``     out    128    four antennas of 16-bit I and Q
=================  =====  =====  ===============================================

2.5 Chain and error links
-------------------------

The four links connect a chip to the chips upstream and downstream of it. A
word moves when valid and ready are both high. The tag is the slot in [3:0],
the iteration in [5:4] and the epoch in [6].

==========================  =====  =====  ======================================
Port                        Dir    Width  Function
==========================  =====  =====  ======================================
``chain_in_valid``          in     1      upstream partial sum valid
``chain_in_ready``          out    1      upstream partial sum accepted
``chain_in_tag``            in     7      its tag
``chain_in_data``           in     320    8 users of 20-bit I and Q
``chain_out_valid``         out    1      partial sum to downstream valid
``chain_out_ready``         in     1      taken by downstream
``chain_out_tag``           out    7      its tag
``chain_out_data``          out    320    8 users of 20-bit I and Q
``err_in_valid``            in     1      error from downstream valid
``err_in_ready``            out    1      error from downstream accepted
``err_in_tag``              in     7      its tag
``err_in_data``             in     256    8 users of 16-bit I and Q
``err_out_valid``           out    1      error to upstream valid
``err_out_ready``           in     1      taken by upstream
``err_out_tag``             out    7      its tag
``err_out_data``            out    256    8 users of 16-bit I and Q
==========================  =====  =====  ======================================

2.6 AXI4-Lite
-------------

The register port is a 32-bit AXI4-Lite slave on ``clk_axi``, with 8-bit
byte addresses. It has no protection inputs.

=================  =====  =====  ===============================================
Port               Dir    Width  Function
=================  =====  =====  ===============================================
``axi_awvalid``    in     1      write address valid
``axi_awready``    out    1      write address accepted
``axi_awaddr``     in     8      write byte address
``axi_wvalid``     in     1      write data valid
``axi_wready``     out    1      write data accepted
``axi_wdata``      in     32     write data
``axi_wstrb``      in     4      byte strobes
``axi_bvalid``     out    1      write response valid
``axi_bready``     in     1      write response taken
``axi_bresp``      out    2      OKAY (0) or SLVERR (2)
``axi_arvalid``    in     1      read address valid
``axi_arready``    out    1      read address accepted
``axi_araddr``     in     8      read byte address
``axi_rvalid``     out    1      read data valid
``axi_rready``     in     1      read data taken
``axi_rdata``      out    32     read data
``axi_rresp``      out    2      OKAY (0) or SLVERR (2)
=================  =====  =====  ===============================================

3. Registers
============

The registers are listed below. Fields not shown read as 0 and ignore
writes. An access to an address that is not listed gets SLVERR, a read of
it returns 0, and a write to it changes nothing.

=======  ==========  ======  =======  ==============================================
Offset   Name        Bits    Access   Function
=======  ==========  ======  =======  ==============================================
0x00     CTRL        [0]     RW       ``enable``: run while high
                     [1]     W1       ``abort``: discard all work, reads as 0
                     [8]     RW       ``epoch``: tag bit 6 from the next start
0x04     ITER        [1:0]   RW       iteration count, 1 to 3 (0 acts as 1)
0x08     STEP        [3:0]   RW       right shift of iteration 0
                     [7:4]   RW       right shift of iteration 1
                     [11:8]  RW       right shift of iteration 2
0x0C     CHAIN       [0]     RW       ``head``: no chip upstream
                     [1]     RW       ``tail``: no chip downstream
0x10     NSC         [9:0]   RW       subcarriers per OFDM symbol, 1 to 512 (0 and
                                      values above 512 act as 512)
0x14     STATUS      [0]     RO       ``busy``: started, or a slot not yet drained
                     [1]     RO       ``tag_error``: a link tag mismatched (sticky)
                     [2]     RO       ``link_stall``: an output link held for 1,024
                                      cycles (sticky)
0x18     DONE        [31:0]  RO       subcarriers whose final state has left all
                                      four nodes since reset, modulo 2^32
=======  ==========  ======  =======  ==============================================

Every register resets to 0 on ``rst_axi_n``, except ITER, which resets to 1,
and CHAIN, which resets to 3 (a single chip). STATUS and DONE are core
domain state and reset on ``rst_n``. A write to STATUS or DONE gets OKAY
and changes nothing. DONE counts a subcarrier, and ``busy`` falls after the
last slot, 3 core cycles after the last node hands that subcarrier to the
output registers.

3.1 Start, stop and shadow copies
---------------------------------

The core works from shadow copies of ITER, STEP, CHAIN, NSC and the epoch
bit. The shadow copies reset on ``rst_n`` to the AXI registers' reset values
and are loaded only at a start. A start happens in the first core cycle in
which ``enable`` is high while the core is stopped and every slot is
drained. A write to ITER, STEP, CHAIN, NSC or ``epoch`` while the core is
busy changes the register at once and the core at the next start.

At a start the stream position and the subcarrier index restart at 0.
While ``enable`` is high the core issues one group of four subcarriers
after another. When ``enable`` falls, no new group is issued, the groups in
flight complete, and ``busy`` falls once every slot is drained. The issue
stops at a write of 0 to ``enable``, not at the register's value, so an AXI
reset alone, which returns CTRL to 0, leaves the core running until software
writes ``enable`` again.

3.2 Abort
---------

A write of 1 to ``abort`` while ``enable`` is low (also in the same write
that clears it) discards every slot in flight, the pairing FIFOs, the
held link words, the symbol buffer, every node's pending output and the
top's output registers. The
abort takes 16 core cycles, during which every valid and ready output of the
core domain is low. The cluster is then stopped and drained, and
``tag_error`` and ``link_stall`` are cleared. An abort written while
``enable`` is high is ignored. The abort acts only in a write that leaves
``enable`` at 0. A subcarrier that every node has handed to the top's
output registers is counted in DONE even when the abort clears it from
those registers. Channel rows in the SRAMs and the registers
are kept, but a channel row in flight toward a node when the abort reaches it
can be lost, so rows are loaded after an abort has completed. Every
chip of a chain must be aborted before any of them starts again.

3.3 Register access order
-------------------------

Addresses are word aligned, and any other address gets SLVERR. A write
takes effect when both its address and data handshakes have completed. A
write to CTRL acts in the core from the core cycle after its handshake, so
a start or a stop begins in that cycle. The slave takes a write address and write data only together,
and holds a new write until the previous response has been taken. A read
and a write that complete in the same ``clk_axi`` cycle are both performed,
and the read returns the value before the write. A read returns the values
as they stand at its address handshake. Byte strobes select the bytes
written, and a field is changed only where its byte is strobed.

4. Data
=======

4.1 Formats
-----------

Every value is two's complement, with I in the low half of each complex
word and Q in the high half. The formats at the ports are listed below.

================  ==========================  =====================================
Quantity          Packing                     Element
================  ==========================  =====================================
channel row       [32k+31:32k], k = 0 to 3    16-bit I and Q coefficient
symbol word       [32u+31:32u], user u        16-bit I and Q target
error word        [32u+31:32u], user u        16-bit I and Q error
chain word        [40u+39:40u], user u        20-bit I and Q partial sum
output beat       [32k+31:32k], k = 0 to 3    16-bit I and Q of antenna 4b+k, beat b
================  ==========================  =====================================

A channel row at ``chl_addr`` = {j, g, r} holds, for subband group g,
the coefficients of users 2r and 2r+1 and node antennas 2j and 2j+1 in the
order (2r, 2j), (2r, 2j+1), (2r+1, 2j), (2r+1, 2j+1) from bit 0 upward.
Node N's antenna a is antenna 8N+a of the cluster.

4.2 Stream, slots and groups
----------------------------

Subcarriers are processed in stream order. The stream position p counts
subcarriers from 0 at a start. Subcarrier p uses slot p mod 16 and subcarrier
index n = p mod NSC, so the index restarts at 0 after NSC subcarriers.
Subcarrier index n uses subband group n >> 3 of the channel store. Four
consecutive stream positions form a group, which may span the end of an OFDM
symbol. Symbols are targets in the order kept. After a reset or an abort the k-th
symbol kept is the target of stream position k of the first tail run.
Symbols left in the buffer at a stop are the first targets after the next
start (section 5.1).

4.3 Arithmetic
--------------

All sums are exact before the roundings and saturations stated here.
``sat_w(v)`` clamps v to the range of a w-bit signed number, and
``round_k(v)`` is ``(v + 2^(k-1)) >> k`` with an arithmetic shift, and v for
k = 0.

#. Coefficient: ``h = sat_12((c + 8) >> 4)`` for each 16-bit I or Q value c.
#. State x is 0 at the first iteration of every subcarrier.
#. Forward pass of node N, user u, over its antennas a:
   ``FI = sum(hI*xI - hQ*xQ)``, ``FQ = sum(hI*xQ + hQ*xI)``,
   ``pN = sat_20(round_11(F))`` for I and Q.
#. Chain of nodes: ``c0 = p0``, ``cN = sat_20(c(N-1) + pN)``, and the local
   sum is ``L = c3``.
#. A chip that is not the tail sends ``sat_20(U + L)`` downstream, where U
   is the upstream sum taken on ``chain_in`` (0 at the head).
#. The tail forms ``d = U + L - s`` and the error
   ``e = sat_16(round_k(d))``, where s is the target symbol and k the step of
   the iteration. The error is therefore ``(Hx - s) >> k``.
#. Backward pass of node N, antenna a, over users u:
   ``BI = sum(hI*eI + hQ*eQ)``, ``BQ = sum(hI*eQ - hQ*eI)``,
   ``g = round_11(B)``, and ``x = sat_16(x - g)`` for I and Q.
#. After the last iteration the state x is the precoded output.

5. Operation
============

5.1 Chain roles
---------------

The CHAIN register sets the role. A head takes no upstream sum and holds
``chain_in_ready`` low. A tail sends nothing downstream, holds
``chain_out_valid`` and ``err_in_ready`` low, and forms the error. Every
chip that is not the tail forwards the error that arrives on ``err_in``
upstream on ``err_out`` (unless it is the head) and to its own nodes. A
single chip is both head and tail. A chip that is not busy holds
``chain_in_ready`` and ``err_in_ready`` low.

Only the tail reads target symbols. A chip that is not the tail accepts
symbols and discards them, one in every cycle in which one is offered, and
issues subcarriers without waiting for them. The tail issues a group only
once its four symbols are buffered. In the tail the symbol buffer holds 128
symbols, counting those in its port register, and ``sym_ready`` is low while
it is full. A chip that is not the tail holds ``sym_ready`` high whatever
the buffer keeps. The buffer is a FIFO that only a reset or an abort
empties, so symbols left at a stop are the first targets of the next tail
run. Whether symbols are kept or discarded follows the role loaded at the
last start, except that symbols taken in the cycle of a start and the
cycle after follow the previous role, so a start that makes the chip the
tail discards them. Because chips that are not the
tail issue without waiting for symbols, a chain whose tail runs short of
symbols can only be stopped by an abort.

5.2 Schedule and throughput
---------------------------

For each group the nodes run four forward passes (one for each subcarrier),
then four backward passes, once for each iteration, and then stream the four
final states. A pass takes 16 core cycles, so a node finishes one
subcarrier-iteration every 32 cycles in steady state. A backward pass is
issued only once its error has reached every node. A slot is reused only
once all four nodes have streamed its final state into the top's output
registers. Up to 16 subcarriers are in flight. Because each output has its
own registers in the top, an output can run up to 17 subcarriers ahead of
one that is held (18 ahead of a held ``xout3``, which has a second slice),
and DONE counts a subcarrier once every node has handed it to those
registers. A slot is drained once every node has handed its final state to
the top's output registers, so ``busy`` can fall while those registers
still hold it. A node whose load register is free takes a channel row at once.
Rows reach nodes 0 to 2 through the two-entry port register. Rows for
node 3 pass the same register and then a link with a register at each end
and five credits. After 24 cycles in which no row is taken, the next three
rows offered back to back for one of nodes 0 to 2, or the next eight for
node 3, are each taken in the cycle they are offered.

Sums and errors leave on the links group by group, within a group
iteration by iteration, and within an iteration in stream order, one for
each (subcarrier, iteration), tagged with its slot, iteration and epoch. Words
arriving on ``chain_in`` and ``err_in`` must carry the tag that is expected
next. A word whose tag differs completes its handshake but is discarded,
``tag_error`` is set, ready stays low, and the chain stays stopped until
every chip is aborted. A link output held valid
without ready for 1,024 consecutive cycles sets ``link_stall``, and keeps
waiting.

5.3 Round trip
--------------

Counted from the cycle in which node 0's chain register holds its partial
sum, the error reaches every node's error buffer after the number of cycles
below, with no stall and links of zero cycles. Each cycle that a link adds
lengthens the head's loop by six. A head keeps full rate while each error is
taken on ``err_in`` at most 31 cycles after the ``chain_out`` handshake of
its sum.

=============  ======
Role           Cycles
=============  ======
single chip    7
tail           10
middle         10 to 12 (11 and 12 in a chain of four)
head           13
=============  ======

At the ports, the cluster adds one cycle from ``chain_in`` to
``chain_out`` and from ``err_in`` to ``err_out``, and the tail two cycles
from ``chain_in`` to ``err_out``. ``chain_out`` follows node 0's chain
register by 4 cycles, and the error reaches the nodes 2 cycles after the
cycle in which the ``err_in`` register or the tail's error register holds it
(3 cycles after the ``err_in`` handshake). The 16 quiet cycles of an abort
are the third to the eighteenth core cycles after the edge at which the
write's handshake completes.

5.4 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one
resource.

=============================================  ======================================================
Case                                           Outcome
=============================================  ======================================================
channel load against a pass reading its SRAM   The pass has priority; the load waits at most 3 cycles
                                               in the node, and the slices ahead of it hold later rows.
channel load into a group in use               Free order: each row of a pass is read once, and gives
                                               the value before or after the load. Load a group only
                                               while none of its subcarriers is in flight.
symbol write against a read of the buffer      The read has priority; writes are not lost.
state store read port: passes and output       A pass reads state rows in its first 4 cycles and has
                                               priority; the output stream reads in free cycles.
AXI write while busy                           Register changes at once; core uses it at next start.
AXI read and write in the same cycle           The read returns the value before the write.
tag mismatch on ``chain_in`` or ``err_in``     Word discarded, ``tag_error`` set, chain stopped.
output link ready low for 1,024 cycles         ``link_stall`` set, the word stays valid.
=============================================  ======================================================

6. Reset
========

Both resets are active low and are taken through two-flop synchronizers on
assertion and on release. Every other register is reset synchronously, so
the clock must run during reset. The synchronized core reset is registered
once more in each unit, and that copy both resets the unit and gates its
port valid and ready outputs, so a port and the logic behind it always
agree. Every ready and valid output is low in every cycle in which its
domain's reset is asserted. In the core domain that is the registered copy,
so the outputs are low from the third core cycle after ``rst_n`` is asserted
and may rise no earlier than the third core cycle after it is released. Each
``xoutN_last`` reads low from the fourth core cycle after the release
until that output's first beat. The AXI domain's reset is taken from the
core clock's copy of ``rst_axi_n`` by two ``clk_axi`` stages. Its valid and
ready outputs are low from the third ``clk_axi`` rise after ``rst_axi_n`` is
asserted and may rise no earlier than the fourth ``clk_axi`` rise after it
is released, or the fifth when ``rst_n`` is still asserted at the release,
because ``clk_axi`` then runs at the core rate until the divider starts.

=============  ==========================================  ====================
Reset          Clears                                      Minimum length
=============  ==========================================  ====================
``rst_n``      core domain: slots, FIFOs, symbol buffer,   4 core cycles
               links, shadow copies, STATUS, DONE
``rst_axi_n``  AXI domain: registers and the AXI slave     8 core cycles
both           everything, and the clock divider's phase   8 core cycles
=============  ==========================================  ====================

A reset of the AXI domain alone leaves the core, its shadow copies and the
chain running. A reset of the core domain alone leaves the registers and
``clk_axi`` running. The divider's toggle register is cleared only while the core reset and
both copies of the AXI reset are asserted. Its gate is then held open, so
``clk_axi`` runs at the core rate and clocks the AXI block's reset stages. When either
reset ends, ``clk_axi`` rises on every second core edge, and
``clk_axi_phase`` is high in the core cycle before each rise. Channel rows
and symbols in the SRAMs are not cleared by reset, but the symbol buffer is
emptied. A core reset ends an abort in progress. A channel row in flight toward a node when a core reset reaches it
can be lost, as at an abort, so rows are loaded again after a core reset
that met a load.

In test mode (``scan_mode`` high) the synchronized resets are replaced by
the reset pins, so the core domain follows ``rst_n`` one core cycle later,
through its registered copies, and the divider's gate is held open.
