# Kediri-DCE

Kediri-DCE is the compression engine and dataset staging buffer of a linear tape drive controller. Host records enter on the west edge as 32-bit beats, one byte per cycle is hashed into a two-way head table, matched against a 1 KB history of its record and encoded as streaming LZ symbols with a causal fallback to pass-through. The symbols are packed into 64-bit words and staged in two 8 KB segments, which leave on the east edge against the formatter's credits, each followed by its record index. A buffer manager turns the fill level into a tape speed step for the servo controller on its own 50 MHz clock. The block is built in IHP SG13G2 at 120 MHz as one flat level with 13 SRAM macros.

![Routed block](runs/route_sixth.png)

The picture shows the routing layers (Metal2 to Metal5 and the TopMetal1 straps) of the sixth run's GDS (commit `adc9ce6`, fill after routing as in `07d85e2`): head table and history 0 along the north edge, history 1 facing the match channel, three bank pairs in the east column with 100 um channels, the fourth pair and the index memories on the south edge, and the egress strip along the east edge.

## Targets and results

The layout figures come from the sixth run, the first routed one (`runs/route_sixth.rst`), built from the scripts of commit `adc9ce6` with fill after routing as in `07d85e2`, which are the scripts at the head of this repository; the bench figures come from the same sign-off run. The RTL is unchanged since `307fa3f`. The block is one flat level, so its timing is flat already.

| target | specification | measured | run, commit |
|---|---|---|---|
| input bytes per 1,000 cycles | at least 995 | 999 | sign-off bench, sixth run, `adc9ce6` |
| flush latency, last beat to last word | at most 26 cycles | 22 | sign-off bench, sixth run, `adc9ce6` |
| RTL lines and branches covered | 90% | passed | sign-off coverage, sixth run, `adc9ce6` |
| mutants caught | all and control bars | passed (4 survivors listed in the report) | sign-off mutants, sixth run, `adc9ce6` |
| state machines return to idle, RTL and netlist | every machine | 2 of 2, both levels | `make fsm`, `ee56866` |
| control outputs known after reset | no X | 0 unknown | `make xcheck`, `ee56866` |
| scan shift through every chain, final netlist | 8 chains | 8 pass (3,525 flops) | `make scan_shift`, sixth run, `adc9ce6` |
| setup after placement, func, slow corner | within 5% of the period (-0.42 ns) | +0.003 ns | sixth run, `adc9ce6` |
| global-route overflow after the tree | 0 | 0 (107 nets detoured) | sixth run, `adc9ce6` |
| detailed-route violations | 0 | 0 | sixth run, `adc9ce6` |
| utilization on the final layout | 53% | 53.7% (446,422 um2 of cells, 1,230,327 um2 of macros) | `make check_layout`, sixth run, `adc9ce6` |
| die aspect | 2:1 | 2555.52 x 1277.64 um | sixth run, `adc9ce6` |
| pins by side, nothing on TopMetal2, no signal above Metal5 | as planned | pass | `make check_layout`, sign-off routing, sixth run, `adc9ce6` |
| clk_core insertion delay, slow corner | at most 3.0 ns | 3.107 ns routed (2.417 with placement estimates) | `make clock_report`, sixth run, `adc9ce6` |
| clk_core skew, every corner | at most 0.6 ns | 1.140 slow, 0.878 typical, 0.704 fast routed (0.575, 0.418, 0.336 estimated) | `make clock_report`, sixth run, `adc9ce6` |
| SRAM clock pins ahead of their flops | 0 to 0.5 ns | up to 0.648 ns at history 0 and 1, slow corner, routed | `make clock_report`, sixth run, `adc9ce6` |
| port-register clock arrival | at most 2.5 ns | 2.711 ns routed (2.352 estimated) | `make clock_report`, sixth run, `adc9ce6` |
| later revision's ports, 4.2 ns from the clock root | met before the tree is frozen | +0.153 ns routed | `make clock_report`, sixth run, `adc9ce6` |
| setup, every mode and corner | not negative | -1.413 ns (154 endpoints) | sign-off slack, sixth run, `adc9ce6` |
| hold, every mode and corner | not negative | -0.068 ns (24 endpoints, fast) | sign-off slack, sixth run, `adc9ce6` |
| recovery | not negative | -0.513 ns (56 reset pins) | sign-off slack, sixth run, `adc9ce6` |
| IR drop per rail | at most 3% | 0.37% (4.5 mV) | sign-off ir, sixth run, `adc9ce6` |
| power, sustained workload | reported | 52.4 mW | sign-off power, sixth run, `adc9ce6` |
| DRC (kit decks), LVS | no marker, clean | DRC: 5 markers (NBL.d, NW.b1); LVS clean | sign-off drc and lvs, sixth run, `adc9ce6` |
| sign-off in func and shift | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, drc, slack, clocks, electrical and sdc open with every miss in `signoff/pending` | sixth run, `adc9ce6`, `runs/signoff.csv` |

