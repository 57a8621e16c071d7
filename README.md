# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Routed block](runs/route_nineteenth.png)

The picture shows the routing layers (Metal2 to Metal5 and the TopMetal1 straps) of the nineteenth run's GDS (scripts of commit `100fd93`, RTL of `28110bb`). The macros are the green blocks with their own vertical straps: head table and history 0 along the north edge, history 1 below the match channel, three bank pairs in the east column with 100 um channels, the fourth pair and index 0 on the south edge and index 1 in the south east corner. The placed logic shows as the red wiring between them, and the egress strip runs along the east edge.

## Targets and results

Every figure below comes from the nineteenth run (`runs/clock_designed.rst`), built in a clean clone with the scripts of commit `100fd93` from the RTL of `28110bb`, unless the row names another run. Its stages up to routing were built by `make signoff` in that clone at `deac93d`, which `100fd93` changes only in the last repair stage (`flow/eco.tcl`), the own checks and the Makefile; the clone was then brought to `100fd93`, which rebuilt the last repair and the final stage, and the sign-off command, the own checks and Revision B ran there as `make signoff` runs them, recorded in `runs/signoff.csv`. Release 1.0's figures are given for comparison where they changed.

| target | specification | measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | sign-off bench, nineteenth run, `100fd93` |
| flush latency, last beat to last word | at most 26 cycles | 22 | sign-off bench, nineteenth run, `100fd93` |
| RTL lines and branches covered | 90% | 99.6% of lines, 98.5% of branches | sign-off coverage, nineteenth run, `100fd93` |
| mutants caught | all and control bars | passed: 27 of 30 caught (90%, bar 85), control 18 of 20 (90%, bar 70); the 5 survivors are proven invisible at their units' outputs, and so at the ports, by equivalence proofs (k-induction, smtbmc with z3) | sign-off mutants, nineteenth run; `make mutant_proofs`, `6073fe2`, `runs/mutants.rst` |
| state machines return to idle, RTL and netlist | every machine | 4 of 4 at both levels | `make fsm`, nineteenth run, `100fd93` |
| control outputs known after reset | no X | 0 unknown on the RTL and on the final netlist | `make xcheck`, `make xcheck_netlist`, nineteenth run, `100fd93` |
| scan shift through every chain, final netlist | 8 chains | 8 pass (3,534 flops) | `make scan_shift`, nineteenth run, `100fd93` |
| flops behind clock gates | groups of 16 or more that share an enable | 2,965 of 3,534 | synthesis, `28110bb` |
| global-route overflow | 0 | 0 | nineteenth run's global route, `deac93d` |
| nets detoured at global route (over twice the half-perimeter plus 300 um) | none | 27, 6 of them clock nets (43 and 21 in release 1.0) | `reports/detours.txt`, nineteenth run, `deac93d` |
| detailed-route violations | 0 | 0 | nineteenth run, `100fd93` |
| utilization on the final layout | 53% | 53.7% (447,968 um2 of cells in 22,892 cells, 1,230,327 um2 of macros) | sign-off and `make check_layout`, nineteenth run, `100fd93` |
| die area, aspect | 3.24 to 3.31 mm2, 1.98 to 2.02 | 3.265 mm2 (2555.52 x 1277.64 um), 2.000 | sign-off goals, nineteenth run, `100fd93` |
| macro spacing | the kit's well distance (2.2 um) | at least 2.52 um | `make check_layout`, nineteenth run, `100fd93` |
| macro ties | one tie each within reach | every constant macro pin within 100 um of its own tie | `make check_layout`, nineteenth run, `100fd93` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 2.108 ns routed (3.323 in release 1.0) | `make clock_report`, nineteenth run, `100fd93` |
| clk_core skew, every corner | at most 0.6 ns | 0.582 slow, 0.399 typical, 0.284 fast routed (1.368, 1.032, 0.832) | `make clock_report`, nineteenth run, `100fd93` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | every pin inside at every corner: leads 0.004 to 0.483 ns (up to 1.183 ns in release 1.0) | `make clock_report`, nineteenth run, `100fd93` |
| port-register clock arrival | at most 2.5 ns | 1.997 ns routed (2.866) | `make clock_report`, nineteenth run, `100fd93` |
| Revision B ports, 4.2 ns from the clock root, on the base | not negative | +1.066 ns | `make clock_report`, nineteenth run, `100fd93` |
| clock pin slew, typical corner | at most 150 ps | 92 ps (0 of 3,534 register clock pins over) | sign-off clocks, nineteenth run, `100fd93` |
| clock drivers with more than 8 loads | none, as built | none | sign-off electrical, nineteenth run, `100fd93` |
| setup, every mode and corner | not negative | +0.102 ns (slow corner) | sign-off slack, nineteenth run, `100fd93` |
| hold, every mode and corner | not negative | +0.051 ns (fast) | sign-off slack, nineteenth run, `100fd93` |
| recovery | not negative | passes | sign-off slack, nineteenth run, `100fd93` |
| slew and capacitance | Liberty's limits | pass at every corner | sign-off electrical, nineteenth run, `100fd93` |
| IR drop per rail | at most 3% | 0.09% (1.10 mV on VSS, 0.08% on VDD) | sign-off ir, nineteenth run, `100fd93` |
| power, sustained workload | reported | 51.8 mW, 16.6 mW of it in the clock network (54.8 and 19.4 mW in release 1.0) | sign-off power, nineteenth run, `100fd93` |
| power, workload held by withheld credits | reported | 10.7 mW, 7.5 mW (70%) of it in the clock network, against 51.9 mW (32%) on the sustained workload by the same script (13.4 mW and 77% in release 1.0); an estimate from the typical SRAM models | `make power_workloads`, nineteenth run, `100fd93` |
| DRC (kit decks), LVS | no marker, clean | no marker (862 rules); LVS clean | sign-off drc and lvs, nineteenth run, `100fd93` |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open | nineteenth run, `100fd93`, `runs/signoff.csv` |
| Revision B, cells added, resized or moved | at most 1,500 | 158 (73 added: 57 antenna diodes, 11 buffers and 5 delay cells; 6 resized; 79 moved); sign-off counts 104 | `make revb`, ECO on the nineteenth run, `100fd93` |
| Revision B, setup, hold and recovery, every mode and corner | not negative | pass (setup +0.168 ns, hold +0.052 ns) | sign-off slack on Revision B, ECO on the nineteenth run, `100fd93` |
| Revision B, slew, capacitance and clock pin slew | Liberty's limits, 150 ps | pass; clock pin slew 87 ps | sign-off electrical and clocks on Revision B, `100fd93` |
| Revision B, clock tree against the base | identical | identical: 1,561 clock cells, 1,260 clock nets (1,570 and 1,218 in release 1.0) | `make clock_compare`, ECO on the nineteenth run, `100fd93`, `runs/clock_compare.txt` |
| Revision B sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none open (frozen with 0 changes outside `fmt_*`) | `signoff run signoff/kediri_dce_revb.toml`, ECO on the nineteenth run, `100fd93`, `runs/signoff.csv` |
| release bars, both revisions | `signoff run --release`, nothing open | SIGNOFF PASS on both (29 and 30 checks pass) | `signoff run --release` on both configurations, `100fd93` |

