=====================================
sperrylite-prec Design Review Record
=====================================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan, by the same method, added cases 9 to
14. Each finding below held for the plan as reviewed, and the table gives the
fix now in the specification and the test or run that covers it.

2. Findings
===========

The findings are listed below in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The round trip at the head of a four-chip chain counted 18 cycles
       with one register a port, against a limit of 14.
     - high
     - The operand that arrives second is added from its port register, the
       tail subtracts the target while it waits, and one ``err_in`` register
       drives both ``err_out`` and the broadcast. Head 13, tail 10.
     - Bench runs ``roles`` (head, middle, tail, single chip), figure
       ``round_trip_cycles`` at most 14.
   * - 2
     - One error register per node was overwritten by the next slot's error
       while a backward pass still read it, so an interleaved schedule gave a
       wrong state.
     - high
     - Four-entry error buffer indexed by slot, groups of four slots, and a
       backward pass issued only once its error is present.
     - Workload run compared bit for bit with the reference model, and the
       run with a late error.
   * - 3
     - Output backpressure did not reach the sequencer. A stalled modulator
       let a slot be reused before its final state had left, and it was
       lost.
     - high
     - A done pulse for each slot from every node, slot reuse only after all
       four, and a two-entry skid buffer on each output.
     - Bench run with long and random stalls on each ``xoutN_ready``.
   * - 4
     - Links without ready accepted words during reset, a stale tag could
       pair with a new subcarrier, and the asynchronous reset assertion let
       ``chl_ready`` accept a word as its register was cleared.
     - high
     - Ready on every link, an epoch bit in the tag, tags compared in full,
       resets synchronized on assertion too, and every ready and valid low
       while its domain's synchronized reset is asserted.
     - Bench runs resetting each domain alone in mid-traffic, with the
       emulated chips checking that no word is taken during reset.
   * - 5
     - An AXI reset alone, or a register write while busy, changed the chain
       position or iteration count in one chip mid-stream and deadlocked the
       chain. The divider's toggle register started unknown.
     - high
     - Shadow copies loaded only at a start with every slot drained, the AXI
       reset leaves the core alone, and the divider is cleared only while
       both resets are asserted.
     - Bench runs with the AXI reset alone and with every register written
       while busy, and the four-state reset simulation.
   * - 6
     - The 24 um spine was over capacity at the cut east of the notch corner
       (about 1,066 of 1,089 tracks) and beside channel B (1,207).
     - high
     - Chain output on the node's west edge, error input and command on the
       west part of its north edge, and only ``chain_out`` on the notch's
       south inner edge. Worst cut about 620 wires.
     - Global route of the top with zero overflow and a count of wires at
       each cut.
   * - 7
     - At five lanes the required rate is 25.6 cycles, which whole-cycle
       passes cannot reach, and a goal of 32 would pass a design 25% slow.
     - medium
     - The goal is 128/LANES, and five lanes are taken only with a packed
       schedule. That schedule is not designed, so LANES is 4.
     - First-synthesis cell count and the LANES decision in the run record.
   * - 8
     - A 16-entry 320-bit alignment buffer alone would take half of the
       top's 16,000-cell estimate.
     - medium
     - Local and upstream sums are paired in slot order from two FIFOs of
       depth 4.
     - First synthesis of the top, with its cell count in the run table.
   * - 9
     - Counting the ``chain_in`` port register and the sum register in each
       downstream chip gave the head a loop of 16 cycles.
     - high
     - ``chain_in`` is added to the waiting local sum ahead of the sum
       register, which is the port's register, so each chip adds one cycle.
     - Bench runs ``roles``; the port latencies are measured there.
   * - 10
     - The error ``(Hx - s) >> k`` added to the state drove it away from the
       solution: with H = 1, s = 1000 and k = 1 the state went to -500 and
       then -1,250.
     - high
     - The update subtracts: ``x <- x - H^H e``. The error's sign is stated
       with the data formats, because chips exchange it.
     - Model test that the residual falls over iterations and grows with the
       wrong sign; workload run against the model.
   * - 11
     - Nothing gave the number of subcarriers in an OFDM symbol, so with 300
       subcarriers the second symbol used the wrong channel groups.
     - high
     - Shadowed register NSC. The subcarrier index restarts at NSC, while
       slots and groups follow the stream position, so a group can span the
       end of a symbol.
     - Workload run with NSC not a multiple of 8.
   * - 12
     - A chain stopped one chip at a time, or after a link fault, left slots
       occupied that could never drain, so no start was possible.
     - high
     - An abort, accepted with ``enable`` low, discards every slot, FIFO
       entry, held link word and pending output and leaves the cluster
       drained.
     - Bench run that aborts with work in flight and starts again.
   * - 13
     - The symbol port's use outside the tail was undefined. Fed from one
       source, the head's buffer filled and stalled the source; fed only at
       the tail, a head that waited for symbols never issued.
     - high
     - Only the tail reads symbols. Other roles accept and discard them and
       issue without waiting.
     - Bench runs ``roles`` feed symbols to every role.
   * - 14
     - Resetting one chip returned its epoch bit to 0 while the others
       toggled on, so every later start mismatched.
     - high
     - The epoch is a field of CTRL that software writes alike in every
       chip, loaded into the shadow copy at a start.
     - Bench run that changes the epoch between starts and checks the tags.

