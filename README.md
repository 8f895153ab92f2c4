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
figures. The top was rebuilt from run 018's placement and routed in run
019 (commit 4a09619): its chains are reordered by clock net with lockup
latches where they change clock, two-pin nets are led round the macros,
node 0's clock lands on its aim, and a hook repairs slew and hold after
global routing. Its full sign-off run (`--record`) reads SIGNOFF OPEN with
23 groups passed, DRC and LVS among them, every miss listed. Func hold now passes at every corner (from -67.2 ps at FF),
5 pins are over the transition limit (from 80) and the hold buffers are
6.55% of the top's cell area (from 10.08%). Open are setup -95.2 ps at SS
on the symbol inputs, whose path carries about 290 ps of hold buffers,
hold in shift (-66.3 ps at SS, the reset and AXI inputs, which the flow
does not repair in that mode), port skew 70.5 ps at SS on 19 registers
and one clock pin at 72.8 ps (run record 019). The node's ECO revision,
which now routes every signal net again, reached a routed database for
the first time; its sign-off reads SIGNOFF FAIL (output setup -6.7 ps on
2 endpoints, hold -0.19 ps on 1, 14 pins over the ECO's 0.14 ns, six of them clock pins,
the base's clock items; run record 019). Every miss is listed in `signoff/pending`. Closure changes to the
RTL go in `rtl/` with their reason (doc/plan.rst, section 8).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 943 ps | node: sign-off setup +9.4 ps at SS; top: sign-off setup -95.2 ps at SS (the symbol inputs; node 0 into node 1 -15.5 ps), listed | runs 012, 019 (4a09619) |
| Hold at FF | met | node +4.0 ps (6 ps wanted inside the node); top func met at SS, TT and FF; shift -66.3 ps SS, -46.5 ps FF (the reset and AXI inputs, listed) | runs 012, 019 |
| Throughput | 32 cycles a subcarrier-iteration | 32 | bench `workload`, sign-off bench check |
| Round trip, head of four chips | at most 14 cycles | 13 (middle 12 and 11, tail 10, single 7) | bench `roles` runs |
| Cells | about 124,000 | 43,121 a node and 34,171 top at synthesis (about 206,700) | runs 017 |
| Partition utilization | 52% at start | node 52% at floorplan, 58.4% routed; the L 73.6% with macros | `make node-area`, `make cluster-area`, runs 007, 011 |
| SLVT share | at most 25% of cells | node 1.71%, top 6.77% | `make node-area`, `make cluster-area`, runs 012, 019 |
| Hold buffers | under 10% of cell area | node 9.95% (hold repaired with 25 ps); top 6.55% (6,738 buffers) | `make node-area`, `make cluster-area`, runs 012, 019 |
| Spine wiring (review finding 6) | global route without overflow | no overflow; worst cut 668 nets at the notch corner | run 019 |
| Port register skew | at most 5% of the period | node 62.3 ps on 27 of 1,753 registers against 47 ps, three attempts (listed); top 70.5 ps on 19 of 3,315 (listed) | runs 012, 019 |
| Clock pin slew | 60 ps at TT | node 73.2 ps on 8 pins, listed; top 72.8 ps on 1 pin, listed | runs 012, 019 |
| IR drop | node 1%, top 2% | node 0.70% VDD, 0.76% VSS; top 1.12% VDD, 0.90% VSS | runs 012, 019 |
| DRC, LVS | clean | node clean (run 018); top LVS clean and DRC clean in the judged rules on the 367 of 1,833 windows that the deck runs (run 019; run 018's layout too, its deck run to the end this time) | runs 018, 019 |
| Flat timing across the hierarchy | met | func slow setup -106.8 ps (232 endpoints), func hold met; shift hold -35.2 ps slow and -25.7 ps fast (2 endpoints); listed | `make flat-timing`, run 019 |
| Scan shift, every chain | passes | node 8 chains (run 007), top 8 chains (run 019, reordered chains with their lockup latches) | `make node-scan-shift`, `make cluster-scan-shift` |
| Coverage | 90% lines and branches | cluster 100% / 99.5%, node 100% / 99.1% (in CI) | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 | passed at both levels; cluster 28 of 30 and 19 of 20 on the RTL of commit 53f273d | sign-off mutants check |
| ECO revision (10 ps hold, 140 ps transition) | met | node: forecast 1 endpoint below 11 ps (run 012); the ECO stage (`make node-eco`) changed 0.92% of instances and met hold at +0.04 ps in its own extraction; its first route stopped on 688 violations, the second reached none but the stage stopped before writing its database, so the revision has no sign-off; rerun on run 017's node with the same repair, its route stopped twice on DRT-1231 at pins the change did not touch and its third attempt had not finished when the session's runs ended; in run 018 the first route reached 703 violations after two passes and stopped on DRT-1231 at the same two pins, and the second attempt was stopped at 4,533 to let the top finish; in run 019 the stage routes every signal net again, reached zero violations in seven passes and wrote its database; the revision's sign-off reads SIGNOFF FAIL: output setup -6.7 ps (2 endpoints), hold -0.19 ps at FF (1), 14 pins over 0.14 ns (six of them clock pins of the frozen tree), the base's clock items and the frozen fill names | runs 012, 015, 017, 018, 019 |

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
    make node-eco       # ECO revision of the routed node (build/node_eco)
    make cluster-eco    # ECO revision of the routed top on the node's
                        # revised views (build/cluster_eco)
    make handoff        # GDS, netlist, LEF, Liberty, SPEF, SDC and timing
                        # reports of each level and revision in build/handoff

The project's own checks have targets of their own: `node-scan-shift` and
`cluster-scan-shift` (every chain of the final netlist shifted in Icarus),
`node-area` and `cluster-area` (utilization, SLVT share, hold-buffer area),
`flat-timing` (both levels' final netlists and parasitics in one sta
session a mode and corner) and `fourstate`. Each is seen to fail on a bad
input, as its script's options show.

`build/` is where every result goes; it may be a link to a cache folder.
A stage is redone when the content of its inputs changes.
