# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Routed block](runs/route_twentieth.png)

The picture shows the routing layers (Metal2 to Metal5 and the TopMetal1 straps) of the twentieth run's GDS, A0 of release 1.2 (scripts of commit `cdf2de9`, RTL of `28110bb`). The macros are the green blocks with their own vertical straps: head table and history 0 along the north edge, history 1 below the match channel, three bank pairs in the east column with 100 um channels, the fourth pair and index 0 on the south edge and index 1 in the south east corner. The placed logic shows as the red wiring between them, and the egress strip runs along the east edge.

## Release 1.2, built and signed off, not yet named

Release 1.2 puts spare cells into the base, stepping A0, and makes stepping A1 on A0's final database in metal only: the dwell floor of the interface (a `STEP_DWELL` below 16 acts as 16), and the port controls `fmt_tvalid` and `fmt_link_up` and the servo interface's status register without asynchronous reset, so that in `test_mode` the port controls change only at clock edges and `servo_status[1]` shows staging empty through a core reset. Revision B is made on A1. The hand-off views of every stepping now carry sign-off's corners. One `make signoff RECORD=--record` at `72fbbc1`, in a build folder that started empty in the same session, built A0, A1 and Revision B, each once, and ran every sign-off and own check on each: all three give SIGNOFF PASS, recorded in `runs/signoff.csv`, and all three then passed `signoff run --release`. A clean clone of `72fbbc1` then rebuilt A0, A1 and Revision B (`make revb_final`, 86 minutes on 8 threads beside other runs) with final netlists, DEF and SPEF identical to the recorded ones. Release 1.1 (commit `2622329`) stays the released one. Release 1.2 is not named, because the clock report, the project's measure of the specification's clock targets, misses on every stepping (below and in `signoff/pending`).

| stepping | built from | sign-off (`72fbbc1`) | own checks |
|---|---|---|---|
| A0 | this repository's RTL and flow, the twentieth run | SIGNOFF PASS (29 checks) and `--release` (30) | pass except the SRAM clock lead of banks 2 and 3 (0.027 ns late at the fast corner) and one spare 3.7 um beyond its cluster bound |
| A1 | A0's final database, `eco/a1/dwell_floor.tcl`, RTL and bench patches in `eco/a1/` | SIGNOFF PASS (30 checks, `frozen` and `equiv` against A1's RTL among them) and `--release` (31) | pass except the clock report's SRAM leads (banks 2 and 3 up to 0.038 ns late at the fast corner) and A0's spare spread |
| Revision B | A1's final database, `eco/revb.tcl` | SIGNOFF PASS (30 checks) and `--release` (31) | pass (clock tree identical to A0's, scan shift, four-state, views); the clock report, which `make signoff` does not run here, misses skew (0.673 ns) and the SRAM leads of banks 0 and 1 |

`make signoff` ends with `signoff: failed: clock_report check_spares clock_report check_spares`, since it lists every own check that failed, and those two fail on A0 and on A1, which keeps A0's cells. A0 keeps the two reset faults that A1 mends, since its layers are frozen (run record "Resets through D and the views' corners").

## Targets and results

