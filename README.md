# turin_mvdr

`turin_mvdr` is the spatial interference-nulling stage of a 77 GHz imaging
radar: one flat ASAP7 hard macro, closed at 850 MHz, that takes segments of 128
sample vectors from eight receive channels, accumulates their 8 x 8 complex
covariance, adds diagonal loading, Cholesky-factors it in a 72-entry
multi-port register file, solves MVDR weights for four steering vectors and
applies them to the same segment to give four nulled beams. Three complex MAC
lanes, a reciprocal and reciprocal-square-root unit and ten 128 x 64 SRAMs do
the work. The beams match the reference model in `model/` bit for bit.

![signed-off layout](doc/layout.png)

The picture is the routed layout of the release run of release 1.2 (run 25,
commit `f7a8138`): cell density in grey, the SRAMs in green, the pins in
yellow and the SRAM clock spine in blue, drawn by `make picture` from the
final DEF.

## Targets and results

Every figure comes from run 25 (`make signoff` with `--release` in a fresh
clone of `f7a8138`), recorded in
[runs/release_1_2.rst](runs/release_1_2.rst). The last column gives release
1.1's figure from its run 21.

| target | specification | measured, 1.2 | source | 1.1 |
|---|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles, exactly | `goals`, testbench `test=workload` | 3,472 |
| power, workload at TT | 52 mW at most | 46.6 mW, of which SRAMs 34.3 mW (estimate) | `power`, `goals` | 46.1 mW |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +61.7 ps | `slack` | +44.9 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +11.1 ps FF, +29.1 ps SS | `slack` | +11.1, +25.4 ps |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | timed, no exception between the clocks | `sdc`, `crossings` | same |
| scan shift at 100 MHz | 0 ps or more | +5,502 ps setup, +11.1 ps hold | `slack` | +5,549, +11.1 ps |
| port registers against the mean clock arrival | within 30 ps | 12.1 ps | `clocks`, `make clock-report` | 12.3 ps |
| SRAM clock lead over the driving flip-flops at FF, at the pin behind its clock gate | 40 ps or more | 47.8 ps | `make clock-report` (sign-off's extraction) | 44.7 ps |
| outline and pins | 5 : 1 at 48% utilization, die at most 28,300 um2; die, pins and straps of release 1.0 | 375.3 x 75.06 um (28,170 um2), 47.9%; die and 535 pins as in 1.0, abstract LEF identical | `goals`, `make check-floorplan`, `make abstract-pins` | 47.3% |
| placed cells | about 52,000, corrected to 59,338 at RTL freeze | 56,416, with 1,836 spare cells and 8 revision ties apart (64,627 in all after the tree and repairs) | `make placed-cells` | 57,163 |
| spare cells | at least 1.5% of placed cells, every kind within 30 um of every placed cell | 3.3%, within 24.5 um | `make check-spares` | none |
| SLVT share | 35% of cells at most | 3.6% | flow report | 4.5% |
| hold buffers | under 8% of cell area | 3.99% | flow report | 3.90% |
| static IR drop | 3% per rail | 1.02% (7.1 mV), fed at the SoC's M8 crossings (estimate) | `ir` | 1.01% |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | `routing`, `drc` | 0 |
| slew, capacitance | Liberty's limits | none over | `electrical` | none over |
| coverage | 90% of lines and branches | 99.6%, 99.0% | `coverage` | 99.5%, 98.9% |
| mutants | 85% of all, 70% of control | 100%, 95% | `mutants` | 100%, 95% |

The requirements estimated about 52,000 placed cells before the design
existed. The plan was corrected to the built 59,338 cells at RTL freeze, 14.1%
over that estimate, and the specification's *Units* derives the count unit by
unit; release 1.2 places 4.9% fewer, spares apart. Power and IR drop rest on
the SRAM's typical-only view and are estimates. Release 1.1's SRAM lead is
given on the same extraction as 1.2's; its release record gave 78.4 ps from
the layout tool's own extraction.

## Release 1.2

Release 1.2 is commit `f7a8138`, and its record is
[runs/release_1_2.rst](runs/release_1_2.rst). It is the base for later changes
of function in the metal layers alone. Its RTL, scripts and constraints are
frozen, and a later fix is an ECO on its layout, as the specification's
*Metal-only changes* describes. The release run (run 25, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone) ended in **SIGNOFF PASS**
with 29 checks and an empty `signoff/pending`, and every project check passed
in the same run. Builds of the layout with make's defaults gave the same final
DEF, whose SHA-256 is held in `eco/base.sha256` as the base of later ECOs. The
block is signed off at 1.2, and the views of that run are the hand-off
([doc/integration.rst](doc/integration.rst)).

Changes against release 1.1:

- A read-only register `REVISION` at 0x03C reads 0x00001200, the base release
  in bits 15:8 and the metal revision in bits 7:0. Each revision bit is read
  from a tie cell of its own with the opposite tie placed beside it, so a later
  revision is a change of wires and vias (`make revision-ties`).
- 100 clusters of spare cells (1,836 cells, 226 um2, 200 of them scan
  flip-flops) are placed over the logic, sized for a fix of 40 gates and 8
  flip-flops within one unit (*Spare cells* in the specification,
  `make check-spares`).
- The layout runs on six threads whatever make's `THREADS`, so a build with
  make's defaults gives the released database (`make eco-base`).
- The clock figures, the SRAM lead among them, come from `make clock-report`,
  whose extraction gives sign-off's SPEF
  ([runs/sram_lead_extraction.rst](runs/sram_lead_extraction.rst)).
- The testbench checks `REVISION` and the read of `COMMIT`. No other check
  changed.

Both changes of function after the freeze were reviewed before they landed
(findings E1 to E5 and V1 to V5 of
[doc/design_review.rst](doc/design_review.rst), each with its fix and the test
or run that covers it).

What is closed: everything that release 1.1 closed, now on the 1.2 RTL and
layout, the workload power goal, the outline and pins of release 1.0, the
revision register with its ties, the spare cells and the rebuildable ECO base.

What is open or weak:

- No ECO has been made on this base yet, so the procedure of *Metal-only
  changes* and the fix worked on paper in *Spare cells* are untried.
- The spare check holds the reach of the plan, not the number of clusters.
  Removing one cluster from the middle of the logic leaves every cell within
  30 um and passes, and about 8 of the 96 `core_clk` clusters fail it when
  removed. A spare flip-flop moved from `cfg_clk` to `core_clk` shows in
  the count by clock but does not fail the check.
- A fix of the planned size takes four clusters, the fourth of which stands
  within 38.5 um of 99% of the placed cells, beyond the 30 um of one spare.
- The revision check is structural. No run changed a tie by metal and read the
  register back.
- With the project's synthesis settings the revision ties survive even without
  their keep attributes, so the check was seen to fail only on a netlist from a
  setting that rebuilds library cells
  ([runs/revision_ties.rst](runs/revision_ties.rst)).
- No mutant of the sign-off draw fell on the new register logic. The
  testbench's exact checks of it were each seen to fail on an altered design.
- One mutant survives the sign-off command's mutation check
  (`rtl/mvdr_core.sv` line 477, the raw-tag compare held at 1), as in 1.1. An
  assertion bound into the core catches it (`make bench-assertions`).
- The final DEF's utilization, after the tree and repairs, is 50.1%. The
  floorplan check holds the placed layout (47.9%) to its band.
- Global-route overflow moved between 149 and 892 tracks over derated
  capacity across runs 21 to 24 as the placement changed, always between 200
  and 320 um from the west edge and never over real capacity. The spares' own
  effect on it (183 against 149 tracks in runs 23 and 22) lies within that
  spread.
- The beams rely on each SRAM holding its read data statically while its clock
  is stopped (findings L1 and P4), which no run tested with a failing macro
  model.
- Power, IR drop and the SRAM paths rest on the macro's typical-only view and
  zero-delay activity.
- The SoC-level timing with the hand-off views was not run.

## Earlier releases

Each earlier release still builds from its commit (`git checkout <commit>`,
then `make signoff THREADS=8`). Its record holds the release run, the views,
the figures and what was left open.

| release | commit | what it brought | record |
|---|---|---|---|
| 1.1 | `b0088c4` | SRAM and register clock gating, workload power down from 73.9 to 46.1 mW on the die and pins of 1.0 | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.0 | `b3ab9b3` | first signed-off design at three lanes, released with an SRAM clock lead of 31.3 ps against the required 40 ps | [runs/release_1_0.rst](runs/release_1_0.rst) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, arithmetic, interface, integration notes, design review |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural model of the SRAM macro, for simulation only |
| `tb/` | self-checking top-level testbench and its bound assertions |
| `tests/` | generated vectors (`cases/`), unit testbenches, reset and scan benches |
| `constraints/` | SDC of the `func` and `shift` modes, of the flow and of the views |
| `flow/` | layout scripts, one a stage, with their settings, and the views |
| `scripts/` | the project's own checks, the views manifest and the picture |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the vector check, the unit testbenches, the
sign-off command's lock, design, bench, mutants and coverage checks, the
testbench with its bound assertions, synthesis, the layout flow through
detailed placement, the floorplan and scan check, the revision ties in the
synthesized and placed netlists, the spare cells of the placed layout, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed layout.

    make signoff THREADS=8

rebuilds everything from synthesis to GDS, runs the whole sign-off, then the
project's own checks and the hand-off views (`SIGNOFF_FLAGS=--release` for a
release, `--record` to renew `runs/signoff.csv`). `make unit-cells` prints the
cells of each unit, `make abstract-pins` compares the abstract's die and pins
with release 1.0's, `make clock-report` checks the clock tree and SRAM lead of
the final layout on sign-off's extraction, `make eco-base` compares the final
DEF with the released base of metal-only changes, and `make picture` draws the
layout. The layout runs on six threads whatever `THREADS` is, and needs a host
that gives it six. Build outputs go to `build/`.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, OpenROAD
for the picture and the checks on DEF files, KLayout for the GDS merge, the
ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst).
