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

Release 1.2 is commit `f7a8138`. It is the base from which later changes of
function are made in the metal layers alone: its RTL, scripts and constraints
are frozen, and a later fix is an ECO on its layout, as the specification's
*Metal-only changes* describes. One `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a fresh clone rebuilt synthesis, the layout, the
GDS and the hand-off views and ended in **SIGNOFF PASS** (29 checks), with
`signoff/pending` empty, and every project check passed in the same run: feed
points, floorplan and scan targets, scan shift through all 16 chains (spare
flip-flops included), four-state reset on RTL and netlist, the bound
assertions, placed cells, the views, the abstract's die and pins against
release 1.0, the clock report with the SRAM lead, the revision ties and the
spare cells. Builds of the layout with make's defaults, in the same clone
after the run and in a second fresh clone, gave the same final DEF, whose
SHA-256 (`92429f525f92...`, in full in `eco/base.sha256`) is the base of later
ECOs. The block is signed off
at 1.2, and the views of that run are the hand-off
([doc/integration.rst](doc/integration.rst)).

What changed:

- A read-only register `REVISION` at 0x03C reads 0x00001200: the base release
  in bits 15:8 and the metal revision in bits 7:0. Each metal revision bit is
  read from a tie cell of its own, kept through synthesis and the layout, and
  the layout places the opposite tie beside it, so that any later revision is
  a change of wires and vias. `make revision-ties` checks this on the
  synthesized, placed and final netlists.
- 100 clusters of spare cells (1,836 cells, 226 um2) stand over the logic,
  placed by a k-means of the placed cells after global placement: inverters,
  buffers, NAND2, NOR2, AOI and OAI of 21 and 22, XOR2, XNOR2, ties and 200
  spare scan flip-flops on the clock trees and scan chains, 8 of them on
  `cfg_clk` beside host control. The plan is sized for a fix of 40 gates and
  8 flip-flops within one unit (*Spare cells* in the specification, with one
  such fix worked through). `make check-spares` checks kinds, clocks, ties and
  reach.
- The layout runs on six threads whatever make's `THREADS`, and a stage stops
  if it gets fewer, so a build with make's defaults gives the released
  database. `make eco-base` holds a rebuilt base to the released checksum.
- The clock checks and figures, the SRAM lead among them, come from `make
  clock-report`, whose extraction gives the same SPEF as sign-off's, instead
  of the final stage's own extraction
  ([runs/sram_lead_extraction.rst](runs/sram_lead_extraction.rst)).
- The testbench checks `REVISION` (value, writes refused with every strobe,
  reads after each reset) and the read of `COMMIT`; no other check changed.

Both changes of function after the freeze were reviewed before they landed,
the plan on the requirements and the specification and the register change
on the requirements, the specification and the change alone (findings E1 to
E5 and V1 to V5 of [doc/design_review.rst](doc/design_review.rst), each with
its fix and the test or run that covers it).

What is closed: everything that release 1.1 closed, now on the 1.2 RTL and
layout, the workload power goal, the outline and pins of release 1.0, the
revision register with its ties, the spare cells and the rebuildable ECO
base.

What is open or weak:

- No ECO has been made on this base yet, so the procedure of *Metal-only
  changes* and the fix worked on paper in *Spare cells* are untried.
- The spare check holds the reach of the plan, not the number of clusters:
  removing one cluster from the middle of the logic leaves every cell within
  30 um and passes; about 8 of the 96 `core_clk` clusters fail it when
  removed. A spare flip-flop moved from `cfg_clk` to `core_clk` shows in the
  count by clock but does not fail the check.
- A fix of the planned size takes four clusters, the fourth of which stands
  within 38.5 um of 99% of the placed cells, beyond the 30 um of one spare.
- The revision check is structural. No run changed a tie by metal and read
  the register back.
- With the project's synthesis settings the revision ties survive even
  without their keep attributes, so the check was seen to fail only on a
  netlist from a setting that rebuilds library cells
  ([runs/revision_ties.rst](runs/revision_ties.rst)).
- No mutant of the sign-off draw fell on the new register logic; the
  testbench's exact checks of it were each seen to fail on an altered design.
- One mutant survives the sign-off command's mutation check
  (`rtl/mvdr_core.sv` line 477, the raw-tag compare held at 1), as in 1.1. An
  assertion bound into the core catches it (`make bench-assertions`).
- The final DEF's utilization, after the tree and repairs, is 50.1%; the
  floorplan check holds the placed layout (47.9%) to its band.
- Global-route overflow moved between 149 and 892 tracks over derated
  capacity across runs 21 to 24 as the placement changed, always between 200
  and 320 um from the west edge and never over real capacity, so the spares'
  own effect on it (183 against 149 tracks in runs 23 and 22) lies within
  that spread.
- The beams rely on each SRAM holding its read data statically while its
  clock is stopped (findings L1 and P4), which no run tested with a failing
  macro model. Power, IR drop and the SRAM paths rest on the macro's
  typical-only view and zero-delay activity. The SoC-level timing with the
  hand-off views was not run.

## Release 1.1

Release 1.1 is commit `b0088c4`, from which it still builds; its record is
[runs/release_1_1.rst](runs/release_1_1.rst). It recovers workload power without changing
the ports, the clocks, the outline, the pins or any target of release 1.0,
and with the testbench and its vectors exactly as released. One `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone rebuilt synthesis, the
layout, the GDS and the hand-off views and ended in **SIGNOFF PASS** (29
checks, the power goal among them), with `signoff/pending` empty, and every
project check passed in the same run: feed points, floorplan and scan targets,
scan shift through all 16 chains, four-state reset on RTL and netlist, the
bound assertions, placed cells, the views and the abstract's die and pins
against release 1.0. The block was signed off at 1.1, and release 1.2
supersedes it.

