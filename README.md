# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of run r19](runs/layout.png)

The picture is of r19; r22 and r25 were not drawn.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan and of the
floorplan is [doc/design_review.rst](doc/design_review.rst), and what the top
needs to place the block is [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Run r25 (`make signoff` in a clone of
commit 3987873 with an empty build folder) splits every net of 64 loads or
more at global route; its sign-off read **SIGNOFF FAIL: 27 passed; failed:
electrical**, where the one failed item is the slew row of `signoff/pending`
under which nothing fails any more: no pin over a slew or capacitance limit
at any corner, setup +2.1 ps and hold +1.8 ps ([runs/r25](runs/r25-groute-split.rst)).
Commit 3934058 removes that row; a whole sign-off run without it has not
run yet. What is open:

* A whole sign-off run after 3934058, then release 1.0 (release run, tag,
  views, pictures), which needs SIGNOFF PASS.
* The clock tree's register skew is 78.2 ps against the plan's 50 ps (r25
  as r22 and r23). Three attempts are recorded: r17 (89.0 ps), r19 (77.3 ps)
  and r23 ([runs/r23](runs/r23-eco-skew-slew.rst)).

The skew is the one row of `signoff/pending`, with its figure and cause.
`make check`, `make targets`, `make scanshift` and `make fourstate` passed
in r25's run. Rows of the table below that name r25 come from it; the
others are still r22's. Earlier runs:

Run r23 is `make final` from a clean checkout of 1e65bce on another machine,
with the ECO stage of 13ae96d. The figures that both runs read with the
same script are equal: the global-route repairs, the ECO stage's timing
before and after its swaps, the eight slew pins and the register skew. It
tried the third skew attempt and a wider slew repair in the ECO stage;
neither changed a figure, and both were taken back. `make signoff` did not
run on it, since it would not have finished in the session.

Run r24 tried the net split on r23's routed database three times, twice
in the ECO stage and once by hand with route guides for the two changed
nets only, and stopped each in the detailed route, which went over the
whole block and met 34 to 42 spacing violations by 30% of its first pass;
no final database and no sign-off run came of it. `make final` at this
commit runs the ECO stage of r22 and r23, and the split is `make split`,
outside the flow.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass | r22 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | r22 |
| frame cycles, full map | at most 590,000 | 587,456 | `test=workload`, whole sign-off run, r22 |
| AF latency after the last cell | at most 400 cycles | 322 in the worst case (`test=latency`, doc/plan.rst, section Throughput and latency), 71 on the workload | sign-off goals, r22 |
| coverage | 90% of lines and branches | 99.8% and 98.3% | r22 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; the four survivors are answered by `make proofs` | r22 |
| final netlist against the synthesized one and the RTL | proved | both proved, only with scan_en = 0 | r22 |
| crossings | every crossing listed and of its scheme | 5 of 5 | r22 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 104,648 cells, buffers and ties aside (113,391 with them) | r22 |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | r22 |
| utilization at RTL freeze | 52% | 50.7% of the core in the final database | r22, `make targets` |
| setup, worst of all corners with OCV | not negative | +2.1 ps (r22: +2.2, +127.9, +133.0 ps at SS, TT, FF) | r25, 3987873 |
| hold, worst of all corners | not negative | +1.8 ps (r22: +24.2, +11.9, +1.9 ps at SS, TT, FF) | r25, 3987873 |
| slew, capacitance | within Liberty's and the SDC's limits | no pin over a limit at any corner (sign-off's electrical check: 13 of 14 items, the fourteenth the stale pending row, since removed) | r25, 3987873 |
| clock slew, port skew | 60 ps; 55.6 ps | 42.3 ps; 32.7 ps at SS | r22 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **78.2 ps** register skew, 324.3 ps mean insertion at SS; 1,207 hold buffers | r25, 3987873, `make clockreport` |
| SLVT share | at most 28% of cells | 10.9% | r22, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.3 ps, final SPEF | r22, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.08 um from the sensor | r22, `make targets` |
| M7 reservation | every third M7 track free | 0 of 864 signal nets and no supply shape on a reserved track | r22, `make targets` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; LVS clean; 0.46% drop | r22 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT, which leaves the top about 1% | r22 |
| routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC clean in 114 of 570 windows; LVS clean | r22 |
| scan chains | eight balanced chains shift through | 8 chains of 2,199 and 2,200 flops shift through the final netlist (4,464 shift cycles) | r22, `make scanshift` |
| control outputs after reset | none unknown | none unknown in 6,039 cycles of three resets | `make fourstate`, r22 |

All r22 figures come from one run of `make signoff` on a clean checkout of
commit 3fad21f; its record is
[runs/r22-clean-checkout-signoff.rst](runs/r22-clean-checkout-signoff.rst) and
the sign-off run's recorded figures are in `runs/signoff.csv`. The
congestion map (`runs/congestion.png`) is r25's final report. The layout
picture, the worst paths (`runs/worst_paths.txt`) and the hand-off views in
doc/integration.rst are still those of r19 ([runs/r19-fixed-outline-route.rst](runs/r19-fixed-outline-route.rst)),
whose flow differs only by the second slew repair. The kit has no metal-fill
rules, so the block holds filler cells only. What the bench and our own checks cover,
and what they leave out, is in [doc/verification.rst](doc/verification.rst);
the runs are in [runs/runs.csv](runs/runs.csv) with a record of each. The
hand-off views are built by `make views` (doc/integration.rst, section
Hand-off views).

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
openroad -no_init -exit -python flow/check_floorplan.py build/afs/results/3_place.odb flow/config.mk
```

`make proofs` runs the SymbiYosys proofs of what no bench run shows
(doc/verification.rst, section Mutants). The flow's own checks stop `make
place` on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
The last line holds the placed design and the flow settings to the floorplan
and scan targets. `.ci/run` prints `N passed, N failed` and fails on any step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level bench, its package and the models of the memories and the sensor |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated bench scripts, expected results and bad inputs of our own checks |
| `tests/proofs/`, `tests/scanshift/`, `tests/fourstate/`, `tests/unit/` | proofs of `make proofs`, the scan-shift and four-state benches, the labeler's unit bench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings, floorplan generator, the Tcl hooks of each stage, the ECO stage and `flow/views/` (hand-off views) |
| `views/` | LEF, Liberty and model of `td_sensor` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table and records |
| `doc/` | specification, interface and review |
