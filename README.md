# turin_mvdr

`turin_mvdr` is the spatial interference-nulling stage of a 77 GHz imaging
radar: one flat ASAP7 hard macro, closed at 1 GHz and at 850 MHz, that takes
segments of 128 sample vectors from eight receive channels, accumulates their
8 x 8 complex covariance, adds diagonal loading, Cholesky-factors it in a
72-entry multi-port register file, solves MVDR weights for four steering
vectors and applies them to the same segment to give four nulled beams. Three
complex MAC lanes, a reciprocal and reciprocal-square-root unit and ten 128 x
64 SRAMs do the work. The beams match the reference model in `model/` bit for
bit. The block is built in two outlines from one netlist: the 5:1 block of the
first SoC, and a 2:1 derivative for a second SoC's slot.

![5:1 block](doc/layout.png)

![2:1 derivative](doc/layout_2to1.png)

The pictures are the routed layouts of release 1.4 (run 39, commit
`94ed8a3`), the 5:1 block above and the 2:1 derivative below, at the same
scale: cell density in grey, the SRAMs in green, the pins in yellow and the
SRAM clock spine in blue, drawn by `make picture` and `make OUTLINE=2to1
picture` from the final DEFs.

## Targets and results

Every figure of the table comes from the release run of 1.4.3 (run 61,
commit `faf06f7`, recorded in [runs/release_1_4_3.rst](runs/release_1_4_3.rst)),
which signed off metal revision 3 of each outline at both grades with the
figures of runs 57 to 60 ([runs/steer_refusal.rst](runs/steer_refusal.rst)),
and from the views and own checks of those layouts. The same run rebuilt both
release 1.4 bases to their checksums and signed them off again at both grades
with the release bars, with the figures of release 1.4.

| target | specification | 5:1, 1 GHz | 5:1, 850 MHz | 2:1, 1 GHz | 2:1, 850 MHz | source |
|---|---|---|---|---|---|---|
| core_clk / cfg_clk period | 1,000 / 2,000 ps; 1,176.4 / 2,352.8 ps | 1,000 / 2,000 ps | 1,176.4 / 2,352.8 ps | 1,000 / 2,000 ps | 1,176.4 / 2,352.8 ps | `sdc`, goal `period_ns` |
| setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 0 ps or more | +32.2 ps | +208.6 ps | +62.5 ps (`m_axis_tvalid`) | +238.9 ps | `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +10.9 ps FF, +25.1 ps SS | the same | +11.3 ps FF, +28.1 ps SS | the same | `slack` |
| workload power at TT | 56 mW and 52 mW at most | 49.5 mW (estimate) | 46.8 mW (estimate) | 48.8 mW (estimate) | 46.2 mW (estimate) | `power`, goal `power_mw` |
| segment period, workload (L = 3) | 3,544 cycles at most | 3,472 cycles, exactly | 3,472 | 3,472 | 3,472 | `goals`, `test=workload` |
| scan shift at 100 MHz, every chain | passes | +5,532 ps setup, 16 chains shifted | the same | +5,519 ps setup, 16 chains shifted | the same | `slack`, `make scan-shift` |
| port registers against the mean clock arrival | within 30 ps | 14.0 ps | the same | 8.4 ps | the same | `clocks`, `make clock-report` |
| SRAM clock lead over the driving flip-flops at FF | 40 to 160 ps | 60.1 to 152.6 ps | the same | 68.9 to 113.1 ps | the same | `make clock-report` (sign-off's extraction) |
| outline at 48% utilization, die at most 28,300 um2 | 5:1, pins of release 1.0; 2:1, samples west, beams east, the rest south | 375.3 x 75.06 um (28,170 um2), 48.3% placed, abstract as 1.0's | the same | 234.36 x 117.18 um (27,462 um2), 47.8% placed, abstract as planned | the same | `goals`, `make check-floorplan`, `make abstract-pins` |
| placed cells | about 52,000 (requirements) | 58,666 placed (56,822 of logic, 1,836 spares, 8 revision ties), 65,666 in the final layout, target missed at three lanes, which the register file's six read and three write ports require | the same | 57,599 placed (55,755 of logic, 1,836 spares, 8 revision ties), 64,048 in the final layout, target missed | the same | `make placed-cells`, `make check-spares`, run table |
| SLVT share | 35% of cells at most | 1.9% | the same | 4.8% | the same | flow report |
| hold buffers | under 8% of cell area | 3.82% | the same | 3.93% | the same | flow report |
| static IR drop at the grade's power | 3% per rail | 1.02% (estimate) | 1.01% | 1.11% (7.8 mV, estimate) | 1.10% | `ir` |
| router DRC, LVS, signals on M1 to M7 | none, pass, nothing above M7 | 0, pass, nothing above M7 | the same | 0, pass, nothing above M7 | the same | `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.6%, 99.05% | the same | 99.6%, 99.05% | the same | `coverage` |
| mutants | 85% of all, 70% of control | 100%, 95% | the same | 100%, 95% | the same | `mutants` |
| spare cells | at least 1.5%, every kind within 30 um, counts of the table | 1,836, 34 used | the same | 1,836, 33 used | the same | `make check-spares` |
| REVISION | metal revision 3 of the outline | 0x00001303 | the same | 0x00001303 | the same | goal `bench_revision`, `make revision-ties` |
| the change on the frozen base | no cell added, moved or resized, the touched nets alone rerouted, abstract unchanged | 84 nets, masks V1 to M5 | the same | 86 nets, masks V1 to M6 | the same | `frozen`, goals, `make eco-checks` |
| SoC-level timing of the views | within 2 ps of sign-off, or explained | every group off by 9.5 to 29.7 ps, each listed with its reason | 2.3 to 29.7 ps, each listed | 9.5 to 27.7 ps, each listed | 9.5 to 27.7 ps, each listed | `make eco-soc-timing` |

