# sperrylite-prec

sperrylite-prec is the decentralized gradient-descent precoder cluster of a
massive-MIMO downlink chip. One cluster precodes a quarter of the subcarriers
of a 40 MHz carrier for 32 antennas and 8 users, and up to four chips chain
to 128 antennas. The cluster is four identical node partitions (`prec_node`,
8 antennas each, four channel SRAMs and a state store) and a top
(`prec_cluster`: error unit, subcarrier sequencer, AXI4-Lite registers),
built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed top on the L (run 029; its sign-off run is run 030): four nodes (blue), the symbol SRAMs (orange) and the top cells in the strip, spine and channels](runs/prec_cluster_routed_029.png)

![Routed node partition: routing metal M2 to M6 over the four channel SRAMs and the state store](runs/prec_node_routed.png)

**Status: not signed off.** Run 026 made three closure changes in the
top's RTL (the symbol buffer of a chip that is not the tail, DONE at an
abort, and one synchronizer for `rst_axi_n`) and set the node's output
delay to 693 ps. Run 028 mended the symbol buffer again, so that a
symbol taken across a start that changes the chip's role is kept or
discarded by the role of the ready that took it and is written whole
(issue 29, run record 028). The node was rebuilt on the new budget and
reads SIGNOFF OPEN with 27 groups passed and only clocks open:
port-register skew 67.2 ps at SS on 25 of 1,753 registers and clock pin
slew 67.9 ps at TT on 5 pins, which three attempts have not closed (run
record 012). Setup is +22.2 ps at SS and hold +11.7 ps at FF. The node's
ECO revision of that base (run 027) reads SIGNOFF OPEN with 27 groups
passed, setup +25.3 ps and hold +9.3 ps with the revision's 10 ps of
hold uncertainty; open are the base's two clock items, kept by its
frozen tree, and the ECO's 140 ps transition limit on seven clock pins
of that tree and two data pins at 0.144 and 0.141 ns; run 030 made the
revision again on this machine and it reads the same. The top on the
current RTL (run 029's layout) went through sign-off in run 030:
SIGNOFF OPEN, once the `rtl` check's registers item, the only one that
failed, was listed as a `tool:` row (see Tools below). Its other open items are setup -7.3 ps at SS on 5 input
paths of the link budget (the chain sum's and the symbol port's), hold
-1.1 ps at SS and -11.7 ps at FF in shift, 5 pins over the 200 ps
transition limit, `rst_axi_n` without a port buffer, the `tool:` rows
of node 0's scan inputs and the levels check; its clocks pass. Flat
timing reads the same input paths at -15.5 ps and meets the chain hop.
The top's ECO revision on this layout (run 030) buffered `rst_axi_n`,
met hold in every mode and corner with its 10 ps of uncertainty and
routed clean, but its fix stage refused it on its own rule, setup
-9.10 ps at slow against the -8.79 ps it found, on the same chain sum
input path; no revision of the top has been written or signed off, and
the base has to meet those input paths first (run record 030). `signoff run --release` has not been run on the current
design, and release 1.0 is not declared. Every miss is listed in
`signoff/pending` with the figures of the run that measured it (runs
026, 027 and 030). Closure changes to the RTL go in `rtl/` with
their reason (the specification, section 8).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that made it. Top figures of runs 022 and
023 were measured on the RTL and node budget before run 026; run 030's
are of the current RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 943 ps | node: sign-off setup +22.2 ps at SS with the 693 ps output delay; top: sign-off setup -7.3 ps at SS on 5 input paths of the link budget (`chain_in_data` into the chain sum, `sym_data` into the symbol port), listed | runs 026, 030 |
| Hold at FF | met | node +11.7 ps; top -11.7 ps at FF in shift (`axi_araddr[6]` into `u_axi_regs/axi_rdata[0]`) and -1.1 ps at SS (a node 3 link receiver pair), listed | runs 026, 030 |
| Node port budget | outputs 250 ps inside the driver | output delay 693 ps in both modes and both node configurations; met in the node base (setup +22.2 ps, run 026) and its ECO revision (+25.3 ps, runs 027, 030); flat timing across the levels reads every node part at +36.2 ps, so the chain hop is met (run 030) | runs 026, 027, 030 |
| Throughput | 32 cycles a subcarrier-iteration | 32 | bench `workload`, sign-off bench check |
| Round trip, head of four chips | at most 14 cycles | 13 (middle 12 and 11, tail 10, single 7) | bench `roles` runs |
| Cells | about 124,000 | 43,121 a node and 34,171 top at synthesis (about 206,700) | run 017 |
| Partition utilization | 52% at start | node 54.7% at placement, 59.8% routed; the L 73.6% with macros | `make node-area`, `make cluster-area`, runs 026, 011 |
| SLVT share | at most 25% of cells | node 2.54%, its ECO revision 2.73%; top 6.45% on the routed current RTL | `make node-area`, `make node-eco-area`, `make cluster-area`, runs 026, 030 |
| Hold buffers | under 10% of cell area | node 9.32% (8,685 buffers), its ECO revision 9.27% (8,694); top 6.26% (6,351) on the routed current RTL; every repair's names are counted (`make area-cases`) | `make node-area`, `make node-eco-area`, `make cluster-area`, runs 026, 030 |
| Spine wiring (review finding 6) | global route without overflow | no overflow; worst cut 669 nets at the notch corner (previous RTL) | `make cluster-spine-cuts`, run 022 |
| Port register skew | at most 5% of the period | node 67.2 ps at SS on 25 of 1,753 registers against 47 ps, three attempts (listed); top 37.2 ps at SS, met | runs 026, 030 |
| Clock pin slew | 60 ps at TT | node 67.9 ps on 5 pins, listed; top 37.6 ps, met | runs 026, 030 |
| IR drop | node 1%, top 2% | node 0.76% (worst supply); top 1.13% VDD, 0.90% VSS | runs 026, 030 |
| DRC, LVS | clean | node clean; top LVS clean and DRC clean in the judged rules on the 367 of 1,833 windows that the deck runs | runs 026, 030 |
| Flat timing across the hierarchy | met | func slow setup -15.5 ps on 20 top input paths (those that sign-off reads at -7.3 ps), node parts +36.2 ps; hold -1.1 ps at slow, -4.5 ps at fast in shift; listed | `make flat-timing`, run 030 |
| Scan shift, every chain | passes | node 8 chains of the run 026 base and of its ECO revision (run 027), top 8 chains of the current netlist (run 030) | `make node-scan-shift`, `make cluster-scan-shift` |
| Coverage | 90% lines and branches | cluster 100% / 99.5% (run 028), node 100% / 99.1% (run 026) | sign-off coverage check, runs 028, 026 |
| Mutants | 26 of 30, 14 of 20 | cluster 29 of 30 and 18 of 20 (run 028), node 30 of 30 and 18 of 20 (run 026); survivors 8, 98, 107 (cluster) and 91, 93 (node) cannot change a cluster output under legal inputs (run records 025, 026) | sign-off mutants check, runs 028, 026 |
| AXI reset release | no 943 ps `clk_axi` cycle once the AXI block is out of reset | 10 of 10 cases pass; the previous wiring fails 5 | `make axi-release`, run 026 |
| ECO revision (10 ps hold, 140 ps transition) | met | node: SIGNOFF OPEN on the run 026 base (made again in run 030 with the same figures), setup +25.3 ps, hold +9.3 ps with 10 ps of hold uncertainty, 1.01% of cells changed, frozen check passed; transition over 140 ps on seven clock pins of the frozen base tree (up to 0.184 ns at FF) and two data pins (0.144 and 0.141 ns at SS), listed; top: the ECO of run 030 changed 1,141 instances (2.21%) and then 152, both routes clean, hold +1.0 ps at fast and above in every session, but its fix stage refused the revision at setup -9.10 ps at SS (-8.79 ps before it), so none is written or signed off | runs 027, 030 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | self-checking cluster testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | test inputs written by the project, with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks by level: synthesis, scan, floorplan, power grid, placement, clock tree, routing |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `scripts/` | the project's own checks: floorplan targets, four-state reset simulation, AXI reset release simulation, scan shift simulation, flat timing, area (utilization, SLVT share, hold buffers), ECO forecast, ECO frozen-object comparison, hand-off view comparison, notch pin table, bump table |
| `doc/` | specification, interface, integration notes, notch pin table, design review record |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

One item of the top's sign-off cannot be served by the command: node 0's
scan inputs, which the top's scan stitch drives, cannot be named under
`[[inserted]]`, which takes top-level ports only (still so with signoff
1.6d). The `equiv` and `rtl` macros items therefore stay open as `tool:`
rows in `signoff/pending`, and the top's scan shift simulation (`make
cluster-scan-shift`) stands in for the stitch.

A second item of the top's sign-off cannot be served by the command
either: its `rtl` check leaves `u_error_unit.local_tag_q[6]` without a
partner in the final netlist, where Yosys keeps one flip-flop for bit 6
of the error unit's three tag registers (each loads the epoch under one
condition and holds it otherwise), and then reads 380 registers in that
bit's cone as different, although the command's help says that merged
registers are handled (run record 030). The `rtl` registers item stays
open as a `tool:` row, and `make register-merge` stands in: it shows on
the RTL that the three bits are one flip-flop.

## Use

    make ci             # the test command: model tests, four-state reset
                        # and AXI reset release simulations and the checks'
                        # crafted cases, then side by side, each into its
                        # own log under build/ci: sign-off of sources,
                        # bench, mutants and coverage of each level, and the
                        # node flow through placement with its floorplan and
                        # early checks followed by top synthesis with its
                        # early check
    make node-final     # node partition to GDS
    make cluster-final  # top to GDS on the node's views
    make signoff        # every level to GDS, the full sign-off run of each
                        # base, both revisions, the sign-off run of each
                        # revision and the project's own checks; hours
    make node-eco       # ECO revision of the routed node (build/node_eco):
                        # the ECO stage, then a repair on the revision's own
                        # extraction with the changed nets routed again; it
                        # reads the base's sign-off parasitics, so the base's
                        # sign-off run comes first (make stops without them)
    make cluster-eco    # ECO revision of the routed top on the node's
                        # revised views (build/cluster_eco), each mode and
                        # corner timed in a session of its own
    make handoff        # GDS, netlist, LEF, Liberty, SPEF, SDC and timing
                        # reports of each level and revision in build/handoff

The project's own checks have targets of their own: `node-scan-shift` and
`cluster-scan-shift` (every chain of the final netlist shifted in Icarus),
`node-area`, `cluster-area`, `node-eco-area` and `cluster-eco-area`
(utilization, SLVT share and hold-buffer area of each level and revision,
counting the hold buffers of every repair, the ECO stages' among them),
`flat-timing` (both levels' final netlists and parasitics in one sta
session a mode and corner), `scan-proof` (the structure behind the func
false path on the nodes' `scan_in` pins, on both final netlists),
`fourstate` and `axi-release` (the AXI block's reset release against the
divided clock, with port delays at the bus master), and `register-merge`
(registers of the RTL that synthesis keeps as one flip-flop). Each is seen to fail
on a bad input, as its script's options show; `scan-proof-test` runs the
scan proof on crafted bad netlists, libraries and constraints in CI, and
`view-derate-test`, `wire-type-test`, `flat-gate-test`,
`port-drive-test` and `area-cases` run the views' derate correction, the
ECO routes' clock wire rewrite, the clock gate library copy, the ECO
stages' output port drive rule and the area check's hold-buffer names on
crafted inputs there too, and `register-merge-test` the register merge
check on the design and on bad inputs made from it. `node-eco-frozen` compares the node's ECO revision with its
base: outline, macros, pins, supply wires, clock cells, nets and wires;
`cluster-eco-frozen` does the same for the top; `handoff-view-check`
compares the node base's hand-off Liberty views with the views that the
top was built on, which must be equal (the check fails on the views
written before run 024); and `flat-timing-eco` times both ECO revisions
flat with the ECO constraints (not run yet, because the top's revision
does not exist).

`build/` is where every result goes; it may be a link to a cache folder.
A stage is redone when the content of its inputs changes.
