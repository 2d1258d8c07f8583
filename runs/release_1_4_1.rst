Release 1.4.1
=============

Release 1.4.1 is commit ``18eec0f``. It is metal revision 1 of both outlines
of release 1.4, the 5:1 block and the 2:1 derivative: the sticky beam-clip
flag ``STATUS.CLIPPED`` (bit 7), and ``REVISION`` 0x00001301 on both, each in
its own outline's sequence. The change is made in the metal layers alone on
each outline's release 1.4 layout by one script (specification, *The clip flag
on both outlines*), and how it was reached is recorded in :doc:`clip_flag`
(runs 40 to 43). In a fresh clone, with the locked files beside it and an
empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run
44) synthesized the frozen RTL and the patched copy, rebuilt both bases and
held each final DEF to its checksum, signed off the bases' four
configurations, made both changes and signed off their four, ran every project
check on all four layouts, wrote each change's views and timed them as each
SoC will, and last ran the patched testbench's bound assertions and wrong
patches and the testbench's own bound checks, in 4 hours 48 minutes on 8
cores. Every configuration ended in SIGNOFF PASS and every project check
passed.

The configurations ran one after another. One sign-off on 8 cores took up to
27 GB of the machine's 47 GB, so two at once could not be run safely.

.. code-block:: text

   feed_points: signoff/feed_points.toml matches build/turin_mvdr/final/turin_mvdr.def
   PASS  bench        16 of 16 items passed, 419 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4864 power_mw=49.523 period_ns=1 setup_slack_ns=0.032228 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 286 s
   PASS  slack        36 of 36 items passed, 589 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4864 power_mw=46.81 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 11 passed, 0 failed
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   PASS placed cells 56822 against 59338 planned (-4.2%), limit 65272
   19 views of turin_mvdr in build/turin_mvdr/views match the final DEF (sha256 aca2ba3dab0b), built at 18eec0f2c90e
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0
   metal revision in the ties: 0x00, expected 0x00
   1836 spares, 0 used, reach of the unused from 63822 placed cells, limit 30.0 um, in build/turin_mvdr/final/turin_mvdr.def
   spares: PASS
   build/turin_mvdr/final/turin_mvdr.def: OK
   PASS  frozen       9 of 9 items passed, 284 s
   PASS  slack        36 of 36 items passed, 735 s
   PASS  bench        16 of 16 items passed, 1140 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4865 power_mw=49.515 period_ns=1 setup_slack_ns=0.032228 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_clipped: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed, 281 s
   PASS  bench        16 of 16 items passed, 760 s
   PASS  slack        36 of 36 items passed, 780 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4865 power_mw=46.802 period_ns=1.1764 setup_slack_ns=0.20863 hold_slack_ns=0.010943 ...
   SIGNOFF PASS turin_mvdr_clipped_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   19 views of turin_mvdr in build/turin_mvdr_clipped/views match the final DEF (sha256 16706823b2cf), built at 18eec0f2c90e
   feed_points: signoff/feed_points.toml matches build/turin_mvdr_clipped/final/turin_mvdr.def
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   metal revision in the ties: 0x01, expected 0x01
   1836 spares, 25 used, reach of the unused from 63822 placed cells, limit 30.0 um, in build/turin_mvdr_clipped/final/turin_mvdr.def
   spares: PASS
   nets_rerouted 58
   wiring: PASS
   PASS abstract pins: die 375.3 x 75.06 um and 535 pins (737 shapes) as in release 1.0
   abstract: the same file as the base's
   components: the same as the base's
   layers that differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0
   soc timing: PASS, 54 slacks, 54 listed differences beyond 2.0 ps
   probe arc: failed as it must
   probe pin: failed as it must
   feed_points: signoff/feed_points_2to1.toml matches build/turin_mvdr_2to1/final/turin_mvdr.def
   PASS  slack        36 of 36 items passed, 409 s
   PASS  bench        16 of 16 items passed, 643 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4864 power_mw=48.805 period_ns=1 setup_slack_ns=0.067404 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 526 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4864 power_mw=46.201 period_ns=1.1764 setup_slack_ns=0.2438 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: 10 passed, 0 failed
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   PASS placed cells 55755 against 59338 planned (-6.0%), limit 65272
   19 views of turin_mvdr in build/turin_mvdr_2to1/views match the final DEF (sha256 1c52a8d0fa18), built at 18eec0f2c90e
   PASS abstract pins: die 234.36 x 117.18 um and 535 pins (665 shapes) as in the plan in signoff/abstract_pins_2to1.txt
   metal revision in the ties: 0x00, expected 0x00
   1836 spares, 0 used, reach of the unused from 62204 placed cells, limit 30.0 um, in build/turin_mvdr_2to1/final/turin_mvdr.def
   spares: PASS
   build/turin_mvdr_2to1/final/turin_mvdr.def: OK
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  bench        16 of 16 items passed, 929 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4865 power_mw=48.798 period_ns=1 setup_slack_ns=0.067404 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_clipped: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  bench        16 of 16 items passed, 961 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... bench_revision=4865 power_mw=46.195 period_ns=1.1764 setup_slack_ns=0.2438 hold_slack_ns=0.011281 ...
   SIGNOFF PASS turin_mvdr_2to1_clipped_850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   19 views of turin_mvdr in build/turin_mvdr_2to1_clipped/views match the final DEF (sha256 27f98261b1a0), built at 18eec0f2c90e
   feed_points: signoff/feed_points_2to1.toml matches build/turin_mvdr_2to1_clipped/final/turin_mvdr.def
   scan shift: 16 chains, 9631 scan flops, 883 cycles
   reset x: 24 of 24 control outputs known in all 64 cycles, core_rst_n 4 cycles, cfg_rst_n 2 cycles
   metal revision in the ties: 0x01, expected 0x01
   1836 spares, 25 used, reach of the unused from 62204 placed cells, limit 30.0 um, in build/turin_mvdr_2to1_clipped/final/turin_mvdr.def
   spares: PASS
   nets_rerouted 60
   wiring: PASS
   PASS abstract pins: die 234.36 x 117.18 um and 535 pins (665 shapes) as in the plan in signoff/abstract_pins_2to1.txt
   abstract: the same file as the base's
   components: the same as the base's
   layers that differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
   soc timing: PASS, 54 slacks, 54 listed differences beyond 2.0 ps
   probe arc: failed as it must
   probe pin: failed as it must
   BENCH PASS (each of the 12 runs of the patched testbench with the bound assertions)
   caught clipped_held_clear_while_disabled:
   caught clipped_kept_by_cfg_reset:
   caught clipped_on_limit_words:
   caught clipped_set_late:
   caught clipped_without_round_up:
   BENCH PASS (each of the 12 runs of the testbench with the beam load and STALL checkers bound in)
   caught set_late in the backpressure run:
   caught set_late in the cfg_reset run:
   caught stale_bank in the core_reset run:

The excerpt keeps some of the checks of each configuration and of each
layout's own checks, and a line repeated at once, such as each outline's two
``soc timing`` lines, stands once; none failed. Each of the eight sign-off
reports records ``"release": true`` with no check left unrun, and the figures
of each agreed with ``runs/signoff.csv`` (the ``record`` check): runs 36 and
38 for the bases and runs 40 to 43 for the changes, on the same final DEFs.
``signoff/pending`` was empty, and the lock check found the locked RTL,
testbench package, bound checks, vectors and limits as locked.

Both bases and both changes rebuilt to the same final DEFs as before, SHA-256
beginning ``aca2ba3dab0b`` and ``1c52a8d0fa18`` for the bases (``make
eco-base``) and ``16706823b2cf`` and ``27f98261b1a0`` for the changes, which
runs 40 to 43 signed off one configuration at a time. The views of each change
were written from the release commit, and their manifests name
``18eec0f2c90e``.

The frozen bases
----------------

Each change's ``[frozen]`` check starts from its outline's rebuilt base DEF and
keeps the ports, pins, outline, base layers and clock tree, and the wires and
vias of M6, M7, V5 and V6 on the 5:1 block and of M7 and V6 on the derivative,
whose change reroutes one net off M6 (:doc:`clip_flag`).

=====================  ============  ============  ============  ============
``[frozen]`` figure    5:1, 1 GHz    5:1, 850 MHz  2:1, 1 GHz    2:1, 850 MHz
=====================  ============  ============  ============  ============
items passed           9 of 9        9 of 9        7 of 7        7 of 7
cells added            1             1             1             1
cells removed          1             1             1             1
cells resized          0             0             0             0
cells moved            0             0             0             0
nets rerouted          58            58            60            60
=====================  ============  ============  ============  ============

The added and removed cell is the move of revision bit 0 from its low tie to
its high twin. ``make compare-wiring`` found no net beyond the touched ones and
no clock net among them, the components of each change's DEF are its base's,
and each change's abstract LEF is byte for byte its base's.

