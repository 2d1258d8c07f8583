Release 1.0
===========

Release 1.0 is commit ``b3ab9b3``. In a fresh clone of it, with the locked
limits beside it and an empty build folder,
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt synthesis, the
layout, the GDS and the hand-off views in 23 minutes on 8 cores, and the
sign-off command judged them with its release bars. ``signoff/pending`` was
empty and the testbench has no pending list.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 478 s
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9423 scan flops, 870 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   BENCH PASS (each of the 11 runs with the bound assertions)
   PASS placed cells 59338 against 59338 planned (+0.0%), limit 65272
   16 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 a1a84cc2df1d), built at b3ab9b3135b5

The sign-off report records ``"release": true`` and no check left unrun. The
figures agree with ``runs/signoff.csv`` (the ``record`` check), which was not
renewed.

Views
-----

The manifest of the views, written by ``scripts/views_manifest.py`` in the
run, with the checksums cut to 16 digits. Every view was built at
``b3ab9b3`` from the final DEF whose SHA-256 begins with ``a1a84cc2df1d``.

========================  ===========  ==================
view                      bytes        SHA-256
========================  ===========  ==================
``turin_mvdr.gds``        137,541,480  9176032671e373ec
``turin_mvdr.lef``             94,564  a98b315d0191f517
``turin_mvdr.v``            8,784,531  75614a1c423d72aa
``turin_mvdr_ss.lib``       1,492,882  c6dc158b6f1ed87a
``turin_mvdr_ss.spef``    109,771,875  e4d70e1c16d764dc
``turin_mvdr_tt.lib``       1,516,787  034b889bf7d5f29b
``turin_mvdr_tt.spef``    109,771,883  2bdf3526d51b17e5
``turin_mvdr_ff.lib``       1,499,388  891fc17da5bb80c2
``turin_mvdr_ff.spef``    109,771,876  6f0c670b2b546300
``turin_mvdr_func.sdc``       282,841  967ff80bbb099d36
``turin_mvdr_shift.sdc``      283,504  7a6759de43c4d735
``timing_func_ss.rpt``         46,566  fc7ff568d592b48c
``timing_func_tt.rpt``         43,642  d2f7d723bd9dbfa6
``timing_func_ff.rpt``         39,330  14bfc20ffc3a8b96
``timing_shift_ss.rpt``        37,649  cdb550dc6e8e8690
``timing_shift_ff.rpt``        37,643  06ac378ed06af629
========================  ===========  ==================

No view is committed. The views check compared each view with the final
database and its manifest entry, as *Integration notes*, section Hand-off views,
describes.

Figures against the closure run
-------------------------------

=================================  ===================  ===================
figure                             run 17, ``6e1e4d1``  run 18, ``b3ab9b3``
=================================  ===================  ===================
final DEF, SHA-256                 a1a84cc2df1d         a1a84cc2df1d
setup slack, func SS               +48.8 ps             +48.8 ps
hold slack, func FF, SS            +10.8, +33.6 ps      +10.8, +33.6 ps
shift setup, SS                    +5,535 ps            +5,535 ps
port skew, clock slew              8.7, 29.5 ps         8.7, 29.5 ps
least SRAM clock lead, FF          54.6 ps              54.6 ps
placed cells, after routing        59,338, 63,962       59,338, 63,962
die area                           28,170 um2           28,170 um2
power, workload at TT              73.9 mW              73.9 mW
static IR drop, feed points        1.75%                1.75%
coverage, lines and branches       99.3%, 98.7%         99.3%, 98.7%
mutants, all and control           100%, 95%            100%, 95%
segment period, workload           3,472                3,472
=================================  ===================  ===================

Between the two runs only comments, documents, the model's schedule count and
the run records changed, and the layout came out the same. The merged GDS
differs from run 17's in 1,164 bytes, and those that were looked at lie in the
date fields of the library and cell headers.

Not run
-------

The SoC's timing and IR drop with these views were not run. The one mutant
that survives the command's mutation check (``rtl/mvdr_core.sv`` line 444) is
caught only by the bound assertions (see ``closure``). Power, IR drop and the
SRAM paths rest on the macro's typical-only view.

Release notes
-------------

The block was signed off at 1.0, and release 1.1 supersedes it.

Closed at 1.0: the specification and its bit-exact model, the RTL at three
lanes (frozen as of ``fe1659e``), the testbench with exact checks of the
segment period and latency, coverage and the mutation check, gate-level
simulation, equivalence, the flow from synthesis to a routed and merged GDS,
DRC, LVS, timing in both modes at every corner, electrical limits, IR drop at
the SoC's feed points, the floorplan and scan checks, scan shift, four-state
reset and the hand-off views.

Open or weak at 1.0, beyond what the previous section lists:

- The surviving mutant is the raw-tag compare held at 1. It loads covariance
  results into whole-beam registers that are overwritten before rounding, so
  no port shows it. The sign-off command's mutation check runs the design
  without the bound assertion that catches it.
- The beams rely on the SRAM holding its read data while deselected (finding
  L1 of the *Design review*), which the specification requires of the
  production macro. No run used a macro that does not hold its data.
- Release 1.0 was released with an SRAM clock lead of 31.3 ps at FF at the
  east pair, against the 40 ps that the specification requires. The 54.6 ps
  in the table above was read on the final stage's own extraction. The
  stand-alone clock report, whose extraction gives the same SPEF as
  sign-off's, read 31.3 ps on 1.0's final DEF, which was found afterwards
  (run 19, :doc:`sram_clock_gates`). Sign-off's hold at FF, which judges the
  paths into the macros, passed (+10.8 ps).
