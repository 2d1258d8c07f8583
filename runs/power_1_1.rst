Workload power of release 1.1
=============================

Release 1.0 draws 73.9 mW in the sign-off command's workload run at TT (run
18). Of that, 30 mW is the specification's 3 mW for each SRAM, which the
configuration adds to every macro, and 24.2 mW is the macros' own view, which
charges every clock edge whether the macro is selected or not. The flip-flops
and the clock network take another 12.2 mW, since only the register file's
entries and a few groups in the beam output, ingest and steering store were
behind a clock gate. Release 1.1 cuts this without changing the ports, the
clock, the outline or the schedule, in three changes.

Changes
-------

SRAM clock gates (``bc94a51``). Each macro takes its clock through a gate in
its wrapper, open in the cycles in which it is selected. The sample macros
are selected in 23% of the workload's cycles and the two stores in 2% to 4%,
so the macros' view fell from 24.2 to 4.3 mW. The layout puts each gate where
the macro's clock driver stood on the SRAM clock spine (run 19,
:doc:`sram_clock_gates`).

Channel-pair reads (``bc94a51``). A covariance pass reads only the sample
macros of the channel pairs that its three entries use, 30 of the 48 pair
reads of a segment. This was not built apart from the SRAM gates. From the
enable duty it removes about a quarter of the sample macros' selected cycles,
about 1.3 mW of the 4.3 mW that remain.

Register clock gates (``b532f4d`` to ``5cec823``). Every register group of
about a dozen flip-flops or more that holds its value in most cycles now loads
through a ``clock_gate`` with its whole load condition as the enable and the
test enable on ``scan_en``. The exponent table, the solve engine's job and
lane state, the reciprocal stages, the normalizer and the sequencer's
settings open in under 1% of the cycles, the covariance holding registers in
0.3%, and the lane pipeline stages for a valid term only (74% to 83% of the
cycles). The lanes' result control loads only for a last term, and the
crossbar outputs only for the term that takes them. The share of flip-flops
behind a gate went from 37% to 93%.

Results
-------

Runs 18, 19 and 20 are whole or partial sign-off runs of release 1.0, of the
SRAM gates alone and of all three changes (``c9ab3c3``, whose netlist equals
that of the landing commit). The split comes from each run's
``power/instances.tsv`` and final netlist by ``scripts/power_split.py``.
A second sign-off run on run 20's layout, with the goal no longer pending,
passed and renewed ``runs/signoff.csv`` with ``--record``. Combinational cells take the unit of the nearest register or macro that they
feed, and cells that drive only clock pins count as the clock network.

=================================  =========  =========  =========
part, mW                           run 18     run 19     run 20
=================================  =========  =========  =========
SRAMs, specification (10 x 3 mW)   30.00      30.00      30.00
SRAMs, macro view                  24.18      4.26       4.26
sequential cells                   8.11       8.03       3.51
combinational cells                7.46       7.14       5.94
clock network                      4.06       4.02       2.11
clock gates                        0.08       0.10       0.27
total                              73.89      53.56      46.10
=================================  =========  =========  =========

==================  ======  ======  ======
unit, mW            run 18  run 19  run 20
==================  ======  ======  ======
sample buffer       19.36   3.92    3.92
MAC lanes           9.07    8.91    7.59
clock network       4.06    4.02    2.11
covariance store    2.79    0.58    0.28
steering store      2.49    0.25    0.19
register file       1.53    1.54    0.30
solve engine        1.43    1.42    0.23
channel crossbar    0.85    0.63    0.61
sequencer           0.83    0.83    0.35
reciprocal unit     0.48    0.48    0.03
beam output         0.44    0.42    0.29
normalizer          0.18    0.18    0.03
sample ingest       0.16    0.16    0.04
host control        0.15    0.15    0.09
others              0.06    0.06    0.06
==================  ======  ======  ======

The unit rows leave out the 30 mW of the specification. The register file
fell from 1.53 to 0.30 mW although its gates are those of release 1.0,
because its write data now holds between results instead of following the
lanes' pipelines every cycle.

The power goal of at most 52 mW is met with 5.9 mW to spare. The MAC lanes
are now the largest part after the SRAMs, 7.6 mW of the 16.1 mW that the
netlist draws, and most of it is the multipliers' combinational power in the
74% to 83% of cycles that carry a term.

Attempts that failed
--------------------

- The first layout with the SRAM gates left the east pair of sample macros 21
  ps ahead of its driving flip-flops in the stand-alone clock report, and hold
  at FF missed by 7.5 ps into that pair's write data. Starting the spine
  ahead of the root buffer gained about 14 ps, and a repeater at every pair
  instead of every other one gained nothing (run 19).
- The merged gating first failed ``test=core_reset`` from a random start: the
  register file's write-collision assertion fired 3 ns into the run, before
  the core reset had acted, on result registers that now hold their power-up
  state. The assertion, and two others with the same exposure (design review
  P7), now wait for the first reset.

Not run
-------

The pair reads were not measured apart from the SRAM gates. The power of the
SRAMs rests on the macro's typical-only view, and the workload's activity
comes from a simulation without cell delays, so glitch power is left out.
