# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of release 1.2 (run r43)](runs/layout.png)

The picture is the final database of run r43 (`make picture`), which is not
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
| 1.2 | not released; r43 ran commit 4015a0a | 1.1 with the droop records STATUS[3] DROOP_SEEN and LIST_INFO[17] FRAME_DROOP, and the seam unit's second map read port, which keeps the AF result within 400 cycles of the last beat (doc/plan.rst, sections After release and Throughput and latency); synthesized and laid out again | r38 to r41 (global-route trials), r42 (`make signoff` in a fresh clone of 318d618), r43 (`make final` in a fresh clone, 78ff5fe to 4015a0a, and its sign-off run) |

**Release 1.1 is signed off.** Run r28 rebuilt it from a clean checkout and
read **SIGNOFF PASS afs: 29 passed**, with `make check`, `make targets`, `make
scanshift` and `make fourstate` passing ([runs/r28](runs/r28-clean-signoff.rst));
its release run is r29 ([runs/r29](runs/r29-release-1.1.rst)). Its database is
built by commit 45f156e, not by this tree.

**Release 1.2 is not signed off.** Its RTL, bench and documents have
landed: the droop records, the seam unit's second map read port (one union or
seam join a cycle), the latency run's slowest frames and the bench's check of
the row-blanking bound on `pd_ready_o` itself. Run r43, `make final` in a
fresh clone with an empty build folder on a new machine, with the flow
changes that r42's misses called for (a flop far from its clock leaf gets a
nearer leaf, the input ports' hold repaired with 25 ps of margin, the repair
after global route aimed at 20 ps and run again on the rerouted estimate, the
ECO stage's hold swaps at the fast corner alone), and then its sign-off run
and our own checks side by side ([runs/r43](runs/r43-layout-repair-passes.rst)),
routed the block with 0 violations and read **SIGNOFF FAIL afs (not signed
off): 26 passed; failed: clocks**.
The slack check passes at every corner in both modes: setup +5.0 ps
at SS, hold +2.1 ps at FF. The clock check fails on one pin: the port register
`u_tracker.af_valid_o`, which the tree builder hung on a net above the
leaves 114 um from its driver, sees 74.6 ps of slew at TT against 60 ps. It
is a row of `signoff/pending`. Commit f5998e0 gives such a flop a leaf
buffer of its own at the tree stage; it ran on r43's placement in a scratch
build, and has not been routed or signed off.
`make check`, `make targets`, `make scanshift` and `make fourstate` pass on
r43's database.

Release 1.2 was first built as the ECO droop_seen on release 1.1's final
database (runs r30 to r37), which never met its goal of at most 35 rerouted
nets. Release 1.2 no longer needs it: the records are in the RTL and the
block is laid out again. The ECO's patch, scripts and sign-off
configuration stay in `eco/`, outside the build and CI, and run at commit
a99eef0.

What is open:

* Release 1.2's clock slew in r43: 74.6 ps at TT on the clock pin of
  `u_tracker.af_valid_o`, against 60 ps (see above). The mend of commit
  f5998e0 needs a new layout from the tree stage on.
* Routing takes about 70 ps of setup off the seam unit's worst paths
  against the global-route estimate (r43: +20.8 ps there, -52.4 ps on the
  routed block); the ECO stage's threshold-voltage swaps win it back with
  5 ps to spare.
* The AF latency at 12 slots: 398 cycles in the slowest frame against 400,
  so a slot count of 12 leaves 2 cycles (doc/plan.rst, section Throughput
  and latency).
* The integration note's tables come from r34's views, release 1.2 as an ECO
  on release 1.1's layout, and not from r43's database.
* The clock tree's register skew is 78.2 ps against the plan's 50 ps in
  release 1.1 (r25, as r22 and r23). It is a row of `signoff/pending`, with
  its figure and cause; it is a target of the plan, and sign-off's own
  port-register skew check passes. Three attempts are
  recorded: r17 (89.0 ps), r19 (77.3 ps) and r23 ([runs/r23](runs/r23-eco-skew-slew.rst)).
* The ID register is unchanged, so firmware cannot tell release 1.2 from
  1.1 by it.

