# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of release 1.2 (run r44)](runs/layout.png)

The picture is the final database of run r44 (`make picture`), which is
signed off. The picture does not draw the wires.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan, of the
floorplan and of later changes is [doc/design_review.rst](doc/design_review.rst),
and what the top needs to place the block is
[doc/integration.rst](doc/integration.rst).

## Status

| release | commit | design | runs |
|---|---|---|---|
| 1.0 | 81839a3 | the block as first signed off | r25 (`make final` from an empty build folder), r26 (`make signoff`: SIGNOFF PASS afs: 28 passed), r27 (release run) |
| 1.1 | 45f156e | 1.0, with shift timing models and early views in the hand-off | r28 (`make signoff` in a fresh clone with an empty build folder: SIGNOFF PASS afs: 29 passed), r29 (release run) |
| 1.2 | 9edcf1d (database built by 4f5e784) | 1.1 with the droop records STATUS[3] DROOP_SEEN and LIST_INFO[17] FRAME_DROOP, and the seam unit's second map read port, which keeps the AF result within 400 cycles of the last beat (doc/plan.rst, sections After release and Throughput and latency); synthesized and laid out again | r38 to r41 (global-route trials), r42 and r43 (layouts that failed sign-off), r44 (`make final` from the tree stage on, in a fresh clone of 4f5e784 with r43's placement: SIGNOFF PASS afs: 27 passed), r45 (release run: SIGNOFF PASS afs: 29 passed) |

**Release 1.2 is signed off.** Run r44
([runs/r44](runs/r44-signoff-own-leaf.rst)) laid the block out again from
the tree stage on, in a fresh clone of commit 4f5e784 whose build folder
held only r43's synthesis, floorplan and placement (their stages' inputs are
the same at both commits), with the tree stage's rule of commit f5998e0: a
flop that the tree builder hung on a net above the leaves gets a leaf buffer
of its own. Its sign-off run read **SIGNOFF PASS afs: 27 passed** (lock not
applicable in the clone, which has no lock folder beside it), with `make
check`, `make targets`, `make scanshift` and `make fourstate` passing on its
database. Setup keeps +5.6 ps at SS and hold +2.5 ps at FF; no clock pin sees
more than 20.9 ps of slew at TT (r43: 74.6 ps on `u_tracker.af_valid_o`).
Its release run r45 ([runs/r45](runs/r45-release-1.2.rst)), `signoff run
--release` on commit 9edcf1d with r44's build, read **SIGNOFF PASS afs: 29
passed** (lock and record among them), beside `make views`. Release 1.2 is
commit 9edcf1d; its database is built by commit 4f5e784, whose flow inputs
are the same.

Commit f915a95, after the release, adds lines to the bench's `reset` and
`tracker` cases (a SENSOR read in the first access after a reset that
follows captures, and depth-gate moves of more than half the disparity
range), which catch two one-line faults of the RTL made by hand
(doc/verification.rst, section Mutants). The RTL and the flow inputs are
unchanged. Run r46 ([runs/r46](runs/r46-bench-sensor-depth.rst)), the CI's
first step on that commit, passes the bench, coverage and mutants.

Release 1.1 is signed off too: run r28 rebuilt it from a clean checkout and
read **SIGNOFF PASS afs: 29 passed** ([runs/r28](runs/r28-clean-signoff.rst));
its release run is r29 ([runs/r29](runs/r29-release-1.1.rst)). Its database
is built by commit 45f156e, not by this tree.

Release 1.2 was first built as the ECO droop_seen on release 1.1's final
database (runs r30 to r37), which never met its goal of at most 35 rerouted
nets. Release 1.2 no longer needs it: the records are in the RTL and the
block is laid out again. The ECO's patch, scripts and sign-off
configuration stay in `eco/`, outside the build and CI, and run at commit
a99eef0.

What is open:

* Setup at SS (+5.6 ps) and hold at FF (+2.5 ps) are met with little
  margin. Routing takes about 64 ps of setup off the seam unit's worst paths
  against the global-route estimate (r44: +20.3 ps there, -43.8 ps on the
  routed block); the ECO stage's threshold-voltage swaps win it back.
* The ECO stage's hold session fell short of its own aim in r44: with the
  flow's 25 ps of extra hold margin on the input ports' paths, it left
  -17.3 ps (the margin less 17.3 ps) on the path from a scan input port to
  `u_input.pd_cell_port[48]`, where its last round found no cell that its
  rules let it swap. Sign-off, which times the ports without that margin,
  passes hold at every corner.
* The AF latency at 12 slots: 398 cycles in the slowest frame against 400,
  so a slot count of 12 leaves 2 cycles (doc/plan.rst, section Throughput
  and latency).
* The clock tree's register skew is 70.4 ps at SS against the plan's 50 ps
  (r44, `make clockreport`; 78.2 ps in release 1.1). It is a row of
  `signoff/pending`, with its figure and cause; it is a target of the plan,
  and sign-off's own port-register skew check passes (34.3 ps at SS against
  55.6 ps). Three attempts are recorded: r17 (89.0 ps), r19 (77.3 ps) and
  r23 ([runs/r23](runs/r23-eco-skew-slew.rst)).
* The ID register is unchanged, so firmware cannot tell release 1.2 from
  1.1 by it.
* The bench's case lines of commit f915a95 have run on the RTL only (r46).
  The bench on the synthesized and final netlists (gate-level simulation,
  24 of 24 in r44) ran with the cases before them; the block was not built
  again for it.
