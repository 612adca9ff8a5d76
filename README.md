# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Layout after the clock tree (run r10)](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit bc84cd4. The
block has its clock tree (run r10), and global routing closes with no
overflow (run r11), but the repair after it has not finished. Detailed routing, the final stage and the whole sign-off run have
not been made yet, so every layout figure below comes from placement
parasitics and is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 11 of 11 pass | sign-off bench, cf6e6d4 |
| frame cycles, full map | at most 590,000 | 587,456 | `test=workload`, cf6e6d4 |
| AF latency after the last cell | at most 400 cycles | 312 worst, 69 on the workload | all bench runs, cf6e6d4 |
| coverage | 90% of lines and branches | 99.8% and 99.0% | sign-off coverage, b06d94b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants, e264540 |
| size | about 50,000 cells | 109,476 cells (**missed**) | flow synthesis, bc84cd4 (runs/r00) |
| utilization at RTL freeze | 52% | core sized for 51.8%, 47.9% placed | floorplan and r08 placement |
| setup at SS with OCV | closed | -4.0 ps after the tree, one endpoint from `af_ready_i` | r10, 05901c8 |
| hold at SS and FF | closed | +4.0 ps after the tree, 7,462 hold buffers | r10, 05901c8 |
| SLVT share | at most 28% of cells | 10.3% | r08 placement, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 43.5 ps (placement estimate) | r08 placement, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells; wires not routed yet | r08 placement, `make targets` |
| VDDS | its own net, LVS-clean | own net and block pin; LVS not run | r08 placement, `make targets` |
| static IR drop | within 2% on VDD, VSS, VDDS | not run | |
| crossings | every crossing listed and of its scheme | 5 of 5 on the placed netlist | r08 placement |
| constraints, taps | sign-off early checks | lock, placement, sdc, constrained, exceptions pass | r10 database |
| global route overflow | none | 0 on every layer, M6 at 19.5%, M7 at 5.8% | r11, 05901c8 |
| routing, DRC, LVS, timing at every corner | SIGNOFF PASS | not run | |

Open items with their figures stand in `signoff/pending`. The block is flat,
so flat timing across a hierarchy does not apply. What the bench and our own
checks cover, and what they leave out, is in
[doc/verification.rst](doc/verification.rst); the runs are in
[runs/runs.csv](runs/runs.csv) with a record of each.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. The flow uses OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator and Icarus Verilog. Python 3 runs the model and the floorplan
generator.

## Test command

CI runs `bash .ci/run`, which installs what it uses and then runs:

```
signoff run signoff/afs.toml --only lock,design,bench,coverage,mutants -j 4
make place
signoff run signoff/afs.toml --early build/afs/results/3_place.odb
openroad -no_init -exit -python flow/check_floorplan.py build/afs/results/3_place.odb flow/config.mk
```

The flow's own checks stop `make place` on an unconstrained endpoint, a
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
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings, floorplan generator and the Tcl hooks of each stage |
| `views/` | LEF, Liberty and model of `td_sensor` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | runs table and records |
| `doc/` | specification, interface and review |