Power, IR drop and the SRAM paths rest on the SRAM's typical-only view and
zero-delay activity, and are estimates. The 56 mW goal of the 1 GHz grade is
the SRAMs' assumed 30 mW, which does not depend on the clock, plus the rest of
the 52 mW budget at the standard grade's energy per segment: 30 + 22 x
1000/850 = 55.9 mW.

## Metal revision 3 (release 1.4.3)

Release 1.4.3 is commit `faf06f7`, metal revision 3 of both outlines, made
on the release 1.4 bases like the revisions before it. It keeps the beam-clip
flag of release 1.4.1 and both reset mends of release 1.4.2, and mends the
refusal of `STEER` writes
([doc/interface.rst](doc/interface.rst), *Steering banks*): the slave now
judges the refusal by the bank that the running segment has taken, and before
its start is latched by the active bank, which it will take, so that a write
into the inactive bank is taken whenever no running segment holds that bank,
also in the first cycles of a segment after a configuration reset alone.

`REVISION` reads 0x00001303 on both. One RTL patch, one testbench patch with
ten new trials in the `cfg_reset` run, seventeen wrong patches and one
scripted change (`eco/steer_refusal/`) serve both outlines
([doc/specification.rst](doc/specification.rst), *Metal revision 3*). The
mend takes two spare NOR2 gates on each outline, so the change uses 34 spares
on the 5:1 block and 33 on the derivative. Metal revision 2's folder,
`eco/reset_fixes/`, and its four sign-off configurations
(`signoff/*_reset_fixes*.toml`) stay in the tree outside the build and CI;
they run at release 1.4.2's commit, `c56a0a0`, and metal revision 1's
(`eco/clipped/`) at release 1.4.1's, `18eec0f`. The making and sign-off of
the change are recorded in [runs/steer_refusal.rst](runs/steer_refusal.rst).

In a fresh clone, `make signoff THREADS=7 SIDE_BY_SIDE=1
SIGNOFF_FLAGS=--release` (run 61, 3 hours 50 minutes, the two outlines side
by side on 7 cores each) rebuilt both bases to their checksums, made both
changes, signed off all eight configurations with the release bars and ran
every project check, the bound assertions and wrong patches of `make
eco-function` among them. Each configuration ended in SIGNOFF PASS, and every
figure is that of the runs before it.

What is closed:

- The release run (run 61, commit `faf06f7`): both bases rebuilt to their
  checksums and signed off again at both grades, and metal revision 3 of each
  outline signed off at both grades with every target of the table, all eight
  configurations in SIGNOFF PASS with the release bars, with the equivalence
  of each change's final netlist to the patched RTL's synthesis and to the
  patched RTL itself. Runs 57 to 60 gave the same figures. The setup, hold and
  power are those of metal revision 2, but for the derivative's least setup,
  on `m_axis_tvalid`, which is 1.1 ps lower at +62.5 ps.
- The fault is tested by the ten new trials of the `cfg_reset` run, and
  release 1.4.2's RTL fails them at S − 3, S − 2 and S − 1
  (`steer_refusal_unmended` among the probes). The patched testbench passes
  its bench, coverage and mutants at each change configuration, every run with
  the bound assertions passes, and all seventeen wrong patches are caught
  (`make eco-function`, in run 61).
