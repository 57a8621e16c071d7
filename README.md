# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Routed block](runs/route_seventeenth.png)

The picture shows the routing layers (Metal2 to Metal5 and the TopMetal1 straps) of the seventeenth run's GDS (scripts of commit `52f813a`, RTL of `28110bb`). The macros are the green blocks with their own vertical straps: head table and history 0 along the north edge, history 1 below the match channel, three bank pairs in the east column with 100 um channels, the fourth pair and index 0 on the south edge and index 1 in the south east corner. The placed logic shows as the red wiring between them, and the egress strip runs along the east edge.

## Targets and results

Every figure below comes from the seventeenth run (`runs/route_seventeenth.rst`), built with the scripts of commit `52f813a` from the RTL of `28110bb` (clock gating and local reset flops), unless the row names another run. Sign-off is `signoff run signoff/kediri_dce.toml` on that layout, recorded in `runs/signoff.csv`. Revision B's figures come from the ECO on that base (`runs/revb_eco.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | sign-off bench, seventeenth run, `52f813a` |
| flush latency, last beat to last word | at most 26 cycles | 22 | sign-off bench, seventeenth run, `52f813a` |
| RTL lines and branches covered | 90% | 99.6% of lines, 98.5% of branches | sign-off coverage, seventeenth run, `52f813a` |
| mutants caught | all and control bars | passed: 27 of 30 caught (90%, bar 85), control 18 of 20 (90%, bar 70); 5 survivors, one of them new with the clock gating and argued, not proven, to be invisible at the ports (listed miss) | sign-off mutants, seventeenth run, `52f813a` |
| state machines return to idle, RTL and netlist | every machine | 4 of 4 at both levels | `make fsm`, `52f813a` |
| control outputs known after reset | no X | 0 unknown on the RTL and on the final netlist | `make xcheck`, `make xcheck_netlist`, seventeenth run, `52f813a` |
| scan shift through every chain, final netlist | 8 chains | 8 pass (3,534 flops) | `make scan_shift`, seventeenth run, `52f813a` |
| flops behind clock gates | groups of 16 or more that share an enable | 2,965 of 3,534 | synthesis, `28110bb` |
| global-route overflow | 0 | 0 | seventeenth run, `52f813a` |
| nets detoured at global route (over twice the half-perimeter plus 300 um) | none | 43, 21 of them clock nets (85 and 38 in the twelfth run) | `reports/detours.txt`, seventeenth run, `52f813a` |
| detailed-route violations | 0 | 0 | seventeenth run, `52f813a` |
| utilization on the final layout | 53% | 54.0% (456,463 um2 of cells in 23,191 cells, 1,230,327 um2 of macros) | `make check_layout`, seventeenth run, `52f813a` |
| die area, aspect | 3.24 to 3.31 mm2, 1.98 to 2.02 | 3.265 mm2 (2555.52 x 1277.64 um), 2.000 | sign-off goals, seventeenth run, `52f813a` |
| macro spacing | the kit's well distance (2.2 um) | at least 2.52 um | `make check_layout`, seventeenth run, `52f813a` |
| macro ties | one tie each within reach | every constant macro pin within 100 um of its own tie | `make check_layout`, seventeenth run, `52f813a` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 3.250 ns routed | `make clock_report`, seventeenth run, `52f813a` |
| clk_core skew, every corner | at most 0.6 ns | 1.294 slow, 0.939 typical, 0.735 fast routed | `make clock_report`, seventeenth run, `52f813a` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | up to 0.807 ns (history 0, slow corner, routed); the other SRAMs inside | `make clock_report`, seventeenth run, `52f813a` |
| port-register clock arrival | at most 2.5 ns | 2.876 ns routed | `make clock_report`, seventeenth run, `52f813a` |
| Revision B ports, 4.2 ns from the clock root, on the base | not negative | +0.181 ns | `make clock_report`, seventeenth run, `52f813a` |
| clock pin slew, typical corner | at most 150 ps | 264 ps on 7 of 3,534 pins | sign-off clocks, seventeenth run, `52f813a` |
| clock drivers with more than 8 loads | none, as built | none | sign-off electrical, seventeenth run, `52f813a` |
| setup, every mode and corner | not negative | -0.043 ns (1 endpoint, slow corner) | sign-off slack, seventeenth run, `52f813a` |
| hold, every mode and corner | not negative | +0.022 ns (fast) | sign-off slack, seventeenth run, `52f813a` |
| recovery | not negative | passes | sign-off slack, seventeenth run, `52f813a` |
| slew and capacitance | Liberty's limits | slew: 26 pins over at the slow corner, none at the others; capacitance passes | sign-off electrical, seventeenth run, `52f813a` |
| IR drop per rail | at most 3% | 0.12% (1.47 mV) | sign-off ir, seventeenth run, `52f813a` |
| power, sustained workload | reported | 54.7 mW (57.4 mW in the twelfth run, 52.4 mW before clock gating in the sixth) | sign-off power, seventeenth run, `52f813a` |
| DRC (kit decks), LVS | no marker, clean | no marker; LVS clean | sign-off drc and lvs, seventeenth run, `52f813a` |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack, clocks and electrical open with every miss in `signoff/pending` | seventeenth run, `52f813a`, `runs/signoff.csv` |
| Revision B, cells added, resized or moved | at most 1,500 | 106 (26 antenna diodes added, 1 resized, 79 moved); sign-off counts 81 | `make revb`, ECO on the seventeenth run (`52f813a`) |
| Revision B, setup, hold and recovery, every mode and corner | not negative | pass (setup +0.168 ns, hold +0.022 ns) | sign-off slack on Revision B, ECO on the seventeenth run (`52f813a`) |
| Revision B, slew and capacitance | Liberty's limits | slew: 26 pins over at the slow corner (from the base); capacitance: 3 of index 0's data outputs at up to 68.6 fF against 64 fF | sign-off electrical on Revision B, ECO on the seventeenth run (`52f813a`) |
| Revision B, clock tree against the base | identical | identical: 1,566 clock cells, 1,214 clock nets | `make clock_compare`, ECO on the seventeenth run (`52f813a`), `runs/clock_compare.txt` |
| Revision B sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; clocks and electrical open with every miss in `signoff/pending`, recorded in `runs/signoff.csv` | `signoff run signoff/kediri_dce_revb.toml`, ECO on the seventeenth run (`52f813a`) |