The block is not signed off. Every miss stands in `signoff/pending` with its figure and cause, the own clock report's too.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the reference model and decoder (`model/`), the RTL (`rtl/`) and the self-checking bench (`tb/`), whose ten runs pass and give both bench figures; coverage (in CI) and mutants; the return-to-idle proofs of the state machines on RTL and netlist (`formal/`); constraints by mode; the flow from synthesis to GDS with scan stitched by placement, a clock tree for both clocks, global and detailed routing with no overflow and no violation, antenna repair, fill and GDS; the own checks on the final layout (utilization, aspect, pin sides, TopMetal2, scan shift) and their damage tests; the sign-off configuration with the crossings, the power workload and the feed points, where lvs, routing, antenna, grid, ir, power, equiv, rtl, gatesim, crossings, structure and placement pass.

Open, each in `signoff/pending`:
- the routed clock misses insertion delay, skew, SRAM lead and port-register arrival, which it met with placement estimates: clock nets that global route sent around the foot of the column come out long;
- setup (-1.413 ns), recovery (-0.513 ns) and hold (-0.068 ns) slack, and slew, capacitance and fanout limits, from the same long wires and from tree buffers with 16 loads; no repair runs on the routed database yet;
- DRC markers NBL.d and NW.b1 between the head table and history 0, which stand 0.48 um apart;
- the scan ports meet their chain flops without a port buffer;
- the locked port limits give no budget to scan ports in func and to the functional ports in shift (the four `sdc` items);
- clock gates in the match search, encoder and packer (about 1,400 flops on the pipeline hold) are not built;
- the planned size: the final layout holds 24,086 standard cells against the plan's 31,000, which the specification corrects (see `runs/synthesis_ways.rst`).

The eighth run took on the DRC markers, the foot of the column and the wide tree buffers together and stalled in hold repair after global route (`runs/route_eighth.rst`), so the flow is set back to the sixth run's scripts.

## RTL freeze

The RTL is frozen as of this revision. The first full pass through routing led to no RTL change, since its misses lie in the floorplan, the clock tree and the repair after routing. From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit. On the final layout the standard cells take 446,422 um2 and the macros 1,230,327 um2. 53% utilization with a 2:1 die and the ring margins gives a die of 2,571.1 by 1,285.5 um (3.305 mm2); the present die of 2,555.52 by 1,277.64 um (3.265 mm2) holds 53.7%, inside the own check's 2 points, and is kept.

## Use

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, Yosys with `read_slang`, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and SymbiYosys, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/kediri_dce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the own checks with their damage tests: the floorplan check, the scan shift simulation, the state-machine proofs and the four-state check. It takes about 20 minutes.

`make signoff` builds every view from a clean checkout to GDS (about 55 minutes on 8 threads), runs `signoff run signoff/kediri_dce.toml` in both modes (about 32 minutes) and then every own check with its damage tests: `check_layout` (floorplan check on the final database and the GDS check), `clock_report`, `scan_shift`, `fsm` and `xcheck`. `make signoff RECORD=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make report` (global route and pictures of the placed block), `make picture` (the routing layers of the final GDS), `make power_sources` (the feed points of the sign-off configuration), and each own check alone. A stage is redone only when the content of its inputs changes. Results are under `build/`.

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