The clock figures are on the final layout's extraction with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it; release 1.0's figures in brackets were read without that scaling.

## Release 1.1

Release 1.1 is this state of main: the flow and ECO scripts of commit `100fd93` (its stages up to routing are those of `deac93d`, which `100fd93` leaves unchanged), with the runs that back each figure named in the table above. It replaces release 1.0's clock tree with the designed tree of `flow/clock_trunk.tcl`, and the own clock report now passes on the routed layout: the specification's clock targets are met, and `signoff/pending` is empty. Both revisions give SIGNOFF PASS, recorded in `runs/signoff.csv`, and `signoff run --release` passes on both configurations (29 and 30 checks). `signoff run --release` on a block of over 10,000 cells leaves out the kit's extra DRC rules, which the recorded runs ran (862 rules, no marker), and no run checked density: the GDS carries no fill, which the chip's fill must cover (`doc/integration.rst`). Release 1.0 (commit `4ad717f`) stays in the history with its own figures.

## What is closed and what is open

Closed:
- the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`) with clock gating of the match search, encoder and packer and a local reset flop in each unit, and the self-checking bench (`tb/`), whose ten runs pass and give both bench figures; coverage and mutants, with the five survivors proven invisible at the ports (`make mutant_proofs`);
- the return-to-idle proofs of the state machines on RTL and netlist (`formal/`), the four-state check on the RTL and on the final netlists, constraints by mode with the locked port budgets;
- the flow from synthesis to GDS: wire estimates fitted to the kit's extraction (`runs/wire_rc.rst`), macros spaced for the kit's well rules, scan stitched by placement with port buffers and `scan_out` gated by `test_mode`, a designed `clk_core` tree (`flow/clock_trunk.tcl`: a `buf_16` trunk from the pin that splits into 32 taps six stages down, gates and cluster heads under the taps, the tree builder only below them, nine stages to every flop), global and detailed routing with no overflow and no violation, a repair after routing, and a last repair stage on the routed database (`flow/eco.tcl`) that buffers slow register clock pins, sets the SRAM clock leads, mends slew with `test_mode` free, repairs setup and hold and repeats on its own extraction, then antenna repair, fill and GDS;
- the specification's clock targets on the routed layout (insertion, skew at every corner, SRAM lead and port registers), checked by the own clock report;
- the Revision B ECO script (`eco/`), its sign-off configuration, the clock-tree comparison and the hand-off views (`make views`);
- sign-off of both revisions and `signoff run --release` on both configurations (base: 28 checks pass; Revision B: 29, with 158 cells changed by the ECO and the clock tree identical to the base's).

Open:
- 27 nets still detoured at global route, 6 of them clock leaf nets whose flops lie on both sides of a macro row (43 and 21 in release 1.0; `runs/clock_designed.rst`);
- the clock skew at the slow corner is 0.582 ns against the 0.6 ns limit, and the SRAM leads reach 0.004 ns at the fast corner and 0.483 ns at the slow one: inside the specification, but without the 0.1 to 0.4 ns that the design aimed for, because the partner flops of an SRAM spread by up to 0.37 ns.

## Revision B

Revision B is an ECO on the base's final database (`make revb`, script `eco/revb.tcl`): host and egress port budgets of 4.2 ns (`constraints/kediri_dce_revb.sdc`), and the `fmt_` pins moved to the south half of the east edge in their order. No clock cell or macro changes, at most 1,500 cells are added, resized or moved, and the script counts them by kind. After routing it extracts its own result and, where slew, capacitance, setup or hold is short, repairs again on that extraction with the clock held, twice at most; a macro output within 10% of its capacitance limit gets a buffer beside it. `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares both clock trees, and `make revb_signoff` runs sign-off on `signoff/kediri_dce_revb.toml`, whose `[frozen]` table starts from the base.

