# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Routed block](runs/route_eighteenth.png)

The picture shows the routing layers (Metal2 to Metal5 and the TopMetal1 straps) of the eighteenth run's GDS (scripts of commit `68e7cec`, RTL of `28110bb`). The macros are the green blocks with their own vertical straps: head table and history 0 along the north edge, history 1 below the match channel, three bank pairs in the east column with 100 um channels, the fourth pair and index 0 on the south edge and index 1 in the south east corner. The placed logic shows as the red wiring between them, and the egress strip runs along the east edge.

## Targets and results

Every figure below comes from the eighteenth run (`runs/route_eighteenth.rst`): the seventeenth run's routed database with the last repair on it (stage `eco`, `flow/eco.tcl`), built with the scripts of commit `68e7cec` from the RTL of `28110bb`, unless the row names another run. Sign-off is `make signoff RECORD=--record` from a clean clone (a clone of `68e7cec` built every stage from nothing; it was brought to `d27b60a`, which changes the pending list and the scan chain tracer and no stage input, before its sign-off and own checks ran, and Revision B's part was run again in it at `4ad717f` after the last fixes of the ECO script), recorded in `runs/signoff.csv`. Revision B's figures come from the ECO on that base (`runs/revb_eco.rst`).

| target | specification | measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | sign-off bench, eighteenth run, `68e7cec` |
| flush latency, last beat to last word | at most 26 cycles | 22 | sign-off bench, eighteenth run, `68e7cec` |
| RTL lines and branches covered | 90% | 99.6% of lines, 98.5% of branches | sign-off coverage, eighteenth run, `68e7cec` |
| mutants caught | all and control bars | passed: 27 of 30 caught (90%, bar 85), control 18 of 20 (90%, bar 70); 5 survivors, one of them new with the clock gating and argued, not proven, to be invisible at the ports (listed miss) | sign-off mutants, eighteenth run, `68e7cec` |
| state machines return to idle, RTL and netlist | every machine | 4 of 4 at both levels | `make fsm`, `68e7cec` |
| control outputs known after reset | no X | 0 unknown on the RTL and on the final netlist | `make xcheck`, `make xcheck_netlist`, eighteenth run, `68e7cec` |
| scan shift through every chain, final netlist | 8 chains | 8 pass (3,534 flops) | `make scan_shift`, eighteenth run, `68e7cec` |
| flops behind clock gates | groups of 16 or more that share an enable | 2,965 of 3,534 | synthesis, `28110bb` |
| global-route overflow | 0 | 0 | seventeenth run's global route, which the eighteenth keeps, `52f813a` |
| nets detoured at global route (over twice the half-perimeter plus 300 um) | none | 43, 21 of them clock nets (85 and 38 in the twelfth run); missed after the eighth, twelfth and thirteenth runs' attempts and the fifteenth run's wider passage | `reports/detours.txt`, seventeenth run, `52f813a` |
| detailed-route violations | 0 | 0 | eighteenth run, `68e7cec` |
| utilization on the final layout | 53% | 54.0% (456,920 um2 of cells in 23,242 cells, 1,230,327 um2 of macros) | sign-off and `make check_layout`, eighteenth run, `68e7cec` |
| die area, aspect | 3.24 to 3.31 mm2, 1.98 to 2.02 | 3.265 mm2 (2555.52 x 1277.64 um), 2.000 | sign-off goals, eighteenth run, `68e7cec` |
| macro spacing | the kit's well distance (2.2 um) | at least 2.52 um | `make check_layout`, eighteenth run, `68e7cec` |
| macro ties | one tie each within reach | every constant macro pin within 100 um of its own tie | `make check_layout`, eighteenth run, `68e7cec` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 3.323 ns routed (3.250 in the seventeenth run) | `make clock_report`, eighteenth run, `68e7cec` |
| clk_core skew, every corner | at most 0.6 ns | 1.368 slow, 1.032 typical, 0.832 fast routed | `make clock_report`, eighteenth run, `68e7cec` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | all 16 pins outside at some corner: leads up to 1.183 ns (bank 1, slow), lags up to 0.087 ns (fast) | `make clock_report`, eighteenth run, `68e7cec` |
| port-register clock arrival | at most 2.5 ns | 2.866 ns routed | `make clock_report`, eighteenth run, `68e7cec` |
| Revision B ports, 4.2 ns from the clock root, on the base | not negative | +0.191 ns | `make clock_report`, eighteenth run, `68e7cec` |
| clock pin slew, typical corner | at most 150 ps | 84 ps (0 of 3,534 register clock pins over) | sign-off clocks, eighteenth run, `68e7cec` |
| clock drivers with more than 8 loads | none, as built | none | sign-off electrical, eighteenth run, `68e7cec` |
| setup, every mode and corner | not negative | +0.155 ns (slow corner) | sign-off slack, eighteenth run, `68e7cec` |
| hold, every mode and corner | not negative | +0.022 ns (fast) | sign-off slack, eighteenth run, `68e7cec` |
| recovery | not negative | passes | sign-off slack, eighteenth run, `68e7cec` |
| slew and capacitance | Liberty's limits | pass at every corner | sign-off electrical, eighteenth run, `68e7cec` |
| IR drop per rail | at most 3% | 0.12% (1.47 mV) | sign-off ir, eighteenth run, `68e7cec` |
| power, sustained workload | reported | 54.8 mW (57.4 mW in the twelfth run, 52.4 mW before clock gating in the sixth) | sign-off power, eighteenth run, `68e7cec` |
| DRC (kit decks), LVS | no marker, clean | no marker; LVS clean | sign-off drc and lvs, eighteenth run, `68e7cec` |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open | eighteenth run, `68e7cec`, `runs/signoff.csv` |
| Revision B, cells added, resized or moved | at most 1,500 | 136 (53 added: 33 antenna diodes, 18 buffers and 2 delay cells; 4 resized; 79 moved); sign-off counts 105 | `make revb`, ECO on the eighteenth run, `4ad717f` |
| Revision B, setup, hold and recovery, every mode and corner | not negative | pass (setup +0.254 ns, hold +0.031 ns) | sign-off slack on Revision B, ECO on the eighteenth run, `4ad717f` |
| Revision B, slew, capacitance and clock pin slew | Liberty's limits, 150 ps | pass; clock pin slew 90 ps | sign-off electrical and clocks on Revision B, `4ad717f` |
| Revision B, clock tree against the base | identical | identical: 1,570 clock cells, 1,218 clock nets | `make clock_compare`, ECO on the eighteenth run, `4ad717f`, `runs/clock_compare.txt` |
| Revision B sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none open (frozen with 0 changes outside `fmt_*`) | `signoff run signoff/kediri_dce_revb.toml`, ECO on the eighteenth run, `4ad717f`, `runs/signoff.csv` |
| release bars, both revisions | `signoff run --release`, nothing open | SIGNOFF PASS on both (29 and 30 checks pass) | `signoff run --release` on both configurations, `4ad717f` |

