Metal revision 1 of both outlines
=================================

Runs 40 to 43 made the clip flag ``STATUS.CLIPPED`` as metal revision 1 of
each outline (specification, *The clip flag on both outlines*) and signed off
each change at both grades with ``--record``. Every run ended in SIGNOFF PASS.
The release run of release 1.4.1, ``make signoff`` in a fresh clone with
``--release``, which rebuilt both bases and made and signed off both changes in
one run, is run 44 (:doc:`release_1_4_1`).

===  ==============================================  ========================  ======  =======
run  configuration                                   commit                    wall    verdict
===  ==============================================  ========================  ======  =======
40   ``signoff/turin_mvdr_clipped.toml``             working tree on 506870b   34 min  PASS
41   ``signoff/turin_mvdr_clipped_850.toml``         47de5e0                   22 min  PASS
42   ``signoff/turin_mvdr_2to1_clipped.toml``        47de5e0                   23 min  PASS
43   ``signoff/turin_mvdr_2to1_clipped_850.toml``    47de5e0                   25 min  PASS
===  ==============================================  ========================  ======  =======

Run 40 used the script's fourth hold buffer before ``47de5e0`` committed it,
and the first version of the testbench patch. The patch's last commit
(``cb222b7``) added a sweep of ``STATUS`` reads across the offer
of a clipped beat to the ``extremes`` run. Its layout is the one that runs 41
to 43 and the own checks below judged, and its rows of ``runs/signoff.csv``
hold figures that the later patch does not move (the workload's power is that
of the ``workload`` run, which the sweep does not touch). The sign-off runs
ran one at a time on 14 cores. Two at once on 7 cores each left 4 GB of the
machine's 47 free within the first minutes, so the second was stopped, and
one at a time peaked at 31 GB.

The script on two outlines
--------------------------

The script was written for the 5:1 block first, where every net that it joins
is wired no higher than M5, and then run on the derivative, which stopped it
three times before it routed:

- The outputs of beam selects 1 to 3 run on M6 and M7 in the derivative, and
  select 2's tree has no copy below M6 of either polarity. The select is now
  taken from the D input of the next select, which equals it except in a core
  reset, and the flag is cleared in a core reset anyway.
- The ``ENABLE`` register's output is wired on M6 in the derivative. A
  ``cfg_clk`` spare flip-flop now loads the register's next state beside it,
  on both outlines. Equivalence takes it as a cloned register.
- The read multiplexer's output reaches the inverter before bit 7 of the read
  data on M6, so no point on the way into that register is fed below M6. The
  bit now enters ahead of the buffer or inverter nearest the register whose
  input is wired below M6, and where none is, at the first. On the derivative
  that reroutes one net (``_042544_``) below M6, and V5 and M6 change.

A spare flip-flop whose scan output is wired above M5 is passed over, since the
flag's logic loads that net. The derivative's ``cfg_clk`` copy of ``ENABLE``
therefore stands 40.5 um from the register.

A partial sign-off of the 5:1 change (``frozen``, ``equiv``, ``slack``,
``electrical``) found the path from the ``cfg_clk`` copy of ``ENABLE`` into the
flag with 7.7 ps of hold at FF, below the base's 10.9 ps. A fourth spare
buffer now delays ``ENABLE`` into the falling-edge gate, and the path keeps
27.7 ps.

.. code-block:: text

   FF min into spare_6_flop_0/D   7.7  spare_cfg3_flop_1/QN -> spare_6_flop_0/D   (before)
   FF min into spare_6_flop_0/D  27.7  spare_cfg3_flop_1/QN -> spare_6_flop_0/D   (run 40)

The frozen bases
----------------

Each change's ``[frozen]`` check starts from its outline's rebuilt base DEF,
which matched its checksum (``make eco-base``). It keeps ports, pins, outline,
base layers and the clock tree, and the wires and vias of M6, M7, V5 and V6 on
the 5:1 block and of M7 and V6 on the derivative.

.. code-block:: text

   run 40  PASS  frozen  9 of 9 items passed
           cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=58
   run 42  PASS  frozen  7 of 7 items passed
           cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=60

