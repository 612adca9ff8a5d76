# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of run r19](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan and of the
floorplan is [doc/design_review.rst](doc/design_review.rst), and what the top
needs to place the block is [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Run r19 took the RTL of commit ace7be3
through the outline held at the goal (292.464 x 185.760 um, commit 1884981),
timing repair after global routing with slew repaired to 80% of the limit and
the clock trunks on M5 to M7 (commit 2596a35), a detailed route without an
iteration cap (0 violations) and the ECO stage of commit 142ba40, which mends
setup and hold by threshold-voltage swaps, to GDS. The whole sign-off run on it
(`signoff run signoff/afs.toml --record -j 8`, with the feed points of this
floorplan) gave **SIGNOFF OPEN: 27 passed; open: electrical**. Our own
checks pass on the same database: `make check`, `make targets`, `make
scanshift` and `make fourstate`. What is open:

* **electrical**: 34 pins over the 320 ps slew limit at SS (worst 354.6 ps),
  34 at TT, 40 at FF, all loads of one net of 99 loads routed on M2 and M3 at
  3.5 times its half perimeter. Only a buffer mends it, and the detailed
  router on this block takes 44 GB and rerouted the whole block in an ECO
  ([runs/r17](runs/r17-closure-route.rst)). Splitting every net of more than
  64 loads after global routing, tried in the run from a clean checkout
  ([runs/r20](runs/r20-clean-checkout-fanout.rst)), made 1,007 misses behind
  small buffers and was taken back. The net was already over the limit in
  r19's global-route database, because the flow routes the nets that its
  repairs change only after its timing repair. Commit 03271fa repairs slew
  once more after that; at global route on r19's tree it left no pin over
  256 ps on the estimate (r19: 101), but it has not yet been routed in
  detail or signed off ([runs/r21](runs/r21-groute-second-slew-repair.rst)).
* The clock tree's register skew is 77.3 ps against the plan's 50 ps
  (r17: 89.0 ps). Two attempts aimed at it are recorded (r17, r19); the rest
  comes from routing ([runs/r19](runs/r19-fixed-outline-route.rst)).
* Release 1.0 is not made, since it needs SIGNOFF PASS.

The first two are rows of `signoff/pending` with their figures and causes.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass | whole sign-off run, r19 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | whole sign-off run, r19 |
| frame cycles, full map | at most 590,000 | 587,456 | `test=workload`, whole sign-off run, r19 |
| AF latency after the last cell | at most 400 cycles | 322 in the worst case (`test=latency`, doc/plan.rst, section Throughput and latency), 71 on the workload | sign-off goals, r19 |
| coverage | 90% of lines and branches | 99.8% and 98.3% | whole sign-off run, r19 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; the four survivors are answered by `make proofs` | whole sign-off run, r19 |
| final netlist against the synthesized one and the RTL | proved | both proved, only with scan_en = 0 | whole sign-off run, r19 |
| crossings | every crossing listed and of its scheme | 5 of 5 | whole sign-off run, r19 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 104,650 cells, buffers and ties aside (113,391 with them) | whole sign-off run, r19 |
| outline | die at most 54,330 um2 | 54,328 um2 (292.464 x 185.760 um) | whole sign-off run, r19 |
| utilization at RTL freeze | 52% | 50.7% of the core in the final database | r19, `make targets` |
| setup at SS, TT, FF with OCV | not negative | +1.1, +197.5, +259.3 ps | whole sign-off run, r19 |
| hold at SS, TT, FF | not negative | +25.4, +11.1, +0.7 ps | whole sign-off run, r19 |
| slew, capacitance | within Liberty's and the SDC's limits | **34 slew misses at SS, 34 at TT, 40 at FF**, one net; no capacitance miss | whole sign-off run, r19 |
| clock slew, port skew | 60 ps; 55.6 ps | 45.6 ps at TT; 32.7 ps at SS | whole sign-off run, r19 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **77.3 ps** register skew, 324.3 ps mean insertion at SS; 1,208 hold buffers | r19, `make clockreport` |
| SLVT share | at most 28% of cells | 11.0% | r19, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.3 ps, final SPEF | r19, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest cell 5.00 um and nearest wire 5.08 um from the sensor | r19, `make targets` |
| M7 reservation | every third M7 track free | 0 of 870 signal nets and no supply shape on a reserved track | r19, `make targets` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; LVS clean; 0.46% drop | whole sign-off run and `make targets`, r19 |
| static IR drop, VDD and VSS | within 2% | 1.01% and 1.03% at TT, which leaves the top about 1% | whole sign-off run, r19 |
| routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC clean in 114 of 570 windows; LVS clean | whole sign-off run, r19 |
| scan chains | eight balanced chains shift through | 8 chains of 2,199 and 2,200 flops shift through the final netlist (4,464 shift cycles) | r19, `make scanshift` |
| control outputs after reset | none unknown | none unknown in 6,039 cycles of three resets | `make fourstate`, r19 |

All r19 figures come from one database: the flow files of commit 2596a35
up to the detailed route and the ECO stage of commit 142ba40 (r20 reproduced
r19's figures up to global route before repair from a clean checkout). The
flow at the head of main differs from it only by the second slew repair at
global route of commit 03271fa. The run's record is
[runs/r19-fixed-outline-route.rst](runs/r19-fixed-outline-route.rst), the
sign-off run's recorded figures are in `runs/signoff.csv`, the worst paths in
`runs/worst_paths.txt` and the congestion map in `runs/congestion.png`. The
kit has no metal-fill rules, so the block holds filler cells only. `make
signoff` rebuilds the design from a clean checkout to GDS and runs the command
and our own checks (`make check`, `make targets`, `make scanshift`, `make
fourstate`); on r19 the command and the checks were run one by one on the
final database. What the bench and our own checks cover,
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
