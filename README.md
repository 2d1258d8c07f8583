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

The picture is the routed layout of the release run (run 18, commit
`b3ab9b3`): cell density in grey, the SRAMs in green, the pins in yellow and
the SRAM clock spine in blue, drawn by `make picture` from the final DEF.

## Targets and results

Every figure comes from run 18 (`make signoff` with `--release` in a fresh
clone of `b3ab9b3`), recorded in
[runs/release_1_0.rst](runs/release_1_0.rst). Run 17 (closure, `6e1e4d1`)
built the same layout and gave the same figures.

| target | specification | measured | source |
|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles, exactly | `goals`, testbench `test=workload` |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +48.8 ps | `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +10.8 ps FF, +33.6 ps SS | `slack` |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | timed, no exception between the clocks | `sdc`, `crossings` |
| scan shift at 100 MHz | 0 ps or more | +5,535 ps setup, +10.8 ps hold | `slack` |
| port registers against the mean clock arrival | within 30 ps | 8.7 ps | `clocks` |
| SRAM clock lead over the driving flip-flops at FF | 40 ps or more | 54.6 ps | layout's clock report |
| outline | 5 : 1 at 48% utilization, die at most 28,300 um2 | 375.3 x 75.06 um (28,170 um2), 5.00 : 1, 48.2% | `goals`, `make check-floorplan` |
| placed cells | about 52,000, corrected to 59,338 at RTL freeze | 59,338 (63,962 after the tree and repairs) | `make placed-cells` |
| SLVT share | 35% of cells at most | 2.8% | flow report |
| hold buffers | under 8% of cell area | 2.97% | flow report |
| static IR drop | 3% per rail | 1.75% (12.2 mV), fed at the SoC's M8 crossings (estimate) | `ir` |
| power, workload at TT | | 73.9 mW, of which SRAMs 54.2 mW (estimate) | `power` |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | `routing`, `drc` |
| slew, capacitance | Liberty's limits | none over | `electrical` |
| coverage | 90% of lines and branches | 99.3%, 98.7% | `coverage` |
| mutants | 85% of all, 70% of control | 100%, 95% | `mutants` |

The requirements estimated about 52,000 placed cells before the design
existed. The plan was corrected to the built 59,338 cells at RTL freeze, 14.1%
over that estimate, and the specification's *Units* derives the count unit by
unit. Power and IR drop rest on the SRAM's typical-only view and are
estimates.

## Release 1.0

Release 1.0 is commit `b3ab9b3`. One `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a fresh clone of it rebuilt synthesis, the
layout, the GDS and the hand-off views and ended in **SIGNOFF PASS**, with
`signoff/pending` and the testbench's pending list empty, and every project
check passed in the same run: feed points, floorplan and scan targets, the scan
shift through all 16 chains, four-state reset on RTL and netlist, the bound
assertions of the testbench, placed cells and the views. The block is signed
off. The views (GDS, abstract LEF, scan-stitched netlist, Liberty and SPEF at
SS, TT and FF, SDC of `func` and `shift`, timing reports of both modes at SS
and FF) come from that run, and its manifest is quoted in the release record.
[doc/integration.rst](doc/integration.rst) is what the SoC team reads.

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
cells of each unit, and `make picture` draws the layout. Build outputs go to
`build/`.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, OpenROAD
for the picture and the checks on DEF files, KLayout for the GDS merge, the
ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst).