``cells_added`` and ``cells_removed`` count the move of revision bit 0 from its
low tie to its high twin, as in release 1.2.1. The project's comparison of the
components found every cell of each base in its place, ``make compare-wiring``
found no net beyond the touched ones and no clock net among them, and the
abstract LEF of each change is byte for byte its base's.

Masks
-----

``scripts/mask_diff.py``, the area of the exclusive or against the base's GDS,
in um2:

=======  =====  ========  ==========
layer    GDS    5:1       derivative
=======  =====  ========  ==========
M2       20/0   31.36     37.06
V1       21/0   0.93      0.85
V2       25/0   2.30      1.65
M3       30/0   77.11     53.11
V3       35/0   1.76      1.22
M4       40/0   131.85    205.24
V4       45/0   0.77      1.03
M5       50/0   37.87     43.37
V5       55/0   0         0.02
M6       60/0   0         11.43
=======  =====  ========  ==========

The 5:1 change needs eight new masks, V1 to M5, and the derivative's ten,
since one rerouted net lost its M6 segment. M1, V6 and M7 are the bases' on
both.

Paths through the change
------------------------

Worst setup at SS and hold at FF into the change's flip-flops and into bit 7
of the read data, from the sign-off command's timing (``func``, one path an
endpoint), in ps:

==================================  =============  ==============  =============  ==============
endpoint                            5:1 setup      5:1 hold        2:1 setup      2:1 hold
==================================  =============  ==============  =============  ==============
flag D, 1 GHz                       +208.6         +27.7           +110.3         +44.3
flag D, 850 MHz                     +385.0         +27.7           +286.7         +44.3
sampled ``ENABLE`` D, 1 GHz         +687.6         +18.7           +651.6         +54.1
``cfg_clk`` copy of ``ENABLE`` D    +1,527.9       +54.4           +1,426.3       +74.1
read data bit 7 D, 1 GHz            +433.9         +44.0           +475.3         +30.1
==================================  =============  ==============  =============  ==============

The flag's setup starts at the rounding register and crosses to host control
on the set wire, 98.5 um on the 5:1 block and 164.7 um on the derivative,
whose longer wire and slower repeater leave less. The read data's setup
starts at the store's acknowledge, as in the base, and its hold at the flag.
Neither outline's worst slack moved: +32.2 ps and +67.4 ps of setup and
+10.9 ps and +11.3 ps of hold at 1 GHz, the bases' figures.

Before and after
----------------

========================================  ==========  ==========  ==========  ==========
figure                                    5:1 run 39  5:1 change  2:1 run 39  2:1 change
========================================  ==========  ==========  ==========  ==========
setup at SS, 1 GHz, ps                    +32.2       +32.2       +67.4       +67.4
setup at SS, 850 MHz, ps                  +208.6      +208.6      +243.8      +243.8
hold at FF, ps                            +10.9       +10.9       +11.3       +11.3
workload power, 1 GHz, mW                 49.5        49.5        48.8        48.8
workload power, 850 MHz, mW               46.8        46.8        46.2        46.2
wire, um                                  581,065     581,488     503,946     504,562
spares used                               0           25          0           25
nets rerouted                             \-          58          \-          60
REVISION                                  0x00001300  0x00001301  0x00001300  0x00001301
========================================  ==========  ==========  ==========  ==========

Project checks
--------------

On each change's final layout ``make eco-checks`` passed: the feed points,
the scan shift through all 16 chains (9,631 scan flops, 883 cycles), the reset
check on the patched RTL and the final netlist (24 of 24 control outputs known),
the revision ties at 0x01 in the resynthesized netlist and the final one, the
spares with the used ones listed (1,836 spares, 25 used), the wiring, the
clock report, the abstract pins, the abstract and components against the
base's, and the masks. ``make eco-views`` wrote each change's 19 views.
``make eco-function`` ran the patched testbench's twelve runs with the bound
assertions (``BENCH PASS`` each) and caught every wrong patch:

=========================================  =============================================
wrong patch                                runs that fail
=========================================  =============================================
``clipped_without_round_up``               ``core_reset``, ``cfg_reset``,
                                           ``both_resets``, ``extremes``
``clipped_on_limit_words``                 ``extremes`` (after ``exact_limits``)
``clipped_held_clear_while_disabled``      ``cfg_reset``, ``extremes`` (the drained
                                           ``near_min_clip``)
