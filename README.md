# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Routed block](runs/route_twelfth.png)

The picture shows the routing layers (Metal2 to Metal5 and the TopMetal1 straps) of the twelfth run's GDS (scripts of commit `8a18f8a`, RTL of `28110bb`). The macros are the green blocks with their own vertical straps: head table and history 0 along the north edge, history 1 below the match channel, three bank pairs in the east column with 100 um channels, the fourth pair and index 0 on the south edge and index 1 in the south east corner. The placed logic shows as the red wiring between them, and the egress strip runs along the east edge.

## Targets and results

Every figure below comes from the twelfth run (`runs/route_twelfth.rst`), built with the scripts of commit `8a18f8a` from the RTL of `28110bb` (clock gating and local reset flops), unless the row names another run. Sign-off is `signoff run signoff/kediri_dce.toml` on that layout, recorded in `runs/signoff.csv`. Revision B's figures come from the ECO on that base (`runs/revb_eco.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | sign-off bench, twelfth run, `8a18f8a` |
| flush latency, last beat to last word | at most 26 cycles | 22 | sign-off bench, twelfth run, `8a18f8a` |
| RTL lines and branches covered | 90% | passed | sign-off coverage, twelfth run, `8a18f8a` |
| mutants caught | all and control bars | passed: 26 of 30 caught (86.7%, bar 85), control 18 of 20 (90%, bar 70); 6 survivors, 2 new with the clock gating (listed miss) | sign-off mutants, twelfth run, `8a18f8a` |
| state machines return to idle, RTL and netlist | every machine | 4 of 4 at both levels | `make fsm`, `8a18f8a` |
| control outputs known after reset | no X | RTL: 0 unknown; final netlist: `scan_out` unknown (listed miss) | `make xcheck`, `make xcheck_netlist`, twelfth run, `8a18f8a` |
| scan shift through every chain, final netlist | 8 chains | 8 pass (3,534 flops) | `make scan_shift`, twelfth run, `8a18f8a` |
| flops behind clock gates | groups of 16 or more that share an enable | 2,965 of 3,534 | synthesis, `28110bb` |
| setup after placement, func, slow corner | within 5% of the period (-0.42 ns) | +0.003 ns | twelfth run, `8a18f8a` |
| global-route overflow | 0 | 0 | twelfth run, `8a18f8a` |
| nets detoured at global route (over twice the half-perimeter plus 300 um) | none | 85, 38 of them clock nets (101 and 25 in the sixth run; 43 and 15 in the thirteenth, not kept) | `reports/detours.txt`, twelfth run, `8a18f8a` |
| detailed-route violations | 0 | 0 | twelfth run, `8a18f8a` |
| utilization on the final layout | 53% | 54.1% (461,253 um2 of cells in 23,083 cells, 1,230,327 um2 of macros) | `make check_layout`, twelfth run, `8a18f8a` |
| die area, aspect | 3.24 to 3.31 mm2, 1.98 to 2.02 | 3.265 mm2 (2555.52 x 1277.64 um), 2.000 | sign-off goals, twelfth run, `8a18f8a` |
| macro spacing | the kit's well distance (2.2 um) | at least 2.52 um | `make check_layout`, twelfth run, `8a18f8a` |
| macro ties | one tie each within reach | one tie more than 100 um off (listed miss) | `make check_layout`, twelfth run, `8a18f8a` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 4.397 ns routed (3.102 on the tree) | `make clock_report`, twelfth run, `8a18f8a` |
| clk_core skew, every corner | at most 0.6 ns | 1.870 slow, 1.476 typical, 1.220 fast routed | `make clock_report`, twelfth run, `8a18f8a` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | up to 1.254 ns, slow corner, routed | `make clock_report`, twelfth run, `8a18f8a` |
| port-register clock arrival | at most 2.5 ns | 3.648 ns routed | `make clock_report`, twelfth run, `8a18f8a` |
| Revision B ports, 4.2 ns from the clock root, on the base | not negative | -1.335 ns at `host_link_up` | `make clock_report`, twelfth run, `8a18f8a` |
| clock drivers with more than 8 loads | none, as built | none | sign-off electrical, twelfth run, `8a18f8a` |
| setup, every mode and corner | not negative | -2.281 ns (189 endpoints) | sign-off slack, twelfth run, `8a18f8a` |
| hold, every mode and corner | not negative | -0.182 ns (1 endpoint, fast) | sign-off slack, twelfth run, `8a18f8a` |
| recovery | not negative | -0.046 ns (4 reset pins; -0.513 in the sixth run) | sign-off slack, twelfth run, `8a18f8a` |
| slew and capacitance | Liberty's limits | 166 and 21 pins over at the slow corner | sign-off electrical, twelfth run, `8a18f8a` |
| IR drop per rail | at most 3% | 0.33% (3.9 mV) | sign-off ir, twelfth run, `8a18f8a` |
| power, sustained workload | reported | 57.4 mW (52.4 mW before clock gating, sixth run) | sign-off power, twelfth run, `8a18f8a` |
| DRC (kit decks), LVS | no marker, clean | no marker (NBL.d and NW.b1 cleared); LVS clean | sign-off drc and lvs, twelfth run, `8a18f8a` |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF FAIL on two DRC pending rows with nothing left to fail (since removed); drc passes; slack, clocks and electrical open; 25 checks pass | twelfth run, `8a18f8a`, `runs/signoff.csv` |
| Revision B, cells added, resized or moved | at most 1,500 | 253 (151 added, 23 resized, 79 moved) | `make revb`, ECO (`c90f78a`) on the twelfth run (`8a18f8a`) |
| Revision B, setup, hold and recovery, every mode and corner | not negative | setup -0.705 ns (37 endpoints); hold and recovery pass | sign-off slack on Revision B, ECO (`c90f78a`) on the twelfth run (`8a18f8a`) |
| Revision B, slew and capacitance | Liberty's limits | 46 and 17 pins over at the slow corner | sign-off electrical on Revision B, ECO (`c90f78a`) on the twelfth run (`8a18f8a`) |
| Revision B, clock tree against the base | identical | identical: 1,780 clock cells, 1,515 clock nets | `make clock_compare`, ECO (`c90f78a`) on the twelfth run (`8a18f8a`), `runs/clock_compare.txt` |
| Revision B sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, slack, clocks and electrical open with every miss in `signoff/pending`, recorded in `runs/signoff.csv` | `signoff run signoff/kediri_dce_revb.toml`, ECO (`c90f78a`) on the twelfth run (`8a18f8a`) |

