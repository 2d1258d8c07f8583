# turin_mvdr

`turin_mvdr` is the spatial interference-nulling stage of a 77 GHz imaging
radar: one flat ASAP7 hard macro, closed at 1 GHz and at 850 MHz on one
layout, that takes segments of 128 sample vectors from eight receive channels,
accumulates their 8 x 8 complex covariance, adds diagonal loading,
Cholesky-factors it in a 72-entry multi-port register file, solves MVDR
weights for four steering vectors and applies them to the same segment to give
four nulled beams. Three complex MAC lanes, a reciprocal and
reciprocal-square-root unit and ten 128 x 64 SRAMs do the work. The beams
match the reference model in `model/` bit for bit.

![signed-off layout](doc/layout.png)

The picture is the routed layout of release 1.3 (run 36, commit `e6f4f80`):
cell density in grey, the SRAMs in green, the pins in yellow and the SRAM
clock spine in blue, drawn by `make picture` from the final DEF.

## Targets and results

Every figure comes from run 36, `make signoff` with `--release` in a fresh
clone of `e6f4f80`, which signed off one layout at both speed grades,
recorded in [runs/release_1_3.rst](runs/release_1_3.rst). The last column
gives release 1.2.1's figure from its run 30, at 850 MHz.

| target | specification | 1 GHz grade | 850 MHz grade | source | 1.2.1 |
|---|---|---|---|---|---|
| core_clk / cfg_clk period | 1,000 / 2,000 ps; 1,176.4 / 2,352.8 ps | 1,000 / 2,000 ps | 1,176.4 / 2,352.8 ps | `sdc`, goal `period_ns` | 850 MHz only |
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps or more | +32.2 ps | +208.6 ps | `slack` | +61.7 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +10.9 ps FF, +25.1 ps SS | the same | `slack` | +11.1, +29.1 ps |
| workload power at TT | 56 mW and 52 mW at most | 49.5 mW, of which SRAMs 34.8 mW (estimate) | 46.8 mW, SRAMs 34.3 mW (estimate) | `power`, goal `power_mw` | 46.6 mW |
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles, exactly | 3,472 cycles | `goals`, `test=workload` | 3,472 |
| scan shift at 100 MHz, every chain | passes | +5,536 ps setup, +10.9 ps hold, 16 chains shifted | the same | `slack`, `make scan-shift` | +5,502, +11.1 ps |
| port registers against the mean clock arrival | within 30 ps | 14.0 ps | the same | `clocks`, `make clock-report` | 12.1 ps |
| SRAM clock lead over the driving flip-flops at FF | 40 ps or more | 60.1 ps (largest 152.6 ps) | the same | `make clock-report` (sign-off's extraction) | 47.8 ps |
| outline and pins | 5 : 1 at 48% utilization; die, pins and straps of release 1.0 | 375.3 x 75.06 um, 48.3% placed; abstract's die and pins as 1.0's | the same | `goals`, `make check-floorplan`, `make abstract-pins` | same |
| SLVT share | 35% of cells at most | 1.9% | the same | flow report | 3.6% |
| hold buffers | under 8% of cell area | 3.82% | the same | flow report | 3.99% |
| static IR drop at the 1 GHz power | 3% per rail | 1.02% (7.1 mV, estimate) | 1.01% | `ir` | 1.02% |
| router DRC, LVS, signals on M1 to M7 | none, pass, nothing above M7 | 0, pass, nothing above M7 | the same | `routing`, `drc`, `lvs` | same |
| coverage | 90% of lines and branches | 99.6%, 99.05% | the same | `coverage` | 99.6%, 99.05% |
| mutants | 85% of all, 70% of control | 100%, 95% | the same | `mutants` | 100%, 95% |
| spare cells | at least 1.5%, every kind within 30 um, counts of the table | 3.2% of the 56,822 placed cells, within 27.6 um | the same | `make check-spares` | within 29.9 um |
| REVISION | metal revision 0 of release 1.3 | 0x00001300 on the RTL and the netlists | the same | goal `bench_revision`, `make revision-ties` | 0x00001201 |

Power, IR drop and the SRAM paths rest on the SRAM's typical-only view and
zero-delay activity, and are estimates. The 56 mW goal of the 1 GHz grade is
the SRAMs' assumed 30 mW, which does not depend on the clock, plus the rest of
the 52 mW budget at the standard grade's energy per segment: 30 + 22 x
1000/850 = 55.9 mW.

## Release 1.3

Release 1.3 is commit `e6f4f80`, and its record is
[runs/release_1_3.rst](runs/release_1_3.rst). It is a new all-layer base on
the die, pins and straps of release 1.0, built for core_clk at 1 GHz (cfg_clk
500 MHz), and the same layout is signed off at 850 MHz, the standard grade, so
one die serves both ([doc/integration.rst](doc/integration.rst)). Every cycle
count at the ports is that of release 1.2.1, and the input-stall flag
`STATUS.STALL` of metal revision 1 is now ordinary RTL. `REVISION` reads
0x00001300. The release run (run 36, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a fresh clone) ended in **SIGNOFF PASS** for both
grades, `signoff/turin_mvdr.toml` at 1 GHz and `signoff/turin_mvdr_850.toml`
at 850 MHz, and every project check passed on the layout.

How 1 GHz was reached, as [runs/one_ghz_plan.rst](runs/one_ghz_plan.rst) and
[runs/one_ghz_layout.rst](runs/one_ghz_layout.rst) record:

- Release 1.2.1's layout, timed at 1 GHz, missed by up to 114.7 ps at 393
  endpoints spread over every unit of the core (run 31). No single stage stood
  out, so the layout was first rebuilt for the new period with no RTL change.
- The layout is now timed in operation, with `scan_en` low as the `func` mode
  holds it. With it free, the scan enable tree and the gates that hold
  `scan_out` low were repaired to 1 GHz and held the repair at -146 ps.
  Synthesis and the layout's repairs then met the period with 1.9% SLVT, and
  no RTL was retimed and no constant of the testbench changed.
- The shorter clock tree took 14 ps off the SRAM clock lead of the farthest
  sample pair (38.2 ps). The spine's repeaters and gates are now slvt, which
  gives 60.1 ps.
- Spare clusters are pulled over the farthest logic after their k-means,
  since a scan input's hold buffers lay 30.5 um from the nearest spares.

What is closed: both grades at every target of the table, from one layout,
with the hand-off views of each grade (its SDC and its SS and FF timing
reports) beside the common GDS, abstract, netlist, SPEF and Liberty; a bound
checker that holds `STALL` to its cycle rule at every edge (`tb/stall_check.sv`,
seen to fail on two wrong RTL copies by `make stall-probes`); and release 1.3's
final DEF as the base of later metal-only changes (`eco/base.sha256`, rebuilt
to the same bytes with make's defaults).

What is open or weak:

- At 1 GHz the lane and reciprocal paths keep about 42 ps of setup. The spare
  cells are LVT, and a late fix there can take only one gate from the nearest
  cluster, with about 4 ps to spare. Two gates in series on those paths would
  need new base layers. The specification's *Spare cells* works this through.
- The STALL checker reads `ENABLE` inside the design, no run loads a `STATUS`
  read at an edge that moves the flag, and its stale-bank probe is caught only
  by the core reset run.
- The SRAM clock lead of the steering store is 152.6 ps, below the 160 ps at
  which the macros' outputs would fail hold at FF. Sign-off's hold check at FF
  judges those paths and passes them.
- Runs 32 and 33 were made from the working tree before their fixes were
  committed. Their records give what changed.
- The mutant survivor at `rtl/mvdr_core.sv` line 477 remains.
- From earlier releases, still open: the beams rely on each SRAM holding its
  read data while its clock is stopped, which no run tested with a failing
  macro model; power, IR drop and the SRAM paths rest on the macro's
  typical-only view and zero-delay activity; the final DEF's utilization after
  the tree and repairs is 51.0%; SoC-level timing with the hand-off views was
  not run.

## Earlier releases

Each earlier release still builds from its commit (`git checkout <commit>`,
then `make signoff THREADS=8`). Its record holds the release run, the views,
the figures and what was left open.

| release | commit | what it brought | record |
|---|---|---|---|
| 1.2.1 | `3469e5f` | metal revision 1 of release 1.2: the sticky input-stall flag `STATUS.STALL`, made in the metal layers alone by a scripted, checked change on release 1.2's layout | [runs/release_1_2_1.rst](runs/release_1_2_1.rst) |
| 1.2 | `f7a8138` | the `REVISION` register with a tie for each metal revision bit, 100 clusters of spare cells, and a layout that rebuilds to the same final DEF as the base of metal-only changes | [runs/release_1_2.rst](runs/release_1_2.rst) |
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
testbench with its bound assertions (the beam load and `STALL` checkers),
synthesis, the layout flow at 1 GHz through detailed placement, the floorplan
and scan check, the revision ties in the synthesized and placed netlists, the
spare cells of the placed layout, the equivalence proof of the placed netlist
against the RTL, and the early sign-off of the placed layout. It passed in
11 minutes at `aee1e34`, in a fresh clone with an empty `HOME`.

    make signoff THREADS=8

rebuilds everything from synthesis to GDS, runs the whole sign-off of the 1
GHz grade and then of the 850 MHz grade on the same layout, then the project's
own checks and the hand-off views of both grades (`SIGNOFF_FLAGS=--release`
for a release, `--record` to renew `runs/signoff.csv`). `make stall-probes`
runs the `STALL` checker on its two wrong RTL copies, `make unit-cells` prints
the cells of each unit, `make abstract-pins` compares the abstract's die and
pins with release 1.0's, `make clock-report` checks the clock tree and SRAM
lead of the final layout on sign-off's extraction, `make eco-base` compares
the final DEF with the released base of metal-only changes, and `make picture`
draws the layout. A metal-only change on that base is built and signed off by
`make eco-signoff ECO_NAME=<folder>` from its folder in `eco/`, as the
specification's *Metal-only changes* describes; release 1.2.1's change builds
from its own commit. `scripts/path_classes.tcl` lists the endpoints of a
layout below a margin, and `scripts/path_classes.py` groups them by path
class and unit. The layout runs on six threads whatever `THREADS` is, and
needs a host that gives it six. Build outputs go to `build/`.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, GNU patch, OpenROAD
for the picture and the checks on DEF files, KLayout for the GDS merge and,
through its Python module (`PYTHON_EXE`), the mask comparison of a metal-only change, the
ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst).
