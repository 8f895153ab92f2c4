# sperrylite-prec

sperrylite-prec is the decentralized gradient-descent precoder cluster of a
massive-MIMO downlink chip. One cluster precodes a quarter of the subcarriers
of a 40 MHz carrier for 32 antennas and 8 users, and up to four chips chain
to 128 antennas. The cluster is four identical node partitions (`prec_node`,
8 antennas each, four channel SRAMs and a state store) and a top
(`prec_cluster`: error unit, subcarrier sequencer, AXI4-Lite registers),
built in ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![Top after global route on the L: four nodes (blue), the symbol SRAMs (orange) and the top cells in the strip, spine and channels](runs/prec_cluster_placed.png)

![Routed node partition: routing metal M2 to M6 over the four channel SRAMs and the state store](runs/prec_node_routed.png)

**Status: not signed off.** The node partition is routed and has been
through a full sign-off run, which reads SIGNOFF OPEN: 23 checks pass, and
the misses of ir, slack (hold), clocks and electrical are listed in
`signoff/pending` (run 007, commit 755e95e). The top is placed and taken
through its clock tree and global route on the routed node's views, with
no overflow (runs 008 and 009). It still misses setup: -83.7 ps placed,
-180.8 ps after the tree, on the chain sum and the symbol handshake. A
carry-select chain sum has landed since (commit 14fc382) but has not been
placed. The top is not yet routed in detail or signed off, and RTL freeze
has not been declared.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 943 ps | node routed: sign-off setup +3.1 ps at SS; top placed: WNS -83.7 ps (chain_in adder, sym_valid), not met | run 007 (755e95e); run 008 (1782d67) |
| Hold at FF | met | node: -3.5 ps on one endpoint (listed) | run 007 |
| Throughput | 32 cycles a subcarrier-iteration | 32 | bench `workload`, sign-off bench check |
| Round trip, head of four chips | at most 14 cycles | 13 (middle 12 and 11, tail 10, single 7) | bench `roles` runs |
| Cells | about 124,000 | 43,121 a node and 32,495 top at first synthesis (about 205,000) | runs 001, 007 |
| Partition utilization | 52% at start | node 52% at floorplan, 58.4% routed | `make node-area`, run 007 |
| SLVT share | at most 25% of cells | node 1.9%; top 26.4% when mapped freely, now kept out of mapping | `make node-area`, run 008 |
| Hold buffers | under 10% of cell area | node 5.6%; top 3,404 buffers after the tree, not yet measured as area | `make node-area`, run 007; run 008 |
| Spine wiring (review finding 6) | global route without overflow | no overflow; worst cut 685 nets (63% of tracks) at the notch corner | run 009 |
| Port register skew | at most 5% of the period | node 61 ps against 47 ps, listed | run 007 |
| Clock pin slew | 60 ps at TT | node 80.5 ps on 13 pins, listed | run 007 |
| IR drop | node 1% | node 1.07% VDD, 1.24% VSS, listed | run 007 |
| DRC, LVS | clean | node clean | run 007 |
| Coverage | 90% lines and branches | cluster 100% / 99.5%, node 100% / 99.1% (in CI) | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 | passed at both levels | sign-off mutants check |
| ECO revision (10 ps hold, 140 ps transition) | met | not yet started | |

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
| `scripts/` | the project's own checks: floorplan targets, four-state reset simulation, scan shift simulation, flat timing, area (utilization, SLVT share, hold buffers) |
| `doc/` | specification, interface, design review record |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

    make ci             # the test command: model tests, four-state reset
                        # simulation, sign-off of sources, bench, mutants and
                        # coverage at both levels, node flow through placement
                        # with its floorplan and early checks, top synthesis
                        # with its early check
    make node-final     # node partition to GDS
    make cluster-final  # top to GDS on the node's views
    make signoff        # every level to GDS, then the full sign-off run of
                        # each level and the project's own checks; hours

The project's own checks have targets of their own: `node-scan-shift` and
`cluster-scan-shift` (every chain of the final netlist shifted in Icarus),
`node-area` and `cluster-area` (utilization, SLVT share, hold-buffer area),
`flat-timing` (both levels' final netlists and parasitics in one sta
session a mode and corner) and `fourstate`. Each is seen to fail on a bad
input, as its script's options show.

`build/` is where every result goes; it may be a link to a cache folder.
A stage is redone when the content of its inputs changes.
