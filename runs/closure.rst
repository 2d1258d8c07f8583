Closure sign-off
================

Run 16 passed the sign-off command but failed the project's placed-cell check,
and left two mutation survivors. Before this run the outline goal of the
limits (die area at most 28,300 um2) was taken in, the planned size was
corrected to the built one (the specification's *Units*), the placed-cell
check now holds the layout to 59,338 cells within 10%, and the testbench got
the checks below. The layout's inputs did not change, so synthesis, placement
and routing gave the same database as run 16 (final DEF SHA-256 beginning
``a1a84cc2df1d``).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``6e1e4d1`` in 23 minutes on 8 cores, with an empty build folder:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 497 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS turin_mvdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9423 scan flops, 870 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   BENCH PASS (each of the 11 runs with the bound assertions)
   PASS placed cells 59338 against 59338 planned (+0.0%), limit 65272
   16 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 a1a84cc2df1d), built at 6e1e4d153ed3

Every own check passed in the same run, so the block is signed off at
``6e1e4d1``. The placed-cell check was seen to fail on a bad input
before the run: on a copy of the placed DEF with 6,000 cells added (and the
cell report's total raised to match) it printed ``FAIL placed cells 65338
against 59338 planned (+10.1%), limit 65272`` and exited 1. The run wrote ``runs/signoff.csv`` afresh, and it came out equal
to the committed file, so no figure moved.

=================================  ==============  ==============
figure                             run 16          run 17
=================================  ==============  ==============
setup slack, func SS               +48.8 ps        +48.8 ps
hold slack, func FF, SS            +10.8, +33.6    +10.8, +33.6
shift setup, SS                    +5,535 ps       +5,535 ps
port skew, clock slew              8.7, 29.5 ps    8.7, 29.5 ps
least SRAM clock lead, FF          54.6 ps         54.6 ps
hold buffers, share of cell area   2.97%           2.97%
SLVT share of cells                2.8%            2.8%
placed cells, check's limit        59,338, 57,200  59,338, 65,272
die area, goal                     28,170 um2      28,170, at most 28,300 um2
power, workload at TT              73.9 mW         73.9 mW
static IR drop, feed points        1.75%           1.75%
mutants, all and control           96.7%, 95.0%    100%, 95.0%
segment period, workload           3,472           3,472, checked exactly
=================================  ==============  ==============

Mutation survivors
------------------

The scoreboard mutant of ``rtl/solve_engine.sv`` line 551 gave correct beams
with a segment three cycles short. The interface now states the segment period
(exactly 3,472 cycles) and the latency from beat 127 to the first beam (2,083
cycles into an idle core, 5,427 and then 5,433 behind a running segment), and
the workload and extremes runs check both for equality, so the mutation check
now catches the mutant (``test=workload``). The specification's phase table
and the model's schedule were brought to the same 3,472 cycles (see
``schedule``).

The mutant of ``rtl/mvdr_core.sv`` line 444 (the raw-tag compare held at 1)
lets covariance results load the whole-beam registers, which are overwritten
before any rounding, so no port shows it. An assertion bound into the core
from ``tb/beam_load_check.sv`` requires every whole-beam load to come from a
lane result of the apply kind. ``make bench-assertions`` runs the 11 testbench
runs with it, in CI and in ``make signoff``, and with the mutant applied by hand
10 of the 11 runs failed (``crossing_resets`` sends no segment). The sign-off
command's mutation check still lists the mutant as a survivor (control 19 of
20), because its bench may not reach inside the design and it simulates the
design without assertions. This survivor stays listed here and in the README.

Not run
-------

The TT timing of the views and the manifest were built, but the SoC's own
timing with these views was not run.
