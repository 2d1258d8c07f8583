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

The picture is the routed layout of release 1.2.1 (run 30, commit
`3469e5f`): cell density in grey, the SRAMs in green, the pins in yellow and
the SRAM clock spine in blue, drawn by `make picture` from the final DEF of
the metal-only change.

## Targets and results

Every figure comes from run 30 (`make signoff` with `--release` in a fresh
clone of `3469e5f`), which signed off release 1.2's rebuilt base and the
metal-only change of release 1.2.1 on it, recorded in
[runs/release_1_2_1.rst](runs/release_1_2_1.rst). The figures are the
change's. The last column gives release 1.2's figure from its run 25.

| target | specification | measured, 1.2.1 | source | 1.2 |
|---|---|---|---|---|
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles, exactly | `goals`, testbench `test=workload` | 3,472 |
| power, workload at TT | 52 mW at most | 46.6 mW, of which SRAMs 34.3 mW (estimate) | `power`, `goals` | 46.6 mW |
| setup, core_clk 1176.4 ps at SS, 5% OCV, 35 ps uncertainty | 0 ps or more | +61.7 ps | `slack` | +61.7 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +11.1 ps FF, +29.1 ps SS | `slack` | +11.1, +29.1 ps |
| cfg_clk 2352.8 ps, synchronous | timed with core_clk | timed, no exception between the clocks | `sdc`, `crossings` | same |
| scan shift at 100 MHz | 0 ps or more | +5,502 ps setup, +11.1 ps hold | `slack` | +5,502, +11.1 ps |
| port registers against the mean clock arrival | within 30 ps | 12.1 ps | `clocks`, `make clock-report` | 12.1 ps |
| SRAM clock lead over the driving flip-flops at FF, at the pin behind its clock gate | 40 ps or more | 47.8 ps | `make clock-report` (sign-off's extraction) | 47.8 ps |
| outline and pins | 5 : 1 at 48% utilization, die at most 28,300 um2; die, pins and straps of release 1.0 | 375.3 x 75.06 um (28,170 um2), 47.9%; abstract LEF the same file as 1.0's | `goals`, `make check-floorplan`, `make abstract-pins` | same |
| REVISION | 0x00001201 in 1.2.1 | 0x00001201 on the RTL, the synthesized and the final netlist | goal `bench_revision`, gate simulation, `make revision-ties` | 0x00001200 |
| metal-only change | no cell added, moved, resized or removed; untouched nets and clock nets keep their wiring | components equal to 1.2's, 32 nets rerouted, all touched by the change, none a clock net; 8 masks changed (V1 to M5), M6, V5, V6 and M7 kept | `frozen`, goals, `make eco-checks` | \- |
| spare cells | at least 1.5% of placed cells, every kind within 30 um of every placed cell | 3.3%, 16 used, the unused within 29.9 um | `make check-spares` | 3.3%, within 24.5 um |
| SLVT share | 35% of cells at most | 3.6% | flow report | 3.6% |
| hold buffers | under 8% of cell area | 3.99% | flow report | 3.99% |
| static IR drop | 3% per rail | 1.02% (7.1 mV), fed at the SoC's M8 crossings (estimate) | `ir` | 1.02% |
| router DRC, signals on M1 to M7 | none, nothing above M7 | 0, nothing above M7 | `routing`, `drc` | 0 |
| slew, capacitance | Liberty's limits | none over | `electrical` | none over |
| coverage | 90% of lines and branches | 99.6%, 99.05% | `coverage` | 99.6%, 99.0% |
| mutants | 85% of all, 70% of control | 100%, 95% | `mutants` | 100%, 95% |

The requirements estimated about 52,000 placed cells before the design
existed. The plan was corrected to the built 59,338 cells at RTL freeze, 14.1%
over that estimate, and the specification's *Units* derives the count unit by
unit. Release 1.2 places 56,416 cells, 4.9% fewer, besides 1,836 spare cells
and 8 revision ties, and release 1.2.1 keeps every one of them. Power and IR
drop rest on the SRAM's typical-only view and are estimates. The sign-off
command's `[frozen]` figures count one cell added and one removed, since its
netlist comparison leaves out a cell that drives nothing and the revision bit
moved from its low tie to the high twin. Its comparison of the base layers
finds every cell in its place.

## Release 1.2.1

Release 1.2.1 is commit `3469e5f`, and its record is
[runs/release_1_2_1.rst](runs/release_1_2_1.rst). It is metal revision 1 of
release 1.2: a change of function made in the metal layers alone, on release
1.2's final layout, which stays frozen. It adds the sticky input-stall flag
`STATUS.STALL` (bit 6), which tells the host that the front-end offered a beat
while both sample banks were full, and `REVISION` reads 0x00001201
([doc/interface.rst](doc/interface.rst)). The release run (run 30, `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone) rebuilt release
1.2's layout to the same final DEF as `eco/base.sha256` holds, made the change
on it, and ended in **SIGNOFF PASS** for both with the release bars, and every
project check passed on both. The views of the change are the hand-off
([doc/integration.rst](doc/integration.rst)).

How the change is made, as the specification's *Metal-only changes* describes:

- The RTL and testbench changes are patches in `eco/rev1/`, which `make
  eco-source` applies to a copy of the frozen sources. The patched RTL is
  synthesized as the reference of equivalence, and the final netlist is
  proved equal to it and to the patched RTL.
- `eco/rev1/eco.tcl` finds the registers by their RTL names and takes the
  nearest unused spare of each kind: 15 gates and one flip-flop, which stays
  on its scan chain and clock tree. Bit 0 of the metal revision moves to its
  high twin. Two spare buffers repeat the one long wire, and three delay
  `ENABLE` into the flag for hold.
- Only the 32 touched nets are routed, around the base's wiring held as
  special nets, and their wiring is put into the change's own database. `make
  eco-checks` compares every net's wiring, the components and the GDS masks
  with the base's, and runs scan shift, the four-state reset run, the clock
  report, the revision ties and the spares on the change.
- The testbench's new checks were each seen to fail, on release 1.2's RTL or
  on one of five wrong RTL patches kept in `eco/rev1/probes` (`make
  eco-probes`). The change was reviewed before the patch landed (findings T1
  to T3 and M1 to M6 of [doc/design_review.rst](doc/design_review.rst)).

What is closed: everything that release 1.2 closed, now also on the change,
the stall flag and metal revision 1 with the base layers, pins and abstract of
release 1.2, and a scripted, checked procedure for metal-only changes.

What is open or weak:

- The testbench reads `STALL` 8 to 64 cycles after each event, so the exact
  edges at which the interface sets and clears it are not checked to the
  cycle, and no read crosses a reset. No probe kept a stale bank turn through
  a core reset or used the wrong bank's full flag.
- The change takes two nets of the base by name (`start_read` and the
  `STATUS` decode), which synthesis left without a register name. Equivalence
  proves the result, but a change on another base would have to find them
  again.
- The sign-off command's `[frozen]` netlist figures count the revision tie
  swap as one cell added and one removed, so the goals allow one of each. The
  components and the base layers are checked equal.
- The reach of the unused spares near host control rose to 29.9 um for NOR2
  gates and 29.3 um for buffers, against the 30 um of the plan.
- Mutants and coverage of the patched design run in `make signoff`, not in
  CI. The mutant survivor of release 1.2 (`rtl/mvdr_core.sv` line 477) is
  still the only one, and no mutant of the draw fell on the new logic. The
  testbench's checks of it were seen to fail on the wrong patches.
- The first release run of 1.2.1 (run 29) failed two of the change's own
  checks through faults of the checks themselves, the feed points compared
  with the generator's header and probes run in an incomplete copy. Both
  were mended and passed in run 30, and the record gives the details.
- From release 1.2, still open: the beams rely on each SRAM holding its read
  data while its clock is stopped, which no run tested with a failing macro
  model; power, IR drop and the SRAM paths rest on the macro's typical-only
  view and zero-delay activity; the final DEF's utilization after the tree and
  repairs is 50.1%; SoC-level timing with the hand-off views was not run.

## Earlier releases

Each earlier release still builds from its commit (`git checkout <commit>`,
then `make signoff THREADS=8`). Its record holds the release run, the views,
the figures and what was left open.

| release | commit | what it brought | record |
|---|---|---|---|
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
testbench with its bound assertions, synthesis, the layout flow through
detailed placement, the floorplan and scan check, the revision ties in the
synthesized and placed netlists, the spare cells of the placed layout, the
equivalence proof of the placed netlist against the RTL, the early
sign-off of the placed layout, and the sign-off command's lock, design and
bench checks of metal revision 1 on the patched copy.

    make signoff THREADS=8

rebuilds everything from synthesis to GDS, runs the whole sign-off, then the
project's own checks and the hand-off views, and then the same for metal
revision 1 on the rebuilt base (`SIGNOFF_FLAGS=--release` for a release,
`--record` to renew `runs/signoff.csv`). `make eco` builds the change alone,
`make eco-signoff` signs it off with its checks and views, and `make
eco-checks` and `make eco-probes` run its own checks. `make unit-cells` prints the
cells of each unit, `make abstract-pins` compares the abstract's die and pins
with release 1.0's, `make clock-report` checks the clock tree and SRAM lead of
the final layout on sign-off's extraction, `make eco-base` compares the final
DEF with the released base of metal-only changes, and `make picture` draws the
layout. The layout runs on six threads whatever `THREADS` is, and needs a host
that gives it six. Build outputs go to `build/`.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, GNU patch, OpenROAD
for the picture and the checks on DEF files, KLayout for the GDS merge and,
through its Python module (`PYTHON_EXE`), the mask comparison of a change, the
ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst).
