# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of run r17](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan and of the
floorplan is [doc/design_review.rst](doc/design_review.rst), and what the top
needs to place the block is [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Run r17 took the RTL of commit ace7be3
(port registers on every port, the seam unit's pipelined group search) through
the edge floorplan, the rebuilt clock tree, timing repair after global
routing, a detailed route without an iteration cap (0 violations) and the ECO
stage, to GDS, with the flow of commit 719199f. The whole sign-off run on it
(`signoff run signoff/afs.toml --record -j 8`, with the feed points of this
floorplan from commit 3e87282) gave **SIGNOFF OPEN: 26 passed; open:
electrical, goals**. Timing, clocks, routing, DRC, LVS and IR, the misses of
the first pass, pass. `make signoff` on the same database (before the feed
points were written again, so its IR check could not run) also passed our
own checks: `make check`, `make targets`, `make scanshift` and `make
fourstate`. What is open:

* **electrical**: 76 pins over the 320 ps slew limit at SS (worst 347.8 ps),
  13 at TT, 53 at FF, loads of a few long nets. Mending them needs a buffer
  and the detailed router, which on this block takes 44 GB and in an ECO
  rerouted the whole block ([runs/r17](runs/r17-closure-route.rst)).
* **goals**: the die of r17 is 296.028 x 185.760 um (54,990 um2) against the
  outline goal of 54,330 um2, because the floorplan script sized the core
  from the synthesized area, which grew with the port registers and the
  seam's pipeline. Commit 1884981 holds the outline at 292.464 x 185.760 um;
  on it r17's netlist places at 49.2% and reaches global route with no
  overflow, setup -181.8 ps before repair and -29.0 ps after it (r18,
  against -200.1 and -107.0 ps in r17). The full flow has not run on it yet.
* The clock tree's register skew is 89.0 ps against the plan's 50 ps (the
  free branch's own spread); sign-off's clock checks pass.

Each open item is a row of `signoff/pending` with its figure and cause.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 12 of 12 pass | whole sign-off run, r17 |
| bench on the synthesized and final netlists | every run passes from four starts | 24 of 24 pass | whole sign-off run, r17 |
| frame cycles, full map | at most 590,000 | 587,456 | `test=workload`, whole sign-off run, r17 |
| AF latency after the last cell | at most 400 cycles | 322 in the worst case (`test=latency`, doc/plan.rst, section Throughput and latency), 71 on the workload | sign-off goals, r17 |
| coverage | 90% of lines and branches | 99.8% and 98.3% | whole sign-off run, r17 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 16 of 20; the four survivors are answered by `make proofs` | whole sign-off run, r17 |
| final netlist against the synthesized one and the RTL | proved | both proved, only with scan_en = 0 | whole sign-off run, r17 |
| crossings | every crossing listed and of its scheme | 5 of 5 | whole sign-off run, r17 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 104,650 cells, buffers and ties aside (113,390 with them) | whole sign-off run, r17 |
| outline | die at most 54,330 um2 | **54,990 um2 (296.028 x 185.760 um)** | whole sign-off run, r17 |
| utilization at RTL freeze | 52% | 49.9% of the core in the final database | r17, `make targets` |
| setup at SS, TT, FF with OCV | not negative | +0.08, +212.4, +273.1 ps | whole sign-off run, r17 |
| hold at SS, TT, FF | not negative | +18.4, +9.3, +1.2 ps | whole sign-off run, r17 |
| slew, capacitance | within Liberty's and the SDC's limits | **76 slew misses at SS, 13 at TT, 53 at FF**; no capacitance miss | whole sign-off run, r17 |
| clock slew, port skew | 60 ps; 55.6 ps | 57.2 ps at TT; 37.0 ps at SS | whole sign-off run, r17 |
| clock tree (plan) | register skew 50 ps, insertion near 300 ps | **89.0 ps** register skew, 326.3 ps mean insertion at SS; 1,333 hold buffers | r17, `make clockreport` |
| SLVT share | at most 28% of cells | 11.0% | r17, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.4 ps, final SPEF | r17, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest wire 5.04 um from the sensor | r17, `make targets` |
| M7 reservation | every third M7 track free | 0 of 918 signal nets and no supply shape on a reserved track | r17, `make targets` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; LVS clean; 0.46% drop | whole sign-off run and `make targets`, r17 |
| static IR drop, VDD and VSS | within 2% | 1.02% and 1.00% at TT, which leaves the top about 1% | whole sign-off run, r17 |
| routing, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts; DRC clean in 114 of 570 windows; LVS clean | whole sign-off run, r17 |
| scan chains | eight balanced chains shift through | 8 chains of 2,199 and 2,200 flops shift through the final netlist (4,464 shift cycles) | r17, `make scanshift` |
| control outputs after reset | none unknown | none unknown in 6,039 cycles of three resets | `make fourstate`, in the whole sign-off run of r17 |

All r17 figures come from the flow of commit 719199f (the run's database;
its record is [runs/r17-closure-route.rst](runs/r17-closure-route.rst)), and
the sign-off run's recorded figures are in `runs/signoff.csv`. The
kit has no metal-fill rules, so the block holds filler cells only. `make
signoff` rebuilds the design from a clean checkout to GDS and runs the command
and our own checks (`make check`, `make targets`, `make scanshift`, `make
fourstate`). What the bench and our own checks cover, and what they leave out,
is in [doc/verification.rst](doc/verification.rst); the runs are in
[runs/runs.csv](runs/runs.csv) with a record of each. The hand-off views are
built by `make views` (doc/integration.rst, section Hand-off views).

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
