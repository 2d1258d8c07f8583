# turin_mvdr

`turin_mvdr` is the spatial interference-nulling stage of a 77 GHz imaging
radar: one flat ASAP7 hard macro, closed at 850 MHz, that takes segments of 128
sample vectors from eight receive channels, accumulates their 8 x 8 complex
covariance, adds diagonal loading, Cholesky-factors it in a 72-entry
multi-port register file, solves MVDR weights for four steering vectors and
applies them to the same segment to give four nulled beams. Three complex MAC
lanes, a reciprocal and reciprocal-square-root unit and ten 128 x 64 SRAMs do
the work. The beams match the reference model in `model/` bit for bit.

![placed layout](doc/layout.png)

The picture is the placed layout (cell density, macros and pins), from
`make picture`.

## Status

The design is routed to GDS and **not signed off**: no whole sign-off run has
been made. Layout figures are from the routed layout of run 11 in
[runs/runs.rst](runs/runs.rst) (commit `2ee8d35`), which passed the sign-off
command's slack, clocks, electrical, routing, drc, lvs, placement, grid and
macros checks when run alone. Bench figures are from commit `e2c981e`, whose
RTL differs from run 11 only by the reset of `m_axis_tlast`.

| target | specification | measured | source |
|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles | testbench `test=workload` |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +44.2 ps | sign-off `slack`, run 11 |
| hold at FF, 8 ps uncertainty | 0 ps or more | +6.4 ps (the flow's own report reads -0.7 ps on one path) | sign-off `slack`, run 11 |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | no exception between the clocks | `constraints/` |
| port registers against the mean clock arrival | within 30 ps | 12.7 ps | sign-off `clocks`, run 11 |
| outline | 5 : 1 at 48% utilization | 388.8 x 77.76 um die, 48% at placement | `runs/first_placement.rst` |
| placed cells | about 52,000 | 63,936 at L = 3, open | `runs/trial_synthesis.rst` |
| SLVT share | 35% of cells at most | 4.7% | run 11 |
| hold buffers | under 8% of cell area | 2.35% | run 11 |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | sign-off `routing`, run 11 |
| static IR drop | 3% per rail | not run | |
| equivalence, RTL to placed netlist | proved | proved | `make equivalence` |

What is closed: the specification, the bit-exact model and its vectors, the
RTL at L = 3, a testbench whose eleven runs pass with the mutation check, the
flow from synthesis to a routed GDS, the floorplan and scan checks, the scan
shift simulation through all 16 chains and the four-state reset check on the
RTL. What is open: a whole sign-off run (power, IR drop, gate-level
simulation, crossings, equivalence of the final netlist and the rest were not
run on the routed layout), coverage, the cell count above the plan, two
mutation survivors listed in `runs/first_mutation_run.rst`, and the items in
`signoff/pending`. Only the sign-off command's SIGNOFF PASS signs the block off.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, arithmetic, interface, integration notes, design review |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural model of the SRAM macro, for simulation only |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated vectors (`cases/`) and unit testbenches (`unit/`) |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | layout scripts, one a stage, with their settings |
| `scripts/` | the project's own checks and the picture |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and the vector check, the unit testbenches, the
sign-off command's lock, design, bench, mutants and coverage checks, synthesis, the layout flow
through detailed placement, the floorplan and scan check, the equivalence
proof of the placed netlist against the RTL, and the early sign-off of the
placed layout. `make signoff` runs the whole sign-off.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, OpenROAD
for pictures, the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`,
and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). Build outputs go to `build/`.