* The twelve bench runs take 70.8 s of processor time together (r46), above
  the 40 s that sign-off advises for them; its bench check notes this and
  passes.

Every row of the table below comes from run r44 (`make final` from the tree
stage on in a fresh clone, its sign-off run and our own checks; the final
database is built by commit 4f5e784), unless it names another run or
commit. The commits after 4f5e784 change documents, records, the runs
tables and, in f915a95, the bench's case files; no RTL or flow input.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass | r46, f915a95 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass, with the cases before f915a95 | r44 |
| frame cycles, full map | at most 590,000 | 587,456 (`test=workload`) | r44 |
| AF latency after the last beat | at most 400 cycles, 6 to 12 slots | 380 in the slowest frame (`test=latency`, the joined comb of doc/plan.rst, section Throughput and latency), 398 with 12 slots (by hand), 68 on the workload; 569 on the seam unit before cf7dbb7 | r42; 318d618 by hand |
| row blanking | 32 + 2 L + C + 6 F cycles after a row's last beat | every judged row of the twelve runs (3,579), least margin 7 cycles (workload row 420) | 5c20b09 |
| coverage | 90% of lines and branches | 99.84% and 98.48% | r46, f915a95 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 16 of 20; two faults made by hand in `afs_sensor_sync` and `afs_slot` caught (doc/verification.rst, section Mutants) | r46, f915a95 |
| proofs | proved | 5 of 5 (`make proofs`) | 318d618 |
| final netlist against the synthesized one and the RTL | proved | equiv 6 of 6 and rtl 6 of 6, both only with scan_en = 0 | r44 |
| crossings | every crossing listed and of its scheme | 6 of 6, the droop synchronizer among them | r44 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 114,039 cells with buffers and ties | r43's synthesis, which r44 reused |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | r44 |
| utilization | 52% at RTL freeze (doc/plan.rst, section RTL freeze) | 51.3% in the final database, every placed cell, tap and macro but fillers (`make targets`) | r44 |
| setup, all corners with OCV | not negative | +5.6 ps at SS, +127.6 ps at TT, +132.7 ps at FF (worst of both modes) | r44 |
| hold, all corners | not negative | +22.8 ps at SS, +12.6 ps at TT, +2.5 ps at FF (worst of both modes) | r44 |
| slew, capacitance | within Liberty's and the SDC's limits | electrical 13 of 13 | r44 |
| clock slew | 60 ps | 20.9 ps at TT at most, 0 of 17,603 clock pins over, in both modes | r44 |
| global route | no overflow | 0 overflow with M2 and M4 at 0.45 and 0.20 | r44 |
| routing, DRC, LVS | clean | routing 6 of 6 (0 violations after detailed route); DRC 3 of 3 on the windows that sign-off's deck drew (114 of 570); LVS 7 of 7 | r44 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT; VDDS 0.45% | r44 |
| power | (reported) | 151.7 mW on the workload at TT | r44 |
| SLVT share | at most 28% of cells | 11.9% (14,375 of 120,366) | r44, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.5 ps with the synchronizer's input, final SPEF | r44, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.04 um from the sensor | r44, `make targets` |
| M7 reservation | every third M7 track free | 0 of 839 signal nets and no supply shape on a reserved track | r44, `make targets` |
| VDDS | its own net, LVS-clean | own net, pin and 16 shapes, none touched by VDD; LVS clean | r44 |
| floorplan and scan targets | every check passes | 34 passed, 0 failed (`make check`), no chain ends on a synchronizer's first stage | r44 |
| scan chains | eight balanced chains shift through | 8 chains of 2,200 to 2,201 flops shift through the final netlist (4,466 shift cycles) | r44, `make scanshift` |
| control outputs after reset | none unknown | none unknown (`make fourstate`) | r44 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **70.4 ps** register skew at SS, mean insertion 336.6 ps (`make clockreport`; 78.2 ps in release 1.1, r25) | r44 |

The runs of release 1.2's layout are [runs/r38](runs/r38-layout-union-ports.rst)
to [runs/r44](runs/r44-signoff-own-leaf.rst). r44's sign-off run was given
`--record`, and `runs/signoff.csv` holds its figures. Release 1.1's figures are in
[runs/r28](runs/r28-clean-signoff.rst). The worst setup and hold paths
(`runs/worst_paths.txt`, `make worstpaths`) are r44's; the congestion map
(`runs/congestion.png`) is release 1.1's. The kit has no metal-fill rules,
so the block holds filler cells only. What the bench and our own checks
cover, and what they leave out, is in [doc/verification.rst](doc/verification.rst);
the runs are in [runs/runs.csv](runs/runs.csv) with a record of each. The
hand-off views are built by `make views` from the final database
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
```

`make proofs` runs the SymbiYosys proofs of what no bench run shows
(doc/verification.rst, section Mutants). The flow's own checks stop `make
place` on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
`make earlyview` checks the method of the hand-off's early timing views on a
small block (doc/verification.rst, section Checks of our own). The last line
holds the placed design and the flow settings to the floorplan and scan
targets. `.ci/run` prints `N passed, N failed` and fails on any step.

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
| `eco/` | the ECO droop_seen, which release 1.2 no longer needs: its patch, design file, sign-off configuration and the scripts of its stage on release 1.1's final database, outside the build and CI; they run at commit a99eef0 |
| `signoff/` | sign-off configuration (`afs.toml`), the feed points that it includes, locked limits and the pending list |
| `runs/` | runs table and records |
| `doc/` | specification, interface and review |
