Release 1.3
===========

Release 1.3 is commit ``e6f4f80``, a new all-layer base of the block on the
die, pins and straps of release 1.0, built for core_clk at 1,000 ps (cfg_clk
2,000 ps) and signed off at that grade and, on the same layout, at 850 MHz
(1,176.4 and 2,352.8 ps), the standard grade. Metal revision 1's
``STATUS.STALL`` is ordinary RTL of the base, and ``REVISION`` reads
0x00001300. In a fresh clone of it, with the locked files beside it and an
empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt
synthesis, the layout, the GDS and the hand-off views, signed off
``signoff/turin_mvdr.toml`` (1 GHz) and ``signoff/turin_mvdr_850.toml``
(850 MHz) with the release bars, and ran every project check on the layout,
in 52 minutes on 8 cores (run 36). How the layout reached 1 GHz is recorded in
:doc:`one_ghz_plan` and :doc:`one_ghz_layout`.

.. code-block:: text

   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 303 s
   PASS  slack        36 of 36 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  power        4 of 4 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=49.523 period_ns=1 setup_slack_ns=0.032228 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 780 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  gatesim      24 of 24 items passed, 893 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=46.81 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   BENCH PASS (12 runs, each with the beam load and STALL checkers bound in)
   caught set_late in the backpressure run:
   caught stale_bank in the core_reset run:
   PASS placed cells 56822 against 59338 planned (-4.2%), limit 65272
   19 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 aca2ba3dab0b), built at e6f4f80b6c14
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0
   clock checks pass
   metal revision in the ties: 0x00, expected 0x00
   1836 spares, 0 used, reach of the unused from 63822 placed cells, limit 30.0 um, in build/turin_mvdr/final/turin_mvdr.def
   spares: PASS
   build/turin_mvdr/final/turin_mvdr.def: OK

The excerpt keeps some of the checks of each grade; none failed, and the
``BENCH PASS`` line stands for the twelve that the log prints. Each sign-off
report records ``"release": true`` with no check left unrun, and the figures
of both agreed with ``runs/signoff.csv`` (the ``record`` check), which run 35
had renewed with ``--record`` on the same layout. ``signoff/pending`` was
empty, and the lock check found the locked testbench, bound check, vectors and
limits as locked. After the run, ``make eco-base`` in the same clone found the
final DEF equal to ``eco/base.sha256``.

Timing at 1 GHz by path class
-----------------------------

``scripts/path_classes.tcl`` listed the endpoints of the final DEF within 60
ps of failing setup at SS and within 15 ps of failing hold at FF, on the
sign-off command's parasitics of each corner, and ``scripts/path_classes.py``
grouped them. Every endpoint passes.

=======================================================  ==========  =========
setup at SS, 1 GHz, endpoints under 60 ps                worst, ps   endpoints
=======================================================  ==========  =========
other control (solve engine lane slot into core issue)   +32.2       40
lane multiplier                                          +41.7       2
lane write-back, rounding and saturation                 +42.4       46
reciprocal unit                                          +42.6       10
=======================================================  ==========  =========

No register-file read, accumulator loop, crossbar, SRAM, port or cfg_clk path
comes within 60 ps. The classes that failed by 90 to 115 ps on release
1.2.1's layout (:doc:`one_ghz_plan`) now keep 32 to 43 ps.

=======================================================  ==========  =========
hold at FF, endpoints under 15 ps                        worst, ps   endpoints
=======================================================  ==========  =========
register-file read                                       +10.9       9
port paths                                               +11.2       12
cfg_clk paths                                            +11.3       44
other control                                            +11.6       460
lane multiplier                                          +11.7       21
reciprocal unit                                          +11.9       83
accumulator loop                                         +12.0       5
crossbar                                                 +12.3       2
write into the register file                             +12.5       3
lane write-back                                          +13.3       9
=======================================================  ==========  =========

Hold is repaired to a 10 ps margin at FF, which is why 648 endpoints stand
between 10.9 and 15 ps. Hold does not depend on the period, so the standard
grade has the same hold figures.

Vt mix and hold buffers
-----------------------

SLVT holds 1,273 of 65,666 cells (1.9%, against 35% allowed and 3.6% in
release 1.2.1), and hold buffers 374.2 um2 of 9,782.3 um2 of cell area
(3.82%, against 8%). ``scripts/slvt_units.py`` on the final netlist places
the SLVT cells by the step that placed them and by unit (a cell's own name,
or that of the first named cell in its fan-out):

=====================================  =====  =====
placed by                              cells  share
=====================================  =====  =====
synthesis                              883    69.4%
the layout's timing repair             206    16.2%
clock tree and SRAM spine              184    14.5%
=====================================  =====  =====

By unit, the MAC lanes take 635 (49.9%), the sequencer 201 (15.8%), the
register file 96, the solve engine 88, the reciprocal unit 60, and the rest
under 35 each.