On the nineteenth run the ECO moves the 79 egress port cells with their pins, gives four SRAM data outputs a buffer beside them, adds 11 buffers, 5 delay cells and 57 antenna diodes in all, and resizes 6 cells (158 cells, 104 by sign-off's count). Its routed result needed both repairs on its own extraction, after which the third round was clean. The clock tree is identical to the base's, and sign-off passes every check (`runs/revb_eco.rst`).

## RTL freeze

The RTL was frozen at `307fa3f` and has changed once since, in `28110bb`: clock gating of the match search, encoder and packer, which the specification calls for, and a local reset flop in each unit, after the sixth run's recovery miss. Both reasons are in the commit, and a review of the change against the specification is in `doc/design_review.rst`. The die of 2,555.52 by 1,277.64 um (3.265 mm2) is kept; the nineteenth run's final layout holds 53.7% with it.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs and the four-state check. It took 15 minutes on an idle 15-core machine and 22 to 34 minutes shared with other runs.

`make signoff` builds every view from a clean checkout to GDS (about 70 minutes on 8 threads), runs `signoff run signoff/kediri_dce.toml` in both modes (about 30 minutes) and then every own check with its damage tests: `check_layout` (floorplan check on the final database and the GDS check), `clock_report`, `scan_shift`, `fsm`, `xcheck`, `xcheck_netlist` and `views`. It then builds Revision B and runs its sign-off, the clock-tree comparison, the scan shift, the four-state check and the views on it, and lists every check that failed at the end. `make signoff RECORD=--record` renews `runs/signoff.csv`. It took 2 hours 13 minutes in a clean clone on 8 threads at `deac93d`, and on this release every check passes.

Revision B: `make revb` runs the ECO on the base's final database (`BASE=` another results folder), `make revb_signoff` signs it off, and `make clock_compare REVB_ODB=build/revb/results/6_final.odb` compares its clock tree with the base's. `make views` writes the hand-off views of a revision (`VIEW_RESULTS=`, `VIEW_SDC=`, `VIEW_OUT=`), and `make xcheck_netlist NETLIST=` runs the four-state check on a final netlist.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` (with the repair after routing), `make eco` (the last repair on the routed database), `make final`, `make report`, `make picture` (the routing layers of the final GDS), `make power_sources` (the feed points of the sign-off configuration), `make clock_map` (the clock latency map and its picture), `make power_workloads` (power on the sustained and the held workloads, about 15 minutes), `make mutant_proofs` (the survivors' equivalence proofs, about 10 minutes), `make rc_fit` (the per-layer wire values of `flow/estimates.tcl`, fitted to the extraction of the routed database), and each own check alone with its `test_` target. A stage is redone only when the content of its inputs changes. Results are under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and stream decoder |
| `tb/` | top-level bench |
| `formal/` | return-to-idle proofs, the mutant survivors' equivalence proofs |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | ORFS configuration and Tcl hooks |
| `eco/` | Revision B ECO |
| `scripts/` | own checks, views, clock-tree comparison |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | inputs that the own checks must reject |
