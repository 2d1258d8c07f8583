Release 1.1
===========

Release 1.1 is commit ``b0088c4``. In a fresh clone of it, with the locked
limits and testbench beside it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt synthesis, the
layout, the GDS and the hand-off views in 25 minutes on 8 cores, and the
sign-off command judged them with its release bars (run 21). ``signoff/pending``
was empty, the testbench has no pending list, and the lock check found the
testbench and its vectors as released.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        15 of 15 items passed, 309 s
   PASS  power        4 of 4 items passed, 880 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  clocks       16 of 16 items passed, 1276 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=46.098 period_ns=1.1764 setup_slack_ns=0.044933 hold_slack_ns=0.011053 ...
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9430 scan flops, 870 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   BENCH PASS (each of the 11 runs with the bound assertions)
   PASS placed cells 57163 against 59338 planned (-3.7%), limit 65272
   16 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 33bc50c130ce), built at b0088c47a09c
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0

The excerpt keeps nine of the 29 checks that passed; none failed. The
sign-off report records ``"release": true`` and no check left unrun. The
``goals`` check holds the three goals, workload power among them (46.1 mW
against at most 52). The figures agree with ``runs/signoff.csv`` (the
``record`` check), which a sign-off run with ``--record`` on run 20's layout
had renewed.

Outline and pins
----------------

``make abstract-pins`` compared the abstract of the run with the die and the
535 pins (737 shapes, each with its layer and rectangle) that
``signoff/abstract_pins.txt`` holds from release 1.0's abstract, and found
them equal. The abstract LEF of the run has the same SHA-256 as release 1.0's
(``a98b315d0191f517`` in both manifests), so the M7 straps are the same too,
and ``signoff/feed_points.toml`` matched the final DEF. The check was seen to
fail on three altered copies of the run's abstract: one pin moved by 48 nm,
one pin on M6 instead of M5, and a die 0.1 um wider, each reported as one
difference with exit status 1.

Views
-----

The manifest of the views, written by ``scripts/views_manifest.py`` in the
run, with the checksums cut to 16 digits. Every view was built at
``b0088c4`` from the final DEF whose SHA-256 begins with ``33bc50c130ce``.

========================  ===========  ==================
view                      bytes        SHA-256
========================  ===========  ==================
``turin_mvdr.gds``        132,891,118  1884918bd890b1f6
``turin_mvdr.lef``             94,564  a98b315d0191f517
``turin_mvdr.v``            8,576,042  a617b2593634dae0
``turin_mvdr_ss.lib``       1,465,034  7779b9081e7d9db6
``turin_mvdr_ss.spef``    106,470,057  0bd9bc4fdc28861d
``turin_mvdr_tt.lib``       1,486,974  012b0b5ab2fa3972
``turin_mvdr_tt.spef``    106,470,059  4254cff7ae7db1de
``turin_mvdr_ff.lib``       1,474,371  75729360f0397b4a
``turin_mvdr_ff.spef``    106,470,058  92edc5c10d614ee3
``turin_mvdr_func.sdc``       272,665  a144921f693bb7cd
``turin_mvdr_shift.sdc``      273,328  c1db6571f843d21b
``timing_func_ss.rpt``         47,143  41757388f125757d
``timing_func_tt.rpt``         46,782  013b4c4915d60a86
``timing_func_ff.rpt``         40,192  3357b8bfa5fd48c6
``timing_shift_ss.rpt``        38,051  c1e252c71166a95c
``timing_shift_ff.rpt``        38,445  d55f58bbb04d9d20
========================  ===========  ==================

No view is committed. Each timing view was written in a session with only its
own corner loaded. The views check compared each view with the final database
and its manifest entry, as *Integration notes*, section Hand-off views,
describes.

Figures against release 1.0
---------------------------

=================================  ===================  ===================
figure                             run 18, ``b3ab9b3``  run 21, ``b0088c4``
=================================  ===================  ===================
final DEF, SHA-256                 a1a84cc2df1d         33bc50c130ce
power, workload at TT              73.9 mW              46.1 mW
of which the SRAMs                 54.2 mW              34.3 mW
setup slack, func SS               +48.8 ps             +44.9 ps
hold slack, func FF, SS            +10.8, +33.6 ps      +11.1, +25.4 ps
shift setup, SS                    +5,535 ps            +5,549 ps
port skew, clock slew              8.7, 29.5 ps         12.3, 31.8 ps
least SRAM clock lead, FF          54.6 ps              78.4 ps
placed cells, after routing        59,338, 63,962       57,163, 63,557
cell area                          9,535 um2            9,382 um2
die area                           28,170 um2           28,170 um2
utilization, placement             48.2%                47.3%
SLVT share, hold buffers           2.8%, 2.97%          4.5%, 3.90%
static IR drop, feed points        1.75%                1.01%
router DRC, DRC                    0, 0                 0, 0
coverage, lines and branches       99.3%, 98.7%         99.5%, 98.9%
mutants, all and control           100%, 95%            100%, 95%
segment period, workload           3,472                3,472
=================================  ===================  ===================