Every row of the table below comes from run r43 (`make final` in a fresh
clone, its sign-off run and our own checks; the final database is built by
commit 4015a0a), unless it names another run or commit. The commits after
4015a0a change the tree stage (f5998e0, not yet laid out), fold repeated
code of the tree stage and the ECO hold session into procs (2391840; the
tree stage's database on r43's placement and the hold session's swaps on
r43's routed block came out the same), documents, records and the runs
tables.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass | r43 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | r43 |
| frame cycles, full map | at most 590,000 | 587,456 (`test=workload`) | r43 |
| AF latency after the last beat | at most 400 cycles, 6 to 12 slots | 380 in the slowest frame (`test=latency`, the joined comb of doc/plan.rst, section Throughput and latency), 398 with 12 slots (by hand), 68 on the workload; 569 on the seam unit before cf7dbb7 | r42; 318d618 by hand |
| row blanking | 32 + 2 L + C + 6 F cycles after a row's last beat | every judged row of the twelve runs (3,579), least margin 7 cycles (workload row 420) | 5c20b09 |
| coverage | 90% of lines and branches | 99.84% and 98.48% | r42 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 16 of 20 | r43 |
| proofs | proved | 5 of 5 (`make proofs`) | 318d618 |
| final netlist against the synthesized one and the RTL | proved | equiv 6 of 6 and rtl 6 of 6, both only with scan_en = 0 | r43 |
| crossings | every crossing listed and of its scheme | 6 of 6, the droop synchronizer among them | r43 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 114,039 cells with buffers and ties | r43 |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | r43 |
| utilization | 52% at RTL freeze (doc/plan.rst, section RTL freeze) | 51.4% in the final database, every placed cell, tap and macro but fillers (`make targets`) | r43 |
| setup, all corners with OCV | not negative | +5.0 ps at SS, +127.5 ps at TT, +132.7 ps at FF (worst of both modes) | r43 |
| hold, all corners | not negative | +22.3 ps at SS, +12.5 ps at TT, +2.1 ps at FF (worst of both modes) | r43 |
| slew, capacitance | within Liberty's and the SDC's limits | electrical 13 of 13 | r43 |
| clock slew | 60 ps | **74.6 ps at TT** on 1 of 17,603 clock pins (`u_tracker.af_valid_o`), in both modes | r43 |
| global route | no overflow | 0 overflow with M2 and M4 at 0.45 and 0.20 | r43 |
| routing, DRC, LVS | clean | routing 6 of 6 (0 violations after detailed route); DRC 3 of 3 on the windows that sign-off's deck drew (114 of 570); LVS 7 of 7 | r43 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT; VDDS 0.45% | r43 |
| power | (reported) | 151.6 mW on the workload at TT | r43 |
| SLVT share | at most 28% of cells | 11.9% (14,311 of 120,375) | r43, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.5 ps with the synchronizer's input, final SPEF | r43, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.04 um from the sensor | r43, `make targets` |
| M7 reservation | every third M7 track free | 0 of 931 signal nets and no supply shape on a reserved track | r43, `make targets` |
| VDDS | its own net, LVS-clean | own net, pin and 16 shapes, none touched by VDD; LVS clean | r43 |
| floorplan and scan targets | every check passes | 34 passed, 0 failed (`make check`), no chain ends on a synchronizer's first stage | r43 |
| scan chains | eight balanced chains shift through | 8 chains of 2,200 to 2,201 flops shift through the final netlist (4,466 shift cycles) | r43, `make scanshift` |
| control outputs after reset | none unknown | none unknown (`make fourstate`) | r43 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **78.2 ps** register skew in release 1.1 (r25, `make clockreport`); not measured on r42 or r43 | r25, 3987873 |

The runs of release 1.2's layout are [runs/r38](runs/r38-layout-union-ports.rst)
to [runs/r42](runs/r42-clean-signoff.rst). r42's sign-off run was given
`--record`, and `runs/signoff.csv` holds its figures. Release 1.1's figures are in
[runs/r28](runs/r28-clean-signoff.rst); the worst setup and hold paths
(`runs/worst_paths.txt`, `make worstpaths`) and the congestion map
(`runs/congestion.png`) are release 1.1's. The kit has no metal-fill rules,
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
