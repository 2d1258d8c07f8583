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

The picture is the placed layout of commit `f3a7d93` (cell density, macros and
pins), from `make picture`.

## Status

The sign-off command passes on the layout of commit `f3a7d93`: one `make
signoff` from a fresh clone rebuilt synthesis, the layout and the GDS and ended
in **SIGNOFF PASS** with 28 checks passed and six not applicable (run 16 in
[runs/runs.rst](runs/runs.rst), record in
[runs/hold_margin.rst](runs/hold_margin.rst)). The block is **not signed
off**, because one of the project's own checks fails: the layout holds 59,338
placed cells against the plan's 52,000 and the check's 57,200, listed in
`signoff/pending`. The other own checks passed in the same run: floorplan and
scan targets, the scan shift through all 16 chains, four-state reset on RTL and
netlist, and the hand-off views.

| target | specification | measured (run 16, `f3a7d93`) | source |
|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles | `goals`, testbench `test=workload` |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +48.8 ps | `slack` |
| hold at FF, 8 ps uncertainty | 0 ps or more | +10.8 ps | `slack` |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | timed, no exception between the clocks | `sdc`, `crossings` |
| scan shift at 100 MHz | 0 ps or more | +5,535 ps setup, +10.8 ps hold | `slack` |
| port registers against the mean clock arrival | within 30 ps | 8.7 ps | `clocks` |
| SRAM clock lead over the driving flip-flops at FF | 40 ps or more | 54.6 ps | layout's clock report |
| outline | 5 : 1 at 48% utilization | 375.3 x 75.06 um die, 5.00 : 1, 48.2% placed | `placement`, `make check-floorplan` |
| placed cells | about 52,000 | 59,338 at placement, 63,962 after the tree and repairs, **open** | `make placed-cells` |
| SLVT share | 35% of cells at most | 2.8% | flow report |
| hold buffers | under 8% of cell area | 2.97% | flow report |
| static IR drop | 3% per rail | 1.75% (12.2 mV), fed at the SoC's M8 crossings (estimate) | `ir` |
| power, workload at TT | | 73.9 mW, of which SRAMs 54.2 mW (estimate) | `power` |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | `routing`, `drc` |
| slew, capacitance | Liberty's limits | none over | `electrical` |
| coverage | 90% of lines and branches | 99.3%, 98.7% | `coverage` |

Power and IR drop rest on the SRAM's typical-only view and are estimates.

What is closed: the specification, the bit-exact model and its vectors, the
RTL at L = 3, a testbench whose eleven runs pass with coverage and the mutation
check, gate-level simulation, equivalence, the flow from synthesis to a routed
and merged GDS, DRC, LVS, timing in both modes at every corner, electrical
limits, IR drop at the SoC's feed points, the floorplan and scan checks, the
scan shift simulation, the four-state reset check and the hand-off views
(`make views`: GDS, abstract LEF, scan-stitched netlist, Liberty and SPEF at SS,
TT and FF, SDC by mode, SS and FF timing reports). What is open: the placed
cell count (three attempts are recorded, the lane count in
`runs/trial_synthesis.rst` and the RTL reductions in `runs/rtl_area.rst`), and
two mutation survivors that no test catches (listed in
`runs/release_signoff.rst`). The beams rely on the SRAM holding its read data
while deselected, which the design review (L1 in `doc/design_review.rst`)
found and the specification now requires of the production macro.

### RTL freeze

The RTL is frozen as of commit `fe1659e`, which brought in the cell count
reductions; no RTL file has changed since. Measured on the layout of
`f3a7d93`: 55,625 synthesized cells (9,423 flip-flops), 59,338 placed, cell
area 9,535 um2 after routing beside the ten SRAMs' 3,612 um2, core 364.5 x
72.9 um (26,572 um2), die 375.3 x 75.06 um (28,170 um2), a 5.00 : 1 outline at
48.2% placed utilization.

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
placed layout. `make signoff` rebuilds everything from synthesis to GDS, runs
the whole sign-off, then the project's own checks and the hand-off views.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, OpenROAD
for pictures, the ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`,
and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). Build outputs go to `build/`.