``clipped_kept_by_cfg_reset``              ``cfg_reset``
``clipped_set_late``                       ``extremes`` (with the later testbench patch,
                                           below; the patch of runs 40 to 43 passed it)
=========================================  =============================================

On the frozen RTL the patched testbench fails seven runs: ``registers``,
``core_reset``, ``cfg_reset``, ``both_resets``, ``extremes``,
``crossing_resets`` and ``front_end``, on ``REVISION`` and on the flag's
rise. The five runs that play no clipping case pass.

SoC-level timing of the views
-----------------------------

``make eco-soc-timing`` timed each change's Liberty models in a top whose
registers take each clock's mean insertion delay at the corner as latency
(integration notes, *Timing the block at the SoC*), at both grades, against the
change's own sign-off on the same SPEF. No port group agrees with sign-off
within 2 ps. Every group differs by the offset of sign-off's reference
register from the mean insertion delay, 11.5 to 28.2 ps, inputs with more
slack and outputs with less, and a few control groups by up to 5.4 ps beyond it. Each
difference is listed with its reason in ``scripts/soc_expected.toml`` and lies
within its listed range, so the check passes on both outlines at both grades.
It failed on a model whose ``m_axis_tvalid`` arc was 5 ps late and on one
without ``s_axil_wvalid``.

.. code-block:: text

   5to1 at grade 1ghz, views build/turin_mvdr_clipped/views, sign-off build/signoff/turin_mvdr_clipped
   beams_out      FF      hold   +26.4      +43.6          -17.2       listed
   control_out    FF      hold   +25.8      +39.3          -13.5       listed
   soc timing: PASS, 54 slacks, 54 listed differences beyond 2.0 ps

Rebuild from a fresh clone
--------------------------

In the fresh clone of ``364e9da`` that CI had used, both bases were rebuilt
from their placed layouts and matched their checksums (``make eco-base``),
and ``make eco ECO_NAME=clipped`` made both changes to the same final DEFs as
the signed-off ones, SHA-256 beginning ``16706823b2cf`` (5:1) and
``27f98261b1a0`` (2:1).

Continuous integration
----------------------

CI now runs the patched testbench of the change (``make eco-bench``, the
sign-off command's lock, design and bench checks of
``signoff/turin_mvdr_clipped.toml``) beside the layouts. Run one step after
another, as before, CI passed at ``6c28b4c`` but took 20 minutes 25 seconds,
over its 20. With the testbenches, the layouts of both outlines and the
patched testbench side by side it passed at ``364e9da`` in 12 minutes 9
seconds, in a fresh clone with an empty ``HOME``, and at ``b5ca2b1``, with the
later testbench patch, in 10 minutes 54 seconds. The change's wrong patches,
bound assertions, mutants and coverage run in ``make signoff``.

What was not done
-----------------

- These runs signed off the change configuration by configuration, and their
  views were written from the working tree. Run 44, the release run of
  release 1.4.1 (:doc:`release_1_4_1`), then signed off all eight
  configurations from a fresh clone with ``--release`` and wrote the views
  from the release commit.
- The offset behind the SoC-level differences was read from sign-off's setup
  reports for the late arrival, and the early arrival of the hold side was
  inferred. ``make soc-reference`` now reads both from sign-off's own timing
  of each corner (integration notes, *Timing the block at the SoC*): the
  early arrival lies as far before the mean as the late one after it, within
  0.5 ps except at FF on the 5:1 block's ``cfg_clk`` (11.6 and 13.4 ps).
- A fifth wrong patch, ``clipped_set_late``, which sets the flag one edge
  late, passed the testbench of runs 40 to 43. The testbench patch then gained
  the case ``last_beam_clip`` (the only clipped part in the last beam of its
  beat) and a set window that counts a beat's offer from the edge that raises
  ``m_axis_tvalid`` with it, as the interface specification now states; the
  ``extremes`` run fails on that patch with ``STATUS reads 00000013, loaded at
  core cycle 209324, where CLIPPED can only be 1``. ``make eco-bench`` and
  ``make eco-function`` passed with it, and run 44 judged the new patch's
  bench, coverage and mutants in all four of the change's configurations.
