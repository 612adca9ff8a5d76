# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of the ECO droop_seen (run r34), the new cells framed](runs/layout_droop_seen.png)

The picture is the ECO droop_seen's final database of run r34 (`make
eco-picture`), its new cells highlighted and framed: the synchronizer north
of the sensor's halo on the south edge, the records beside STATUS. The
picture does not draw the wires. Release 1.1's database is
`runs/layout.png` (r25, `make picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan, of the
floorplan and of the ECO is [doc/design_review.rst](doc/design_review.rst),
and what the top needs to place the block is
[doc/integration.rst](doc/integration.rst).

## Status

| release | commit | design | runs |
|---|---|---|---|
| 1.0 | 81839a3 | the block as first signed off | r25 (`make final` from an empty build folder), r26 (`make signoff`: SIGNOFF PASS afs: 28 passed), r27 (release run) |
| 1.1 | 45f156e | 1.0, with shift timing models and early views in the hand-off | r28 (`make signoff` in a fresh clone with an empty build folder: SIGNOFF PASS afs: 29 passed), r29 (release run) |
| 1.2, not signed off | not released; r34's ECO stage scripts are those of efa1af3 | 1.1 with the ECO droop_seen: STATUS[3] DROOP_SEEN and LIST_INFO[17] FRAME_DROOP (doc/plan.rst, section After release) | r30 (route trial), r31 (ECO stage routing the block again, on r28's database), r32 (route with the untouched wires held), r33 (`make signoff` in a fresh clone: base and ECO), r34 (route in rounds, on r33's base) |

**Release 1.1 is signed off.** Run r28 rebuilt it from a clean checkout
and read **SIGNOFF PASS afs: 29 passed**, with `make check`, `make
targets`, `make scanshift` and `make fourstate` passing
([runs/r28](runs/r28-clean-signoff.rst)); its release run is r29
([runs/r29](runs/r29-release-1.1.rst)). Its RTL, bench, model,
constraints and flow settings are unchanged since, and `make final` still
builds its database. Run r33 did it again with `make signoff` in a fresh
clone on a new machine: **SIGNOFF PASS afs: 29 passed**, record 18 of 18,
every figure as r28's, and our own checks passing
([runs/r33](runs/r33-clean-signoff-eco.rst)).

**Release 1.2 is not signed off.** The ECO droop_seen is a patch
(`eco/droop_seen.patch`) applied to a copy of the sources and a scripted
stage on release 1.1's final database. The stage routes the 35 nets that
the ECO adds or changes and the 78 nets whose wires cross the new cells,
with every other wire held as special wires, which the router cannot move,
and checks every held wire unchanged after the route
([runs/r32](runs/r32-eco-held-route-trial.rst)). The router reports no
corner-spacing violation against a held wire, which left 19 in r33's
sign-off ([runs/r33](runs/r33-clean-signoff-eco.rst)), so the route now
runs in rounds. The router's checker reads each round's database and the
next round routes again the nets on both sides of each marker. In r34
(commit efa1af3, on r33's base database) the sixth round left none
([runs/r34](runs/r34-eco-route-rounds.rst)). Its sign-off passes routing
(0 violations), DRC, LVS, equivalence, the patched bench on RTL and
netlists, crossings, the frozen base, timing (setup +2.1 ps at SS and hold
+1.8 ps at FF, the base's figures), IR drop and the record, and reads
**SIGNOFF OPEN afs_droop_seen: 29 passed; open: goals**, not signed off.
Sign-off counts 139 rerouted nets against the ECO's goal of 35, a row of
`signoff/pending`. r31 routed the block again from its guides instead
(48,396 nets rerouted, [runs/r31](runs/r31-eco-droop-seen.rst)).

What is open:

* Release 1.2: the goal of at most 35 rerouted nets (139 in r34). It counted
  the nets that the ECO adds or changes, and not those whose wires cross the
  new cells or that the later rounds route again beside a marker.
* Release 1.2: `make signoff` from a clean checkout, which builds and signs
  off the base and then the ECO, has not run with the route in rounds. r33
  ran it with the earlier route stage (base SIGNOFF PASS, ECO failing
  routing and DRC).
* The clock tree's register skew is 78.2 ps against the plan's 50 ps (r25,
  as r22 and r23). It is a row of `signoff/pending`, with its figure and
  cause; it is a target of the plan, and sign-off's own clock checks (clock
  pin slew, port-register skew) pass. Three attempts are recorded: r17
  (89.0 ps), r19 (77.3 ps) and r23 ([runs/r23](runs/r23-eco-skew-slew.rst)).
* The ID register is unchanged by the ECO, so firmware cannot tell release
  1.2 from 1.1 by it.

Every row of the table below comes from the ECO's database of run r34
(stage scripts of efa1af3 on r33's base database, the route in rounds) and
its second sign-off run, or from `make eco-checks` on it, unless it names
another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass, with the droop cases in `test=sensor` | r34 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | r34 |
| the patched `sensor` run on release 1.1's RTL | fails | fails, 22 errors (`eco/droop_seen_bench.sh rtl`) | e731bb3 |
| frame cycles, full map | at most 590,000 | 587,456 (`test=workload`) | r34 |
| AF latency after the last cell | at most 400 cycles | 322 in the worst case (`test=latency`, the slowest frame of doc/plan.rst, section Throughput and latency), 71 on the workload | r34 (sign-off goals) |
| coverage | 90% of lines and branches | 99.8% and 98.3% | r34 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20, drawn from the patched RTL | r34 |
| final netlist against the synthesized one and the RTL | proved | both proved against the patched RTL, only with scan_en = 0 | r34 |
| crossings | every crossing listed and of its scheme | 6 of 6, the droop synchronizer among them | r34 |
| frozen base (ECO) | ports, pins, outline, placement and clock tree kept | 0 changes but the five new flops, which `[frozen]` lists; 17 cells added, 0 moved or removed (2 of them resized, r31) | r34 |
| ECO goals | cells added at most 34 (twice the patch's 17), none moved or removed, nets rerouted at most 35 | 17, 0, 0; **139 nets rerouted**, a row of `signoff/pending` (r31, which routed the block again: 48,396) | r34 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 105,384 cells, buffers and ties aside; 114,090 with them (the patched RTL synthesized again) | r34 |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | r34 |
| utilization | 52% at RTL freeze, counted as the outline's derivation counts it: synthesized cells, scan growth, planned hold buffers, tree and repair growth, taps and macros against the core (doc/plan.rst, section RTL freeze) | 51.8% at RTL freeze by that derivation once the core was snapped to the grid; 50.7% in the ECO's final database, every placed cell, tap and macro but fillers (`make targets`) | r34 |
| setup, all corners with OCV | not negative | +2.1, +196.8, +259.5 ps at SS, TT, FF (register paths) | r34 |
| hold, all corners | not negative | +24.3, +11.7, +1.8 ps at SS, TT, FF | r34 |
| slew, capacitance | within Liberty's and the SDC's limits | no pin over a limit at any corner (worst slew 306.0 ps at SS against 320) | r34 |
| clock slew, port skew | 60 ps; 55.6 ps | 46.0 ps at TT; 32.9 ps at SS | r34 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **78.2 ps** register skew, 324.3 ps mean insertion at SS; 1,207 hold buffers | r25, 3987873, `make clockreport` |
| SLVT share | at most 28% of cells | 10.9% | r34, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.3 ps with the synchronizer's tap, final SPEF | r34, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.07 um from the sensor | r34, `make targets` |
| M7 reservation | every third M7 track free | 0 of 879 signal nets and no supply shape on a reserved track | r34, `make targets` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; LVS clean; 0.46% drop | r34 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT, which leaves the top about 1% | r34 |
| power | (reported) | 152.1 mW on the workload at TT | r34 |
| routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC clean on the windows that sign-off's deck drew (114 of 570); LVS clean | r34 |
| scan chains | eight balanced chains shift through | 8 chains of 2,199 to 2,203 flops shift through the final netlist (4,470 shift cycles) | r34, `make eco-checks` |
| control outputs after reset | none unknown | none unknown in 6,039 cycles of three resets, on the patched RTL | r34, `make eco-checks` |

Run r34's record is [runs/r34-eco-route-rounds.rst](runs/r34-eco-route-rounds.rst);
the figures recorded in `runs/signoff.csv` under `afs_droop_seen` are r31's.
Release 1.1's figures are in [runs/r26](runs/r26-signoff-pass.rst) and
[runs/r28](runs/r28-clean-signoff.rst); the worst setup and hold paths
(`runs/worst_paths.txt`, `make worstpaths`) and the congestion map
(`runs/congestion.png`) are release 1.1's. The kit has no metal-fill rules,
so the block holds filler cells only. What the bench and our own checks
cover, and what they leave out, is in [doc/verification.rst](doc/verification.rst);
the runs are in [runs/runs.csv](runs/runs.csv) with a record of each. The
hand-off views are built by `make views` from the ECO's database
(doc/integration.rst, section Hand-off views).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator and Icarus Verilog; `make proofs` uses SymbiYosys with Yices.
Python 3 runs the model and the floorplan generator.

## Test command

CI runs `bash .ci/run`, which installs what it uses and then runs:

```
signoff run signoff/afs.toml --only lock,design,bench,coverage,mutants -j 4
make proofs
make place
signoff run signoff/afs.toml --early build/afs/results/3_place.odb
make earlyview
openroad -no_init -exit -python flow/check_floorplan.py build/afs/results/3_place.odb flow/config.mk
make eco-src
signoff run signoff/afs_droop_seen.toml --only lock,design,bench -j 4
```

`make proofs` runs the SymbiYosys proofs of what no bench run shows
(doc/verification.rst, section Mutants). The flow's own checks stop `make
place` on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
`make earlyview` checks the method of the hand-off's early timing views on a
small block (doc/verification.rst, section Checks of our own). The last line
holds the placed design and the flow settings to the floorplan and scan
targets. The last two apply the ECO's patch to a copy of the sources and
check the ECO's design file and bench. `.ci/run` prints `N passed, N failed`
and fails on any step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level bench, its package and the models of the memories and the sensor |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated bench scripts, expected results and bad inputs of our own checks |
| `tests/proofs/`, `tests/scanshift/`, `tests/fourstate/`, `tests/unit/`, `tests/early/` | proofs of `make proofs`, the scan-shift and four-state benches, the labeler's unit bench, the early timing view's test |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings, floorplan generator, the Tcl hooks of each stage, the ECO stage and `flow/views/` (hand-off views) |
| `views/` | LEF, Liberty and model of `td_sensor` |
| `eco/` | the ECO droop_seen of release 1.2: its patch of the RTL, bench, model and constraints, its design file and the scripts of its stage on the base's final database |
| `signoff/` | sign-off configurations of the base (`afs.toml`) and of the ECO (`afs_droop_seen.toml`), the feed points that both include, locked limits and the pending list |
| `runs/` | runs table and records |
| `doc/` | specification, interface and review |