The SRAM lead is that of the final stage's clock report. ``make clock-report``
on run 21's layout reads 44.7 ps for the same pins, as in run 20, since its
extraction prices the wide wires of the SRAM clock spine higher; release 1.0
read 31.3 ps there against 54.6. In run 21 both readings are above 40 ps.
The sign-off command's hold check at FF (+11.1 ps), which judges the paths into
the macros on its own extraction, is the binding one.

Run 21 gave the same figures as run 20 (``c9ab3c3``). The RTL of the two
differs only in the reset wait of two assertions, the reset ports that carry
it, and one net declaration, and the synthesized netlists are the same. Only
documents and run records changed besides.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``923a427``, the release record's commit, with
an empty home folder and the locked limits and testbench beside it, passed in
12 minutes (``make ci``: the model, the unit benches, the sign-off command's
lock, design, bench, mutants and coverage checks, the bound assertions,
synthesis, placement, the floorplan and scan check, equivalence and the early
sign-off of the placed layout). The same run on ``b0088c4`` took 13 minutes.

Not run
-------

The SoC's timing and IR drop with these views were not run. The one mutant
that survives the command's mutation check (``rtl/mvdr_core.sv`` line 477, the
raw-tag compare held at 1) is caught only by the bound assertions. Power, IR
drop and the SRAM paths rest on the macro's typical-only view, and the
workload's activity comes from a simulation without cell delays. No run used
an SRAM model whose outputs change or decay while its clock is stopped.

Release notes
-------------

Release 1.1 recovers workload power without changing the ports, the clocks,
the outline, the pins or any target of release 1.0. The block was signed off
at 1.1, and release 1.2 supersedes it. Against release 1.0 it changes the
following:

- Each SRAM is clocked through a clock gate of its own in the wrapper, with the
  test enable on ``scan_en``, open exactly in the cycles in which the macro is
  selected. The layout places each gate where the macro's clock driver stood
  on the SRAM clock spine, and the spine now starts ahead of the root buffer.
- A covariance pass selects only the sample macros of the channel pairs that
  its entries use (30 of 48 pair reads).
- Every register group of about a dozen flip-flops or more that holds its
  value in most cycles is loaded through a ``clock_gate``. The share of
  flip-flops behind a gate rose from 37% to 93%.
- The floorplan takes release 1.0's die and core instead of sizing them from
  the synthesized area, and ``make abstract-pins`` checks the abstract against
  release 1.0's.

Workload power at TT fell from 73.9 mW (run 18) to 46.1 mW (run 21). The
macros' own view fell from 24.2 to 4.3 mW, the flip-flops from 8.1 to 3.5 mW,
the logic from 7.5 to 5.9 mW and the clock network from 4.1 to 2.1 mW, while
the 30 mW that the specification assumes for the ten SRAMs is unchanged.
:doc:`power_1_1` splits it by part and unit. The clock gating changed the RTL
after its freeze, for a reason from the power report, and the change was
reviewed on the requirements, the specification and the change alone before
it landed (findings P1 to P8 of the *Design review*, each with its fix and the
test or run that covers it).

Closed at 1.1: everything that release 1.0 closed, now on the 1.1 RTL and
layout, the workload power goal of at most 52 mW, the SRAM and register clock
gating with its design review, and the outline and pins of release 1.0.

Open or weak at 1.1, beyond what the previous section lists:

- The surviving mutant loads covariance results into whole-beam registers that
  are overwritten before rounding, so no port shows it. The sign-off command's
  mutation check runs the design without the bound assertion that catches it.
- The beams rely on each SRAM holding its read data statically while its clock
  is stopped, for an unbounded time while the beam output is held back
  (findings L1 and P4). The specification and the integration notes require
  this of the production macro.
- A clock gate held open changes only power, so such a mutant is caught only
  by the mutation check's proof (finding P6). No bench fails on it.
- The saving of the channel-pair reads was not measured apart from the SRAM
  gates.
- The extraction of ``make clock-report`` gives the same SPEF as sign-off's,
  so 44.7 ps, not the final stage's 78.4 ps, is release 1.1's SRAM lead. It is
  above the required 40 ps.
