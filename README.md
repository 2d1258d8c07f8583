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

The picture is the routed layout of the release run of release 1.1 (run 21,
commit `b0088c4`): cell density in grey, the SRAMs in green, the pins in
yellow and the SRAM clock spine in blue, drawn by `make picture` from the
final DEF.

## Targets and results

Every figure comes from run 21 (`make signoff` with `--release` in a fresh
clone of `b0088c4`), recorded in
[runs/release_1_1.rst](runs/release_1_1.rst). Run 20 (`c9ab3c3`) gave the
same figures. The last column gives release 1.0's figure from its run 18.

| target | specification | measured, 1.1 | source | 1.0 |
|---|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles, exactly | `goals`, testbench `test=workload` | 3,472 |
| power, workload at TT | 52 mW at most | 46.1 mW, of which SRAMs 34.3 mW (estimate) | `power`, `goals` | 73.9 mW |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +44.9 ps | `slack` | +48.8 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +11.1 ps FF, +25.4 ps SS | `slack` | +10.8, +33.6 ps |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | timed, no exception between the clocks | `sdc`, `crossings` | same |
| scan shift at 100 MHz | 0 ps or more | +5,549 ps setup, +11.1 ps hold | `slack` | +5,535, +10.8 ps |
| port registers against the mean clock arrival | within 30 ps | 12.3 ps | `clocks` | 8.7 ps |
| SRAM clock lead over the driving flip-flops at FF, at the pin behind its clock gate | 40 ps or more | 78.4 ps (44.7 ps in `make clock-report`) | layout's clock report | 54.6 ps |
| outline and pins | 5 : 1 at 48% utilization, die at most 28,300 um2; die, pins and straps of release 1.0 | 375.3 x 75.06 um (28,170 um2), 47.3%; die and 535 pins as in 1.0, abstract LEF identical | `goals`, `make check-floorplan`, `make abstract-pins` | 48.2% |
| placed cells | about 52,000, corrected to 59,338 at RTL freeze | 57,163 (63,557 after the tree and repairs) | `make placed-cells` | 59,338 |
| SLVT share | 35% of cells at most | 4.5% | flow report | 2.8% |
| hold buffers | under 8% of cell area | 3.90% | flow report | 2.97% |
| static IR drop | 3% per rail | 1.01% (7.1 mV), fed at the SoC's M8 crossings (estimate) | `ir` | 1.75% |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | `routing`, `drc` | 0 |
| slew, capacitance | Liberty's limits | none over | `electrical` | none over |
| coverage | 90% of lines and branches | 99.5%, 98.9% | `coverage` | 99.3%, 98.7% |
| mutants | 85% of all, 70% of control | 100%, 95% | `mutants` | 100%, 95% |

The requirements estimated about 52,000 placed cells before the design
existed. The plan was corrected to the built 59,338 cells at RTL freeze, 14.1%
over that estimate, and the specification's *Units* derives the count unit by
unit; release 1.1 places 3.7% fewer. Power and IR drop rest on the SRAM's
typical-only view and are estimates.

## Release 1.1

Release 1.1 is commit `b0088c4`. It recovers workload power without changing
the ports, the clocks, the outline, the pins or any target of release 1.0,
and with the testbench and its vectors exactly as released. One `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone rebuilt synthesis, the
layout, the GDS and the hand-off views and ended in **SIGNOFF PASS** (29
checks, the power goal among them), with `signoff/pending` empty, and every
project check passed in the same run: feed points, floorplan and scan targets,
scan shift through all 16 chains, four-state reset on RTL and netlist, the
bound assertions, placed cells, the views and the abstract's die and pins
against release 1.0. The block is signed off at 1.1, and the views of that run
are the hand-off ([doc/integration.rst](doc/integration.rst)).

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
  stand-alone clock report, whose extraction prices the spine's wide wires
  higher. Sign-off's hold at FF judges those paths and passes.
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
detailed placement, the floorplan and scan check, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed layout.

    make signoff THREADS=8

rebuilds everything from synthesis to GDS, runs the whole sign-off, then the
project's own checks and the hand-off views (`SIGNOFF_FLAGS=--release` for a
release, `--record` to renew `runs/signoff.csv`). `make unit-cells` prints the
cells of each unit, `make abstract-pins` compares the abstract's die and pins
with release 1.0's, `make clock-report` prints the clock tree and SRAM lead of
the final layout, and `make picture` draws the layout. Build outputs go to
`build/`.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, OpenROAD
for the picture and the checks on DEF files, KLayout for the GDS merge, the
ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst).
