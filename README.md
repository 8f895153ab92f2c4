# sperrylite-prec

sperrylite-prec is the decentralized gradient-descent precoder cluster of a
massive-MIMO downlink chip. One cluster precodes a quarter of the subcarriers
of a 40 MHz carrier for 32 antennas and 8 users, and up to four chips chain
to 128 antennas. The cluster is four identical node partitions (`prec_node`,
8 antennas each, four channel SRAMs and a state store) and a top
(`prec_cluster`: error unit, subcarrier sequencer, AXI4-Lite registers),
built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Routed top on the L: four nodes (blue), the symbol SRAMs (orange) and the top cells in the strip, spine and channels](runs/prec_cluster_routed.png)

![Routed node partition: routing metal M2 to M6 over the four channel SRAMs and the state store](runs/prec_node_routed.png)

**Status: not signed off.** The node is routed to GDS and reads SIGNOFF
OPEN, with only clocks open (port-register skew 62.3 ps and clock pin slew
73.2 ps at TT, both at `u_control`), which three attempts have not closed
(run record 012); run 018 rebuilt it from committed files with the same
figures. The top was built again in run 022 from global placement on the
node views that now carry the node's derates in their check arcs, with a
shift view at global route that times the registers behind clock gates.
Its full sign-off run (`--record`) reads SIGNOFF OPEN: setup -27.0 ps at
SS on 29 input paths (`err_in_valid`, the chain sum's inputs and
`sym_valid`; the views ask about 5% of the internal path more at the node
inputs than before), hold -11.3 ps at SS and -9.5 ps at FF on scan
neighbour pairs, port skew 59.6 ps on one register (run 021: 69.4 ps on
14; met at FF), one clock pin at 72.9 ps and 25 pins over 0.2 ns on its
new tree (run record 022). Flat timing now times every register behind a
clock gate in shift (41,912 endpoints were untimed before) and reads func
setup -33.8 ps, hold -11.3 ps at slow and -9.5 ps at fast. The node's ECO
revision was made again with its clock wires fixed for the router: the
project's frozen check passes (run 021's revision had moved 178 clock
wires), and sign-off reads SIGNOFF OPEN with 27 groups passed, slack
among them (setup +15.2 ps, hold +9.2 ps with 10 ps of uncertainty),
with only the frozen base tree's clock items and 8 pins over 0.14 ns open
(run record 022). The top's ECO was run for the first time in run 023,
each mode and corner timed in a session of its own: it changed 1,363
instances in its ECO stage and 205 in the repair after its route, both
routes clean and no clock wire moved, but the repair left hold at -0.76
ps at fast on one scan pair and setup at -52.75 ps at SS on the chain hop
from node 2 to node 3, whose 116.3 ps of top wire the node revision's
views no longer cover (the base nodes' views read +11.4 ps there). The
stage wrote no final database, so the top's ECO revision has no sign-off
run yet (run record 023). About 24.5 ps of the chain hop's loss on the
revision's views match the view writer's fault found in run 024: the
hand-off views carried the node's 10 fF output load in every output arc,
which they now leave out (`make handoff-view-check`); the revision's
corrected views have not been written yet (run record 024). Run 024 rebuilt the node
on a new machine with run 012's figures again, and the top from
synthesis, which did not repeat run 022 (global route -7.0 ps setup and
+11.0 ps hold in the flow's repair, against -44.7 and +8.4 ps); its route
did not end within the run. Run 025 rebuilt the node once more on a slower
machine (238 min) with the same figures and sign-off verdict, placed the
top with run 024's figure again (+42.2 ps after repair), found that
the top's global route report is written before the repair hook runs (so
its -53.37 ps was the unrepaired route), and gave the bench two checks
that catch mutants 9 and 95; the other survivors are argued in run record
025. `signoff run --release` reads SIGNOFF FAIL on
the node, the node's ECO revision and the top, each on the items of its
pending rows; release 1.0 is not declared. Every miss of the levels is
listed in `signoff/pending`.
Closure changes to the RTL go in `rtl/` with their reason (the
specification, section 8).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 943 ps | node: sign-off setup +9.4 ps at SS; top: sign-off setup -27.0 ps at SS (29 endpoints, all input paths: `err_in_valid`, the chain sum's inputs, `sym_valid`), on the derated node views, listed | runs 012, 022 |
| Hold at FF | met | node +4.0 ps (6 ps wanted inside the node); top func and shift -9.5 ps at FF, -11.3 ps at SS and -2.3 ps at TT on scan neighbour pairs into SI, listed | runs 012, 022 |
| Throughput | 32 cycles a subcarrier-iteration | 32 | bench `workload`, sign-off bench check |
| Round trip, head of four chips | at most 14 cycles | 13 (middle 12 and 11, tail 10, single 7) | bench `roles` runs |
| Cells | about 124,000 | 43,121 a node and 34,171 top at synthesis (about 206,700) | runs 017 |
| Partition utilization | 52% at start | node 52% at floorplan, 58.4% routed; the L 73.6% with macros | `make node-area`, `make cluster-area`, runs 007, 011 |
| SLVT share | at most 25% of cells | node 1.71%, top 9.74% | `make node-area`, `make cluster-area`, runs 012, 022 |
| Hold buffers | under 10% of cell area | node 9.95% (hold repaired with 25 ps); top 7.89% (8,201 buffers, shift hold buffers among them) | `make node-area`, `make cluster-area`, runs 012, 022 |
| Spine wiring (review finding 6) | global route without overflow | no overflow; worst cut 669 nets at the notch corner | `make cluster-spine-cuts`, run 022 |
| Port register skew | at most 5% of the period | node 62.3 ps on 27 of 1,753 registers against 47 ps, three attempts (listed); top 59.6 ps at SS and 50.3 ps at TT on 1 of 3,315, met at FF (listed) | runs 012, 022 |
| Clock pin slew | 60 ps at TT | node 73.2 ps on 8 pins, listed; top 72.9 ps on 1 pin, listed | runs 012, 022 |
| IR drop | node 1%, top 2% | node 0.70% VDD, 0.76% VSS; top 1.12% VDD, 1.28% VSS | runs 012, 022 |
| DRC, LVS | clean | node clean (run 018); top LVS clean and DRC clean in the judged rules on the 367 of 1,833 windows that the deck runs (run 022, as in runs 018 to 021) | runs 018, 022 |
| Flat timing across the hierarchy | met | func slow setup -33.8 ps (78 endpoints, the top's input paths, and node 3's part at -11.1 ps), hold -11.3 ps at slow and -9.5 ps at fast (scan neighbour pairs); shift times every register behind the clock gates now (0 unconstrained) and misses hold by the same pairs; listed | `make flat-timing`, run 022 |
| Scan shift, every chain | passes | node 8 chains (run 007), top 8 chains of 3,385 to 3,390 flops (run 022) | `make node-scan-shift`, `make cluster-scan-shift` |
| Coverage | 90% lines and branches | cluster 100% / 99.5%, node 100% / 99.1% (in CI) | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 | passed at both levels; cluster 29 of 30 and 18 of 20, node 30 of 30 and 18 of 20; survivors 8, 98, 106 (cluster) and 91, 93 (node) cannot change a cluster output under legal inputs (run record 025) | sign-off mutants check, run 025 |
| ECO revision (10 ps hold, 140 ps transition) | met | node: the ECO stage and a repair after its route (`make node-eco`), clock wires fixed for both routes, changed 604 and then 20 instances (no register added, none removed; sign-off's count 1.17% against 5%); sign-off reads SIGNOFF OPEN, 27 groups passed, frozen and slack among them (setup +15.2 ps at SS, hold +9.2 ps at FF); open under pending rows are the frozen base tree's port skew, clock pin slew and 8 pins over 0.14 ns (six of them clock pins); the project's frozen check passes (clock wires equal the base); ECO forecast 1 endpoint (node, run 012) and 16 (top, run 022, 0.03%) below the need; top: ECO stage changed 1,363 instances (1,262 added, 83 resized, 18 Vt-swapped, 2.52%), the repair after its route 205 more (0.37%), both routes clean, no clock wire moved; its own timing left hold -0.76 ps at FF on one scan pair and setup -52.75 ps at SS on the chain hop, so no revision was written and none is signed off | runs 012, 022, 023 |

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

## Use

    make ci             # the test command: model tests, four-state reset
                        # and AXI reset release simulations, sign-off of
                        # sources, bench, mutants and coverage at both
                        # levels, node flow through placement
                        # with its floorplan and early checks, top synthesis
                        # with its early check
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
`node-area` and `cluster-area` (utilization, SLVT share, hold-buffer area),
`flat-timing` (both levels' final netlists and parasitics in one sta
session a mode and corner), `scan-proof` (the structure behind the func
false path on the nodes' `scan_in` pins, on both final netlists),
`fourstate` and `axi-release` (the AXI block's reset release against the
divided clock, with port delays at the bus master). Each is seen to fail
on a bad input, as its script's options show; `scan-proof-test` runs the
scan proof on crafted bad netlists, libraries and constraints in CI, and
`view-derate-test`, `wire-type-test`, `flat-gate-test` and
`port-drive-test` run the views'
derate correction, the ECO routes' clock wire rewrite, the clock gate
library copy and the ECO stages' output port drive rule on crafted inputs
there too. `node-eco-frozen` compares the node's ECO revision with its
base: outline, macros, pins, supply wires, clock cells, nets and wires;
`cluster-eco-frozen` does the same for the top; `handoff-view-check`
compares the node base's hand-off Liberty views with the views that the
top was built on, which must be equal (they were not before run 024, and
the check fails on that output); and `flat-timing-eco`
times both ECO revisions flat with the ECO constraints (neither has run
yet: the top's revision does not exist, run record 023).

`build/` is where every result goes; it may be a link to a cache folder.
A stage is redone when the content of its inputs changes.
