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
figures. The top was routed again in run 021 (commit 9644761) on the same
tree, with the scan paths into the nodes false for setup in func (proved
on the final netlists by `make scan-proof`) and the reset synchronizer
that neither flow view times in the shift mend. Its full sign-off run
(`--record`) reads SIGNOFF OPEN: setup at SS went from -18.9 to -12.7 ps
(5 endpoints, `sym_valid` into the symbol buffer and the chain sum's
inputs), hold in shift at SS from -23.5 ps to met, and func and shift
hold read -8.4 ps at FF on 3 input paths whose registers sit late on
their leaves. Port skew (69.4 ps at SS), one clock pin at 71.1 ps and one
pin at 0.206 ns stay open (run record 021). Flat timing reads func setup
-20.6 ps and func hold -0.9 ps at fast, and fails in shift, where 41,912
endpoints are left unconstrained. The node's ECO revision now
has a repair after its route and reads SIGNOFF OPEN with 27 groups
passed, slack among them (setup +10.5 ps, hold +9.7 ps with 10 ps of
uncertainty), and only the frozen base tree's clock items and 7 pins over
0.14 ns open; the project's frozen check fails on it, because routing
moved clock wires (run record 021). The node views now carry the node's
derates in their check arcs; the top has not yet been built on them.
Every miss of the levels is listed in `signoff/pending`. Closure changes
to the RTL go in `rtl/` with their reason (the specification, section 8).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 943 ps | node: sign-off setup +9.4 ps at SS; top: sign-off setup -12.7 ps at SS (5 endpoints, `sym_valid` into the symbol buffer and the chain sum's inputs), listed | runs 012, 021 (9644761) |
| Hold at FF | met | node +4.0 ps (6 ps wanted inside the node); top func and shift -8.4 ps at FF on 3 input paths whose registers sit late, met at SS and TT, listed | runs 012, 021 |
| Throughput | 32 cycles a subcarrier-iteration | 32 | bench `workload`, sign-off bench check |
| Round trip, head of four chips | at most 14 cycles | 13 (middle 12 and 11, tail 10, single 7) | bench `roles` runs |
| Cells | about 124,000 | 43,121 a node and 34,171 top at synthesis (about 206,700) | runs 017 |
| Partition utilization | 52% at start | node 52% at floorplan, 58.4% routed; the L 73.6% with macros | `make node-area`, `make cluster-area`, runs 007, 011 |
| SLVT share | at most 25% of cells | node 1.71%, top 9.35% | `make node-area`, `make cluster-area`, runs 012, 021 |
| Hold buffers | under 10% of cell area | node 9.95% (hold repaired with 25 ps); top 6.79% (7,015 buffers, shift hold buffers among them) | `make node-area`, `make cluster-area`, runs 012, 021 |
| Spine wiring (review finding 6) | global route without overflow | no overflow; worst cut 667 nets at the notch corner | run 021 |
| Port register skew | at most 5% of the period | node 62.3 ps on 27 of 1,753 registers against 47 ps, three attempts (listed); top 69.4 ps on 14 of 3,315, three attempts (listed) | runs 012, 021 |
| Clock pin slew | 60 ps at TT | node 73.2 ps on 8 pins, listed; top 71.1 ps on 1 pin, listed | runs 012, 021 |
| IR drop | node 1%, top 2% | node 0.70% VDD, 0.76% VSS; top 1.12% VDD, 0.90% VSS | runs 012, 020 |
| DRC, LVS | clean | node clean (run 018); top LVS clean and DRC clean in the judged rules on the 367 of 1,833 windows that the deck runs (run 020, as in runs 018 and 019) | runs 018, 020 |
| Flat timing across the hierarchy | met | func slow setup -20.6 ps (14 endpoints, the top's input paths that sign-off reads at -12.7 ps), func fast hold -0.9 ps (1); shift fails on 41,912 unconstrained endpoints (26,002 SI pins behind clock gates that the flat session times no clock through); listed | `make flat-timing`, run 021 |
| Scan shift, every chain | passes | node 8 chains (run 007), top 8 chains of 3,385 to 3,390 flops (run 021) | `make node-scan-shift`, `make cluster-scan-shift` |
| Coverage | 90% lines and branches | cluster 100% / 99.5%, node 100% / 99.1% (in CI) | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 | passed at both levels; cluster 28 of 30 and 19 of 20 on the RTL of commit 53f273d | sign-off mutants check |
| ECO revision (10 ps hold, 140 ps transition) | met | node: the ECO stage and a repair after its route (`make node-eco`) changed 615 instances (495 added, 99 resized, 21 Vt-swapped; sign-off's count 1.17% against 5%); sign-off reads SIGNOFF OPEN, 27 groups passed, setup +10.5 ps at SS and hold +9.7 ps at FF; open under pending rows are the frozen base tree's port skew, clock pin slew and 7 pins over 0.14 ns (six of them clock pins); the project's frozen check fails (routing moved the wires of 178 clock nets); ECO forecast 1 endpoint (node, run 012) and 5 (top, run 021) below the need, 0.01% of instances; top ECO tried on run 020 and stopped in its route | runs 012, 020, 021 |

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
| `scripts/` | the project's own checks: floorplan targets, four-state reset simulation, scan shift simulation, flat timing, area (utilization, SLVT share, hold buffers), ECO forecast, ECO frozen-object comparison, notch pin table, bump table |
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
                        # simulation, sign-off of sources, bench, mutants and
                        # coverage at both levels, node flow through placement
                        # with its floorplan and early checks, top synthesis
                        # with its early check
    make node-final     # node partition to GDS
    make cluster-final  # top to GDS on the node's views
    make signoff        # every level to GDS, then the full sign-off run of
                        # each level and the project's own checks; hours
    make node-eco       # ECO revision of the routed node (build/node_eco):
                        # the ECO stage, then a repair on the revision's own
                        # extraction with the changed nets routed again
    make cluster-eco    # ECO revision of the routed top on the node's
                        # revised views (build/cluster_eco)
    make handoff        # GDS, netlist, LEF, Liberty, SPEF, SDC and timing
                        # reports of each level and revision in build/handoff

The project's own checks have targets of their own: `node-scan-shift` and
`cluster-scan-shift` (every chain of the final netlist shifted in Icarus),
`node-area` and `cluster-area` (utilization, SLVT share, hold-buffer area),
`flat-timing` (both levels' final netlists and parasitics in one sta
session a mode and corner), `scan-proof` (the structure behind the func
false path on the nodes' `scan_in` pins, on both final netlists) and
`fourstate`. Each is seen to fail on a bad input, as its script's options
show; `scan-proof-test` runs the scan proof on crafted bad netlists,
libraries and constraints in CI.

`build/` is where every result goes; it may be a link to a cache folder.
A stage is redone when the content of its inputs changes.
