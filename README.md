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

The design is routed to GDS and **not signed off**. The first whole run of the
sign-off command, on the layout of commit `cdb8536` (run 12 in
[runs/runs.rst](runs/runs.rst), record in
[runs/first_signoff.rst](runs/first_signoff.rst)), ended in SIGNOFF FAIL with
26 checks passed and three failed. A second run on the same layout, with the
two ignored address bits allowed and the figures recorded in
`runs/signoff.csv`, failed only `electrical` (the input slew of six SRAM clock
buffers), with 27 checks passed. The open items are in `signoff/pending`.
Only the sign-off command's SIGNOFF PASS signs the block off.

| target | specification | measured (run 12) | source |
|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles | `goals`, testbench `test=workload` |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +19.8 ps | `slack` |
| hold at FF, 8 ps uncertainty | 0 ps or more | +8.2 ps | `slack` |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | timed, no exception between the clocks | `sdc`, `crossings` |
| scan shift at 100 MHz | 0 ps or more | +5,478 ps setup, +8.2 ps hold | `slack` |
| port registers against the mean clock arrival | within 30 ps | 15.7 ps | `clocks` |
| outline | 5 : 1 at 48% utilization | 388.8 x 77.76 um die, 49.1% | `placement` |
| placed cells | about 52,000 | 67,762 after the tree and repairs (63,575 at placement), open | `placement`, `make placed-cells` |
| SLVT share | 35% of cells at most | 4.4% | flow report |
| hold buffers | under 8% of cell area | 2.87% | flow report |
| static IR drop | 3% per rail | 1.04%, fed over every M7 pin shape, not yet at the SoC feed points | `ir` |
| power, workload at TT | | 74.2 mW (SRAMs 54.2 mW, an estimate) | `power` |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | `routing`, `drc` |
| slew, capacitance, fanout | Liberty's limits | 7 pins over slew (SRAM clock buffers), open | `electrical` |

What is closed: the specification, the bit-exact model and its vectors, the
RTL at L = 3, a testbench whose eleven runs pass with coverage and the
mutation check, gate-level simulation, equivalence, the flow from synthesis to
a routed and merged GDS, DRC, LVS, timing at every mode and corner, the
floorplan and scan checks, the scan shift simulation through all 16 chains and
the four-state reset check. What is open: the SRAM clock buffer slew, IR drop
at the SoC feed points, the cell count above the plan, two mutation survivors
listed in `runs/first_mutation_run.rst`, the hand-off views, and RTL freeze.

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