- On each change's final layout: no cell added, moved or resized beyond the two
  revision ties, the 84 and 86 touched nets alone rerouted, the abstract byte
  for byte the base's, the frozen base layers and clock tree, the masks V1 to
  M5 (5:1) and V1 to M6 (2:1) as for metal revisions 1 and 2, `REVISION`
  0x00001303 in both netlists, and the scan shift, reset, spare, wiring,
  feed-point and clock checks (`make eco-checks`).
- Each change's views timed as its SoC will at both grades (`make
  eco-soc-timing`), with every difference from sign-off listed with its
  reason and both probes caught. The listed offsets and reasons were renewed
  from `make eco-soc-reference` on runs 57 to 60, since sign-off's reference
  registers moved with the change, and the 5:1 block's standard grade lists one
  more difference, the AXI4-Lite setup at TT, where the refusal's path now
  hides the `s_axil_bready` path from sign-off's list.
- The integration notes' figures of both outlines are those of metal
  revision 3, written by `scripts/integration_figures.py` from the views and
  sign-off runs of run 61.

What is open or weak:

- The `rtl` check's partner search for the spare flip-flops of the clip flag
  failed again under load, in the derivative's first sign-offs at both grades
  (runs 54 and 56), which ran beside the 5:1 block's: it found no partner for
  them, so bit 7 of the read data went unproved. The same check passed alone on
  the same netlist, and so did runs 57 and 60 of the same configurations, with
  no other sign-off or one beside them. It also failed so in runs 46 and 47,
  and passed in runs 48 to 52 and in all eight configurations of run 61,
  which ran two at a time with nothing else heavy beside them; its cause is
  not known.
- The `cfg_reset` run's ten new trials each need a segment that takes bank 1,
  so the testbench's twelve runs simulate 714 us where they simulated 662 us,
  about 8% longer. In the changes' sign-offs of run 61 they took 35.7 to
  40.7 s of wall time together, and 47.9 s beside heavier load, where the
  sign-off command's guidance is 40 s, and the bench, gate simulation and
  mutants of each sign-off take longer with them.
- Release 1.4.2's weaknesses stand: a valid held from the reset's entry
  register alone has no probe; the drop of a segment by a configuration reset
  first sampled at or before its start is tested without a pending commit
  only; the segment's steering copy starts two cycles earlier than on release
  1.4.1, and no run measured the host store access latency in that window;
  the derivative's change needs ten new masks (V1 to M6) where the 5:1
  block's needs eight, and its `cfg_clk` copy of `ENABLE` stands 40.5 um from
  the register, beyond the 30 um reach of the spare plan.
- Run 61 peaked at 46,748 MB of the machine's 48,327 MB of memory, so a
  release run has little room for more threads or jobs beside it. The first
  start of run 58, beside another sign-off and the views and checks of both
  outlines, was killed by the kernel's out-of-memory handler.
- No group of the SoC-level timing agrees with sign-off within 2 ps: each
  differs by the offset of sign-off's reference register from the mean
  insertion delay, with the model's arcs of a few inputs beyond it.
- The clip flag's edge cases put only I parts of beam 0 on an edge of the rule.
- In the derivative the cfg_clk registers at the crossings arrive 22.4 ps
  after the core_clk registers at SS (10.9 ps at FF), against 5.6 ps in the
  5:1 block; the crossing paths pass with these arrivals.
- The 5:1 block keeps release 1.3's weaknesses: the lane and reciprocal paths
  at 1 GHz with about 42 ps for a late fix, and the steering store's SRAM lead
  of 152.6 ps near the 160 ps bound.
- The STALL checker reads `ENABLE` inside the design, no run loads a `STATUS`
  read at an edge that moves `STALL`, and its stale-bank probe is caught only
  by the core reset run.
- The mutant survivor at `rtl/mvdr_core.sv` line 477 remains.
- From earlier releases, still open: the beams rely on each SRAM holding its
  read data while its clock is stopped, which no run tested with a failing
  macro model; power, IR drop and the SRAM paths rest on the macro's
  typical-only view and zero-delay activity; the final DEFs' utilization after
  the tree and repairs is 50.8% (5:1) and 49.8% (2:1).

## Earlier releases

Each earlier release still builds from its commit (`git checkout <commit>`,
then `make signoff THREADS=8`). Its record holds the release run, the views,
the figures and what was left open.

| release | commit | what it brought | record |
|---|---|---|---|
| 1.4.2 | `c56a0a0` | metal revision 2 of both outlines: the beam valid held from the core reset's entry, and a segment's settings taken before a configuration reset can clear them, with the clip flag, made by one scripted change (`eco/reset_fixes/`) on each outline's release 1.4 layout | [runs/release_1_4_2.rst](runs/release_1_4_2.rst) |
| 1.4.1 | `18eec0f` | metal revision 1 of both outlines: the sticky beam-clip flag `STATUS.CLIPPED`, made by one scripted change (`eco/clipped/`) on each outline's release 1.4 layout | [runs/release_1_4_1.rst](runs/release_1_4_1.rst) |
| 1.4 | `94ed8a3` | the 2:1 derivative for a second SoC, from release 1.3's netlist with its own floorplan, pins, grid and clock structure, and the 5:1 block rebuilt to release 1.3's final DEF, each the base of its own metal revisions | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.3 | `e6f4f80` | a new all-layer base for core_clk at 1 GHz on release 1.0's die and pins, signed off at 1 GHz and at 850 MHz on one layout, with `STATUS.STALL` in the RTL and `REVISION` 0x00001300 | [runs/release_1_3.rst](runs/release_1_3.rst) |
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
testbench with its bound assertions (the beam load and `STALL` checkers) and
synthesis, and then for each outline the layout flow at 1 GHz through detailed
placement, the floorplan and scan check, the revision ties in the synthesized
and placed netlists, the spare cells of the placed layout, the equivalence
proof of the placed netlist against the RTL and the early sign-off of the
placed layout. For the 5:1 block it also compares the placed DEF with release
1.3's (`make placed-base`). Beside the layouts it runs the patched testbench of
each metal-only change (`make eco-bench`); the change's probes, bound
assertions and coverage run in `make signoff`. It passed in 11 minutes 21
seconds at `b1031ef`, the commit that records metal revision 3's sign-off, in
a fresh clone with an empty `HOME`, with the testbenches, the layouts and the
patched testbench side by side.

    make signoff THREADS=8

rebuilds everything from synthesis to GDS for both outlines, runs the whole
sign-off of each outline at 1 GHz and at 850 MHz on its layout, then each
layout's own checks and hand-off views, then makes each metal-only change
(`ECO_NAMES`, now `steer_refusal`) on each outline and does the same for it, with
the SoC-level timing of its views, then the change's bound assertions and
wrong patches, and last the testbench's bound checks
(`SIGNOFF_FLAGS=--release` for a release, `--record` to renew
`runs/signoff.csv`; `SIGNOFF_FLAGS_<configuration>`, where it is set, replaces
`SIGNOFF_FLAGS` for that configuration alone; `SIDE_BY_SIDE=1` runs the two
outlines at once, which needs about twice the 31 GB that one sign-off at 14
cores took). `OUTLINE=2to1` on any layout
target builds or checks the derivative in `build/turin_mvdr_2to1` instead of
the 5:1 block in `build/turin_mvdr`, from the same synthesized netlist.
`make stall-probes` runs the `STALL` checker on its two wrong RTL copies,
`make unit-cells` prints the cells of each unit, `make abstract-pins`
compares the abstract's die and pins with release 1.0's (the derivative's with
its own table), `make clock-report` checks the clock tree and SRAM lead of the
final layout on sign-off's extraction, `make eco-base` compares the final DEF
with the outline's released base of metal-only changes, and `make picture`
draws the layout. A metal-only change on either base is built and signed off
by `make eco-signoff ECO_NAME=<folder>` (with `OUTLINE=2to1` for the
derivative) from its folder in `eco/`, as the specification's *Metal-only
changes* describes, and `make soc-timing` times an outline's views at one
grade as its SoC will, and `make soc-reference` reads the late and early clock
arrival at sign-off's reference registers, which set the differences that it
lists; release 1.2.1's change builds from its own commit, release 1.4.1's
(`eco/clipped/`) from `18eec0f` and release 1.4.2's (`eco/reset_fixes/`) from
`c56a0a0`. `scripts/path_classes.tcl` lists the endpoints of a
layout below a margin, and `scripts/path_classes.py` groups them by path
class and unit. The layout runs on six threads whatever `THREADS` is, and
needs a host that gives it six. Build outputs go to `build/`.

Tools needed: the sign-off command `signoff`, Verilator, Python 3, GNU patch, OpenROAD
for the picture, the checks on DEF files and `make soc-reference`, OpenSTA (`sta`) for the SoC-level
timing of the views, KLayout for the GDS merge and,
through its Python module (`PYTHON_EXE`), the mask comparison of a metal-only change, the
ASAP7 platform of OpenROAD-flow-scripts under `FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools listed with their versions and steps
in [tools/README.rst](tools/README.rst).
