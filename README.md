# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of the ECO droop_seen (run r37), the new cells framed](runs/layout_droop_seen.png)

The picture is the ECO droop_seen's final database of run r37 (`make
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
| 1.2, not signed off | not released; r37 ran commit fe0fc77 | 1.1 with the ECO droop_seen: STATUS[3] DROOP_SEEN and LIST_INFO[17] FRAME_DROOP (doc/plan.rst, section After release) | r30 (route trial), r31 (ECO stage routing the block again, on r28's database), r32 (route with the untouched wires held), r33 (`make signoff` in a fresh clone: base and ECO), r34 (route in rounds, on r33's base), r35 (`make signoff` in a fresh clone, stopped in the ECO's route), r36 (new cells on free sites, on r33's base), r37 (`make signoff` in a fresh clone of fe0fc77: base SIGNOFF PASS, ECO SIGNOFF OPEN) |

**Release 1.1 is signed off.** Run r28 rebuilt it from a clean checkout
and read **SIGNOFF PASS afs: 29 passed**, with `make check`, `make
targets`, `make scanshift` and `make fourstate` passing
([runs/r28](runs/r28-clean-signoff.rst)); its release run is r29
([runs/r29](runs/r29-release-1.1.rst)). Its RTL, bench, model,
constraints and flow settings are unchanged since, and `make final` still
builds its database. Run r33 did it again with `make signoff` in a fresh
clone on a new machine: **SIGNOFF PASS afs: 29 passed**, record 18 of 18,
every figure as r28's, and our own checks passing
([runs/r33](runs/r33-clean-signoff-eco.rst)). Run r37, a fresh clone of
fe0fc77, read the same
([runs/r37](runs/r37-clean-signoff-restore.rst)).

**Release 1.2 is not signed off.** The ECO droop_seen is a patch
(`eco/droop_seen.patch`) applied to a copy of the sources and a scripted
stage on release 1.1's final database. Each new cell stands on the free site
nearest its planned place, within 20 um, that no other net's wire reaches
within 0.2 um ([runs/r36](runs/r36-eco-free-sites.rst)), so the route's
first round routes the 35 nets that the ECO adds or changes alone, with
every other wire held as special wires, which the router cannot move, and
checked unchanged after the route
([runs/r32](runs/r32-eco-held-route-trial.rst)). The router reports no
corner-spacing violation against a held wire
([runs/r33](runs/r33-clean-signoff-eco.rst)), so the route runs in rounds:
the router's checker reads each round's database and the next round routes
again the nets on both sides of each marker
([runs/r34](runs/r34-eco-route-rounds.rst)). Once no marker is left, each
base net that a round routed again gets its base wire back unless the
checker then names it. In r37, `make signoff` from a fresh clone of commit
fe0fc77, the base read **SIGNOFF PASS afs: 29 passed** and the ECO's
sign-off passed routing (0 violations), DRC, LVS, equivalence, the patched
bench on RTL and netlists, crossings, the frozen base, timing (setup +2.1
ps at SS, hold +1.3 ps at FF), IR drop and the record, and read **SIGNOFF
OPEN afs_droop_seen: 29 passed; open: goals**, not signed off. Sign-off
counts 49 rerouted nets against the ECO's goal of 35: the 35 touched nets
and 14 base nets that keep a new wire, a row of `signoff/pending` (r34:
139; r31, which routed the block again: 48,396). Our own checks pass on
both databases ([runs/r37](runs/r37-clean-signoff-restore.rst)).

What is open:

* Release 1.2: the goal of at most 35 rerouted nets (49 in r37). Nine base
  nets have a corner-spacing marker against a touched net's final wire
  where their base wire lies, and five more against the new wires of
  those nine; the router does not see corner spacing against a held wire,
  so the touched nets' wires are not steered clear of it.
* Release 1.2: the integration note's tables come from r34's views; r37's
  views were built and `make views-check` passed on them, and in the one
  table compared six values differ by 0.1 ps.