Spares, nets and masks
----------------------

====================================  ==============  ==============
figure                                5:1 block       2:1 derivative
====================================  ==============  ==============
spares used (gates, flip-flops)       25 (22, 3)      25 (22, 3)
farthest spare from its logic         17.2 um         40.5 um
set wire from the rounding register   98.5 um         164.7 um
nets touched and rerouted             58              60
nets rerouted from above M5           0               1
masks changed                         8, V1 to M5     10, V1 to M6
spares left unused                    1,811           1,811
====================================  ==============  ==============

The spares and their distances are those that the script prints for each
outline; the 2:1 derivative's farthest, 40.5 um, is its ``cfg_clk`` copy of
``ENABLE``, the nearest ``cfg_clk`` spare flip-flop whose scan output is wired
no higher than M5. ``make check-spares`` found the unused spares of each
change's final layout within 30 um of every placed cell, and
``scripts/mask_diff.py`` found the layers above in the exclusive or of each
change's GDS against its base's.

Paths through the new logic
---------------------------

Worst setup at SS and hold at FF into the change's flip-flops and into bit 7 of
the read data, from the release run's sign-off timing (``func``, one path an
endpoint), in ps:

==================================  ===========  ===========  ===========  ===========
endpoint                            5:1 setup    5:1 hold     2:1 setup    2:1 hold
==================================  ===========  ===========  ===========  ===========
flag D, 1 GHz                       +208.6       +27.7        +110.3       +44.3
flag D, 850 MHz                     +385.0       +27.7        +286.7       +44.3
sampled ``ENABLE`` D, 1 GHz         +687.6       +18.7        +651.6       +54.1
``cfg_clk`` copy of ``ENABLE`` D    +1,527.9     +54.4        +1,426.3     +74.1
read data bit 7 D, 1 GHz            +433.9       +44.0        +475.3       +30.1
read data bit 7 D, 850 MHz          +610.3       +44.0        +651.7       +30.1
==================================  ===========  ===========  ===========  ===========

The flag's setup path starts at the rounding register (``u_beams.shifted_re``
on the 5:1 block and ``u_beams.shifted_im`` on the derivative) and crosses to
host control on the set wire. None of these
paths is the worst of its layout.

Before and after
----------------

=====================================  ==========  ==========  ==========  ==========
figure                                 5:1 run 39  5:1 run 44  2:1 run 39  2:1 run 44
=====================================  ==========  ==========  ==========  ==========
setup at SS, 1 GHz, ps                 +32.2       +32.2       +67.4       +67.4
setup at SS, 850 MHz, ps               +208.6      +208.6      +243.8      +243.8
hold at FF, ps                         +10.9       +10.9       +11.3       +11.3
workload power, 1 GHz, mW              49.52       49.51       48.81       48.80
workload power, 850 MHz, mW            46.81       46.80       46.20       46.19
static drop at the 1 GHz power         1.02%       1.02%       1.11%       1.11%
wire, um                               581,065     581,488     503,946     504,562
lines, branches covered                99.60%,     99.60%,     99.60%,     99.60%,
                                       99.05%      99.05%      99.05%      99.05%
mutants killed, all and control        100%, 95%   100%, 95%   100%, 95%   100%, 95%
spares used                            0           25          0           25
REVISION                               0x00001300  0x00001301  0x00001300  0x00001301
=====================================  ==========  ==========  ==========  ==========

Run 44 signed off the bases too, with the figures of run 39. Each change's
workload power is that of its own testbench's workload run on its own final
netlist, 0.01 mW below its base's. Each change's bench, coverage and mutants
are those of the patched RTL under the patched testbench, including the fourth
edge case and the tighter set window that no earlier sign-off had judged: the
twelve runs passed, 1,738 of 1,745 lines and 732 of 739 branches were covered,
and the mutants check caught 30 of 30 of its mutants and 19 of 20 of its
control mutants, with one more of each proved equivalent. The surviving
control mutant is the base's, at ``rtl/mvdr_core.sv`` line 477.

The patched testbench and the wrong patches
-------------------------------------------

``make eco-function`` ran once for both outlines, since neither the patched
testbench nor the wrong patches depend on the layout. The twelve runs of the
patched testbench passed with the bound assertions (the beam load and
``STALL`` checkers), and each wrong patch in ``eco/clipped/probes`` failed the
bench as the sign-off command runs it, with the ``design`` check passing:

=========================================  =============================================
wrong patch                                runs that fail
=========================================  =============================================
``clipped_held_clear_while_disabled``      ``cfg_reset``, ``extremes``
``clipped_kept_by_cfg_reset``              ``cfg_reset``
``clipped_on_limit_words``                 ``extremes``
``clipped_set_late``                       ``extremes``
``clipped_without_round_up``               ``core_reset``, ``cfg_reset``, ``both_resets``,
                                           ``extremes``
=========================================  =============================================

Last, ``make bench-assertions stall-probes`` passed on the frozen RTL, and both
wrong copies of the ``STALL`` checker's probes were caught.

SoC-level timing of the views
-----------------------------

``make eco-soc-timing`` timed each change's Liberty models in a top whose
registers take each clock's mean insertion delay at the corner as latency
(integration notes, *Timing the block at the SoC*), at both grades, against
that change's own sign-off in the release run, and passed on both outlines at
both grades. Its 54 comparisons of each outline and grade are those of runs 40
to 43 to the digit, since the views and the sign-off timing come from the same
final DEFs. No group agrees with sign-off within 2 ps; each difference lies in
the range that ``scripts/soc_expected.toml`` lists with its reason, the
offset of sign-off's reference register from the mean insertion delay, which
``make soc-reference`` reads at each corner as the late arrival for setup and
the early one for hold:

.. code-block:: text

   reference registers of build/signoff/turin_mvdr_clipped, against the mean insertion of doc/integration.rst
   corner  clock         late    early     mean  late-mean mean-early  sign-off  reference pin
   SS      cfg_clk      371.4    326.5    348.9      +22.5      +22.4     349.0  u_host.store_write_data[28]$_DFF_P_/CLK
   SS      core_clk     377.0    320.8    348.8      +28.2      +28.0     348.9  u_beams.g_entry[0].g_word[2].word[15]$_DFF_P_/CLK
   FF      core_clk     238.2    203.5    220.7      +17.5      +17.2     220.8  u_beams.g_beam[1].value[75]$_DFF_P_/CLK

=======  ========  ========================  ========================  ====================================
outline  grade     least setup at the SoC    least hold at the SoC     view less sign-off, every group
=======  ========  ========================  ========================  ====================================
5:1      1 GHz     +91.5 ps, samples in, SS  +25.7 ps, AXI4-Lite       -28.8 to +28.4 ps, none within
                                             outputs, FF               9.5 ps of 0
5:1      850 MHz   +267.9 ps, samples in,    +25.7 ps, AXI4-Lite       -28.8 to +28.4 ps, none within
                   SS                        outputs, FF               3.5 ps of 0
2:1      1 GHz     +129.0 ps, beam ready,    +23.1 ps, beams out, FF   -24.5 to +27.7 ps, none within
                   SS                                                  9.3 ps of 0
2:1      850 MHz   +305.4 ps, beam ready,    +23.1 ps, beams out, FF   -24.5 to +27.7 ps, none within
                   SS                                                  9.3 ps of 0
=======  ========  ========================  ========================  ====================================

The smallest difference, 3.5 ps, is the 5:1 block's AXI4-Lite setup at SS at
850 MHz, where sign-off's list keeps another path into ``u_host.phase[1]``, as
its listed reason gives.

The probes failed as they must: a model whose ``m_axis_tvalid`` arc is 5 ps
late fails ``beams_out`` at SS in setup (-33.6 ps against the listed -29.2 to
-26.3 ps), and a model without ``s_axil_wvalid`` fails on the missing pin.

Continuous integration
----------------------

CI passed in 10 minutes 10 seconds at ``e088541``, the commit of this record,
in a fresh clone with an empty ``HOME``.

What was not run or stays open
------------------------------

- No group of the SoC-level timing agrees with sign-off within 2 ps: each
  differs by the offset of sign-off's reference register from the mean
  insertion delay, listed with its reason, and the models' arcs of a few
  inputs differ by up to 5.4 ps beyond it.
- The derivative's change needs ten new masks, and its ``cfg_clk`` copy of
  ``ENABLE`` stands 40.5 um from the register, beyond the plan's 30 um reach.
- The edge cases put only I parts of beam 0 on an edge of the rule.
- The configurations ran one after another, and the run took 4 hours 48
  minutes, beyond the four hours after which independent configurations
  should run side by side. One sign-off on 8 cores took up to 27 GB of the
  machine's 47 GB, so two at once (``SIDE_BY_SIDE=1``) would not have fit.
- Release 1.4's weaknesses stand for both outlines, as the README lists.