SRAM clock lead
---------------

``make clock-report`` on sign-off's extraction:

.. code-block:: text

   u_buffer.g_bank[0].g_pair[3].u_sram.u_macro           143.6    203.7     60.1
   u_buffer.g_bank[1].g_pair[3].u_sram.u_macro           143.1    203.7     60.5
   u_store.u_sram.u_macro                                 53.8    206.4    152.6
   clock checks pass

The least lead is 60.1 ps at FF (at least 40 ps required), at the farthest
sample pair, which the slvt spine serves. The largest, 152.6 ps at the
steering store fed from the root's net, stays below the 160 ps at which the
macro's outputs would fail hold, and sign-off's hold check at FF passes those
paths.

Power at each grade
-------------------

=====================================  ============  ============
part, mW at TT on the workload         1 GHz         850 MHz
=====================================  ============  ============
SRAMs, assumed (10 x 3 mW)             30.00         30.00
SRAMs, from their view                 4.78          4.26
combinational                          6.92          5.90
sequential                             4.44          3.78
clock network                          3.10          2.63
clock gates                            0.28          0.24
total                                  49.52         46.81
goal                                   56            52
=====================================  ============  ============

The split is ``scripts/power_split.py`` on each grade's power report. Without
the SRAMs, the block draws 14.74 mW at 1 GHz and 12.55 mW at 850 MHz, a ratio
of 1.17 against the clock's 1.18: the same energy per cycle. The 1 GHz goal is
derived as the SRAMs' fixed 30 mW plus the rest of the 52 mW budget scaled by
the clock, 30 + 22 x 1000/850 = 55.9 mW. Leakage is 1.39 mW at TT at either
grade. These figures rest on the SRAM's typical-only view and zero-delay
activity and are estimates.

Against release 1.2.1
---------------------

=====================================  ============  ============  ============
figure                                 run 30        run 36        run 36
                                       (850 MHz)     1 GHz         850 MHz
=====================================  ============  ============  ============
setup at SS                            +61.7 ps      +32.2 ps      +208.6 ps
hold at FF                             +11.1 ps      +10.9 ps      +10.9 ps
workload power at TT                   46.56 mW      49.52 mW      46.81 mW
SRAM clock lead at FF, least           47.8 ps       60.1 ps       60.1 ps
port register spread                   12.1 ps       14.0 ps       14.0 ps
SLVT share                             3.6%          1.9%          1.9%
hold buffers, share of cell area       3.99%         3.82%         3.82%
cell area                              9,602.6 um2   9,782.3 um2   9,782.3 um2
placed cells (taps, fill excluded)     64,627        65,666        65,666
utilization, placed / final            47.9 / 50.1%  48.3 / 51.0%  48.3 / 51.0%
static IR drop                         1.02%         1.02%         1.01%
spare reach, worst kind                29.9 um       27.6 um       27.6 um
segment period                         3,472         3,472         3,472
REVISION                               0x00001201    0x00001300    0x00001300
=====================================  ============  ============  ============

The testbench's package
-----------------------

Against the package of release 1.2.1 (release 1.2's package with the package
part of ``eco/rev1/tb.patch`` applied), the only change is the revision:

.. code-block:: text

   -  localparam logic [31:0] REVISION_VALUE = 32'h0000_1201;
   +  localparam logic [31:0] REVISION_VALUE = 32'h0000_1300;

No exact-timing constant changed (``SEGMENT_CYCLES`` 3,472, ``IDLE_LATENCY``,
``SECOND_LATENCY``, ``STREAM_LATENCY``), since no RTL was retimed and no cycle
figure of the interface moved.

What was not run or stays open
------------------------------

- The hand-off SPEF and timing reports come from the layout tool's own
  extraction, which the views have always used. Their 1 GHz setup at SS reads
  +22.4 ps, 9.8 ps below sign-off's +32.2 ps on the same layout, because that
  extraction gives the wide spine wires more capacitance.
- The Liberty views are written from the 1 GHz constraints and serve both
  grades, since their arcs do not depend on the period. No SoC-level timing
  with them was run at either grade.
- A late metal-only fix on the lane and reciprocal paths has about 42 ps of
  setup to work with, and one LVT spare gate from the nearest cluster takes
  most of it (*Spare cells* in the specification).
- The ``STALL`` checker reads ``ENABLE`` inside the design, and no run loads
  a ``STATUS`` read at an edge that moves the flag.
- The mutant survivor at ``rtl/mvdr_core.sv`` line 477 remains (100% of all
  mutants and 95% of control caught).
- CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed in 12
  minutes at ``6e8bd56``, with the same RTL, flow and checks as the release
  commit, and in 11 minutes at ``aee1e34``, after the release documents.
- From earlier releases: SRAM static hold with a failing macro model, the
  typical-only SRAM view and zero-delay activity, and the final utilization
  (51.0%) after the tree and repairs.