Figures of A0 come from the twentieth run (`runs/spares_a1.rst`), whose layout is that of commit `cdf2de9` (RTL of `28110bb`); the builds of release 1.2 at `738f3cb` and `72fbbc1` rebuilt it from synthesis with the same sign-off figures (A0's rows of `runs/signoff.csv` unchanged by their recorded runs). Release 1.1's figures (nineteenth run, `100fd93`) are in brackets where they changed. The figures of A1 and Revision B follow the table.

| target | specification | A0 measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | sign-off bench, twentieth run, `cdf2de9` |
| flush latency, last beat to last word | at most 26 cycles | 22 | sign-off bench, twentieth run, `cdf2de9` |
| RTL lines and branches covered | 90% | 99.6% of lines, 98.5% of branches | sign-off coverage, twentieth run, `cdf2de9`; the same in CI at `f1c6869` |
| mutants caught | all and control bars | 27 of 30 (90%, bar 85), control 18 of 20 (90%, bar 70); the five survivors are proven invisible at the ports (`make mutant_proofs`) | sign-off mutants, twentieth run, `cdf2de9`; the same in CI at `f1c6869`; `runs/mutants.rst` |
| one-line faults that passed the bench at `969696d` | each caught | 2 of 2: a scheme-1 tie at an early check fails `schemes`, an early trailer fails `registers` (and by hand `resets` and `credits`) | `make test_bench` in CI at `f1c6869`; `runs/mutants.rst` |
| state machines return to idle, RTL and netlist | every machine | 4 of 4 at both levels | `make fsm`, twentieth run, `cdf2de9` |
| control outputs known after reset | no X | 0 unknown on the RTL and on the final netlist | `make xcheck`, `make xcheck_netlist`, twentieth run, `cdf2de9` |
| scan shift through every chain, final netlist | 8 chains | 8 pass (3,569 flops, 35 of them spares) | `make scan_shift`, twentieth run, `cdf2de9` |
| global-route overflow | 0 | 0 | twentieth run's global route (trial 6), `1747932` |
| detailed-route violations | 0 | 0 | twentieth run, `cdf2de9` |
| utilization on the final layout | 53% | 53.9% (454,694 um2 of cells in 23,476 cells, 1,230,327 um2 of macros; 53.7% in release 1.1) | sign-off, twentieth run, `cdf2de9` |
| die area, aspect | 3.24 to 3.31 mm2, 1.98 to 2.02 | 3.265 mm2, 2.000 | sign-off goals, twentieth run, `cdf2de9` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 1.960 ns routed (2.108) | `make clock_report`, twentieth run, `cdf2de9` |
| clk_core skew, every corner | at most 0.6 ns | 0.575 slow, 0.405 typical, 0.301 fast routed (0.582, 0.399, 0.284) | `make clock_report`, twentieth run, `cdf2de9` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | missed: banks 2 and 3 trail their latest flops by up to 0.027 ns at the fast corner; every other pin and corner inside (pending) | `make clock_report`, twentieth run, `cdf2de9` |
| port-register clock arrival | at most 2.5 ns | 1.813 ns routed (1.997) | `make clock_report`, twentieth run, `cdf2de9` |
| clock pin slew, typical corner | at most 150 ps | 84 ps (0 of 3,569 register clock pins over; 92 ps) | sign-off clocks, twentieth run, `cdf2de9` |
| setup, every mode and corner | not negative | +0.181 ns (slow corner; +0.102) | sign-off slack, twentieth run, `cdf2de9` |
| hold, every mode and corner | not negative | +0.051 ns (fast) | sign-off slack, twentieth run, `cdf2de9` |
| slew and capacitance | Liberty's limits | pass at every corner; index 0 A_DOUT[15], which the route took to 78.7 fF, now has a buffer beside the macro | sign-off electrical, twentieth run, `cdf2de9` |
| IR drop per rail | at most 3% | 0.08% (0.90 mV; 0.09%) | sign-off ir, twentieth run, `cdf2de9` |
| power, sustained workload | reported | 51.8 mW, 16.4 mW of it in the clock network (51.8 and 16.6 mW) | sign-off power, twentieth run, `cdf2de9` |
| DRC (kit decks), LVS | no marker, clean | no marker (862 rules); LVS clean; router 0 | sign-off drc and lvs, twentieth run, `cdf2de9` |
| spare cells | about 1.5 to 2% of the placed cells, a cluster within a stated distance of every logic cell | 455 spares (1.9% of 23,476) in 35 clusters, 105 tie cells; on the final layout 99% of the 19,508 logic cells within 248 um of a cluster and the farthest at 354 um (350 um at global placement by the placement rule) | `flow/spares.tcl`, `make check_spares`, twentieth run, `cdf2de9` |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, none open; own checks pass except the two rows of `signoff/pending` | twentieth run, `cdf2de9` |

A1 and Revision B, from the build of `72fbbc1` (sign-off, `runs/signoff.csv`, and own checks; run records "Resets through D and the views' corners", "Spare cells and Revision A1" and `runs/revb_eco.rst`):

| figure | specification | A1 | Revision B | run, commit |
|---|---|---|---|---|
| change against its base | A1 metal only; Revision B at most 1,500 cells | no cell added, removed, moved or resized (sign-off `frozen`), 71 nets rerouted, 24 spares used and six `RESET_B` pins moved to tie-high outputs | 189 cells by the script's count (101 added, 61 of them antenna diodes, 9 resized, 79 moved), 131 by sign-off's | sign-off frozen; `revb_cells.txt` and sign-off (Revision B), `72fbbc1` |
| logic against its RTL | equivalent | `equiv` passes against A1's RTL | `equiv` passes against A1's RTL | sign-off equiv, `72fbbc1` |
| A1's fixes | each run fails on A0's RTL and passes on A1's | `make a1_bench`: `dwell_floor` (A0: 60 ns between step changes against 113 ns), `reset_ports` (A0: `fmt_tvalid` falls 0.000 ns after the pin in `test_mode`) and `reset_status` (A0: `servo_status[1]` 0 through a core reset; A1: 1 after 82.8 ns against a bound of 113.3) | as A1 | `make a1_bench`, `72fbbc1` |
| coverage and mutants on A1's RTL | 90%, and the mutant bars | lines 99.55%, branches 99.36%; mutants 27 of 30 and control 18 of 20, the five survivors of A0, each proven invisible (`make mutant_proofs`) | as A1 | sign-off coverage and mutants (A1), `72fbbc1`; the same with the bench of `f1c6869` |
| setup, every mode and corner | not negative | +0.181 ns (slow); +2.10 ns through the dwell floor's patch | +0.131 ns (slow) | sign-off slack; patch from `a1_changes.txt`, `72fbbc1` |
| hold, every mode and corner | not negative | +0.041 ns (fast) | +0.050 ns (fast) | sign-off slack, `72fbbc1` |
| clock tree | A0's | identical (`make clock_compare`, sign-off `frozen` `clock_tree`); clock report insertion 1.981 ns, skew 0.596 ns slow, 0.420 typical and 0.312 fast, port registers 1.813 ns, SRAM leads of banks 2 and 3 down to -0.038 ns fast (pending) | identical (`make clock_compare`); clock report skew 0.673 ns slow (missed, pending), insertion 2.103 ns, port registers 1.915 ns, SRAM leads of banks 0 and 1 down to -0.022 ns fast (pending) | `make clock_compare`, `make clock_report`, `72fbbc1` |
| host and egress port budgets | 4.2 ns (Revision B) | not required | pass, 0.995 ns of slack at `fmt_tsegment` (own clock report) | `make clock_report` on Revision B, `72fbbc1` |
| scan shift, four-state, views | pass | scan shift 8 chains, 3,569 flops; no unknown after reset; views pass, their SPEF at sign-off's corners within 0.1 ps at the port registers | as A1 | `make scan_shift`, `xcheck_netlist`, `views`, `72fbbc1` |
| DRC, LVS, IR, power | no marker, clean, at most 3% | 0 markers, LVS clean, IR 0.08% (0.90 mV), 51.8 mW | 0 markers, LVS clean, IR 0.08% (1.02 mV), 51.9 mW | sign-off drc, lvs, ir, power, `72fbbc1` |
| sign-off | SIGNOFF PASS and `--release` | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 | build and `--release` runs, `72fbbc1` |

## What is closed and what is open

Closed:
- the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`), the self-checking bench (`tb/`), coverage and mutants with every survivor proven invisible at the ports (`make mutant_proofs`, seven proofs, the last for a survivor of an earlier A1 draw);
- the flow from synthesis to GDS with the designed clock tree and, new in A0, spare cells: 35 clusters of 13 cells (inverters, NAND2, NOR2, AND2 or OR2, AOI21 or OAI21, MUX2, XOR2 or XNOR2, a buffer, a scan flop and a diode) made after global placement, spare flops on `clk_core` and on the chains (`flow/spares.tcl`, `make check_spares`);
- the clock tree's placement faults that the spares exposed: clock groups split where they cross a macro, no group of one flop, the builder's dummy loads kept off macros, SRAM heads aimed at 0.15 ns (trials 1 to 6 in `runs/spares_a1.rst`);
- the dwell floor in the specification, A1's RTL and bench patches, the comparison of A0's and A1's synthesis by register (`make a1_changes`), and the metal fix procedure in `doc/integration.rst`;
- A1 as a metal-only fix from 24 spares at the dwell counter's D inputs, in parallel with A0's reload logic, every changed net within the flow's 0.8 ns slew target, signed off with `frozen` and `equiv` and `--release` (attempts in `runs/spares_a1.rst`);
- the two reset faults at the ports, mended in A1: in `test_mode` the port controls change only at clock edges, and `servo_status[1]` shows staging empty through a core reset, each shown by a run that fails on A0 and passes on A1 (`make a1_bench`);
- the bench's tests of two one-line faults that passed it before, a scheme-1 tie at an early check and a trailer that starts before its segment's last data word leaves, each shown to fail its run on the faulty RTL (`make test_bench`, in CI; `runs/mutants.rst`);
- the hand-off views at sign-off's corners: SPEF scaled by 1.12 at the slow corner and 0.88 at the fast one before the Liberty models and the mean-arrival references are made, and a check of the port registers' clock arrival on each SPEF against sign-off's parasitics, which fails on the views as they were written before (54.6 ps at the slow corner);
- Revision B on A1, and one `make signoff` that built A0, A1 and Revision B and gave SIGNOFF PASS on each (at `72fbbc1`).

Open:
- release 1.2 is not named, since the clock report misses on every stepping: SRAM leads on A0, A1 and Revision B, and skew on Revision B (0.673 ns);
- Revision B's skew miss: its clock cells and nets are A0's, yet the register block's flops arrive later; the cause is not found, and `make signoff` does not run the clock report on Revision B;
- the SRAM clock lead of banks 2 and 3 on A0 (0.027 ns late at the fast corner) and A1 (0.038 ns), since the last repair moves an SRAM head up a trunk level only in its first pass, and A0 is frozen (`signoff/pending`); `make signoff` therefore ends with `clock_report` failed for A0 and A1;
- one spare 53.7 um from its cluster's middle against the check's 50 um, on A0 and A1, since spares are placed, not fixed, and the later legalizations move them (`signoff/pending`); `make signoff` therefore ends with `check_spares` failed for A0 and A1;
- A0 keeps the two reset faults, and in `test_mode` a word sent at the edge after a fall of `rst_core_n` arrives cleared on A1 and Revision B, since the egress's word registers keep the unit's clear; the formatter drops it with its open datasets (interface, "Reset and link");
- A1's route is not confined to the changed nets: the router moves 14 other nets' wires to make room. With every other wire held, six spare outputs have no access, because A0's router ran other nets' Metal2 over them while they were open; the held route (`eco/a1/held_route.tcl` and `held_scratch.tcl`, outside the build, run at `8c7100d`) routed the dwell floor's nets clean with nine nets released. A later base should keep Metal2 off its spare outputs;
- the trunk rule of twice the width and spacing is judged at global route but left out of the final layout, because the detailed router left 21 of its nets open;
- 20 nets detoured at global route, 2 of them clock nets (27 and 6 in release 1.1).

## Release 1.1 and Revision B

Release 1.1 (commit `2622329`, the nineteenth run) is the released design: both its revisions give SIGNOFF PASS and pass `signoff run --release`, recorded in `runs/revb_eco.rst` and in the history of `runs/signoff.csv`, which now holds release 1.2's steppings. Its flow is in the history; this state of main builds A0 with spares instead. Revision B is an ECO (`eco/revb.tcl`): host and egress port budgets of 4.2 ns (`constraints/kediri_dce_revb.sdc`) and the `fmt_` pins moved to the south half of the east edge, with no clock cell or macro changed and at most 1,500 cells added, resized or moved. Its configuration now takes A1's design description, synthesis and final database, and its last repair shares the macro output buffering and the held trunk routes of `flow/eco_lib.tcl` with A0's.

## RTL freeze

The RTL was frozen at `307fa3f` and has changed once since, in `28110bb` (clock gating and local reset flops, reviewed in `doc/design_review.rst`). A0 builds from it unchanged. A1's dwell floor and its two reset fixes are a patch in `eco/a1/`, applied to a copy, and the die of 2,555.52 by 1,277.64 um (3.265 mm2) is kept.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs, the four-state check and the bench's fault cases (`make test_bench`). At `f1c6869`, on a clean clone with an empty HOME, it took 25 minutes on a 15-core machine with no other run (`make test_bench` alone takes about 6); before them it took 13 to 15 minutes idle and up to 34 shared with other runs.

`make signoff` builds A0 to GDS and starts its sign-off and own checks (`check_layout`, `clock_report`, `scan_shift`, `fsm`, `xcheck`, `xcheck_netlist`, `views`, `check_spares`, `cell_kinds`, each with its damage tests), then builds A1 and Revision B on it, each once, starting each stepping's sign-off as its GDS exists, runs A1's and Revision B's own checks (`a1_changes`, `clock_report`, `clock_compare`, `check_spares`, `scan_shift`, `xcheck_netlist`, `views`, `a1_bench`) and lists every check that failed at the end. `make signoff RECORD=--record` renews `runs/signoff.csv`. At `72fbbc1` the build folder started empty, A0 took about 45 minutes to GDS on 8 threads, A1 about 5 and Revision B about 20, and the recorded `make signoff` on those stages then took 35 minutes. It ended with `signoff: failed: clock_report check_spares clock_report check_spares`, the two open own checks of A0 and A1; every sign-off passed. The sign-off command does not take `--release` and `--record` in one run, so a release run follows a recorded one.

A1: `make a1` applies the patches of `eco/a1/` to a copy (`make a1_source`), synthesizes it (`make a1_synth`), runs the metal-only ECO on A0's final database (`BASE_A0=` another results folder) and writes GDS; `make a1_changes` compares A0's and A1's synthesis by register; `make a1_bench` runs the bench runs of A1's fixes (`dwell_floor`, `reset_ports`, `reset_status`) on A0's RTL, where each must fail, and on A1's; `make spares_near SPARES_AT="x y"` lists free spares near a point. Revision B: `make revb` runs the ECO on A1's final database (`BASE=` another results folder), `make revb_signoff` signs it off, and `make clock_compare REVB_ODB=` compares a stepping's clock tree with A0's. `make views` writes the hand-off views of a stepping (`VIEW_RESULTS=`, `VIEW_SDC=`, `VIEW_OUT=`) and checks them, the clock arrival at the port registers on each corner's SPEF against sign-off's parasitics among the checks, and `make xcheck_netlist NETLIST=` runs the four-state check on a final netlist. Each ECO stage has a stamp of its inputs, so that it is redone only when they change.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route` (with the repair after routing), `make eco` (the last repair on the routed database), `make final`, `make report`, `make picture` (the routing layers of the final GDS), `make power_sources` (the feed points of the sign-off configuration), `make clock_map` (the clock latency map and its picture), `make power_workloads` (power on the sustained and the held workloads, about 15 minutes), `make mutant_proofs` (the survivors' equivalence proofs, about 10 minutes), `make test_bench` (each fault of `tests/cases/bench_*.patch` on a copy of the RTL, where the run that it names must fail), `make check_spares` and `make cell_kinds` (a layout's spares against the plan, and its cells by kind), `make rc_fit` (the per-layer wire values of `flow/estimates.tcl`, fitted to the extraction of the routed database), and each own check alone with its `test_` target. A stage is redone only when the content of its inputs changes. Results are under `build/`.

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
| `eco/` | A1's patches and metal-only ECO (`eco/a1/`), Revision B ECO |
| `scripts/` | own checks, views, clock-tree comparison, spare and cell counts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | inputs that the own checks must reject, and faults that the bench must catch |