* The clock tree's register skew is 78.2 ps against the plan's 50 ps (r25,
  as r22 and r23). It is a row of `signoff/pending`, with its figure and
  cause; it is a target of the plan, and sign-off's own clock checks (clock
  pin slew, port-register skew) pass. Three attempts are recorded: r17
  (89.0 ps), r19 (77.3 ps) and r23 ([runs/r23](runs/r23-eco-skew-slew.rst)).
* The ID register is unchanged by the ECO, so firmware cannot tell release
  1.2 from 1.1 by it.

Every row of the table below comes from the ECO's database of run r37
(`make signoff` in a fresh clone of commit fe0fc77, which built the base
and the ECO) and its sign-off run, or from `make eco-checks` on it, unless
it names another run. The commits after fe0fc77 change documents, records
and one comment line of `eco/droop_seen_hold.py`.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass, with the droop cases in `test=sensor` | r37 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | r37 |
| the patched `sensor` run on release 1.1's RTL | fails | fails, 22 errors (`eco/droop_seen_bench.sh rtl`) | e731bb3 |
| frame cycles, full map | at most 590,000 | 587,456 (`test=workload`) | r37 |
| AF latency after the last cell | at most 400 cycles | 322 in the worst case (`test=latency`, the slowest frame of doc/plan.rst, section Throughput and latency), 71 on the workload | r37 (sign-off goals) |
| coverage | 90% of lines and branches | 99.8% and 98.3% | r37 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20, drawn from the patched RTL | r37 |
| final netlist against the synthesized one and the RTL | proved | both proved against the patched RTL, only with scan_en = 0 | r37 |
| crossings | every crossing listed and of its scheme | 6 of 6, the droop synchronizer among them | r37 |
| frozen base (ECO) | ports, pins, outline, placement and clock tree kept | 0 changes but the five new flops, which `[frozen]` lists; 17 cells added, 0 moved or removed (2 of them resized, r31) | r37 |
| ECO goals | cells added at most 34 (twice the patch's 17), none moved or removed, nets rerouted at most 35 | 17, 0, 0; **49 nets rerouted**, a row of `signoff/pending` (r34: 139; r31, which routed the block again: 48,396) | r37 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 105,384 cells, buffers and ties aside; 114,090 with them (the patched RTL synthesized again) | r37 |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | r37 |
| utilization | 52% at RTL freeze, counted as the outline's derivation counts it: synthesized cells, scan growth, planned hold buffers, tree and repair growth, taps and macros against the core (doc/plan.rst, section RTL freeze) | 51.8% at RTL freeze by that derivation once the core was snapped to the grid; 50.7% in the ECO's final database, every placed cell, tap and macro but fillers (`make targets`) | r37 |
| setup, all corners with OCV | not negative | +2.1, +196.8, +258.9 ps at SS, TT, FF (register paths) | r37 |
| hold, all corners | not negative | +24.3, +11.7, +1.3 ps at SS, TT, FF | r37 |
| slew, capacitance | within Liberty's and the SDC's limits | no pin over a limit at any corner (worst slew 306.0 ps at SS against 320) | r37 |
| clock slew, port skew | 60 ps; 55.6 ps | 46.0 ps at TT; 32.9 ps at SS | r37 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **78.2 ps** register skew, 324.3 ps mean insertion at SS; 1,207 hold buffers | r25, 3987873, `make clockreport` |
| SLVT share | at most 28% of cells | 10.9% | r37, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.4 ps with the synchronizer's tap, final SPEF | r37, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.07 um from the sensor | r37, `make targets` |
| M7 reservation | every third M7 track free | 0 of 881 signal nets and no supply shape on a reserved track | r37, `make targets` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; LVS clean; 0.46% drop | r37 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT, which leaves the top about 1% | r37 |
| power | (reported) | 152.1 mW on the workload at TT | r37 |
| routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC clean on the windows that sign-off's deck drew (114 of 570); LVS clean | r37 |
| scan chains | eight balanced chains shift through | 8 chains of 2,199 to 2,205 flops shift through the final netlist (4,474 shift cycles) | r37, `make eco-checks` |
| control outputs after reset | none unknown | none unknown in 6,039 cycles of three resets, on the patched RTL | r37, `make eco-checks` |

Run r37's record is [runs/r37-clean-signoff-restore.rst](runs/r37-clean-signoff-restore.rst);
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
