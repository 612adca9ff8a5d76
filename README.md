# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of run r25](runs/layout.png)

The picture is r25's final database (`make picture`).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan and of the
floorplan is [doc/design_review.rst](doc/design_review.rst), and what the top
needs to place the block is [doc/integration.rst](doc/integration.rst).

## Status

The block is **signed off**. Run r25 built it with `make final` from an
empty build folder at commit 3987873, and run r26, `make signoff` on that
build at commit a922304 (which changes no input of the flow), read
**SIGNOFF PASS afs: 28 passed**; `make check` (34 passed, 0 failed), `make
targets`, `make scanshift` and `make fourstate` passed in the same run
([runs/r26](runs/r26-signoff-pass.rst)).

Run r28 did it all in one command: `make signoff NUM_CORES=8` in a fresh
clone of commit a892f3b (the same flow inputs) with an empty build folder
rebuilt the block from the RTL and read **SIGNOFF PASS afs: 29 passed**,
with every recorded figure equal to r26's; `make check`, `make targets`,
`make scanshift` and `make fourstate` passed in it, in 2 h 30 min
([runs/r28](runs/r28-clean-signoff.rst)). `make views` built every hand-off
view from r28's database, now with shift models and early views, and its
checks passed (doc/integration.rst).

**Release 1.1 is commit 45f156e, tagged `v1.1`.** It is the design of
release 1.0 with the hand-off's shift timing models and early views added.
Its release run r29 (`signoff run signoff/afs.toml --release` on r28's
database) read **SIGNOFF PASS afs: 29 passed**, with every figure equal to
r26's and r28's, and `make views`, `make check`, `make targets`, `make
scanshift` and `make fourstate` passed at that commit
([runs/r29](runs/r29-release-1.1.rst)). Release 1.0 is commit 81839a3,
tagged `v1.0` ([runs/r27](runs/r27-release.rst)).

What is open:

* The clock tree's register skew is 78.2 ps against the plan's 50 ps (r25,
  as r22 and r23). It is the one row of `signoff/pending`, with its figure
  and cause; it is a target of the plan, and sign-off's own clock checks
  (clock pin slew, port-register skew) pass. Three attempts are recorded:
  r17 (89.0 ps), r19 (77.3 ps) and r23 ([runs/r23](runs/r23-eco-skew-slew.rst)).
* Hold at FF is +1.8 ps and setup at SS +2.1 ps: met, with little margin.
* The timing models read 5.6 to 6.2 ps less clock to output than the block,
  for a cause not traced; the integration note asks the top to add 10 ps for
  setup. The shift models were not compared with the block.

Every row of the table below comes from r25's database and its sign-off
run r26 unless it names another run; r28, from a clean checkout, gave the
same figure in every row that sign-off and our own checks measure.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass | r26, a922304 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | r26, a922304 |
| frame cycles, full map | at most 590,000 | 587,456 (`test=workload`) | r26, a922304 |
| AF latency after the last cell | at most 400 cycles | 322 in the worst case (`test=latency`, the slowest frame of doc/plan.rst, section Throughput and latency), 71 on the workload | r26, a922304 (sign-off goals) |
| coverage | 90% of lines and branches | 99.8% and 98.3% | r26, a922304 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; the four survivors are answered by `make proofs` | r26, a922304 |
| final netlist against the synthesized one and the RTL | proved | both proved, only with scan_en = 0 | r26, a922304 |
| crossings | every crossing listed and of its scheme | 5 of 5 | r26, a922304 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 104,650 cells (sign-off's rounded figure), buffers and ties aside; 113,391 with them | r26, a922304 |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | r26, a922304 |
| utilization at RTL freeze | 52% | 50.7% of the core in the final database | r26, `make targets` |
| setup, all corners with OCV | not negative | +2.1, +196.8, +259.5 ps at SS, TT, FF | r26, a922304 |
| hold, all corners | not negative | +24.3, +11.7, +1.8 ps at SS, TT, FF | r26, a922304 |
| slew, capacitance | within Liberty's and the SDC's limits | no pin over a limit at any corner (worst slew 306 ps at SS against 320) | r26, a922304 |
| clock slew, port skew | 60 ps; 55.6 ps | 46.0 ps at TT; 32.9 ps at SS | r26, a922304 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **78.2 ps** register skew, 324.3 ps mean insertion at SS; 1,207 hold buffers | r25, 3987873, `make clockreport` |
| SLVT share | at most 28% of cells | 10.9% | r26, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.3 ps, final SPEF | r26, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.08 um from the sensor | r26, `make targets` |
| M7 reservation | every third M7 track free | 0 of 879 signal nets and no supply shape on a reserved track; the abstract keeps all 1,524 reserved tracks open | r26, `make targets`; `make views` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; LVS clean; 0.46% drop | r26, a922304 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT, which leaves the top about 1% | r26, a922304 |
| power | (reported) | 152.1 mW on the workload at TT | r26, a922304 |
| routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC clean in 114 of 570 windows; LVS clean | r26, a922304 |
| scan chains | eight balanced chains shift through | 8 chains of 2,199 and 2,200 flops shift through the final netlist (4,464 shift cycles) | r26, `make scanshift` |
| control outputs after reset | none unknown | none unknown in 6,039 cycles of three resets | r26, `make fourstate` |

Run r26's record is [runs/r26-signoff-pass.rst](runs/r26-signoff-pass.rst),
and its recorded figures are in `runs/signoff.csv`. The worst setup and hold
paths (`runs/worst_paths.txt`, `make worstpaths`) come from r26's timing
reports and again from r28's; the congestion map (`runs/congestion.png`) is r25's final report.
The kit has no metal-fill rules, so the block holds filler cells only. What
the bench and our own checks cover, and what they leave out, is in
[doc/verification.rst](doc/verification.rst); the runs are in
[runs/runs.csv](runs/runs.csv) with a record of each. The hand-off views
are built by `make views` (doc/integration.rst, section Hand-off views).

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table and records |
| `doc/` | specification, interface and review |