3. Closure and First Full Pass
==============================

The closure and ECO plan was reviewed against the records of the first full
pass (runs 007 to 011), and those records were then read as a hand-off would
be. Each finding below held for the design as it stood after run 011. The
table gives the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - The node's 6 ps hold margin equals the 4 to 6 ps by which flat
       timing reads a block's hold worse, so an endpoint at +6 ps fails
       flat timing once the ECO adds 5 ps of uncertainty.
     - high
     - The ECO repairs to 10 ps of uncertainty with 6 ps inside the node.
       Before it, the endpoints below that need are counted at each level
       and in flat timing against 5% of the instances; above 4% the base
       repairs with more margin.
     - ``scripts/eco_forecast`` and the flat timing count (``hold_need.tsv``)
       in the closure's run record; the ECO's changed-instance count.
   * - 16
     - The chain sum register is a port register, so useful skew on it is
       bounded by the 47 ps port rule, and its branch sat 81 ps early.
     - high
     - The register stays within 47 ps of the mean, its gate is balanced
       by measured passes, and the sum is closed by placement and logic.
     - Top sign-off clocks (port skew) and slack at SS and FF; flat timing.
   * - 17
     - The ECO's 140 ps limit reaches clock nets, which the ECO may not
       touch; run 007 had a clock leaf input at 295 ps.
     - high
     - Clock feeds across the SRAM band are buffered on the far side, so
       every clock net ends within 140 ps at SS in the base.
     - Base sign-off electrical check at both levels; the ECO's
       electrical check.
   * - 18
     - A top RTL change after the node's closure leaves the node's pass
       stale, because the cluster's testbench tests the node.
     - high
     - RTL changes first, then the node's whole run, then the top.
     - levels check of the top's sign-off run.
   * - 19
     - The top's worst setup path ends at a clock-gate enable driven from
       ``u_node3/chl_ready`` across the die.
     - high
     - Node 3's channel slice is fixed above node 3's channel pins, so the
       enable comes from the node's port register beside the gate.
     - Top sign-off slack at SS.
   * - 20
     - The top lost about 150 ps between placement and the routed database
       while it placed with no setup margin.
     - high
     - Placement repairs with 50 ps of margin, the tree is repaired with
       propagated clocks at both corners, and global route repairs again.
     - Stage-by-stage figures in the top's run record.
   * - 21
     - Hold was repaired at the slow corner only, and the worst hold path
       started at port registers skewed by 228 ps.
     - high
     - Repair at both corners, with hold between ``clk_core`` and
       ``clk_axi`` left to sign-off because the divided clock's latency
       mixes corners in one session; gated branches balanced first.
     - Top sign-off slack at FF and clocks check; hold-buffer share.
   * - 22
     - The top grid dropped 8.05% and broke M6.W.2 and V7.M7.EN.1; the
       straps below M8 missed the strip beside the symbol SRAMs.
     - high
     - M5 pairs in every top region, via stacks held to six rows, dense
       M8 and M9 meshes, bumps as 16 um pads with feed points under each,
       and no cells in the gap between the SRAMs.
     - Top sign-off ir and drc.
   * - 23
     - The reset pins were never buffered (539 ps at the core
       synchronizers) and ``clk_axi`` reached its registers 105 ps late.
     - medium
     - Every case-held input is buffered after the tree (the slew was on
       ``scan_mode``); the divider's gate is chosen from measured taps.
     - Top sign-off electrical and slack; the clock report.
   * - 24
     - The RTL-freeze section made every later RTL change an ``eco/``
       patch, which would leave ``rtl/`` unlike what closure builds.
     - medium
     - Closure changes go in ``rtl/`` with their reason; ``eco/`` is for
       the ECO revision and after release.
     - The plan's section on the RTL freeze.
   * - 25
     - With node 3's slice fixed above its pins, the link to it carried
       combinational control both ways: the abort copy through the row
       select to the slice's gate enables, and the slice's ready through
       the row select to the port slice's gate enables (-241.1 ps and
       -111.5 ps after the tree, run 013).
     - high
     - A credit-counted link with a register at each end: the ready for
       node 3 comes from the sender's credit count, the receiver captures
       each word in a register without an enable, and its credits return
       from a register. Five entries cover the five-cycle credit loop.
     - Bench (bursts of five rows to node 3 with no wait for
       ``chl_ready``, rows dealt in turn while passes run, quiet outputs
       during aborts); top slack after the tree. No bench run aborts with
       channel rows in flight, which the interface allows to be lost.

4. Checked and Found Sound
==========================

The divider waveform and the absence of a hidden crossing between
``clk_core`` and ``clk_axi``, the scan structure, SRAM bandwidth at four
lanes, the chain word width, node area at 52% with the four SRAMs in one
band, the L outline, pin counts on every edge, the port budgets, the SRAM
clock-to-output path, the hold-buffer estimates, the IR split and the scan
chain lengths were checked and found sound. Whether sign-off counts a node's
register as the port register for an output that it drives directly was not
settled, and every cluster port is therefore registered in the top.
