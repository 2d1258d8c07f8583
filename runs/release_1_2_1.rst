Release 1.2.1
=============

Release 1.2.1 is commit ``3469e5f``, metal revision 1 of release 1.2. It adds
the sticky input-stall flag ``STATUS.STALL`` and reads ``REVISION`` as
0x00001201, made in the metal layers alone on release 1.2's final layout
(*Metal-only changes* in the specification). In a fresh clone of it, with the
locked files beside it and an empty build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` rebuilt release 1.2's synthesis and layout, signed
them off with every project check, made the change on the rebuilt final
database, and signed off the change with its own configuration and every
project check, in 75 minutes on 8 cores (run 30).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  slack        36 of 36 items passed, 547 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9630 scan flops, 883 cycles
   16 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 92429f525f92), built at 3469e5f56d2c
   1836 spares, 0 used, reach of the unused from 62783 placed cells, limit 30.0 um, in build/turin_mvdr/final/turin_mvdr.def
   build/turin_mvdr/final/turin_mvdr.def: OK
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  frozen       9 of 9 items passed, 335 s
   PASS  bench        16 of 16 items passed, 342 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  power        4 of 4 items passed, 1025 s
   PASS  rtl          7 of 7 items passed, 1339 s
   PASS  gatesim      24 of 24 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1459 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_segment_cycles=3472 bench_revision=4609 ... power_mw=46.562 period_ns=1.1764 setup_slack_ns=0.061733 hold_slack_ns=0.011073 ...
   SIGNOFF PASS turin_mvdr_rev1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   16 views of turin_mvdr in build/turin_mvdr_rev1/views match the final DEF (sha256 5e89c179a819), built at 3469e5f56d2c
   feed_points: signoff/feed_points.toml matches build/turin_mvdr_rev1/final/turin_mvdr.def
   scan shift: 16 chains, 9630 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   metal revision in the ties: 0x01, expected 0x01
   1836 spares, 16 used, reach of the unused from 62783 placed cells, limit 30.0 um, in build/turin_mvdr_rev1/final/turin_mvdr.def
   nets_rerouted 32
   wiring: PASS
   u_buffer.g_bank[0].g_pair[3].u_sram.u_macro           151.3    199.1     47.8
   abstract: the same file as the base's
   components: the same as the base's
   layers that differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0
   BENCH PASS (each of the 12 runs of the patched testbench with the bound assertions)
   caught stall_from_ready, stall_kept_by_core_reset, stall_kept_by_enable_clear, stall_not_sticky, stall_without_enable

The excerpt keeps some of the checks of each configuration; none failed, and
each sign-off report records ``"release": true`` with no check left unrun. The
rebuilt base's final DEF matched ``eco/base.sha256`` (the first step of the
change), and the figures of both agreed with ``runs/signoff.csv`` (the
``record`` check). ``signoff/pending`` was empty. The change's workload power
(46.56 mW) is that of its own testbench's workload run, whose activity
differs slightly from the base's (46.58 mW).

Runs 27 to 29
-------------

Run 27 was the first sign-off of the change (``7cec8e4``). It failed
``electrical`` on one pin and ``record``, which had no row for the change yet.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 645 s
           fail slew/func/SS: 1 pins over; worst spare_2_nand2_1/A 0.341 ns (at most 0.32)
   hold/func/FF 0.006672 ns (at least 0), u_host.enable$_DFFE_PP_/QN to spare_2_flop_1/D

The blocked offer runs about 170 um from the ingest to the flag beside host
control, and one spare ``BUFx2`` drove all of it. A second spare buffer now
repeats it halfway. The flag's path from ``ENABLE``, a ``cfg_clk`` register a
few microns away, kept 6.7 ps of hold at FF through two spare buffers, where
the layout's own extraction had read 11.8 ps, so a third buffer was added.
Run 28 (``f499499``) passed every check with ``--record`` and wrote the
change's rows of ``runs/signoff.csv``.

Run 29 was the first release run (``12608e3``). Both sign-offs passed, and
every project check of the base passed, but two of the change's checks
failed. The feed-point check compared the whole generated file, whose header
names the DEF it came from, so the change's identical straps failed on the
path alone. The probes of the wrong RTL patches ran in a copy of the project
that lacked the specification, the model and the flow's settings, so the
sign-off command's ``design`` check failed in each copy, and a probe would
have counted as caught even if its testbench had passed. The testbench did
fail on each probe there, run by run, but the check could not show it. The
feed-point check now compares the points alone, each probe runs in a full copy
and counts as caught only where ``design`` passes and ``bench`` fails, and the
probe check was seen to fail with the real patch given as a probe.

=====================================  =========  =========  =========  =========
figure                                 run 25     run 27     run 28     run 30
                                       (1.2)      (change)   (change)   (change)
=====================================  =========  =========  =========  =========
setup, SS, ps                          +61.7      +61.7      +61.7      +61.7
hold, FF, ps                           +11.1      +6.7       +11.1      +11.1
slew over the limit, pins              0          1          0          0
workload power, mW                     46.6       46.6       46.6       46.6
spares used                            0          13         16         16
nets rerouted                          \-         29         32         32
=====================================  =========  =========  =========  =========

The frozen base
---------------

The change's ``[frozen]`` check starts from the rebuilt base's final DEF and
keeps its ports, pins, outline, base layers and clock tree, and the wires and
vias of M6, M7, V5 and V6.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 335 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/M6: 0 changes
           pass layer/M7: 0 changes
           pass layer/V5: 0 changes
           pass layer/V6: 0 changes
   cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=32

``cells_added`` and ``cells_removed`` each count the move of revision bit 0
from its low tie to the open high twin beside it, since the netlist comparison
leaves out a cell that drives nothing. The ``base_layers`` item and the
project's comparison of the DEF's components find every cell of the base in
its place, and ``cells_moved`` and ``cells_resized`` are 0. ``nets_rerouted``
equals the 32 nets that the change touched, and ``make compare-wiring`` found
no other net and no clock net among the nets whose wiring differs. Without the
held nets, one pass of the router on the same change rewired 13,228 nets,
1,015 of them clock nets, and the comparison failed on them
(``tests/eco/route_unheld.tcl``).

The GDS differs from the base's on these layers alone (``scripts/mask_diff.py``,
the area of the exclusive or):

=======  =====  =====================
layer    GDS    differing area, um2
=======  =====  =====================
V1       21/0   0.45
M2       20/0   16.42
V2       25/0   1.08
M3       30/0   46.59
V3       35/0   0.81
M4       40/0   132.13
V4       45/0   0.58
M5       50/0   34.44
=======  =====  =====================

Every other layer, M1, V5, M6, V6 and M7 among them, is that of release 1.2,
so the change needs eight new masks.

Paths through the change
------------------------

From the sign-off command's timing of run 30 (``func``, every endpoint):

=============================================  ================================  ==============
endpoint                                       worst start                       slack, ps
=============================================  ================================  ==============
flag D, setup at SS                            ``s_axis_tvalid``                 +314.0
flag D, hold at FF                             ``u_host.enable`` ``QN``          +27.6
read data bit 6 D, hold at FF                  flag ``QN``                       +37.0
read data bit 6 D, setup at SS                 ``u_store.host_acknowledge``      +587.9
=============================================  ================================  ==============

The flag's setup path starts at the input port with its 470 ps budget and
crosses the block through the repeated wire. The path from the flag into read
data bit 6 crosses from ``core_clk`` to ``cfg_clk`` on the shared edge, and
its setup is not the worst into that register. The block's worst slacks,
+61.7 ps of setup at SS and +11.1 ps of hold at FF, are the base's and lie on
paths that the change did not touch.

Testbench
---------

``eco/rev1/tb.patch`` adds 224 lines to the frozen testbench and changes one:
checks of ``STALL`` in the workload, backpressure, registers, no-steering and
reset runs, a twelfth run ``front_end`` at the front-end's rate with a core
reset alone in its middle, a monitor that fails any read of ``STALL`` set
without a refused beat since the last clear, and ``REVISION`` expected at
0x00001201 in every run that reads it, with the registers run printing
``FIGURE revision``. On release 1.2's RTL 8 of the 12 runs failed, on the
checks that ``STALL`` rises and on the ``REVISION`` value. Each wrong patch of
``eco/rev1/probes`` failed at least one run (``make eco-probes``):

=================================  ================================================
probe                              runs that fail
=================================  ================================================
``stall_from_ready``               ``no_steering``, ``core_reset``, ``both_resets``,
                                   ``front_end``
``stall_kept_by_core_reset``       ``core_reset``
``stall_kept_by_enable_clear``     ``backpressure``, ``cfg_reset``
``stall_not_sticky``               ``workload``, ``backpressure``, ``cfg_reset``
``stall_without_enable``           ``backpressure``, ``cfg_reset``
=================================  ================================================

The 12 runs took 21 s of simulation together, within the sign-off command's
40 s. The patched testbench also passed on the change's synthesized and final
netlists in the sign-off command's gate simulation, which reads ``REVISION``
back from the final layout.

Reviews
-------

The plan of the change was reviewed before it was handed over (findings T1 to
T3 of ``doc/design_review.rst``), and the RTL patch was reviewed on the
requirements, the interface and the patch alone before it landed (M1 to M6).
The patch's review found no fault in the logic. Its six findings were gaps in
the interface text, which was renewed, and the cost of clearing the flag
through ``ENABLE``, which is documented.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of the release commit ``3469e5f``, with an empty
home folder, passed in 15 minutes while the release run shared the machine,
in 15 minutes alone on ``68176c4``, the commit of the release documents, and
in 13 minutes on ``6c56da3``. ``make ci`` now adds the change's lock,
design and bench checks on the patched copy (about a minute). Mutants and
coverage of the patched design run in ``make signoff`` only.

Not run
-------

The testbench reads ``STALL`` 8 to 64 cycles after each event, so the exact
edges at which it is set and cleared are not checked, and no read crosses a
reset. No probe kept a stale bank turn through a core reset or read the wrong
bank's full flag. No mutant of the sign-off draw fell on the new logic, and
the one survivor of release 1.2 (``mvdr_core.sv`` line 477) remains. The SoC's
timing with the new views, and a test of the change in silicon, were not run.
Power, IR drop and the SRAM paths still rest on the macro's typical-only view
and zero-delay activity.