The block is not signed off, and release 1.0 is not named. Every miss stands in `signoff/pending` with its figure and cause, the own checks' too.

## What is closed and what is open

Closed:
- the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`) with clock gating of the match search, encoder and packer and a local reset flop in each unit, and the self-checking bench (`tb/`), whose ten runs pass and give both bench figures; coverage and mutants;
- the return-to-idle proofs of the state machines on RTL and netlist (`formal/`), the four-state check on the RTL and on the final netlists, constraints by mode with the locked port budgets;
- the flow from synthesis to GDS: wire estimates fitted to the kit's extraction (`runs/wire_rc.rst`), macros spaced for the kit's well rules, scan stitched by placement with port buffers and `scan_out` gated by `test_mode`, clock gates cloned near their flops and clock trees with no driver over 8 loads, global and detailed routing with no overflow and no violation, a repair stage on the routed database, antenna repair, fill and GDS;
- the Revision B ECO script (`eco/`), its sign-off configuration, the clock-tree comparison and the hand-off views (`make views`);
- in sign-off: hold and recovery, capacitance, drc, lvs, routing, antenna, grid, ir, power, equiv, rtl, gatesim, crossings, structure, placement, sdc, exceptions, constrained, corners, parasitics, macros, coverage, mutants, bench and goals pass.

Open, each in `signoff/pending`:
- setup at -0.043 ns on one endpoint (`u_staging.word_segment` to `fill_level[11]`);
- slew on 26 pins at the slow corner, nearly all on one `inv_1` net of 2.5 mm (`_04094_`) behind a NAND with `test_mode`, which the flow holds at 0, so that no repair of the flow sees it;
- clock pin slew (264 ps on 7 pins at the typical corner);
- the routed clock targets: insertion 3.250 ns, skew 1.294 ns, history 0's SRAM lead 0.807 ns and port registers at 2.876 ns; four attempts (sixth, eighth, twelfth and seventeenth runs) have missed them, and the tree builder's latency balancing, which puts nine delay buffers ahead of the register tree, is what limits them now (`runs/clock_routed.rst`);
- 43 nets still detoured at global route (`runs/column_foot.rst`);
- five mutant survivors, each argued, not proven, to be invisible at the ports (`runs/mutants.rst`);
- Revision B: 26 slew pins (the base's), 3 capacitance items on index 0's data outputs and clock pin slew (265 ps on 7 pins); setup, hold and recovery pass;
- power: 54.7 mW on the sustained workload against 52.4 mW before the clock gating (sixth run).

## Revision B

Revision B is an ECO on the base's final database (`make revb`, script `eco/revb.tcl`): host and egress port budgets of 4.2 ns (`constraints/kediri_dce_revb.sdc`), and the `fmt_` pins moved to the south half of the east edge in their order. No clock cell or macro changes, at most 1,500 cells are added, resized or moved, and the script counts them by kind. `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares both clock trees, and `make revb_signoff` runs sign-off on `signoff/kediri_dce_revb.toml`, whose `[frozen]` table starts from the base.

