Release 1.4
===========

Release 1.4 is commit ``94ed8a3``. It adds a derivative of the block in a 2:1
outline for a second SoC's slot, with the front-end on its west edge, the
range-FFT cluster on its east edge and the control bridge and clock source to
its south, and keeps the 5:1 block of release 1.3 unchanged. Both layouts start
from the one synthesized netlist of release 1.3's RTL, so both read
``REVISION`` 0x00001300. In a fresh clone, with the locked files beside it and
an empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
rebuilt synthesis, both layouts, their GDS and hand-off views, signed off the
four configurations with the release bars, and ran every project check on
each layout, in 115 minutes on 8 cores (run 39). How the derivative's
layout was reached is recorded in :doc:`derivative_layout`.

.. code-block:: text

   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=49.523 period_ns=1 setup_slack_ns=0.032228 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 542 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=46.81 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 11 passed, 0 failed
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   PASS placed cells 56822 against 59338 planned (-4.2%), limit 65272
   19 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 aca2ba3dab0b), built at 94ed8a3382d9
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0
   spares: PASS
   build/turin_mvdr/final/turin_mvdr.def: OK
   feed_points: signoff/feed_points_2to1.toml matches build/turin_mvdr_2to1/final/turin_mvdr.def
   PASS  grid         7 of 7 items passed, 280 s
   PASS  slack        36 of 36 items passed, 631 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=48.805 period_ns=1 setup_slack_ns=0.067404 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 548 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=46.201 period_ns=1.1764 setup_slack_ns=0.2438 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   PASS placed cells 55755 against 59338 planned (-6.0%), limit 65272
   19 views of turin_mvdr in build/turin_mvdr_2to1/views match the final DEF (sha256 1c52a8d0fa18), built at 94ed8a3382d9
   PASS abstract pins: die 234.36 x 117.18 um and 535 pins (665 shapes) as in the plan in signoff/abstract_pins_2to1.txt
   spares: PASS
   build/turin_mvdr_2to1/final/turin_mvdr.def: OK
   BENCH PASS (12 runs, each with the beam load and STALL checkers bound in)
   caught set_late in the backpressure run:
   caught set_late in the cfg_reset run:
   caught stale_bank in the core_reset run:

The excerpt keeps some of the checks of each configuration and of each
layout's own checks; none failed, and the ``BENCH PASS`` line stands for the
twelve that the log prints. The 5:1 block's floorplan check counts eleven
verdicts, since it also holds the core to 5:1, and the derivative's ten.
Each sign-off report records ``"release": true`` with no check left unrun, and
the figures of all four agreed with ``runs/signoff.csv`` (the ``record``
check), which run 36 renewed for the 5:1 block and run 38 for the derivative
on the same layouts. ``signoff/pending`` was empty, and the lock check found
the locked RTL, testbench package, bound checks, vectors and limits as locked.
The 5:1 block's placed and final DEFs were release 1.3's (``make
placed-base`` in CI, ``make eco-base`` in the release run), and the
derivative's final DEF the one in ``eco/base_2to1.sha256``.

The derivative's floorplan
--------------------------

The die is 234.36 x 117.18 um (27,462 um2, exactly 2:1, against the limit of
28,300 um2), with a core of 232.2 x 115.02 um and four rows of margin on every
edge. The sample macros stand in a column of four facing pairs, R0 and MY,
along the west edge with pair 0 at the north, and each pair's 64 sample pins
lie on the west edge within its own rows, on M4 and M6 in turn. The stores are
stacked on the south edge about 40 um east of the column, facing east. The
beams leave on the east edge, and the AXI4-Lite, clocks, resets and scan pins
take the west 80 um of the south edge. The first placement (run 37) kept this
plan: its global route left one track over on one gcell edge, its wire was
10% shorter than the 5:1 block's, and the one tight area, just north of the
store column, routed clean. The only change after it was to the spare
clusters, which missed their reach in the new outline (run 38).

Timing at 1 GHz by path class
-----------------------------

``scripts/path_classes.tcl`` listed the derivative's endpoints within 100 ps
of failing setup at SS and within 15 ps of failing hold at FF, on the sign-off
command's parasitics of each corner, and ``scripts/path_classes.py`` grouped
them. Every endpoint passes.

=======================================================  ==========  =========
setup at SS, 1 GHz, endpoints under 100 ps               worst, ps   endpoints
=======================================================  ==========  =========
lane write-back, rounding and saturation                 +67.4       90
reciprocal unit                                          +71.5       13
SRAM paths                                               +76.7       25
lane multiplier                                          +84.2       13
other control                                            +86.2       21
register-file read                                       +94.3       3
=======================================================  ==========  =========

=======================================================  ==========  =========
hold at FF, endpoints under 15 ps                        worst, ps   endpoints
=======================================================  ==========  =========
other control                                            +11.3       576
reciprocal unit                                          +12.0       87
lane multiplier                                          +12.3       68
register-file read                                       +12.5       21
lane write-back                                          +12.5       26
cfg_clk paths                                            +12.8       20
crossbar                                                 +12.9       4
accumulator loop                                         +12.9       14
write into the register file                             +13.1       69
=======================================================  ==========  =========

Hold is repaired to a 10 ps margin at FF, as in the 5:1 block, and does not
depend on the period, so the standard grade has the same hold figures.

Vt mix, hold buffers, SRAM lead, drop and power
-----------------------------------------------