What changed:

- Each SRAM takes its clock through its own clock gate in the wrapper, with
  the test enable on `scan_en`, open exactly in the cycles in which the macro
  is selected. The layout puts each gate where the macro's clock driver stood
  on the SRAM clock spine, and the spine now starts ahead of the root buffer.
- A covariance pass selects only the sample macros of the channel pairs that
  its entries use (30 of 48 pair reads).
- Every register group of about a dozen flip-flops or more that holds its
  value in most cycles loads through a `clock_gate`; the share of flip-flops
  behind a gate rose from 37% to 93%.
- The floorplan takes release 1.0's die and core instead of sizing them from
  the synthesized area, and `make abstract-pins` checks the abstract against
  release 1.0's.

Power at TT over the whole workload run went from 73.9 mW (run 18) to 46.1 mW
(run 21): the SRAMs' own view from 24.2 to 4.3 mW, flip-flops from 8.1 to 3.5,
logic from 7.5 to 5.9 and the clock network from 4.1 to 2.1, with the 30 mW
that the specification assumes for the ten SRAMs unchanged.
[runs/power_1_1.rst](runs/power_1_1.rst) splits it by part and unit. The
clock gating changed the RTL after its freeze, for a reason from the power
report, and the change was reviewed on the requirements, the specification
and the change alone before it landed (findings P1 to P8 of
[doc/design_review.rst](doc/design_review.rst), each with its fix and the
test or run that covers it).

What is closed: everything that release 1.0 closed (listed below), now on
the 1.1 RTL and layout, the workload power goal of at most 52 mW, the SRAM and
register clock gating with its design review, and the outline and pins of
release 1.0.

What is open or weak:

- One mutant survives the sign-off command's mutation check
  (`rtl/mvdr_core.sv` line 477, the raw-tag compare held at 1). It loads
  covariance results into whole-beam registers that are overwritten before
  rounding, so no port shows it. An assertion bound into the core catches it
  (`make bench-assertions`), but the command's check runs the design without
  it.
- The beams rely on each SRAM holding its read data statically while its
  clock is stopped, for an unbounded time while the beam output is held back
  (findings L1 and P4), which the specification and the integration notes
  require of the production macro. No run used a macro that does not hold its
  data.
- A clock gate held open changes only power, so such a mutant is caught only
  by the mutation check's proof (finding P6); no bench fails on it.
- The saving of the channel-pair reads was not measured apart from the SRAM
  gates.
- The SRAM lead reads 78.4 ps in the final stage's report and 44.7 ps in the
  stand-alone clock report. The second extraction is the one that gives
  sign-off's SPEF, so 44.7 ps is release 1.1's lead, above the required 40 ps.
  Sign-off's hold at FF judges those paths and passes.
- Power, IR drop and the SRAM paths rest on the macro's typical-only view,
  and the power's activity comes from a simulation without cell delays.
- The SoC-level timing with the hand-off views was not run.

## Release 1.0

Release 1.0 is commit `b3ab9b3`, from which it still builds; its record is
[runs/release_1_0.rst](runs/release_1_0.rst). One `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a fresh clone of it rebuilt synthesis, the
layout, the GDS and the hand-off views and ended in **SIGNOFF PASS**, with
`signoff/pending` and the testbench's pending list empty, and every project
check passed in the same run: feed points, floorplan and scan targets, the scan
shift through all 16 chains, four-state reset on RTL and netlist, the bound
assertions of the testbench, placed cells and the views. The block was signed
off at 1.0, and release 1.1 supersedes it. The views of 1.0 (GDS, abstract
LEF, scan-stitched netlist, Liberty and SPEF at SS, TT and FF, SDC of `func`
and `shift`, timing reports of both modes at SS and FF) come from that run,
and its manifest is quoted in its release record. The integration notes now
carry release 1.1's figures.

What is closed: the specification and its bit-exact model, the RTL at three
lanes (frozen as of `fe1659e`), the testbench with exact checks of the segment
period and latency, coverage and the mutation check, gate-level simulation,
equivalence, the flow from synthesis to a routed and merged GDS, DRC, LVS,
timing in both modes at every corner, electrical limits, IR drop at the SoC's
feed points, the floorplan and scan checks, scan shift, four-state reset and
the hand-off views.

What is open or weak:

- One mutant survives the sign-off command's mutation check
  (`rtl/mvdr_core.sv` line 444, the raw-tag compare held at 1). It loads
  covariance results into whole-beam registers that are overwritten before
  rounding, so no port shows it. An assertion bound into the core catches it
  (`make bench-assertions`), but the command's check runs the design without
  it.
- The beams rely on the SRAM holding its read data while deselected (finding
  L1 of [doc/design_review.rst](doc/design_review.rst)), which the
  specification requires of the production macro. No run used a macro that
  does not hold its data.
- Power, IR drop and the SRAM paths rest on the macro's typical-only view.
- The SoC-level timing with the hand-off views was not run.
- Release 1.0 was released with an SRAM clock lead of 31.3 ps at FF at the east
  pair, against the 40 ps that the specification requires. Its release record
  gives 54.6 ps, read on the layout tool's own extraction in the final stage.
  The stand-alone clock report, whose extraction gives the same SPEF as
  sign-off's, read 31.3 ps on 1.0's final DEF, which was found afterwards
  (run 19, [runs/sram_clock_gates.rst](runs/sram_clock_gates.rst)).
  Sign-off's hold at FF, which judges the paths into the macros, passed
  (+10.8 ps).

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