On the seventeenth run the ECO needs no new buffer: it resizes one cell, adds 26 antenna diodes and moves the 79 egress port cells with their pins (106 cells, 81 by sign-off's count), and leaves the clock tree identical. Its sign-off passes frozen, drc, lvs, goals and every slack item; slew, capacitance on three SRAM outputs and clock pin slew stay open (`runs/revb_eco.rst`). Revision B is not signed off either.

## RTL freeze

The RTL was frozen at `307fa3f` and has changed once since, in `28110bb`: clock gating of the match search, encoder and packer, which the specification calls for, and a local reset flop in each unit, after the sixth run's recovery miss. Both reasons are in the commit, and a review of the change against the specification is in `doc/design_review.rst`. The die of 2,555.52 by 1,277.64 um (3.265 mm2) is kept; the seventeenth run's final layout holds 54.0% with it.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs and the four-state check. It takes about 20 minutes.

`make signoff` builds every view from a clean checkout to GDS (about 45 minutes on 8 threads), runs `signoff run signoff/kediri_dce.toml` in both modes (about 30 minutes) and then every own check with its damage tests: `check_layout` (floorplan check on the final database and the GDS check), `clock_report`, `scan_shift`, `fsm`, `xcheck`, `xcheck_netlist` and `views`. It then builds Revision B and runs its sign-off, the clock-tree comparison, the scan shift, the four-state check and the views on it, and lists every check that failed at the end. `make signoff RECORD=--record` renews `runs/signoff.csv`.

Revision B: `make revb` runs the ECO on the base's final database (`BASE=` another results folder), `make revb_signoff` signs it off, and `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares its clock tree with the base's. `make views` writes the hand-off views of a revision (`VIEW_RESULTS=`, `VIEW_SDC=`, `VIEW_OUT=`), and `make xcheck_netlist NETLIST=` runs the four-state check on a final netlist.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` (with the repair on the routed database), `make final`, `make report`, `make picture` (the routing layers of the final GDS), `make power_sources` (the feed points of the sign-off configuration), `make rc_fit` (the per-layer wire values of `flow/estimates.tcl`, fitted to the extraction of the routed database), and each own check alone with its `test_` target. A stage is redone only when the content of its inputs changes. Results are under `build/`.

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