SLVT holds 3,078 of 64,048 cells (4.8%, against 35% allowed and the 5:1
block's 1.9%), and hold buffers 376.8 um2 of 9,588.1 um2 of cell area (3.93%,
against 8%). ``scripts/slvt_units.py`` on the final netlist finds 2,487 of
the SLVT cells among the synthesized cells, 406 placed by the layout's
repairs and 185 in the clock tree and spine. The synthesized netlist holds 80.
The clock tree stage's setup repair sizes every cell together, and it took
3,231 cells to another Vt while it mended 32 endpoints of the steering
store's write data, 126.3 ps short on the placement estimates. By unit the
MAC lanes take 1,456 (47.3%), the reciprocal unit 336 and the core's issue
logic 294.

``make OUTLINE=2to1 clock-report`` on sign-off's extraction gives the SRAM
leads at FF, all inside the 40 to 160 ps:

.. code-block:: text

   u_buffer.g_bank[0].g_pair[0].u_sram.u_macro           104.3    173.2     68.9
   u_buffer.g_bank[0].g_pair[3].u_sram.u_macro            60.1    173.2    113.1
   u_core.u_covariance.u_store.u_macro                    80.8    168.0     87.2
   u_store.u_sram.u_macro                                 80.5    166.7     86.2
   clock checks pass

The largest lead, 113.1 ps, is far from the 160 ps bound, where the 5:1
block's steering store reaches 152.6 ps.

The static drop with the SoC's M8 straps feeding the derivative's 22 M7 straps
of each rail every 20 um is 1.11% (7.8 mV) at the 1 GHz grade's power and
1.10% at 850 MHz, against 3%. Workload power at TT is 48.8 mW at 1 GHz and
46.2 mW at 850 MHz (goals 56 and 52 mW), of which the SRAMs' assumed share is
34.8 and 34.3 mW. Both rest on the SRAM's typical-only view and zero-delay
activity, and are estimates.

The derivative against the 5:1 block
------------------------------------

===========================================  ===================  ===================
figure                                       5:1 block (run 36)   2:1 derivative (run 39)
===========================================  ===================  ===================
die                                          375.3 x 75.06 um     234.36 x 117.18 um
die area                                     28,170 um2           27,462 um2
utilization after placement                  48.3%                47.8%
utilization of the final DEF                 50.8%                49.8%
setup at SS, 1 GHz                           +32.2 ps             +67.4 ps
setup at SS, 850 MHz                         +208.6 ps            +243.8 ps
hold at FF, at SS                            +10.9, +25.1 ps      +11.3, +28.1 ps
scan shift setup at SS                       +5,536 ps            +5,580 ps
workload power at TT, 1 GHz                  49.52 mW             48.81 mW
workload power at TT, 850 MHz                46.81 mW             46.20 mW
placed cells, taps and fillers aside         65,666               64,048
cell area                                    9,782 um2            9,588 um2
routed wire                                  581,065 um           503,946 um
core_clk insertion at SS, mean               348.8 ps             307.1 ps
port registers against the mean arrival      14.0 ps              8.4 ps
SRAM lead at FF, least and largest           60.1, 152.6 ps       68.9, 113.1 ps
cfg_clk after core_clk at crossings, SS      5.6 ps               22.4 ps
SLVT share                                   1.9%                 4.8%
hold buffers, share of cell area             3.82%                3.93%
static drop at the 1 GHz power               1.02%                1.11%
spare reach                                  27.6 um              28.8 um
router DRC                                   0                    0
===========================================  ===================  ===================

Hand-off views
--------------

Each outline has its own views in its build folder
(``build/turin_mvdr/views`` and ``build/turin_mvdr_2to1/views``): the GDS, the
abstract LEF, the scan-stitched netlist, a SPEF and a Liberty model for each
corner, and for each grade its SDC and its SS and FF timing reports. Every
corner's SPEF now comes from OpenROAD's extraction of the final DEF with the
kit's rules, as sign-off's does, and the Liberty models and timing reports
are written from it. Each corner's SPEF equals sign-off's apart from its date
line. The 5:1 block's ``func`` report at SS now gives +32.2 ps, sign-off's
figure, where release 1.3's views gave +22.4 ps from the layout tool's own
extraction. The derivative's gives +65.8 ps against sign-off's +67.4 ps,
because the layout tool's timer writes the reports from the same SPEF. ``make check-views`` passed for both outlines, and
``make abstract-pins`` held the 5:1 abstract to release 1.0's pins and the
derivative's to its own table, ``signoff/abstract_pins_2to1.txt``.

Continuous integration
----------------------

CI now places both outlines, checks their floorplans, revision ties and
spares, proves both placed netlists equal to the RTL, runs the early
sign-off on both, and holds the 5:1 block's placed DEF to
``eco/placed.sha256``. It passed in 16 minutes 24 s at ``8319cc2`` and in 17
minutes 45 s at ``70fcaec``, after the release documents, each in a fresh
clone with an empty ``HOME``. The placed-DEF comparison was seen to fail on a
copy whose 5:1 settings moved the sample row by one site.

What was not run or stays open
------------------------------

- In the derivative the cfg_clk registers at the crossings arrive 22.4 ps
  after the core_clk registers at SS and 10.9 ps after at FF. The crossing
  paths are timed with these arrivals and pass. The delay chain at the
  cfg_clk root moves the offset in steps of about 18 ps, and its last step
  overshot (:doc:`derivative_layout`).
- SoC-level timing with either outline's views was not run, and the views'
  timing reports differ from sign-off's by up to 1.6 ps (the derivative's
  setup at SS), since the layout tool's timer writes them from the same SPEF.
- The weaknesses of release 1.3 stay with the 5:1 block, as the README lists.
