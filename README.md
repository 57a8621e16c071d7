# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Placed block](runs/place_second.png)

The picture is the second placement run (commit `4cf82cc`): head table and history 0 along the north edge, history 1 facing the match channel, three bank pairs in the east column, the fourth pair and the index memories on the south edge.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | bench workload, `ee56866` |
| flush latency, last beat to last word | at most 26 cycles | 22 | bench workload, `ee56866` |
| RTL lines and branches covered | 90% | passed | signoff coverage, `ee56866` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | signoff mutants, `ee56866` |
| state machines return to idle, RTL and netlist | every machine | 2 of 2, both levels | `make fsm`, `ee56866` |
| control outputs known after reset | no X | 0 unknown | `make xcheck`, `ee56866` |
| scan shift through every chain | 8 chains | 8 pass (3,525 flops) | `make scan_shift`, second placement run, `4cf82cc` |
| setup at the slow corner after placement, func | within 5% of the period (-0.42 ns) | 0.00 ns (worst +0.02) | second placement run, `4cf82cc` |
| global-route overflow at placement | 0 | 0 | second placement run, `4cf82cc` |
| standard cells, placed | about 18,500 (corrected from 31,000) | 21,524 | second placement run, `4cf82cc` |
| die aspect | 2:1 | 2555.52 x 1277.64 um | second placement run, `4cf82cc` |
| utilization on the final layout | 53% | 52% as placed (no final layout yet) | second placement run, `4cf82cc` |
| clk_core insertion delay at the slow corner | at most 3.0 ns | 2.28 ns | second clock tree run, `921fcf9` |
| clk_core skew, every corner | at most 0.6 ns | 0.54 slow, 0.41 typical, 0.32 fast | second clock tree run, `921fcf9` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | every pin in range | second clock tree run, `921fcf9` |
| port-register clock arrival | at most 2.5 ns | 2.28 ns | second clock tree run, `921fcf9` |
| hold after the tree, fast corner | not negative | +0.05 ns (368 hold buffers) | second clock tree run, `921fcf9` |
| routed layout, DRC, LVS, IR drop, sign-off in func and shift | SIGNOFF PASS | not run | (open) |

The block is not signed off. The figures above come from runs of the commits named; the run records are in `runs/`. The block is one flat level, so its timing is flat already.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`) and the self-checking bench (`tb/`), whose ten runs pass and give both bench figures; coverage and mutants; the return-to-idle proofs of the state machines on RTL and netlist (`formal/`); constraints by mode and the flow through global placement with no overflow and setup met, its floorplan check and the scan shift simulation; the clock tree with insertion delay, skew, SRAM lead and port-register arrival inside their limits.

Open:
- global routing after the clock tree does not converge yet (see `runs/cts_first.rst` and `runs/cts_second.rst`), although the tree now meets every clock target;
- routing, GDS and the full sign-off run in both modes, so the block is not signed off and no final-layout figure exists;
- clock gates: the ingress, registers, buffer manager, staging, index and egress gate their register groups, but the match search, encoder and packer (about 1,400 flops on the pipeline hold) have none yet;
- the locked port limits give no budget to scan ports in func and to the functional ports in shift, so those `sdc` items stand in `signoff/pending`;
- the planned size: the design holds about 21,500 placed cells against the plan's 31,000, which the specification corrects (see `runs/synthesis_ways.rst`).

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs and the four-state check. It takes about 13 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make report` (global route and pictures of the placed block), `make fsm`, `make xcheck`, `make scan_shift`, `make check_floorplan`, `make cts` with `make clock_report` for the clock tree, and `make route` and `make final` for the stages after it, which do not complete yet. A stage is redone only when the content of its inputs changes. Results are under `build/`.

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
| `scripts/` | own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table, run records, layout pictures |
| `tests/cases/` | inputs that the own checks must reject |