## Release 1.0

Release 1.0 is this state of main: the flow and ECO scripts of commit `4ad717f` (base stages of `68e7cec`, which `4ad717f` leaves unchanged), with the runs that back each figure named in the table above. Both revisions give SIGNOFF PASS, recorded in `runs/signoff.csv`, and `signoff run --release` passes on both configurations. Against the specification as a whole the block is not signed off: the routed clock targets (insertion, skew, SRAM lead and port-register arrival), which the own clock report checks, stay missed after four attempts, and 43 nets stay detoured at global route; both stand in the list below with their best figures. `signoff run --release` on a block of over 10,000 cells leaves out the kit's extra DRC rules, which the recorded runs ran (862 rules, no marker), and no run checked density: the GDS carries no fill, which the chip's fill must cover (`doc/integration.rst`).

## What is closed and what is open

Closed:
- the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`) with clock gating of the match search, encoder and packer and a local reset flop in each unit, and the self-checking bench (`tb/`), whose ten runs pass and give both bench figures; coverage and mutants;
- the return-to-idle proofs of the state machines on RTL and netlist (`formal/`), the four-state check on the RTL and on the final netlists, constraints by mode with the locked port budgets;
- the flow from synthesis to GDS: wire estimates fitted to the kit's extraction (`runs/wire_rc.rst`), macros spaced for the kit's well rules, scan stitched by placement with port buffers and `scan_out` gated by `test_mode`, clock gates cloned near their flops and clock trees with no driver over 8 loads, global and detailed routing with no overflow and no violation, a repair after routing, and a last repair stage on the routed database (`flow/eco.tcl`) that buffers slow register clock pins, mends slew with `test_mode` free, repairs setup and hold and repeats on its own extraction, then antenna repair, fill and GDS;
- the Revision B ECO script (`eco/`), its sign-off configuration, the clock-tree comparison and the hand-off views (`make views`);
- sign-off of the base: SIGNOFF PASS, every check passing or not applicable;
- sign-off of Revision B: SIGNOFF PASS, with 136 cells changed by the ECO and the clock tree identical to the base's;
- `signoff run --release` on both configurations.

Open:
- the routed clock targets, which the own clock report checks (`signoff/pending`): insertion 3.323 ns, skew 1.368 ns, every SRAM clock pin outside 0 to 0.5 ns ahead of its flops (up to 1.183 ns), and port registers at 2.866 ns; the best figures were the seventeenth run's 3.250 ns insertion, 1.294 ns skew and 1.111 ns SRAM lead, before the clock buffers that close the clock pin slew, and this run's 2.866 ns at the port registers. Four attempts (sixth, eighth, twelfth and seventeenth runs) have missed them; the tree builder's latency balancing, which puts nine delay buffers ahead of the register tree, is what limits them (`runs/clock_routed.rst`). The eighteenth run did not try them again: its clock buffers ahead of two far register pins of `clk_core`, which close the clock pin slew, add 73 ps to insertion and skew;
- 43 nets still detoured at global route (`runs/column_foot.rst`);
- five mutant survivors, each argued, not proven, to be invisible at the ports (`runs/mutants.rst`);
- power: 54.8 mW on the sustained workload against 52.4 mW before the clock gating (sixth run).

## Revision B

Revision B is an ECO on the base's final database (`make revb`, script `eco/revb.tcl`): host and egress port budgets of 4.2 ns (`constraints/kediri_dce_revb.sdc`), and the `fmt_` pins moved to the south half of the east edge in their order. No clock cell or macro changes, at most 1,500 cells are added, resized or moved, and the script counts them by kind. After routing it extracts its own result and, where slew, capacitance, setup or hold is short, repairs again on that extraction with the clock held, twice at most; a macro output within 10% of its capacitance limit gets a buffer beside it. `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares both clock trees, and `make revb_signoff` runs sign-off on `signoff/kediri_dce_revb.toml`, whose `[frozen]` table starts from the base.

