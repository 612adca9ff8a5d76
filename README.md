# FUXIAN-AFS

FUXIAN-AFS is the subject-tracking autofocus area selector of the camera
processor. It labels each frame's defocus map (up to 1920 x 1080 cells, four
480-column stripes in parallel) into regions of like depth, tracks up to six
subjects from frame to frame and hands the lens-drive controller one AF area
per frame. It is one flat ASAP7 block, `afs_top`, at 900 MHz (1111 ps at SS),
with twenty SRAM macros and the temperature and droop sensor `td_sensor` as a
black box.

![Final layout of the first pass (run r13)](runs/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL is frozen at commit bc84cd4. The
first pass has gone through every stage to GDS (run r13, commits b46058a and
f858b3a) and the whole sign-off run has been made on it (`signoff run
signoff/afs.toml --record`, commit 8ec5291): **SIGNOFF OPEN**, 21 checks
passed and slack, electrical, clocks, routing, DRC, LVS and IR failed, each of
them a row in `signoff/pending` with its figure. The first whole run, on
f858b3a, also failed structure on two reserved port bits, which are now listed
with their reasons.

This pass skips timing repair after global routing and stops the detailed
router after three passes, so that it reaches GDS; it is not a candidate for
sign-off. Its misses have one main cause, found at global route (run r12):
wires between the two lane channels go round the south ends of the
register-file columns, which the macros' M1 to M4 blockage leaves only M6 to
cross. The router's remaining violations crowd the same place
([runs/congestion.png](runs/congestion.png)). The next floorplan is to open the
columns for those wires (a first trial, run r14, was stopped before it could be
judged).

| target | limit | measured | run, commit |
|---|---|---|---|
| bench on the RTL | every run passes | 11 of 11 pass | whole sign-off run, 8ec5291 |
| bench on the synthesized and final netlists | every run passes from four starts | 22 of 22 pass | whole sign-off run, 8ec5291 |
| frame cycles, full map | at most 590,000 | 587,456 | `test=workload`, whole sign-off run, 8ec5291 |
| AF latency after the last cell | at most 400 cycles | 312 worst, 69 on the workload | sign-off goals, 8ec5291 |
| coverage | 90% of lines and branches | 99.8% and 99.0% | sign-off coverage, b06d94b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | whole sign-off run, 8ec5291 |
| final netlist against the synthesized one and the RTL | proved (`equiv`); proof or random cycles (`rtl`) | both pass, only with scan_en = 0 | whole sign-off run, 8ec5291 |
| crossings | every crossing listed and of its scheme | 5 of 5 on the final netlist | whole sign-off run, 8ec5291 |
| size | about 100,000 synthesized logic cells (the requirements' 50,000 was an estimate; doc/plan.rst, section Sizes) | 109,476 cells; sign-off's size check passes | whole sign-off run, 8ec5291 |
| utilization at RTL freeze | 52% | core sized for 51.8%; 50.1% of the core in the final database | r13, `make targets` |
| setup at SS, TT, FF with OCV | not negative | **-1,433.5, -804.8, -491.8 ps** | whole sign-off run, 8ec5291 |
| hold at SS, TT, FF | not negative | **-148.1, -148.4, -153.1 ps** | whole sign-off run, 8ec5291 |
| slew, capacitance | within Liberty's and the SDC's limits | **3,893 slew and 44 capacitance misses at SS**; 5 scan outputs without a port buffer | whole sign-off run, 8ec5291 |
| clock slew, port skew | 60 ps; 55.6 ps | **214.4 ps on 5 pins; 70.8 ps on 1 port register** | whole sign-off run, 8ec5291 |
| SLVT share | at most 28% of cells | 9.6% | r13, `make targets` |
| alarm path, sensor pin to port | at most 150 ps at SS | 41.3 ps, final SPEF | r13, `make targets` |
| sensor keep-out | no cell, no M1 to M4 signal wire | 0 cells, 0 wires; nearest wire 5.08 um from the sensor | r13, `make targets` |
| M7 reservation | every third M7 track free | 0 of 1,140 signal nets and no supply shape on a reserved track | r13, `make targets` |
| VDDS | its own net, LVS-clean, drop within 2% | own net, pin and shapes; 0.46% drop; LVS has 486 shorts elsewhere | whole sign-off run and `make targets`, 8ec5291 |
| static IR drop, VDD and VSS | within 2% | **279.6% and 239.2%** at one register file, not yet traced | whole sign-off run, 8ec5291 |
| routing, DRC, LVS | clean | **9,248 router violations; 239 DRC markers in 8 rule classes; 486 shorts** | r13, whole sign-off run, 8ec5291 |
| scan chains | eight balanced chains shift through | 8 chains of 2,083 and 2,084 flops shift through the final netlist | r13, `make scanshift` |
| control outputs after reset | none unknown | none unknown | r13, `make fourstate` |

Still open, besides the misses above: timing repair and a clean detailed
route on a floorplan that opens the register-file columns; the cause of the
IR drop at `u_lane0.u_stats.u_ram_b`; port buffers on the scan outputs; the
hand-off views (LEF abstract, Liberty for each corner, netlist, SPEF, SDC),
which the Makefile does not build yet; and metal fill, for which the kit has
no rules (filler cells are placed). `make signoff` rebuilds the design from a
clean checkout to GDS and runs the command and our own checks (`make check`,
`make targets`, `make scanshift`, `make fourstate`).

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