The block is not signed off, and release 1.0 is not named. Every miss stands in `signoff/pending` with its figure and cause, the own checks' too.

## What is closed and what is open

Closed:
- the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`) with clock gating of the match search, encoder and packer and a local reset flop in each unit, and the self-checking bench (`tb/`), whose ten runs pass and give both bench figures; coverage and mutants;
- the return-to-idle proofs of the state machines on RTL and netlist (`formal/`), the four-state check on the RTL, constraints by mode with the locked port budgets;
- the flow from synthesis to GDS: macros spaced for the kit's well rules, scan stitched by placement with port buffers, clock trees with no driver over 8 loads and the SRAM clock pins on their own branches, global and detailed routing with no overflow and no violation, a repair stage on the routed database, antenna repair, fill and GDS;
- the Revision B ECO script (`eco/`), its sign-off configuration, the clock-tree comparison and the hand-off views (`make views`);
- in sign-off: drc (the macro spacing cleared NBL.d and NW.b1), lvs, routing, antenna, grid, ir, power, equiv, rtl, gatesim, crossings, structure, placement, sdc, exceptions, constrained, corners, parasitics, macros, coverage, mutants, bench and goals pass.

Open, each in `signoff/pending`:
- setup (-2.281 ns), recovery (-0.046 ns) and hold (-0.182 ns), and slew and capacitance: the repair on the routed database places its new buffers with estimated wires, which come out long;
- the routed clock tree: insertion 4.397 ns, skew 1.870 ns, SRAM lead up to 1.254 ns, port registers at 3.648 ns and the Revision B port check at -1.335 ns; the tree is deeper than the sixth run's (`runs/clock_routed.rst`);
- clock pin slew (537 ps on 21 pins at the typical corner);
- 85 nets still detoured at global route (`runs/column_foot.rst`);
- `scan_out` unknown after reset in the final netlist, and one macro tie out of reach on the final layout;
- six mutant survivors, two of them new with the clock gating and without a better test yet (`runs/mutants.rst`);
- Revision B: setup -0.705 ns (37 endpoints), clock pin slew, and 46 slew and 17 capacitance items;
- power: 57.4 mW on the sustained workload against 52.4 mW before the clock gating (sixth run), since the deeper tree (1,420 buffers against 930) costs more than the gated flops save.

## Revision B

Revision B is an ECO on the base's final database (`make revb`, script `eco/revb.tcl`): host and egress port budgets of 4.2 ns (`constraints/kediri_dce_revb.sdc`), and the `fmt_` pins moved to the south half of the east edge in their order. No clock cell or macro changes, at most 1,500 cells are added, resized or moved, and the script counts them by kind. `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares both clock trees, and `make revb_signoff` runs sign-off on `signoff/kediri_dce_revb.toml`, whose `[frozen]` table starts from the base.

On the twelfth run the ECO changes 253 cells (151 added, 23 resized, 79 moved), leaves the clock tree identical, and its sign-off passes frozen, drc, lvs and goals, with setup at -0.705 ns, clock pin slew and the slew and capacitance limits open (`runs/revb_eco.rst`). Revision B is not signed off either.

## RTL freeze

The RTL was frozen at `307fa3f` and has changed once since, in `28110bb`: clock gating of the match search, encoder and packer, which the specification calls for, and a local reset flop in each unit, after the sixth run's recovery miss. Both reasons are in the commit, and a review of the change against the specification is in `doc/design_review.rst`. The die of 2,555.52 by 1,277.64 um (3.265 mm2) is kept; the final layout holds 54.1% with it.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs and the four-state check. It takes about 20 minutes.

`make signoff` builds every view from a clean checkout to GDS (about 45 minutes on 8 threads), runs `signoff run signoff/kediri_dce.toml` in both modes (about 30 minutes) and then every own check with its damage tests: `check_layout` (floorplan check on the final database and the GDS check), `clock_report`, `scan_shift`, `fsm` and `xcheck`. `make signoff RECORD=--record` renews `runs/signoff.csv`.

Revision B: `make revb` runs the ECO on the base's final database (`BASE=` another results folder), `make revb_signoff` signs it off, and `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares its clock tree with the base's. `make views` writes the hand-off views of a revision (`VIEW_RESULTS=`, `VIEW_SDC=`, `VIEW_OUT=`), and `make xcheck_netlist NETLIST=` runs the four-state check on a final netlist.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` (with the repair on the routed database), `make final`, `make report`, `make picture` (the routing layers of the final GDS), `make power_sources` (the feed points of the sign-off configuration), and each own check alone with its `test_` target. A stage is redone only when the content of its inputs changes. Results are under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and stream decoder |
| `tb/` | top-level bench |
| `formal/` | return-to-idle proofs |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | ORFS configuration and Tcl hooks |
| `eco/` | Revision B ECO |
| `scripts/` | own checks, views, clock-tree comparison |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | inputs that the own checks must reject |