On the eighteenth run the ECO moves the 79 egress port cells with their pins, buffers six of index 0's data outputs, adds 18 buffers and 2 delay cells in all and 33 antenna diodes, and resizes 4 cells (136 cells, 105 by sign-off's count). Its routed result needed one repair on its own extraction, after which the second round was clean. The clock tree is identical to the base's, and sign-off passes every check (`runs/revb_eco.rst`).

## RTL freeze

The RTL was frozen at `307fa3f` and has changed once since, in `28110bb`: clock gating of the match search, encoder and packer, which the specification calls for, and a local reset flop in each unit, after the sixth run's recovery miss. Both reasons are in the commit, and a review of the change against the specification is in `doc/design_review.rst`. The die of 2,555.52 by 1,277.64 um (3.265 mm2) is kept; the eighteenth run's final layout holds 54.0% with it.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs and the four-state check. It took 15 minutes on an idle 15-core machine and 34 minutes shared with other runs.

`make signoff` builds every view from a clean checkout to GDS (about 45 minutes on 8 threads), runs `signoff run signoff/kediri_dce.toml` in both modes (about 30 minutes) and then every own check with its damage tests: `check_layout` (floorplan check on the final database and the GDS check), `clock_report`, `scan_shift`, `fsm`, `xcheck`, `xcheck_netlist` and `views`. It then builds Revision B and runs its sign-off, the clock-tree comparison, the scan shift, the four-state check and the views on it, and lists every check that failed at the end. `make signoff RECORD=--record` renews `runs/signoff.csv`. On this release it ends with `signoff: failed: clock_report`: the own check of the routed clock targets, which stay missed (see below); every other check passes.

Revision B: `make revb` runs the ECO on the base's final database (`BASE=` another results folder), `make revb_signoff` signs it off, and `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares its clock tree with the base's. `make views` writes the hand-off views of a revision (`VIEW_RESULTS=`, `VIEW_SDC=`, `VIEW_OUT=`), and `make xcheck_netlist NETLIST=` runs the four-state check on a final netlist.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` (with the repair after routing), `make eco` (the last repair on the routed database), `make final`, `make report`, `make picture` (the routing layers of the final GDS), `make power_sources` (the feed points of the sign-off configuration), `make rc_fit` (the per-layer wire values of `flow/estimates.tcl`, fitted to the extraction of the routed database), and each own check alone with its `test_` target. A stage is redone only when the content of its inputs changes. Results are under `build/`.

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
